Trigger latency on the routed netlist
=====================================

The trigger pipe runs on clk_smp from the west edge to the output stage, so the
latency from ``trig_in`` to the first valid word at the east pins must be the
same on all four clk_q phases, and at most 8 clk_smp cycles. The testbench's
trigger case triggers once on each phase and prints one latency per phase, and
scripts/trigger_latency.py checks them. We ran it on the RTL
(``make check-trigger``) and on the routed netlist of layout run f1
(``make check-trigger-netlist``), at commit 0940544.

.. list-table::
   :header-rows: 1

   * - clk_q phase
     - RTL (clk_smp cycles)
     - routed netlist (clk_smp cycles)
   * - 0
     - 4
     - 4
   * - 1
     - 4
     - 4
   * - 2
     - 4
     - 4
   * - 3
     - 4
     - 4

Both runs end in BENCH PASS after 1238 cycles. With ``+trace`` the two runs
print the same lines, so every sample word, readback word and command comes on
the same clk_smp edge. The netlist target takes 0.8 s of wall time at 4
threads, the RTL target 0.35 s. The trigger case was extended in the working
tree while these runs were made (1923 cycles, not part of 0940544), and that
version gave the same figures in every model of the simulator listed below.

On r2
-----

``make signoff`` in w5 (commit c76f788) ran the extended trigger case on the
routed netlist of r2, the layout with the reworked clock hub, and on the RTL.
Both gave 4 clk_smp cycles on each of the four clk_q phases.

The netlist run
---------------

The netlist is f1's 6_final.v (sha256 starting e0eb66a1ca70428e). It has the
stitched scan chains, the clock trees with 150 sdlclkp clock gates, the hub's
divider registers, two dlxtn lockup latches and the ten SRAM macros, which run
on the behavioural models in tb/sram_models.sv. The cells run on the PDK's
functional Verilog models, with their specify blocks off. The testbench is
the same file as for the RTL. It reads only the ports, so no wrapper is
needed, and it holds scan_mode and scan_en at 0.

::

    make check-trigger-netlist BUILD=<folder whose results/ holds 6_final.v>
    make check-trigger-netlist ROUTED_NETLIST=<netlist>

The simulator's options are ``NETLIST_SIM`` in tools/sim.mk, and the log goes
to ``checks/trigger_netlist.log`` beside the build folder.

Delay model
-----------

The PDK's functional models give the ``UNIT_DELAY`` delay to the sequential
primitives of the flops. The dlxtn lockup latches and the latch inside the
sdlclkp gate have none. We set it to 1 ns, so every gate is zero delay and a
flop output moves 1 ns after its clock edge. Each clock tree, gates and muxes
included, then reaches all its leaves in the time step of the edge, before any
flop output moves, and no capture inside a domain depends on the order of
events. With a zero delay that order is left to the event queue. The SRAM
models keep their own delays (outputs X 1 ns after the clock, read data 3 ns
after the falling edge).

One order is left open by the model. The clk_q and clk_h roots come from the
divider registers, so their leaves switch 1 ns after the edge, in the same time
step as the outputs of the clk_smp registers. In the layout the three roots
leave the hub aligned. To see whether the result depends on that order, we
replaced the three hub registers (``div_h``, ``div_q``, ``div_reset``) and the
root delay cell ``u_delay_smp`` in a copy of the netlist with small models of
set delays, and ran the trigger case once with each order. These runs are not
part of the target.

.. list-table::
   :header-rows: 1

   * - model
     - result against the RTL
   * - zero delay, ``UNIT_DELAY`` = #0 (as the RTL checks run)
     - identical
   * - zero delay, ``UNIT_DELAY`` empty
     - identical
   * - unit delay, 1 ns (the target)
     - identical
   * - timing models with specify blocks on (all delays 0)
     - identical
   * - clk_q and clk_h leaves switch before the clk_smp outputs move (old value, as in the layout)
     - identical
   * - clk_q and clk_h leaves switch after the clk_smp outputs move (new value, as in the RTL)
     - identical
   * - clk_smp root registers take the new ``div_reset`` at the same edge
     - fails: fill_ready high at E0+15
   * - Verilator 5.046, functional models, ``UNIT_DELAY`` empty or #1
     - fails: fill_ready high at E0+15

The order of the ``div_reset`` row is not the layout's. ``div_reset`` sits on
the trunk, ahead of the delay cell and the trees, and its path to the root
registers is a hold path that static timing covers, so the root registers take
its old value.

Verilator ignores a delay on a UDP instance (a one-flop test showed the output
changing at the clock edge with #1), so ``UNIT_DELAY`` has no effect there and
the netlist runs as zero delay. It stops at the reset release, the same failure
as in the ``div_reset`` row, so Verilator lets the root registers see the trunk
register's new value. We therefore run the netlist in the simulator and not in
Verilator.

What the run does not cover
---------------------------

- No SDF: cell and wire delays, clock skew, setup and hold are left to static
  timing. The delay model only orders events.
- The order at the hub was varied once by hand, as above. The target runs the
  netlist as it is.
- Only the trigger case runs on the netlist. The other cases, scan mode and
  the scan shift (check-scan) are not part of it.
- The netlist was seen to fail on a copy with ``trig_in`` cut at its first
  inverter (watchdog after 24761 cycles, 7 faults) and on a missing netlist.
  The parser's own bad input is ``make fault-trigger``.
- The random start state below was run on the RTL only, not on the netlist.

Random start state
------------------

The RTL in Verilator with a random start state (``+verilator+rand+reset+2``)
stopped 6 ns in, inside reset, on the sample FIFO's overflow assertion. We
reproduced it on the clock revision 2 RTL (commit def49a0) and found the cause
in the assertion's enable. The design is not at fault.

The FIFO's checks ran at every clk_smp edge at which its reset input
(``rst_smp`` or ``soft_smp``) was low. The hub's domain resets are synchronous.
rst_n clears the reset synchronizer, ``div_reset`` follows on the next clk_smp
edge and ``rst_smp`` on the edge after. The bench holds rst_n low from time 0,
so the synchronizer clears only at the first edge, and the FIFO first samples
its reset high at one of the first four edges (edge 1 in 147 of 200 starts, 2
in 35, 3 in 13, 4 in 5). Until then both reset registers and the count hold
their power-up values. A start with both resets low and a count above 32 trips
the check at the first edge (5.55 ns). A probe in a scratch copy of the bench
read, before that edge (seed 16 in Verilator):

::

    rst_smp=0 soft_smp=0 count=51 div_reset=1 run=0

Both resets start low in one start of four, and the count starts above 32 in 31
of 64. Meanwhile the ports are held by the synchronizer, and every run passes
once the checks wait for the reset. The checks now start after the first edge
at which the FIFO's reset is high. The flag that holds this has a start value of
0, and only the checks read it, so synthesis removes it (the FIFO synthesized
alone gives the same netlist as before). The count is cleared at that edge, so
from there on the checks hold even if the reset came from a power-up value.

We ran the eight bench runs of design.json from 60 random starts (seeds 1 to
60) in Verilator 5.046, built as the sign-off builds the bench, and in the
simulator's Verilator mode with the kit's functional cell models.

.. list-table::
   :header-rows: 1

   * - build
     - old check enable
     - reset flag
   * - Verilator 5.046, seeds 1 to 60
     - 88 of 480 runs stop on the overflow check (11 seeds, all eight runs each)
     - 480 of 480 pass
   * - the simulator's Verilator mode, seeds 1 to 60
     - 72 of 480 runs stop on the overflow check (9 seeds)
     - 480 of 480 pass
   * - either build, all registers at 0 or at 1
     - pass
     - pass

``make random-start`` builds the bench in the simulator's Verilator mode and
runs the cases of design.json from the random start of seed 7. It ends with
``random start, seed 7: 8 passed, 0 failed``. ``make fault-random-start`` runs
it on a copy of the FIFO with the old enable, which must fail, and does:

::

    FAIL test=workload (exit 1)
    ... wpe_sample_fifo: overflow
    random start, seed 7: 0 passed, 8 failed
    bad input random_start: failed for the expected reason

The old FIFO file itself, taken from def49a0 into a scratch folder, fails the
same way at the same seed. The seed numbers of the two builds draw different
starts, so seed 7 trips the old check only in the simulator's build. The
netlist was not run from a random start here. The sign-off's gate-level check
runs it from three random starts.

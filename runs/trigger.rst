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
- The RTL in Verilator with a random start state (``+verilator+rand+reset+2``)
  stops 6 ns in, inside reset, on the sample FIFO's overflow assertion. With
  all registers starting at 0 or at 1 it passes. The cause was not looked
  into. This was seen in a probe and left as it is; the bench's own runs start
  from a defined state.

Clock revision 2
================

Release 1.0 missed the 4.0 ns insertion limit at ss with 5.168 ns (run r2,
clock_closure.rst): the clk_h divider register and its mux sat in series with
the largest domain's tree, and every domain was balanced to the latest. Revision
2 makes clk_h by gating the clk_smp root with a phase enable (doc/plan.rst,
Clocks and resets), so clk_smp and clk_h share one tree, and builds both trees
for depth. This record covers the structures tried at the clock-tree stage, the
routed balance that followed, the first release run's two failures, and the
routed result r5 that release 1.1 builds.

RTL and simulation
------------------

The hub change and the phase gates passed the locked bench on RTL at once, but
only with 1 ps delays on the gates and the clk_q root. Without them the
workload failed at sample word 64, and so did the netlist in the sign-off's
gate-level run: in zero-delay simulation clk_q rises a delta after the root,
behind its divider register, and read control saw the window's release count
of a shared edge early. The window now changes that count only between clk_q
edges (commit 4c2c637), the delays are gone, and the bench passes on RTL with
the same 6463 cycles and a trigger latency of 4 on every clk_q phase.

Structures at the clock-tree stage
----------------------------------

Latest sink at ss with derate, placement parasitics. Runs e1 to e15 and v1 to v4
ran in folders of their own at 4 threads, so their placements differ from the
8-thread runs r3 and r4 by up to 0.3 ns in the latest sink.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - latest (ns)
   * - b0 (r2's)
     - divider hub, tree builder below each mux
     - 4.989
   * - first
     - gate copies of 32 registers, tree builder from the muxes to them
     - 5.572 (11 to 14 levels)
   * - e1
     - designed tree: clusters of 12, regions of 12, repeaters every 900 um
     - 5.219
   * - e6
     - one branch stage to every region, SRAM pins on buffers of their own,
       no trunk hub buffer
     - 3.941
   * - e10
     - e6 with clkinv_16 root and branches
     - 4.675
   * - e9
     - e6 with leaf balance
     - 3.942, skew passing on placement estimates
   * - e14
     - leaf groups of 10 within 100 um, clkbuf_8 leaf buffers (for the clock
       slew at typical)
     - 3.830
   * - r3
     - e14 with a buffer at the hub for the two trunk registers (their clock
       slew), 8 threads
     - 4.072
   * - r4
     - r3 on revision 2's final RTL, clk_smp regions of 24 within 2.2 mm, clk_q
       of 16 within 1.4 mm
     - 4.074
   * - r5
     - r4 with a repeater on branches over 1.6 mm (for the sign-off's slew
       limit, below)
     - 4.136

Two findings decided the structure. Each SRAM clock pin is a large load: a
clkbuf_4 on two of them gave 1.2 ns of slew, which set the clk_q tree's latest
sink until each pin got a clkbuf_16 of its own at the pin. The sign-off limits
register clock-pin slew to 150 ps at typical, which r2's builder met: with 24
registers within 200 um behind a gate copy, 7,676 clock pins were over it at
typical on placement estimates (e9), and with 10 within 100 um none were (r3,
worst 0.121 ns). Inverters in the upper tree (e10) were slower, because each
clkinv_16 input is 38 fF and a node drives 12 to 24 of them.

Routed balance
--------------

Routing added 0.3 to 0.6 ns, unevenly: r3 first routed with skew within clk_smp
at 0.785 ns at ss, over the 0.6 ns limit. A stage between detailed route and the
ECO (flow/clock_balance.tcl) now extracts the routed wires at ss and puts a
delay cell in front of each leaf driver that ends early against the latest of
both trees, in two routed passes, choosing cells at 1.35 times their table delay
so that a pass falls short rather than past the target, and stepping back a cell
that still ended past it. Without the scale and the step back, one leaf group
went 0.3 ns past the target (4.437 to 4.732 ns) and skew within clk_h reached
0.742 ns. With two passes to within 0.10 ns, r4 passed every skew figure.
r5 balances in three passes to within 0.05 ns and added 1,952 delay cells in
this stage::

    Leaf drivers of the smp tree before balance: 3.868 to 4.494
    Leaf drivers of the q tree before balance: 4.039 to 4.560
    Clock balance pass 1: 1884 delay cells, 0 cells one size down
    Clock balance pass 2: 62 delay cells, 1 cells one size down
    Clock balance pass 3: 6 delay cells, 0 cells one size down
    Leaf drivers of the smp tree after pass 3: 4.237 to 4.584
    Leaf drivers of the q tree after pass 3: 4.240 to 4.562

First release run
-----------------

The first ``make signoff`` in a clean clone (w7, at commit f4ce585, r4's
layout) failed on two sign-off items, both fixed for r5::

    FAIL  electrical   17 of 19 items passed, 205 s
            fail slew/func/ss_100C_1v60: 18 pins over; worst clock_tree_smp_15_3_tap/A 1.588 ns (at most 1.5)
    FAIL  slack        37 of 39 items passed, 205 s
            fail hold/func/ff_n40C_1v95: -0.020371 ns (at least 0), u_line_buffer.slots[1].starts[21]$_DFF_P_/Q
              to u_line_buffer.slots[3].starts[49]$_DFF_P_/SCD; 12 of 30241 endpoints miss, by 0.1114 ns in all

The taps of the largest clk_smp regions sit at the end of up to 2 mm of branch
wire from one clkbuf_16 at the hub; the sign-off's extraction gave 1.59 ns of
slew there where the placement estimate had given 0.93. Branches over 1.6 mm
now get a repeater. The ECO had repaired hold to a 0.05 ns margin by its own
extraction, 0.07 ns more than the sign-off found on those scan paths; it now
repairs to 0.12 ns. On r5 the sign-off's slack and electrical groups pass
(setup +0.398 ns, hold +0.074 ns, w9), at 0.05 to 0.1 ns more insertion.

Split of the latest sinks
-------------------------

r5 routed, ss with the late derate, from ``make check-clocks`` and its SPEF,
against the plan's budget (doc/plan.rst, Clock trees):

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - clk_smp latest (ns)
     - clk_q latest (ns)
   * - trunk
     - 0.48
     - 0.48
     - 0.48
   * - hub
     - 0.55 to 1.20 (clk_smp), 1.63 (clk_q)
     - 0.96 (delay cell 0.54, mux 0.42)
     - 1.38 (buffer 0.38, divider 0.71, mux 0.29)
   * - root balance cell
     - none
     - none
     - 0.29
   * - root cell
     - 0.40
     - 0.47
     - 0.34
   * - region branch
     - 0.40 to 0.60
     - 0.69 (18 taps)
     - 0.62 (15 taps)
   * - tap, balance cells included
     - 0.45 to 0.50
     - 1.52 (two delay cells)
     - 1.05 (one delay cell)
   * - leaf driver
     - 0.35 to 0.45
     - 0.48
     - 0.40
   * - total
     - 3.6 at the clock-tree stage
     - 4.586
     - 4.562

The latest sinks are balanced ones: their paths carry 0.8 to 1.0 ns of delay
cells, put there to meet the latest natural path, which is the clk_q tree's
(4.560 ns before the routed balance). That tree spends 1.38 ns in the hub
before its mux output and ends its three stages and leaf 0.56 ns over the
budget, mostly in the region branches (15 to 18 taps over long wires) and in
what routing adds (0.4 to 0.6 ns over the placement estimate). The reviewer's
V1 (design_review.rst) shows that the clk_q tree cannot reach 4.0 ns routed
with its divider in series.

Before and after
----------------

r5's figures are those of the release run w9, which rebuilt it in a clean clone of release 1.1.

.. list-table::
   :header-rows: 1

   * - figure, ss unless marked
     - r2 (release 1.0)
     - r5 (release 1.1)
     - limit
   * - insertion, latest sink
     - 5.168 (clk_h), 5.049, 4.965
     - 4.586 (clk_smp), 4.556 (clk_h), 4.562 (clk_q)
     - 4.0
   * - skew within clk_smp, clk_h, clk_q
     - 0.546, 0.571, 0.543
     - 0.567, 0.540, 0.488
     - 0.6
   * - skew between domains, worst pair
     - 0.670
     - 0.667 (clk_q to clk_smp)
     - 0.7
   * - insertion and skew within at ff
     - 1.849, 0.201
     - 1.629, 0.211
     - 4.0, 0.6
   * - mean offset of the trees across clk_q, spreads
     - not reported
     - -0.019, 0.312 and 0.321 (aims 0.05, 0.15)
     - none
   * - setup, func, sign-off
     - +1.861 (w6)
     - +0.398
     - 0
   * - hold, ff, sign-off
     - +0.072 (w6)
     - +0.074
     - 0
   * - clock picture
     - clock_nets_r2.png
     - clock_nets_r4.png (r4, the same tree but for the repeaters)
     -

.. figure:: clock_nets_r4.png

   Clock connections of r4, routed, as straight lines from each driver to its
   loads (``make clock-picture`` on 6_final.odb): trunk red, clk_smp tree blue,
   the phase gates' connections to their clk_h registers yellow, clk_q green.

What was not done
-----------------

- The mean offset and the spreads of the registers across clk_q stay over the
  plan's aims; the pair limit that they serve passes.
- The stage budget was not met, and the structures above were judged on one
  placement each. The region sizes were not searched further.
- Setup slack at ss fell from 1.861 to 0.398 ns, as the insertion and the
  balance cells moved the clocks.
- The routed balance adds about 1,950 delay cells, and the clk_h upper tree now
  toggles at 90 MHz; their power is in w9's figure, 93.3 mW against 61.5 mW
  for r2 (estimates), 37.3 mW of it in the clock network.

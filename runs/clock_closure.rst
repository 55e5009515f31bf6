Closure of insertion delay and skew
===================================

Run f1 missed the insertion delay at ss (5.353 ns against 4.0) and, as the
clock report then measured, the skew within and between domains. This record
covers the change of measurement, the budget, three attempts of different
structure and their combinations, and the routed result of the best.

Measurement
-----------

The clock report now gives the within-domain skew credit for the clock path that
every sink of the domain shares, and each launch and capture pair credit for the
path that the two share, as common-path pessimism removal does in the sign-off
timing (doc/plan.rst, Clock trees). The figures without credit stay in the
report. On f1's routed database (commit 6026d33, ``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - figure at ss
     - without credit (ns)
     - with credit (ns)
     - limit (ns)
   * - skew within clk_smp, clk_h, clk_q
     - 0.718, 0.841, 0.798
     - 0.420, 0.556, 0.546
     - 0.6
   * - worst skew between domains (clk_smp to clk_q)
     - 0.746
     - 0.662
     - 0.7
   * - insertion delay, latest sink (clk_h)
     - 5.353
     - 5.353
     - 4.0

So the skew was a measurement matter: with the credit that the plan's derate
reasoning assumed, f1 meets both skew limits. The insertion delay is the target
that is left. The changed report was shown failing on a bad input as before
(``make fault-clocks``: 16 delay cells in front of one clk_q register give
``FAIL skew within clk_q``).

Budget
------

The plan's Clock trees section derives a budget at ss with the late derate: trunk
0.70, hub 1.10, upper tree 1.20, clock gate 0.45, leaf 0.45 and a reserve of 0.10,
4.0 ns in all. The split below is the clock path of each run's latest sink, with
derate, at the clock-tree stage on placement parasitics unless marked routed.
The pictures below were drawn by ``make clock-picture`` from each run's clock-tree
database, before the runs' folders were reused.

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - hub
     - tree to the gate
     - gate
     - below the gate
     - latest (ns)
   * - budget
     - 0.70
     - 1.10
     - 1.20
     - 0.45
     - 0.45
     - 4.00 with reserve
   * - b0 (f1's structure)
     - 0.80
     - 1.31 (with balance cell)
     - 2.89 (clk_q SRAM, 11 stages)
     - none
     - none
     - 5.000
   * - b1, attempt 1
     - 0.95
     - 1.17
     - 2.25 (H-tree and tap) and 0.34 (two stages)
     - 0.38
     - none
     - 5.088
   * - b2, attempt 2
     - 0.80
     - 1.22
     - 1.17 (five stages)
     - 0.46
     - 2.39 (seven stages)
     - 6.031
   * - r2, attempt 3, routed
     - 0.82
     - 1.10
     - 1.91 (nine stages)
     - 0.46
     - 0.87 (four stages)
     - 5.168

The hub meets its budget once reworked. The trunk is 0.12 ns over it, the price
of a sharp edge at the dividers. The tree is where the time goes: 2.8 to 3.2 ns
below the mux in every structure tried, against 2.1 ns.

Attempt 1: designed upper tree
------------------------------

Settings ``CLOCK_TREE_ROOTS="smp h q"`` with the defaults of flow/layout.mk
(flow/clock_tree.tcl), f1's hub, and ``CTS_ARGS="-apply_ndr none -max_skew 0.3"``
so that the tree builder neither copies gates nor rebuilds the upper tree (run
b1, equal to a23). Each domain gets:

- leaf drivers: the registers behind each clock gate cut into groups of at most
  12 within 250 um, each group behind its own copy of the gate (sdlclkp_4,
  1,452 copies), and the registers without a gate behind clkbuf_4 cells;
- an H-tree of clkinv_16 from a clkbuf_16 at the hub, six levels over the core,
  each branch on double width and spacing, a repeater every 900 um, and a tap at
  the centroid of each region's leaf drivers (22, 28 and 32 taps);
- the tree builder from each tap to its leaf drivers;
- delay cells in front of the earlier taps, up to the latest tap of all three
  domains.

Before balance the taps ended between 3.95 and 5.03 ns. The six H-tree levels
cost 0.15 to 0.35 ns each, because every level drives two clkinv_16 inputs
(76 fF) besides its wire, and the dense north-east regions held 40 to 60 leaf
drivers, for which the tree builder added two more levels. The latest sink,
5.088 ns, was 0.08 ns later than b0's.

The same family was tried first with trees split by sink count instead of by
region (a1 to a10, flow/clock_tree.tcl with ``CLOCK_TREE_LEVELS=0``): the latest
tap before balance came to 4.85 to 5.35 ns, because sinks near the hub ended up
eight to ten levels deep in a subtree that first runs away from it.

.. figure:: clock_nets_a23.png

   Clock connections of attempt 1 at the clock-tree stage, as straight lines
   from each driver to its loads: trunk red, clk_smp blue, clk_h yellow, clk_q
   green.

Attempt 2: compact clk_h domain
-------------------------------

Setting ``CLK_H_REGION_HEIGHT=1400`` (flow/domain_regions.tcl): the line buffer,
window, decoders and packer (8,519 cells) go into an inclusive region of the
east band, from the bank columns to the east edge and 1,400 um tall around the
hub's height, with f1's hub and tree builder (run b2, equal to a15).

The clk_h registers came together as intended, but the tree below each
line-buffer slot gate grew from four to seven levels, two of them bufinv_16
stages of about 0.6 ns, and clk_h ended at 6.031 ns with a spread of 1.07 ns. The
slot gates drive 772 registers each, and in the denser region the tree builder
balanced their subtrees against the rest with slow cells. With the reworked hub
(a25) it was 5.904 ns. No reason was found to keep the region, and the read bus
to the line buffer grew longer besides.

.. figure:: clock_nets_a15.png

   Clock connections of attempt 2 at the clock-tree stage.

Attempt 3: hub rework
---------------------

The flow's default since commit d4119e3 (run r2, ``make final``, 8 threads):

- the hub buffer moves from the hub to four fifths of the way up the trunk, so
  the dividers see a sharp edge (77 ps at typical) without a stage at the hub;
- each scan mux gets the cell of mux2_1, mux2_2, mux2_4 and mux2_8 that passes
  its functional clock soonest at ss against its real load (mux2_1 for clk_smp,
  mux2_8 for clk_h, mux2_4 for clk_q);
- the clk_smp delay cell is the largest that keeps the clk_smp root no later than
  the divided roots (clkdlybuf4s25_1 instead of clkdlybuf4s50_1);
- a domain that even the smallest balance cell would overshoot gets a slower mux
  cell instead.

Without the hub buffer at all (a17b), the latest sink came to 4.80 ns at the
clock-tree stage, but the dividers' clock pins then saw 226 ps at typical,
over the sign-off's 150 ps, so the buffer went back part of the way up.

.. figure:: clock_nets_r2.png

   Clock connections of attempt 3 at the clock-tree stage.

Combinations
------------

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - latest sink at the clock-tree stage (ns)
   * - b0
     - f1's structure, current code
     - 4.989
   * - b1 (a23)
     - attempt 1
     - 5.088
   * - b2 (a15)
     - attempt 2
     - 6.031
   * - main build of d4119e3 (r2's settings)
     - attempt 3
     - 4.875
   * - a24
     - attempts 1 and 3
     - 4.957
   * - a25
     - attempts 2 and 3
     - 5.904

Routed result
-------------

r2 (attempt 3) routed with every other stage unchanged. Clock report at ss on
the extracted wires (``make check-clocks``):

::

    domain    flops latches srams  early min   late max no credit   credit     skew
    clk_smp    3300       1     0      4.258      5.049    0.791    0.245    0.546
    clk_h      8488       1     0      4.325      5.168    0.843    0.272    0.571
    clk_q      1298       0    10      4.203      4.965    0.763    0.220    0.543
    launch   capture  endpoints no credit    setup     hold
    clk_smp  clk_q          537     0.747    0.670    0.480
    FAIL insertion on clk_h 5.168 ns over 4.0 ns at u_line_buffer.parsed_weight[127]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - figure at ss
     - f1
     - r2
     - limit
   * - insertion delay (ns)
     - 5.353
     - 5.168
     - 4.0
   * - skew within a domain, worst (ns)
     - 0.556
     - 0.571
     - 0.6
   * - skew between domains, worst (ns)
     - 0.662
     - 0.670
     - 0.7
   * - setup slack, func (ns, after the ECO)
     - 1.542
     - 1.668
     -
   * - hold slack, func and shift at ff (ns, after the ECO)
     - 0.051
     - 0.068
     -

At ff every figure passes (latest sink 1.849 ns, skew 0.20 within and 0.28
between domains). A first routed run of attempt 3 (r1) had no fine step for a
domain that the smallest balance cell overshot: clk_q stayed 0.2 ns early, and
the skew from clk_smp to clk_q came to 0.743 ns. The slower mux cell closed it.

What is left
------------

Three structurally different attempts missed the 4.0 ns insertion delay, so the
clock_insertion row stays in signoff/pending with r2's 5.168 ns. The skew rows
are removed: both limits are met with the credit that the sign-off timing gives.
The cause of the miss is the depth of the tree below the hub, 13 to 14 stages of
0.15 to 0.46 ns to the line buffer's registers in the north-east of the die and
to the SRAM clock pins, on top of 1.9 ns in the trunk and hub. Designed trees
did not beat the tree builder's, and keeping clk_h together made its gated
subtrees deeper. The next step would be architectural: fewer and smaller clock
gates on the line buffer, or a clock structure with fewer stages than the
dividers and muxes at the hub, which the frozen RTL does not allow without a
review.

Clock power recovery
====================

Release 1.2 (r19) meets every clock limit, but its clock network draws 42.3 mW
of the block's 99.4 mW on the workload (typical corner, estimate), against 37.3
of 93.3 mW in release 1.1. This record splits that power by part, traces it to
the tree's construction, and follows the runs that rebuilt the tree on the
frozen RTL and outline.

Breakdown of r19
----------------

``make clock-power`` (scripts/clock_power.tcl) walks the clock network of the
final database from the clk_smp port to every register, latch and SRAM clock
pin and adds up the sign-off's power by instance for each part. A cell's
switching power is the power of its output net. On the nets that drive clock
pins it is shared between those pins and the wire by capacitance, with the
net's typical parasitics. The power table is the one of the record run on r19
(runs/signoff.rst, w10), whose clock figure is 42.30 mW. The script's sum over
the 6,097 cells of the clock network is 42.31 mW.

.. list-table:: r19, workload at 90 MHz, typical, mW
   :header-rows: 1

   * - part
     - cells
     - internal
     - switching
     - total
   * - leaf gates and gate copies (sdlclkp_4)
     - 3,269
     - 9.90
     - 0.96
     - 10.86
   * - leaf buffers of ungated groups (clkbuf_8)
     - 125
     - 0.98
     - 0.59
     - 1.57
   * - balance and delay cells
     - 2,260
     - 6.51
     - 3.99
     - 10.50
   * - root cells at the hub (clkbuf_16)
     - 3
     - 0.05
     - 0.18
     - 0.23
   * - region branch cells (clkbuf_16)
     - 67
     - 1.10
     - 4.02
     - 5.11
   * - repeaters (clkbuf_16)
     - 23
     - 0.38
     - 1.38
     - 1.76
   * - cluster taps (clkbuf_16)
     - 291
     - 4.72
     - 7.10
     - 11.82
   * - SRAM branch (divider, mux, root, taps)
     - 57
     - 0.10
     - 0.28
     - 0.37
   * - trunk and hub (port to root mux)
     - 2
     - 0.03
     - 0.07
     - 0.09
   * - clock network
     - 6,097
     - 23.75
     - 18.56
     - 42.31

Leakage is below 0.001 mW in every part. Of the 18.56 mW of switching, 0.79 mW
charges the register and latch clock pins (their clocks are gated, so these
nets switch seldom), 0.01 mW the SRAM clock pins, 6.53 mW the tree's own input
pins (mostly the gates' clock inputs on the tap nets, which switch at 90 MHz)
and 11.23 mW the clock wires. The registers' own internal clock power is counted
with the registers, not in the clock network.

Balance cells by the stage that they feed: 211 in front of taps and 15 in front
of leaf drivers at the clock-tree stage, 2 and 24 in front of SRAM taps at the
clock-tree stage and after routing, and 2,008 in front of leaf drivers after
routing (1,893 gates, 115 ungated buffers). 1,873 of the 2,260 are clkbuf_2, the
smallest step of the routed balance. Every one of the 67 region branches has
some, from 1 to 73. The 3,269 leaf gates hold 4.0 registers on average (1 to
10): the 126 gates of the RTL average 108 registers, spread so widely that a
group of at most 10 registers within 100 um (width plus height) seldom fills.

Per cell at 90 MHz, a clkbuf_16 draws 15.8 uW of internal power and a
clkbuf_8 5.9 uW, an sdlclkp_4 3.0 uW whatever its load, and the routed balance's
clkbuf_2 2.2 uW plus 1.6 uW on its net. So the parts that the construction sets
are the number of gate copies, the tap size and the number of balance cells.

Region branches
---------------

``make clock-branches`` (scripts/clock_branches.tcl) times each region branch
at ss with the late derate, on r19's routed and extracted database. Every
branch starts from a clkbuf_16 at the hub at 1.51 to 1.55 ns and is driven by
a clkbuf_16, with one repeater on branches over 1.6 mm. The table gives the
earliest, some middle and the latest branches. Length is from the hub cell to
the centroid of the region's taps, load is the wire and pins of the branch's
last net.

.. list-table:: r19, region branches at ss, routed
   :header-rows: 1

   * - region
     - length (um)
     - repeaters
     - load (pF)
     - delay (ns)
     - latest tap input (ns)
     - behind the latest (ns)
   * - 2_11
     - 69
     - 0
     - 0.029
     - 0.364
     - 1.880
     - 1.032
   * - 0_3
     - 92
     - 0
     - 0.029
     - 0.375
     - 1.907
     - 1.005
   * - 2_16
     - 445
     - 0
     - 0.097
     - 0.449
     - 1.967
     - 0.945
   * - 2_14
     - 801
     - 0
     - 0.163
     - 0.529
     - 2.042
     - 0.870
   * - 1_0
     - 957
     - 0
     - 0.213
     - 0.624
     - 2.165
     - 0.748
   * - 0_20
     - 1,346
     - 0
     - 0.316
     - 0.775
     - 2.305
     - 0.607
   * - 1_7
     - 1,587
     - 0
     - 0.375
     - 0.865
     - 2.414
     - 0.499
   * - 2_6
     - 1,601
     - 1
     - 0.215
     - 1.134
     - 2.646
     - 0.267
   * - 1_22
     - 2,037
     - 1
     - 0.264
     - 1.363
     - 2.907
     - 0.005
   * - 2_1
     - 2,207
     - 1
     - 0.333
     - 1.397
     - 2.912
     - 0

The cause is length alone. Every branch has the same driver, and its load is
almost all wire (five taps add 37 fF to 0.03 to 0.38 pF), so its delay follows
its length, from 0.36 ns at 69 um to 0.87 ns at 1.6 mm. The repeater on the
branches over 1.6 mm adds its own 0.27 ns, so the 23 repeated branches sit 0.27
ns behind the unrepeated ones of the same length. The 44 unrepeated branches
therefore reach their taps 0.27 to 1.03 ns before the latest, and the tree made
that up with 211 tap delay cells at the clock-tree stage and 2,008 leaf delay
cells after routing.

Routing then moved the regions apart again. Against the clock-tree stage's
estimate, the latest register of each region grew by 0.14 to 0.45 ns in
routing, more on the longer branches (mean 0.29, standard deviation 0.079). The
clock-tree stage estimates clock wires with the platform's met3 and met4
figures. Re-timing r19's clock-tree database with the capacitance of those
layers scaled (resistance barely mattered) gave these growths:

.. list-table:: growth of each region's latest register, r19, routed against the clock-tree stage
   :header-rows: 1

   * - clock wire capacitance
     - mean (ns)
     - standard deviation (ns)
     - range (ns)
   * - platform figures
     - 0.290
     - 0.079
     - 0.142 to 0.452
   * - 1.15 times
     - 0.151
     - 0.064
     - 0.011 to 0.276
   * - 1.3 times
     - 0.032
     - 0.056
     - -0.103 to 0.144
   * - 1.45 times
     - -0.097
     - 0.054
     - -0.225 to 0.014

With 1.3 times the capacitance the clock-tree stage predicts the routed region
latencies to within 0.06 ns (one standard deviation), so a balance made there
holds after routing, and the routed balance is left with the residue.

Runs
----

Each structure was judged at the clock-tree stage (latest register, regions
before and after balance, balance cells) and then routed, since the routed
growth was what had defeated r19's balance. k1 to k7 ran at 8 threads in
clones of their own; r20 to r23 are the working tree's build. All figures are
at ss with the late derate unless marked.

- k1: near groups of 16 within 200 um, the calibrated clock wire estimate, tap
  sizing within each region, region delay chains, then revision 3's tap and
  leaf balance. 3,144 gate copies became 2,704. The latest register went from
  3.760 ns after the balance to 3.895 ns after legalization, because the balance
  was timed before the tree's cells were legal: a delay cell's delay grows by
  0.04 ns for a few microns of wire. The routed balance then stopped on a
  CTS-stage SRAM delay cell that it could not resize (dont_touch), which was
  mended in the balance script.
- k2: every balance round legalized before it is timed, and leaf sizing. The
  clock-tree stage was consistent (3.901 ns), but routed the latest register
  reached 4.204 ns before the routed balance and 4.277 ns after it. A
  dlymetal6s2s_1 in front of a tap at the end of a 1.1 mm unrepeated branch saw
  a 0.73 ns input slew and grew from 0.50 to 0.80 ns in routing.
- k3: region branch cells and taps sized toward the tree's latest instead of
  their region's (138 taps went down one step).
- k4: no delay cell in front of any tap, and repeaters on branches over 1,150
  um. A first try at 1,100 um gave the 2.2 mm branches a second repeater
  (latest region 4.033 ns), and the same segment on the SRAM branch put two
  SRAM pins at 4.24 ns, so the segment is now set for each root. Routed: leaf
  drivers 3.154 to 3.904 ns before the routed balance, 1,261 routed balance
  cells, and on the sign-off's power check 91.2 mW, 34.2 mW of it in the clock
  network.
- k5: a routed region pass ahead of the leaf passes. With the leaf scale of
  1.35 it found room for 3 cells. The sign-off's power, slack and electrical
  checks passed, and its clocks check failed the clock-pin slew at typical
  (199.85 ps against 150 on 1,051 pins): the near groups of 16 within 200 um
  load a full-size gate with about 50 fF.
- k6: two region passes with the table delays taken 1.15 times over and a
  margin of 0.06 ns: 11 region cells and 896 leaf cells after routing. The
  clock report passed at ss and ff.
- k7: clusters of 8 within 300 um beyond 1,900 um from the hub, for a faster
  far tap. The latest register at the clock-tree stage went from 3.772 to
  3.758 ns for 53 more taps, and the structure was not kept.
- r20: k6 with near groups of 12 within 150 um. Routed insertion 3.803 ns,
  skews 0.528, 0.526 and 0.546 ns, the worst pair 0.561 ns; 90.5 mW with 33.4 mW
  in the clock network. The sign-off failed the clock-pin slew at typical
  (192.15 ps on 477 pins, full-size gates with 10 to 12 registers) and the
  Liberty slew at ss on two pins of an antenna buffer's net (1.551 ns against
  1.5).
- r21: leaf drivers over 0.19 ns of estimated slew split in two (160 splits),
  the sizing limit 0.19 ns, and an electrical repair in the ECO round (2 nets).
  Routed register clock pins reach 136 ps at typical at most, and the
  electrical check passed. The clock report failed skew within clk_h (0.605
  ns) and clk_q (0.641 ns): routing left one tap and gate 0.12 ns later than
  estimated, the latest register rose to 3.90 ns, and the SRAM registers were
  balanced only to their own latest (3.74 ns), so the earliest of them stayed
  at 3.51 ns.
- r22: the routed region pass allowed to make a late region earlier by a
  faster delay cell. The region that routing had left late got its clkbuf_2
  swapped for a clkbuf_4 and ended 0.023 ns later, then 0.005 ns earlier with a
  clkbuf_8, while the target rose and the leaf passes needed 1,687 cells. The
  change was taken out.
- r23: r21 with the partner floor: a leaf of the SRAM registers more than 0.26
  ns below the tree's latest gets a delay cell in the leaf passes. The clock
  report passed at ss and ff.

The clock-tree stage and routed figures of the kept structure:

::

    Clock tree smp: 13600 sinks, 3082 leaf drivers, 279 taps
    Clock tree: 525 cells, 2837 gate copies
    Leaf split: 160 leaf drivers over 0.19 ns of slew split in two
    Regions before balance: 2.717 to 3.800
    Regions after balance: 3.535 to 3.772, 52 delay cells
    Leaf balance smp: 270 delay cells, leaf drivers from 3.399 to 3.772, before from 3.231
    Latest register at ss after legalization: 3.778
    Latest register at ss after the enable repair: 3.778
    Latest clock arrival at ss after repair: registers 3.778, SRAM pins 3.678
    Regions before the region pass: 3.568 to 3.912
    Region pass: 11 delay cells
    Leaf drivers before balance: 3.358 to 3.902, 239 of them for SRAM registers, up to 3.852
    Clock balance pass 1: 1034 delay cells, 10 cells resized, 10 SRAM taps changed
    Leaf drivers after pass 3: 3.542 to 3.904

The routed growth at the latest register is 0.13 ns (3.778 to 3.906 ns),
against 0.40 ns in r19 (3.53 to 3.93 ns).

Before and after
----------------

r19 is release 1.2's layout (its record run on the working tree and w10), r23
the kept construction, measured by the same checks (the record run on r23 in
the working tree, make check-clocks and make clock-power); the release run w12
rebuilt r23 and gave the same figures (runs/signoff.rst). Power is the
sign-off's estimate on the workload at typical, and every figure that passes
through an SRAM rests on the SRAMs' typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r23
   * - leaf gates and gate copies (mW, cells)
     - 10.86, 3,269
     - 10.25, 3,122
   * - leaf buffers of ungated groups (mW, cells)
     - 1.57, 125
     - 1.01, 120
   * - balance and delay cells (mW, cells)
     - 10.50, 2,260
     - 5.99, 1,492
   * - cluster taps (mW, cells)
     - 11.82, 291
     - 10.76, 279
   * - region branches, repeaters, root cells (mW)
     - 7.10
     - 6.78
   * - SRAM branch, trunk and hub (mW)
     - 0.47
     - 0.48
   * - clock network (mW)
     - 42.31
     - 35.27
   * - block power (mW)
     - 99.37
     - 92.32
   * - balance cells at the clock-tree stage, after routing
     - 228, 2,032
     - 339, 1,153
   * - cell area (um2), utilization
     - 685,796, 47.41%
     - 671,530, 47.22%
   * - insertion at ss: clk_smp, clk_h, clk_q (ns)
     - 3.912, 3.933, 3.879
     - 3.868, 3.906, 3.842
   * - skew within at ss: clk_smp, clk_h, clk_q (ns)
     - 0.519, 0.541, 0.533
     - 0.508, 0.552, 0.587
   * - worst pair between domains at ss, without credit (ns)
     - 0.594
     - 0.602
   * - insertion and skew within at ff, worst (ns)
     - 1.439, 0.287
     - 1.423, 0.269
   * - setup at ss: func, shift (ns)
     - +0.551, +9.139
     - +0.773, +9.700
   * - hold at ff: func, shift (ns)
     - +0.083, +0.083
     - +0.095, +0.095
   * - clock-pin slew at typical (ps)
     - 137
     - 129
   * - SRAM window aim missed, ports at ss and at ff
     - 16 and 8 of 20
     - 17 and 2 of 20

The clock network drops by 7.0 mW and the block by 7.1 mW, so both release
conditions (37.3 and 93.3 mW) are met on r23, by 2.0 and 1.0 mW. The largest
saving is the delay cells (4.5 mW): one chain per early region and the
calibrated estimate leave 1,492 cells instead of 2,260. The gates saved less
than planned (0.6 mW, not 1.4 mW), because the leaf split that the clock-pin
slew needed gave 160 copies back. The insertion limit keeps 0.094 ns of
reserve, against 0.067 ns in r19; the 3.80 ns aim is missed. clk_q's skew
figure is the tightest, at 0.587 ns against 0.6 ns, as the review's P4
predicted.

What was not done or not checked: the SRAM window stays an aim, and the buffer
of its own for each group of SRAM registers was not built; the far branches
were not made faster; the ff-to-ss delay ratios of the region chains were not
measured apart from the ff clock report; k1 to k7 were judged on the clock-tree
stage and the routed balance report, and only k4 and k5 on part of the
sign-off.

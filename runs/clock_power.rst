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

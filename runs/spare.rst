Spare cells on release 1.4's layout (release 1.5)
=================================================

Release 1.5 adds 50 groups of spare cells and 23 buffer stations to n2, release
1.4's routed layout, so that a later fix can be made in metal alone
(doc/plan.rst, Spare cells). ``make spare-layout`` takes n2 as the ECO stage
rebuilds it and, in about three minutes on 8 threads, removes the filler
cells, locks every standing cell, places the spares into the free sites nearest
their planned places, ties every input to its group's conb_1, routes the 73
new tie nets incrementally, checks antennas, fills again and runs the flow's
final stage and GDS merge. flow/spare_report.tcl times the result in a session
of its own. The stage writes doc/spare_cells.csv (``make spare-table``) and the
picture below (``make spare-picture``).

.. image:: spare_cells_c2.png

Groups (green) and buffer stations (amber) of c2, over the SRAMs.

Runs
----

c1 was the plan as first written: 50 groups of 15 cells and 23 stations of 3
(819 cells), with a floor of two groups in each region and the rest by
registers. Its full sign-off in the working tree (``--record``) passed every
check but three, which the configuration caused: frozen failed on the clock
tree, which counts every added flop, so the 50 spare flops went under its
``except`` with their reason; the goal on added cells was set for 810 cells
before the stations were counted; and one fault planted a spare flop on a clock
leaf, which the clock tree's ``except`` can no longer see, so that bad input
moved to the spare table check (``make fault-spare-table``). The project's own
clock report failed as well, on the 50 spare flops as sinks with no clock, and
now leaves out flops whose clock pin is on a tie cell and fails on any other
register so tied (its new bad input is in ``make fault-clocks``).

c2 is the plan after its review (doc/design_review.rst, G1 to G11): a diode in
each group and station, floors of six groups at the fill parser and the output
stage with the first group of each anchored at the readback data register and
at the UNDERRUN and TRIGGER_EARLY flags, and each group's centre moved onto a
register of an ungated clk_smp leaf within 150 um. 892 cells; the sign-off's
count of added cells leaves out the 73 diodes and reads 819. The release run
w16 rebuilt c2 in a clean clone, cell for cell.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - cells
     - area (um2)
   * - fill parser and readback
     - 7
     - 112
     - 770.7
   * - trigger input
     - 2
     - 32
     - 220.2
   * - link table, sequencer, read control, clock hub, decoders, packer
     - 2 each
     - 32 each
     - 220.2 each
   * - write gatherer, store banks, window
     - 3 each
     - 48 each
     - 330.3 each
   * - line buffer
     - 9
     - 144
     - 991.0
   * - sample FIFO
     - 5
     - 80
     - 550.5
   * - output stage
     - 6
     - 96
     - 660.6
   * - stations, three channels
     - 6 each
     - 24 each
     - 127.6 each
   * - stations, trigger path
     - 5
     - 20
     - 106.4
   * - total
     - 50 groups, 23 stations
     - 892
     - 5,994.5

Legalization moved the spares by 9.3 um on average and 125 um at most, the
latter for the two trigger-path stations whose points fell on bank 5. The
spare flops lie 2 to 68 um from the nearest register of an ungated clk_smp leaf
in the west and east control regions, and 200 to 1,000 um in the line buffer
and window, whose registers are all behind clock gates (the table's leaf_um
column).

Before and after
----------------

Sign-off figures of w15 (n2) and w16 (c2), each a release run in a clean
clone. The clock figures are the project's clock report at ss on each layout.

.. list-table::
   :header-rows: 1

   * - figure
     - n2 (w15)
     - c2 (w16)
   * - setup, func, ss (ns)
     - +0.590
     - +0.585
   * - setup, shift, ss (ns)
     - +4.379
     - +4.374
   * - hold, func and shift, ff (ns)
     - +0.094
     - +0.094
   * - insertion at ss, clk_smp / clk_h / clk_q (ns)
     - 3.869 / 3.906 / 3.842
     - 3.871 / 3.909 / 3.844
   * - skew within, clk_smp / clk_h / clk_q (ns)
     - 0.509 / 0.552 / 0.581
     - 0.510 / 0.552 / 0.583
   * - worst pair between domains, without credit (ns)
     - 0.598
     - 0.601
   * - clock network power (mW)
     - 35.27
     - 35.29
   * - block power on the workload (mW)
     - 92.35
     - 92.36
   * - spare cells' power (mW)
     - none
     - 0.0000023, leakage alone
   * - cell area (um2)
     - 671,705
     - 677,700
   * - static IR drop
     - 0.32%
     - 0.32% (5.8 mV)
   * - cells added, removed, resized, moved (sign-off count)
     -
     - 819, 0, 0, 0
   * - nets rerouted
     -
     - 450 (bound 1,000)

The 450 rerouted nets are the 73 tie nets and 377 neighbours that the router
moved to clear spacing, about 0.24 for each of the 1,592 tie-net pins; the plan
had assumed 0.6 from release 1.4. Setup at ss lost 5 ps on the ECO's readback
path, and the clock figures moved by up to 3 ps, through the rerouted
neighbours (clock nets among them, which the router moves as it did in release
1.4). The insertion reserve under 4.0 ns is now 0.091 ns. Power and IR drop are estimates resting on the SRAMs'
typical-only views and the 3 mW per SRAM of the requirements.

What failed or was not checked
------------------------------

- The first attempt at the make rule for the stage took its settings from the
  base flow's settings file, which the base stages hash, and rebuilt the base
  layout from the clock trees on; the settings moved to spare.mk, and the base
  rebuilt to the same DEF. A later edit of spare.mk reran the stage by date
  while c1's sign-off was reading its files; that run was stopped and
  restarted, and the stage is now redone on a hash of its inputs and settings.
- No fix has used a spare yet. The reach, antenna and clock rules of the plan
  are worked from the kit's views, not from a fix on this layout; the first
  trial of the metal-only ECO is in runs/metal.rst.
- The digests of r24 and n2 (runs/layout_digests.txt) were taken from this
  build at commit 156704b, whose sources are dc128a0's, built twice in two
  folders with equal DEFs; w15's own files were not kept, so the record's tie
  to w15 rests on the flow's repeatability at 8 threads, seen on every release
  rebuild since w12.

Compact derivative: trials and wpe_compact 1.0
==============================================

``wpe_compact`` is release 1.5.1's function (revision 3 of the register map,
ID 0x5750_4503) in a 3000.0 x 2000.0 um outline, built afresh from the revision
3 sources by the base flow with the settings of flow/compact.mk in
build/compact (doc/plan.rst, Compact derivative). Its limits are
signoff/wpe_compact.limits.toml and its configuration signoff/wpe_compact.toml.
This record keeps the trials that decided its settings, failed ones too, and
compares the released layout with release 1.5.1's m4.

Outline and arrangement
-----------------------

The floorplan step reports 0.550 starting utilization (526,690 um2 of cells at
scan-flop area, 2,657,733 um2 of macros, 53,128 um2 of taps in a 2,979.42 x
1,977.44 um core). The macro script puts the bank columns at x 741.52 and
1,575.04 um around the centre, with row channels of 73.36 um, a column channel
of 150.42 um and a link channel of 159.62 um; the link tables stand at x 102.12
um, 92 um from the core's west edge. The east band is 731.6 um wide. The
floorplan check passes at 0.558 after placement (bounds 0.53 to 0.65) and fails
the same placement against the released block's bounds of 0.43 to 0.55 (``make
fault-compact-floorplan``).

.. figure:: compact_layout_d12.png

   The routed derivative (``make compact-picture``): the ten SRAMs, the standard
   cells without fill and taps, and the signal wires of 100 um and longer on
   met1 (blue), met2 (red), met3 (green) and met4 (amber), layout d12.

Trials
------

Each trial is a full build from synthesis to GDS (about seven minutes at 8
threads). Figures are the flow's own timing on extracted wires after the hold
ECO (setup at ss, hold at ff, func mode) and the own clock report at ss.

.. list-table::
   :header-rows: 1
   :widths: 6 40 11 11 11 21

   * - trial
     - change
     - setup (ns)
     - hold (ns)
     - insertion (ns)
     - skew clk_smp, clk_h, clk_q (ns)
   * - p, d40
     - placement only, target density 0.60 and then 0.40
     - +1.01, +1.58
     - -
     - -
     - placement congestion 406 and 201 bins over 100%
   * - d1
     - density 0.40, spares at placement (tied as in release 1.5), scan_en
       tree of four planned levels
     - +0.833
     - +0.120
     - 3.742
     - 0.502, 0.537, 0.546
   * - d2
     - the tree's nets renamed (instance and net shared a name, which the
       sign-off's netlist reader refused)
     - as d1
     - as d1
     - as d1
     - as d1
   * - d3
     - spare gates on the register root with enable and test enable tied low
     - +0.300
     - +0.138
     - 3.953
     - STA sees no clock through a gate whose enable is constant, and the
       balance read those leaves as -inf
   * - d4
     - spare gates with the enable tied high; trigger-pipe registers placed at
       the pin and the centre
     - +0.856
     - +0.120
     - 3.849
     - 0.505, 0.562, 0.583
   * - d5, d6
     - d4 without the spare gates on the tree, and without the trigger
       placement
     - +0.518, +0.653
     - +0.198, +0.127
     - 3.722, 3.791
     - 0.513, 0.539, 0.518 and 0.497, 0.539, 0.530
   * - d7
     - planned scan_en tree kept from repair (dont_touch), buf_8 leaves, five
       levels, root at the centroid
     - +0.695
     - +0.122
     - 3.865
     - 0.582, 0.597, **0.611**
   * - d8, d9
     - d7 without dont_touch; d7 with the SRAM registers' floor at 0.18 ns
     - +0.694
     - +0.122
     - 4.022 and 4.083
     - **0.709, 0.759, 0.754**; overshoot
   * - d10
     - d7 with the scan_en root halfway between the pin and the centre
     - +0.186
     - +0.124
     - 3.797
     - 0.483, 0.538, 0.544
   * - d11
     - d10 with the leaf group span at 140 um
     - +0.186
     - +0.139
     - 3.706
     - 0.498, 0.499, 0.561
   * - d12
     - d11 with the scan_en levels above the region drivers at two loads each
     - +0.783
     - +0.120
     - 3.839
     - 0.530, 0.572, 0.560

What each trial decided:

- Density. At the released target density of 0.60 the east units packed into
  the north-east two thirds of the east band and left its south quarter empty,
  as in release 1.5.1. At 0.40 they fill the band, and the placement's
  congestion bins over 100% fell from 406 to 201.
- scan_en. In d1 and d2 the planned tree was rebuilt by the repairs: the sign-off
  timed scan_en at 14.5 ns through a chain of inverters and slew buffers, because
  the tree builder's gate copies joined the leaf nets of their originals across
  the band. Moving every gate's test enable to the nearest leaf (d3 on) and
  keeping the planned nets from the repairs (d7 on) gave a tree with every
  sink at the same depth. With the root at the centroid of the top drivers
  (d7, d8) it stood among the clock hub's cells, and both trials ended with
  later clock trees; halfway to the pin (d10) they did not. In d11 a level-3
  net that spans a quadrant reached 1.593 ns of slew at ss on a region
  driver's input, over the 1.5 ns limit, which the sign-off's electrical check
  failed and no repair could mend on a kept net; d12 gives the upper levels two
  loads each.
- Spare gates. With the enable tied low (d3) the timer propagates no clock
  through the gate, so the spare flops were unclocked and the balance read their
  leaves as -inf. With the enable tied high (d4 on) each spare flop is a clocked
  sink that the tree builds and balances like any other leaf.
- Trigger pipe. Placing the trigger registers at the pin and the centre (d4)
  bought nothing measurable, and d6 without it ended with better clocks by
  chance, so it was dropped; the placer leaves the registers in the south-west
  of the link channel.
- Clock trees. The routed clock figures move by up to 0.15 ns between trials
  that change only a few hundred non-clock cells, because the latest leaf after
  routing depends on which balanced region routing lengthens most. The SRAM
  registers' floor at 0.18 ns instead of 0.26 (d9) overshot. A trial was kept
  only with every limit met and clk_q at or below release 1.5.1's 0.579 ns.
- Clock power. d10's leaf groups of at most ten registers within 100 um made
  3,744 gate copies against release 1.5.1's 3,122, because the east units are
  spread thinner, and its clock network drew 38.8 mW against 35.3 mW (d10's
  sign-off run, which failed only its record check). A span of 140 um (d11)
  brought the copies down.

Sign-off
--------

``signoff run signoff/wpe_compact.toml --record`` on d12 in the working tree
gave SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record not
applicable, the record rows being written by this run)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS wpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on d12 (``make compact-checks``): the floorplan check
(0.558), the clock report at ss and ff, scan shift through all eight chains,
the four-state reset check with ID 0x5750_4503, the trigger latency on the RTL
and the routed netlist (4 on every phase), utilization (0.55 at the start,
0.579 routed), SRAM input order, shift-reset-play, random start, clock power,
the 51 region branches, the grid current (worst via4 at 50.5% of its DC limit)
and the spare table. Each of their 20 bad inputs failed for its expected
reason (``make compact-faults``), the derivative's floorplan under the
released bounds and a spare flop hung on a clock leaf among them. The views and
their read-back: ``make compact-views``.

The scan_en tree of d12 reaches all 16,628 SCE pins and gate test enables
through the same nine buffers (the two port buffers, the root and six planned
levels); the worst scan_en path leaves 8.679 ns of setup slack at ss on its
20 ns budget, against 4.347 ns in release 1.5.1.

Against release 1.5.1
---------------------

Release 1.5.1 from w17 (m4), the derivative from its sign-off on d12 and its
own clock report at ss. IR and power are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - figure
     - wpe 1.5.1 (m4)
     - wpe_compact (d12)
   * - die area, core area (um2)
     - 7,321,830, 7,205,498
     - 6,000,000, 5,891,624
   * - starting utilization, routed
     - 0.452, 0.473
     - 0.550, 0.576
   * - setup at ss, func and shift (ns)
     - +0.578, +4.347
     - +0.943, +8.679
   * - hold at ff, func and shift (ns)
     - +0.093, +0.093
     - +0.094, +0.094
   * - insertion at ss, clk_smp, clk_h, clk_q (ns)
     - 3.872, 3.909, 3.844
     - 3.797, 3.839, 3.788
   * - skew at ss, clk_smp, clk_h, clk_q (ns)
     - 0.510, 0.552, 0.579
     - 0.530, 0.572, 0.560
   * - worst pair between domains, no credit (ns)
     - 0.599
     - 0.592
   * - clock network cells, leaf gates and gate copies
     - 5,167, 3,122
     - 4,982, 3,058 (3,744 at d10)
   * - clock power, total power on the workload (mW)
     - 35.3, 92.4
     - 34.7, 92.4
   * - static IR drop
     - 0.32%
     - 0.28%
   * - wire length (m), vias
     - 4.33, 535,582
     - 4.60, 514,381
   * - global route: edges over the adjusted capacity
     - 72, all with free tracks
     - 1,140, all with free tracks
   * - spare cells
     - 892
     - 935, 33 spare clock gates on the tree
   * - scan_en: buffers to the farthest pin, setup slack at ss
     - up to 23, +4.347 ns
     - 9 to every pin, +8.679 ns

The derivative is 18% smaller in die area and matches release 1.5.1 in power.
Its wires are 6% longer in all, because the east units are spread over the
whole band. Its insertion is 0.07 ns lower and its skews within a few tens of
picoseconds of release 1.5.1's, clk_q's 0.019 ns lower.

Not done or not checked
-----------------------

- No metal fix has used the derivative's spares; the spare gates' use as clk_h
  or clk_q registers is designed, not exercised.
- The placement regions' areas and densities in the plan were measured with a
  scratch script on the DEF, not a committed check.
- The clock figures' sensitivity to small placement changes (d4 to d11) is
  recorded, not removed.

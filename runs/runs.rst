Runs
====

Each run that decided something, with the stage it reached. Slacks are at ss
in the func mode, hold at the worst corner and mode that the stage reports.
Overflow is the global router's total over the adjusted capacity. Area is the
placed standard-cell area, fillers and taps aside where the source gives it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - p1 to p4
     - floorplan and channel trials (placement.rst)
     - placement
     - 0.64 at p4
     - 0
     - not timed
     - 4,434 to 378
     - not routed
     - not recorded
   * - f1
     - layout at commit 377f648, 8 threads
     - GDS and views
     - 1.183 placed (clk_h), 1.541 after the ECO
     - 0
     - 0.051 after the ECO (shift, ff)
     - 10, every edge with free tracks
     - 0
     - 580,358 (w2)
   * - t1
     - clock gates copied for groups of 48 registers (clock_trees.rst)
     - clock trees
     - met
     - 0
     - 0.10
     - not routed
     - not routed
     - 46.3% of the core
   * - t2
     - clkbuf_16 tree cells, 500 um between cells
     - clock trees
     - met
     - 0
     - 0.10
     - not routed
     - not routed
     - 46.3% of the core
   * - t3
     - t1 and t2
     - clock trees
     - met
     - 0
     - 0.10
     - not routed
     - not routed
     - 46.3% of the core
   * - t4
     - clkbuf_8 and clkbuf_16 tree cells
     - clock trees
     - met
     - 0
     - 0.10
     - not routed
     - not routed
     - 46.3% of the core
   * - t5
     - 1000 um between tree cells
     - clock trees
     - met
     - 0
     - 0.10
     - not routed
     - not routed
     - 46.1% of the core
   * - t6
     - own trees from the hub, four clkbuf_16 levels (clock_trees.rst)
     - clock trees, stopped at the legality check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - w2
     - whole sign-off of f1 with --record
     - sign-off
     - 1.621
     - 0
     - 0.021 (shift, ff)
     - not judged
     - 0
     - 580,358

Records: synthesis.rst (first synthesis and the decoder count),
placement.rst (p1 to p4), clock_trees.rst (f1 and t1 to t6), signoff.rst (w2
and its excerpts). runs/signoff.csv holds w2's figures for the sign-off's
record check.

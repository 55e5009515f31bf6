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
   * - b0
     - f1's clock structure with the current balance code; latest sink 4.989 ns
     - clock trees
     - met (0)
     - 0
     - 0.10 margin met
     - not routed
     - not routed
     - not recorded
   * - a1 to a10
     - designed trees split by sink count (clock_closure.rst); latest tap before balance 4.85 to 5.35 ns
     - clock trees
     - met (0) where timed
     - 0
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - b1 (a23)
     - attempt 1: designed H-tree, gate copies at the leaves; latest sink 5.088 ns
     - clock trees
     - met (0)
     - 0
     - 0.10 margin met
     - not routed
     - not routed
     - not recorded
   * - b2 (a15)
     - attempt 2: clk_h units in an east-band region; latest sink 6.031 ns
     - clock trees
     - met (0)
     - 0
     - 0.10 margin met
     - not routed
     - not routed
     - not recorded
   * - a17b
     - attempt 3 without any hub buffer; latest sink 4.798 ns, divider clock slew 226 ps at typical
     - clock trees
     - met (0)
     - 0
     - 0.10 margin met
     - not routed
     - not routed
     - not recorded
   * - a24, a25
     - attempts 1 and 3, attempts 2 and 3; latest sink 4.957 and 5.904 ns
     - clock trees
     - met (0)
     - 0
     - 0.10 margin met
     - not routed
     - not routed
     - not recorded
   * - r1
     - attempt 3 routed, no fine domain balance
     - GDS
     - 1.960 after the ECO
     - 0
     - 0.074 (ff)
     - not recorded
     - 0
     - not recorded
   * - r2
     - attempt 3 routed, the flow's default from d4119e3
     - GDS and views
     - 1.668 after the ECO
     - 0
     - 0.068 (ff)
     - not recorded
     - 0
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
   * - w5
     - make signoff on r2's layout at c76f788
     - sign-off
     - 1.861
     - 0
     - 0.072 (func and shift, ff)
     - not judged
     - 0
     - 578,780
   * - w6
     - release run: make signoff in a clean clone of d818831
     - sign-off
     - 1.861
     - 0
     - 0.072 (func and shift, ff)
     - not judged
     - 0
     - 578,780

   * - e1 to e15, v1 to v4
     - clock revision 2 structures at 4 threads in folders of their own
       (clock_revision2.rst); latest sink 3.83 to 5.22 ns at the clock-tree stage
     - clock trees, v1 to v4 routed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r3
     - clock revision 2 at dd910b2, 8 threads, then the routed clock balance
       (fc0a6be); latest sink 4.072 ns at the clock-tree stage, 4.526 routed
     - GDS
     - 0.700 after the ECO
     - 0
     - 0.051 (func, ff)
     - not recorded
     - 0
     - not recorded
   * - r4
     - clock revision 2 at 47e73c6, final RTL, 8 threads; latest sink 4.074 ns
       at the clock-tree stage, 4.474 routed, skew passing at ss and ff
     - GDS and views
     - 0.270 after the ECO
     - 0
     - 0.053 (shift, ff)
     - 41 edges, every one with free tracks
     - 0
     - see w7

   * - r5
     - r4 with repeaters on branches over 1.6 mm, hold repaired to 0.12 ns, the
       routed balance in three passes; latest sink 4.586 ns routed
     - GDS and views
     - 0.398 (sign-off)
     - 0
     - 0.074 (sign-off)
     - 41 edges or fewer, every one with free tracks
     - 0
     - 655,853 (w8)
   * - r5 again
     - r5's commit 8d45547 rebuilt to the clock-tree stage, the worst path
       printed before the repair (clock_revision3.rst)
     - clock trees
     - -91.624 before repair, +0.83 after
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - r6a to r6d
     - clock revision 3 at the clock-tree stage: one root cell, no root cell,
       two root cells, SRAM pins on taps of their own; r6d routed (latest
       sink 3.764 ns before the routed balance)
     - clock trees, r6d to the ECO
     - 0.603 after the ECO (r6d)
     - 0
     - 0.120 (func and shift, ff)
     - not recorded
     - not recorded
     - not recorded
   * - r7 to r18
     - the SRAM scan gate on the root, the SRAM window in the flow, three
       root cells, routed balance variants (clock_revision3.rst); r17 failed
       the clock slew at typical in the sign-off
     - ECO
     - 0.141 (r11) to 0.729 (r14) after the ECO
     - 0
     - 0.120 (ff)
     - not recorded
     - not recorded
     - not recorded
   * - r19
     - clock revision 3 as released: latest sink 3.933 ns at ss, skew within
       0.541 ns, between 0.594 ns; SRAM window missed (signoff/pending)
     - GDS and views
     - 0.403 after the ECO, 0.551 (sign-off)
     - 0
     - 0.120 after the ECO, 0.083 (sign-off, ff)
     - 173 edges, every one with free tracks
     - 0
     - 685,796 (sign-off)
   * - k1 to k7
     - clock power structures in clones of their own (clock_power.rst): near
       groups, calibrated clock estimate, sizing, region chains; k4: 91.2 mW,
       34.2 mW in the clock network
     - GDS, k4 and k5 with part of the sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r20
     - clock power construction with near groups of 12 within 150 um: 90.5 mW,
       33.4 mW in the clock network; clock-pin slew 192 ps at typical on 477
       pins, two pins over the Liberty slew at ss
     - GDS, sign-off's power, slack, clocks and electrical
     - 0.970 (sign-off)
     - 0
     - 0.090 (sign-off, ff)
     - not recorded
     - 0
     - not recorded
   * - r21
     - leaf split over 0.19 ns, slew repair in the ECO: slew clean; clock
       report fails skew within clk_h (0.605 ns) and clk_q (0.641 ns)
     - GDS, sign-off's power, slack, clocks and electrical
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - r22
     - a late region's delay cell made faster in the routed pass: the region
       ended later, 1,687 routed leaf cells; taken out
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - r23
     - r21 with the partner floor: clock report passes (3.906 ns, skew within
       0.587 ns at worst), 92.3 mW, 35.3 mW in the clock network; record renewed
     - GDS, sign-off without DRC, LVS, IR and mutants
     - 0.773 (sign-off)
     - 0
     - 0.095 (sign-off, ff)
     - not recorded
     - 0
     - 671,530 (sign-off)
   * - x1
     - r23 timed with the new shift SDC (scan_en free, budget 20 ns): port
       buffer and hold at ff missed on scan_en (scan_timing.rst)
     - sign-off timing and electrical
     - 0.773
     - 0
     - -0.032 (shift, ff)
     - r23's
     - r23's
     - 671,530
   * - s1
     - scan_en rebuilt as a tree after the clock trees: clock report failed
       (insertion 4.065 ns), not kept
     - GDS, sign-off timing and electrical (x2)
     - 0.739
     - 0
     - 0.094 (ff)
     - not recorded
     - not run
     - not recorded
   * - r24
     - r23 with a scan_en port buffer in the ECO, shift SDC with scan_en free:
       timing and electrical pass (x3), clock report as r23; record renewed
     - GDS, views, sign-off timing and electrical
     - 0.773 (sign-off)
     - 0
     - 0.095 (sign-off, ff)
     - r23's
     - not run
     - not recorded
   * - w7
     - first release run of 1.1, clean clone of f4ce585 (r4); slew and hold
       failed, DRC and LVS not finished (runs/signoff.rst)
     - sign-off
     - 0.270
     - 0
     - -0.020 (shift and func, ff)
     - not judged
     - not finished
     - not recorded
   * - w8
     - release run of 3df3ac8 (r5): every check but the record (timed endpoints)
     - sign-off
     - 0.398
     - 0
     - 0.074 (ff)
     - not judged
     - 0
     - 655,853
   * - w9
     - release run of c356dc0, release 1.1 (r5): SIGNOFF PASS
     - sign-off
     - 0.398
     - 0
     - 0.074 (func and shift, ff)
     - not judged
     - 0
     - 655,853
   * - w10
     - release run of 1325c63, release 1.2 (r19): SIGNOFF PASS; the own clock
       report fails on the SRAM window alone
     - sign-off
     - 0.551
     - 0
     - 0.083 (func and shift, ff)
     - not judged
     - 0
     - 685,796
   * - w11
     - release run of b3c91b8, release 1.2.1 (r19): SIGNOFF PASS and every own
       check passes, the SRAM window reported as the aim
     - sign-off
     - 0.551
     - 0
     - 0.083 (func and shift, ff)
     - not judged
     - 0
     - 685,796
   * - w12
     - release run of 0f2cbff, release 1.3 (r23): SIGNOFF PASS and every own
       check passes; 92.3 mW, 35.3 mW in the clock network
     - sign-off
     - 0.773
     - 0
     - 0.095 (func and shift, ff)
     - not judged
     - 0
     - 671,530
   * - w13
     - release run of 9dc1586, release 1.3.1 (r24): SIGNOFF PASS and every own
       check passes, scan_en timed in the shift mode, shift models, grid current
     - sign-off
     - 0.773
     - 0
     - 0.095 (func and shift, ff)
     - not judged
     - 0
     - 671,563
   * - n1
     - functional ECO on r24 (eco.rst): new gates at the centre of their pins,
       repair on placement estimates in the edit session, which saw none
     - ECO, routed
     - -3.027 (rb_data_q[1], sign-off)
     - -3.027
     - 0.094 (ff)
     - not judged
     - 0
     - not recorded
   * - n2
     - functional ECO on r24, release 1.4's layout: gates beside the registers
       they feed, repair on extracted wires in a session of its own; 33 cells
       added, 18 removed, 224 nets rerouted
     - ECO, routed
     - 0.590
     - 0
     - 0.094 (func and shift, ff)
     - not judged
     - 0
     - 671,705
   * - w14
     - sign-off of n2 with signoff/wpe_eco.toml in the working tree, with
       --record: SIGNOFF PASS, every own check on n2 passes
     - sign-off
     - 0.590
     - 0
     - 0.094 (func and shift, ff)
     - not judged
     - 0
     - 671,705
   * - w15
     - release run of dc128a0, release 1.4: r24 and n2 rebuilt, SIGNOFF PASS
       for both configurations, every own check on both passes
     - sign-off
     - 0.590 (n2), 0.773 (r24)
     - 0
     - 0.094 (n2, ff)
     - not judged
     - 0
     - 671,705
   * - c1
     - spare cells on n2 as first planned: 50 groups of 15 and 23 stations of 3
       (819 cells); full sign-off in the working tree with --record failed on
       the configuration (frozen clock tree, the cell goal, one fault)
     - spare cells, routed
     - 0.588
     - 0
     - 0.093 (func and shift, ff)
     - not judged
     - 0
     - 677,517
   * - c2
     - spare cells after the review: a diode in each group and station, floors
       of six at the fill parser and output stage, anchored groups, centres on
       ungated leaves (892 cells, 819 by the sign-off's count); 450 nets
       rerouted
     - spare cells, routed
     - 0.585
     - 0
     - 0.094 (func and shift, ff)
     - not judged
     - 0
     - 677,700
   * - w16
     - release run of 2538aeb, release 1.5: r24 and n2 rebuilt and equal to
       their releases by digest, c2 built, SIGNOFF PASS for
       signoff/wpe_spare.toml, every own check passes
     - sign-off
     - 0.585
     - 0
     - 0.094 (ff)
     - not judged
     - 0
     - 677,700
   * - m0
     - first trial of the metal-only ECO's patch: revision 3 synthesized in
       the spare cells' functions, cones copied down to standing nets need 92
       spare cells; no layout
     - functional patch
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - m1
     - the metal-only patch by hand from the registers' old inputs: 28 spare
       cells, equal to the revision 3 netlist on the simulated patterns; no
       layout
     - functional patch
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - m2
     - metal-only ECO on c2, first layout: full sign-off in the working tree
       failed on frozen (two diodes that the global route put into fill),
       clock slew at tt on the first new register's leaf, slew on two pins
       and 435 rerouted nets
     - metal ECO, routed
     - not recorded
     - 0
     - not recorded
     - not judged
     - 0
     - 677,700
   * - m3
     - metal-only ECO after m2's fixes: 62 spares used, no cell added or moved;
       equivalence, frozen, antenna, slack and clocks pass; 8 pins up to 0.03
       ns over the slew limit, one 2.4 fF over, 370 nets rerouted (bound 150)
     - metal ECO, routed
     - 0.337
     - 0
     - 0.095 (func and shift, ff)
     - not judged
     - 0
     - 677,700
   * - m4
     - metal-only ECO on decoded nets of c2: 10 gates, 2 flops and 11
       buffers of 23 spares, the route with every unchanged net held and
       spliced into c2's DEF; full sign-off in the working tree with --record
       (metal.rst)
     - metal ECO, routed
     - 0.578
     - 0
     - 0.093 (func and shift, ff)
     - not judged
     - 0
     - 677,700
   * - w17
     - release run of 1.5.1 at 917ca3c: r24, n2, c2 rebuilt and equal to
       their releases by digest, m4 built, SIGNOFF PASS for c2 and m4, every
       own check passed on m4, 108 minutes (signoff.rst)
     - sign-off
     - 0.578
     - 0
     - 0.093 (func and shift, ff)
     - not judged
     - 0
     - 677,700
   * - d1 to d11
     - compact derivative trials: density 0.40, spares at placement, planned
       scan_en tree, spare gates on the tree, leaf group span (compact.rst)
     - routed
     - 0.19 to 0.86
     - 0
     - 0.12 to 0.14 (func, ff, flow's own)
     - all edges with free tracks
     - not judged
     - not recorded
   * - d12
     - compact derivative as released: scan_en levels above the region drivers
       at two loads; SIGNOFF PASS in the working tree (compact.rst)
     - sign-off
     - 0.943
     - 0
     - 0.094 (func and shift, ff)
     - 1,140 edges over adjusted capacity, all with free tracks
     - 0
     - 684,236
   * - g1
     - release 1.6: revision 3 with the repairs in the released outline,
       spares placed with the logic, scan_en left to repair (release16.rst)
     - sign-off, failed (shift setup)
     - +0.127 (flow's own)
     - 0
     - 0.120 (flow's own)
     - 41 edges over adjusted capacity, all with free tracks
     - not judged
     - not recorded
   * - g1a, g1b, g3
     - g1 without spares and without spare gates on the tree (4 threads), g2
       with a dfxtp_4 divider and clkbuf_8 source buffer (release16.rst)
     - routed
     - -0.0003 to +0.21 (flow's own)
     - not recorded
     - 0.120 (flow's own)
     - all edges with free tracks
     - not judged
     - not recorded
   * - g2
     - planned scan_en tree in the released outline; sign-off failed the reset
       crossing check on the first port gate (release16.rst)
     - sign-off, failed (crossings)
     - +0.301 (flow's own)
     - 0
     - 0.120 (flow's own)
     - all edges with free tracks
     - not judged
     - not recorded
   * - g4
     - port gate as the synchronizer and a register without reset; insertion
       4.217 ns (release16.rst)
     - routed
     - +0.213 (flow's own)
     - 0
     - 0.121 (flow's own)
     - all edges with free tracks
     - not judged
     - not recorded
   * - g5
     - release 1.6 as released: g4 with the routed balance's region delay
       removal (release16.rst, signoff.rst w19, w21)
     - sign-off
     - 0.432
     - 0
     - 0.083 (func and shift, ff)
     - all edges with free tracks
     - 0
     - 679,518
   * - d13 to d15
     - wpe_compact 1.1 from the repaired sources; d15 as released
       (release16.rst, signoff.rst w21)
     - sign-off
     - 0.744
     - 0
     - 0.096 (func and shift, ff)
     - 1,239 edges over adjusted capacity, all with free tracks
     - 0
     - 698,924

Records: release16.rst (g1 to g5 and d13 to d15, releases 1.6 and wpe_compact 1.1), compact.rst (d1 to d12, the compact derivative), releases.rst (the release history), spare.rst (c1, c2, w16), metal.rst (m0 to m4, w17), eco.rst (n1, n2, w14, w15), synthesis.rst (first synthesis and the decoder count),
placement.rst (p1 to p4), clock_trees.rst (f1 and t1 to t6), clock_closure.rst
(the closure attempts a1 to a25, b0 to b2, r1 and r2), clock_revision2.rst
(revision 2: e1 to e15, v1 to v4, r3 to r5), clock_revision3.rst (revision 3:
r6a to r19), clock_power.rst (the clock power breakdown, k1 to k7 and r20 to
r23), scan_timing.rst (x1, s1 and r24, and the model check), grid_current.rst
(the grid's current density), signoff.rst (w2 to w15
and their excerpts), clock_report.rst (the clock report of r2 at ss and ff), mutants.rst (the surviving mutants), trigger.rst (the
trigger run on the routed netlist). runs/signoff.csv holds w2's figures for the sign-off's
record check.

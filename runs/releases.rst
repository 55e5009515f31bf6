Releases
========

This record keeps the history of the released block ``wpe`` and the state of
each release as its sign-off run left it. The README keeps only the current
state and the release table.

Releases 1.6 and wpe_compact 1.1
--------------------------------

Four faults of the shared RTL (a run ending on the last byte of the final entry,
a START soon after a playback with padding, a short rst_n pulse and ARMED
falling after it rose) are repaired in the sources. The repairs change
registers in five units, so neither layout could carry them as a metal fix on
its spares, and both products are laid out again from revision 3's sources:
release 1.6 (g5) in the released outline and wpe_compact 1.1 (d15) in the
derivative's. Both take the spare cells and the planned scan_en tree that the
derivative introduced, and the routed balance now takes away region delay cells
that routing made late (runs/release16.rst). The ECO, spare and metal-only
stages of releases 1.4 to 1.5.1 left the build and CI with these releases and
run at commit 7ab2432.

wpe_compact 1.0 (commit c659b93, d12, w18) was released from ``make signoff``
in a clean clone with an empty HOME (65 minutes): r24, n2, c2 and m4 equal to
their recorded digests, d12 rebuilt equal to the working tree's, SIGNOFF PASS
for signoff/wpe_compact.toml with 30 checks, and every own check passed with
each bad input failing. Its figures stand in runs/compact.rst.

Release 1.5.1 and what led to it
--------------------------------

The text below is the README's status section as it stood at release 1.5.1
(commit 917ca3c, run w17), moved here when the compact derivative was added.

Release 1.5.1 is commit 917ca3c, and it is **signed off**: ``make signoff`` in a
clean clone with an empty HOME (w17) rebuilt r24, n2 and c2, found them equal
to the layouts that releases 1.3.1, 1.4 and 1.5 signed off by the recorded
digests of their DEFs (runs/layout_digests.txt), made the metal-only ECO m4 on
c2, gave SIGNOFF PASS for c2 (signoff/wpe_spare.toml) and for m4
(signoff/wpe_metal.toml: lock, equivalence with the resynthesized revision 3
RTL, frozen against c2 with via4, met5 and the base layers held, goals, faults
and record included), and every own check passed on m4 (runs/signoff.rst,
w17). Release 1.5.1 is revision 3 of the register map: STATUS bit 5
TRIGGER_MISSED, set by a trigger that is ignored during playback and cleared
like bits 3 and 4, and ID 0x5750_4503 (doc/interface.rst; doc/plan.rst,
Metal-only ECO). It is the first fix made in metal alone on the spare cells:
10 gates, 2 flops and 11 buffers of 23 spares, no cell added, removed, resized
or moved, fill included, and only met1 to met4 and their cuts changed, with 60
nets rerouted (runs/metal.rst). The hand-off views come from m4 (``make
metal-views``, build/metal/views) with the spare table and the list of used
spares; doc/integration.rst describes them.

Release 1.5 (commit 2538aeb, w16) changes every layer but no function: 50
groups of spare cells and 23 buffer stations (892 cells) stand in free sites
of n2, each input tied to its group's tie cell, so that a later fix can be made
in metal alone (doc/plan.rst, Spare cells; runs/spare.rst). The spare table,
doc/spare_cells.csv, goes with the hand-off views, and doc/integration.rst
says how a chip-level fix uses it.

Release 1.4 is revision 2 of the register map, made as a functional ECO on
release 1.3.1's routed layout: STATUS becomes write-one-to-clear for UNDERRUN
(bit 3) and TRIGGER_EARLY (bit 4), and ID reads 0x5750_4502
(doc/interface.rst, Clearing status flags; plan, Functional ECO). The frozen
RTL, bench and scripts still rebuild release 1.3.1's layout; the RTL, bench,
model and case changes are patches in eco/, applied to a copy in
build/eco/src; the ECO stage (``make eco-layout``) edits the routed database,
the spare stage (``make spare-layout``) adds the spares to the result, and each
has its own configuration with the locked limits, a frozen table against its
start and goals on the frozen figures.

Release 1.3.1 added to release 1.3 the timing of scan_en and of capture in the
shift mode, the shift models and the grid current check
(runs/scan_timing.rst, runs/grid_current.rst).

Release 1.3's RTL, constraints, outline, pins and macro positions are release
1.2.1's. The clock trees of clock
revision 3 (doc/plan.rst, Clocks and resets and Clock trees) are rebuilt for
power (doc/plan.rst, Clock power construction; runs/clock_power.rst): larger
leaf groups near the hub, sizing of leaves, taps and region branch cells before
any delay cell, one delay chain at the start of each early region instead of
delay cells at taps and leaves, a clock wire estimate calibrated on the routed
layout, and a routed region pass. The clock network draws 35.3 mW instead of
42.3 mW, with 1,492 balance cells instead of 2,260, and the block 92.3 mW
instead of 99.4 mW, so both power conditions of the release are met.

The RTL was reopened for revision 3 at commit 28fbf2b (the plan's RTL freeze
section): 36,983 cells after synthesis, die 3306.94 x 2214.08 um (7.32 mm2) as
frozen.

Closed: every check of the sign-off command passes on the metal ECO's layout
m4 and on the spare layout c2 in both modes at ss, tt and ff (w17), as it did
on c2 in w16 and on r24 and n2 in w15. The own clock report meets the insertion and
skew limits at ss and ff, with the SRAM pins counted in clk_q and in every pair
that they launch or capture. The own checks for scan shift through all eight
chains, the four-state reset check, the trigger latency on all four clk_q
phases on the RTL and the routed netlist, the SRAM input order on the RTL and
the synthesized netlist, the shift, reset and play run on the RTL and the
routed netlist, the bench runs from a random start state, the core
utilization, the view read-back (each corner's view SDC with its own reference,
the fast models checked for the fast corner's delays, and every arc of each
model against the block's own timing), the pin table, the FIFO depth proof, the
four survivor proofs, the clock power breakdown and the grid current check pass
in w17 (on m4 where they read a layout, the scan shift with chain 0 two flops
longer), and each was seen to fail on its bad input. The spare table check
(every spare at its place, every input of an unused spare on its tie net, every
used spare connected) and the layout digests pass, and fail on a moved spare, a
spare flop on a clock leaf, a tied spare listed as used and a moved cell; the
metal stage's splice check fails on a standing pin reconnected without being
listed. Six mutations of release 1.4's RTL and nine of revision 3's are caught
by their patched benches.

Open, none of it a limit of the specification:

- The metal fix's patch was written by hand and checked on simulated vectors
  before equivalence proved it; the search that found the decoded nets it uses
  was a scratch script, not a committed check (runs/metal.rst).
- Only release 1.5.1 has used spares, all in the west band and the middle
  channel. The spare flops in the line buffer and window lie 200 to 1,000 um
  from an ungated clk_smp leaf, since every register there is behind a clock
  gate, so a clk_h or clk_q use needs a phase-only gate copy that nothing
  provides.
- The digests of r24 and n2 were recorded from this build at 156704b, whose
  sources are release 1.4's; w15's own files were not kept, so their tie to w15
  rests on the flow's repeatability at 8 threads (runs/spare.rst).
- The insertion aim of 3.80 ns is missed: 3.909 ns leaves 0.091 ns under the
  limit (r19: 0.067 ns). The far regions end at 3.81 to 3.83 ns, and one region
  balanced up to them ended 0.13 ns later after routing, which the routed
  balance cannot take back (doc/design_review.rst, P2).
- clk_q's skew within is 0.579 ns against 0.6 ns on m4 (c2 0.583, n2 0.581,
  r24 0.587 ns), the tightest figure; it rests on the floor that the routed balance keeps under
  the SRAM registers.
- The ECO's own readback path (bits 0 and 1 of the readback data register) is
  now the worst setup path at ss, +0.578 ns on m4 (c2 +0.585, n2 +0.590)
  against r24's +0.773 ns elsewhere.
  Its gate for STATUS bit 1 reads ```armed```` 1.4 mm away, through repair
  buffers (runs/eco.rst).
- The ECO's functional patch is found by comparing the netlists over random
  patterns; its proof is the sign-off's equivalence of n2 with the
  resynthesized patched RTL. The mutant draw of the sign-off placed one mutant
  in the new logic; six hand-written mutations of it are caught.
- The SRAM window aim is missed on 17 of the 20 ports at ss and 2 at ff. The
  limits that the window served are met on every SRAM pair, and the sign-off
  times setup and hold at every SRAM pin. A buffer of its own for each group of
  SRAM registers, for a finer step, was not built.
- Four mutants survive in the sign-off's figures, because its own proof of each
  on the whole design does not finish in its minute. ``make formal`` proves each
  of them, or of its kind, equivalent or unobservable: the FIFO count bit, the
  stage gates of the banks and the link table, and the window's bytes 55 and 59,
  the first for segments that keep the coding rules (runs/mutants.rst).
- Capture runs on scan_clk at 25 MHz. The requirements list scan_clk for shift
  only, and capture on clk_smp would need an RTL change after the freeze; the
  departure is stated for the chip's test to accept (doc/design_review.rst, S3).
- The timing models' clock-to-output arcs carry no OCV derate, which the chip
  must add as doc/integration.rst (Views) gives.
- scan_en reaches its pins through the tree of up to 23 stages that placement's
  repair built (13.4 ns at ss). A balanced tree was tried and moved the routed
  clock trees over the insertion limit (runs/scan_timing.rst, s1).

The hand-off views (``make metal-views`, with a manifest of their commit and
checksums, the spare table and the list of used spares) are those that w17
wrote from m4; doc/integration.rst describes them, the spares and the register
changes.

Targets at release 1.5.1
------------------------


All figures come from release 1.5.1, commit 917ca3c: ``make signoff`` in a clean
clone (run w17), which rebuilt release 1.3.1's layout r24, release 1.4's ECO
layout n2 and release 1.5's spare layout c2 from the frozen sources, showed
them equal to their releases by the recorded digests of their DEFs, made the
metal-only ECO m4 on c2 (runs/metal.rst), and ran the whole sign-off of c2 and
of m4 and the own checks on m4. Where c2's figure (w16) differs it is given in
parentheses. Figures that pass through an SRAM rest on the macros'
typical-only Liberty view, and the IR and power figures on that view plus the
3 mW per SRAM that the requirements assume, so they are estimates.


.. list-table::
   :header-rows: 1

   * - target (requirement 6 and goals)
     - limit
     - measured
     - source
   * - setup, func, ss 1.60 V 100 C, OCV
     - 0 ns or more
     - +0.578 ns, on release 1.4's readback path (c2: +0.585)
     - w17 slack
   * - setup, shift (shift, capture and scan_en on scan_clk), ss
     - 0 ns or more
     - +4.347 ns, on scan_en with its 20 ns budget (c2: +4.374)
     - w17 slack
   * - hold, func, ff and ss
     - 0 ns or more
     - +0.093 ns (ff), +0.256 ns (ss) (c2: +0.094, +0.253)
     - w17 slack
   * - hold, shift, ff and ss
     - 0 ns or more
     - +0.093 ns (ff), +0.472 ns (ss)
     - w17 slack
   * - insertion delay, clk_smp port to any sink, ss
     - 4.0 ns or less
     - 3.872 ns (clk_smp), 3.909 (clk_h), 3.844 (clk_q, SRAM pins included); c2 3.871, 3.909, 3.844
     - w17, ``make metal-checks`` (check-clocks)
   * - insertion aim, ss (the plan's 0.2 ns reserve), not a limit
     - aim 3.80 ns
     - missed: 3.909 ns
     - w17, check-clocks
   * - skew within each domain, ss
     - 0.6 ns or less
     - 0.510 ns (clk_smp), 0.552 (clk_h), 0.579 (clk_q); c2 0.510, 0.552, 0.583
     - w17, check-clocks
   * - skew between launch and capture flops across domains, ss
     - 0.7 ns or less
     - 0.599 ns at worst (clk_q_sram to clk_q), without credit (c2 0.601)
     - w17, check-clocks
   * - SRAM window, the plan's aim and not a limit
     - aim
     - missed on most ports at ss, as on r24 (runs/clock_power.rst)
     - w17, check-clocks
   * - trigger to first sample, each clk_q phase
     - 8 cycles or fewer, equal
     - 4, 4, 4, 4 on revision 3's RTL and on m4's routed netlist
     - w17 bench, check-trigger, check-trigger-netlist
   * - static IR drop per rail
     - 3% or less
     - 0.32% (5.8 mV), estimate
     - w17 ir
   * - raw and coded throughput
     - 4.0 samples per clk_smp cycle
     - 4.000 and 4.000
     - w17 bench
   * - outline 3:2 at 45% starting utilization
     - 3306.94 x 2214.08 um
     - 7,321,830 um2
     - w17 goals
   * - DRC, LVS, antennas, routing
     - clean
     - 0 violations, LVS clean, 0, 0
     - w17
   * - power on the workload at 90 MHz
     - release 1.3's conditions (below 93.3 mW, clock 37.3 mW or less)
     - 92.4 mW, 35.3 mW in the clock network, estimate
     - w17 power
   * - metal ECO: cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0; via4, met5 and the base layers unchanged
     - w17 frozen, goals
   * - metal ECO: nets rerouted
     - at most 150
     - 60
     - w17 goals
   * - spare cells (release 1.5): cells added; standing cells moved or removed; nets rerouted
     - 819; 0; at most 1,000
     - 819; 0, 0; 450
     - w17 frozen, goals on c2
   * - ECO of release 1.4: cells added, removed, moved; nets rerouted
     - at most 80, -, 0; at most 300
     - 33, 18, 0; 224
     - w15 frozen


Bold figures miss their limit. The skew figure within a domain is one figure
over all of its sinks, with credit only for the clock path that all of them
share, and between domains it is taken per launch and capture pair with the
credit that the sign-off timing gives (doc/plan.rst, Clock trees).

# Bachata-WPE

Bachata-WPE is the compressed waveform playback engine of a deep-memory
arbitrary waveform generator. It plays raw and run-length/delta coded segments
out of a 16 KiB on-block store, joined by a 256-entry link table, at four 16-bit
samples per 90 MHz clk_smp cycle. A 32-bit fill port on the west edge loads
segments, link-table entries and mode registers, and a 64-bit sample port on the
east edge feeds the DAC interface. The block runs on clk_smp and two
synchronous clocks made from it by clock gating, clk_h (45 MHz) and clk_q
(22.5 MHz), with the ten SRAM macros on clk_q_sram, clk_smp divided by 4. It
holds about 37,000 instances and is hardened flat in sky130hd as the level
`wpe`.

![Routed layout](doc/wpe_layout.png)

Routed layout m4 of release 1.5.1, release 1.5's spare layout with revision 3
of the register map made in metal alone (`make picture` on build/metal;
runs/metal.rst shows which spares it used): the ten SRAMs (dark), the standard
cells without fill and taps (grey), and the signal wires of 100 um and longer on
met1 (blue), met2 (red), met3 (green) and met4 (amber). Shorter wires and the
met5 supply straps are not drawn.

## Targets and results

All figures come from release 1.5.1, commit 917ca3c: `make signoff` in a clean
clone (run w17), which rebuilt release 1.3.1's layout r24, release 1.4's ECO
layout n2 and release 1.5's spare layout c2 from the frozen sources, showed
them equal to their releases by the recorded digests of their DEFs, made the
metal-only ECO m4 on c2 (runs/metal.rst), and ran the whole sign-off of c2 and
of m4 and the own checks on m4. Where c2's figure (w16) differs it is given in
parentheses. Figures that pass through an SRAM rest on the macros'
typical-only Liberty view, and the IR and power figures on that view plus the
3 mW per SRAM that the requirements assume, so they are estimates.

| target (requirement 6 and goals) | limit | measured | source |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, OCV | 0 ns or more | +0.578 ns, on release 1.4's readback path (c2: +0.585) | w17 slack |
| setup, shift (shift, capture and scan_en on scan_clk), ss | 0 ns or more | +4.347 ns, on scan_en with its 20 ns budget (c2: +4.374) | w17 slack |
| hold, func, ff and ss | 0 ns or more | +0.093 ns (ff), +0.256 ns (ss) (c2: +0.094, +0.253) | w17 slack |
| hold, shift, ff and ss | 0 ns or more | +0.093 ns (ff), +0.472 ns (ss) | w17 slack |
| insertion delay, clk_smp port to any sink, ss | 4.0 ns or less | 3.872 ns (clk_smp), 3.909 (clk_h), 3.844 (clk_q, SRAM pins included); c2 3.871, 3.909, 3.844 | w17, `make metal-checks` (check-clocks) |
| insertion aim, ss (the plan's 0.2 ns reserve), not a limit | aim 3.80 ns | missed: 3.909 ns | w17, check-clocks |
| skew within each domain, ss | 0.6 ns or less | 0.510 ns (clk_smp), 0.552 (clk_h), 0.579 (clk_q); c2 0.510, 0.552, 0.583 | w17, check-clocks |
| skew between launch and capture flops across domains, ss | 0.7 ns or less | 0.599 ns at worst (clk_q_sram to clk_q), without credit (c2 0.601) | w17, check-clocks |
| SRAM window, the plan's aim and not a limit | aim | missed on most ports at ss, as on r24 (runs/clock_power.rst) | w17, check-clocks |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 on revision 3's RTL and on m4's routed netlist | w17 bench, check-trigger, check-trigger-netlist |
| static IR drop per rail | 3% or less | 0.32% (5.8 mV), estimate | w17 ir |
| raw and coded throughput | 4.0 samples per clk_smp cycle | 4.000 and 4.000 | w17 bench |
| outline 3:2 at 45% starting utilization | 3306.94 x 2214.08 um | 7,321,830 um2 | w17 goals |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS clean, 0, 0 | w17 |
| power on the workload at 90 MHz | release 1.3's conditions (below 93.3 mW, clock 37.3 mW or less) | 92.4 mW, 35.3 mW in the clock network, estimate | w17 power |
| metal ECO: cells added, removed, resized, moved | 0 each | 0, 0, 0, 0; via4, met5 and the base layers unchanged | w17 frozen, goals |
| metal ECO: nets rerouted | at most 150 | 60 | w17 goals |
| spare cells (release 1.5): cells added; standing cells moved or removed; nets rerouted | 819; 0; at most 1,000 | 819; 0, 0; 450 | w17 frozen, goals on c2 |
| ECO of release 1.4: cells added, removed, moved; nets rerouted | at most 80, -, 0; at most 300 | 33, 18, 0; 224 | w15 frozen |

Bold figures miss their limit. The skew figure within a domain is one figure
over all of its sinks, with credit only for the clock path that all of them
share, and between domains it is taken per launch and capture pair with the
credit that the sign-off timing gives (doc/plan.rst, Clock trees).

## Status

Release 1.5.1 is commit 917ca3c, and it is **signed off**: `make signoff` in a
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
nets rerouted (runs/metal.rst). The hand-off views come from m4 (`make
metal-views`, build/metal/views) with the spare table and the list of used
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
build/eco/src; the ECO stage (`make eco-layout`) edits the routed database,
the spare stage (`make spare-layout`) adds the spares to the result, and each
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
  Its gate for STATUS bit 1 reads ``armed`` 1.4 mm away, through repair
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
  on the whole design does not finish in its minute. `make formal` proves each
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

The hand-off views (`make metal-views`, with a manifest of their commit and
checksums, the spare table and the list of used spares) are those that w17
wrote from m4; doc/integration.rst describes them, the spares and the register
changes.

### Releases

Releases are named by commit on main. Tags, where present, are a convenience
and do not travel with every clone.

| release | commit | sign-off run | layout | state |
|---|---|---|---|---|
| 1.0 | d818831 | w6 | r2 | not signed off (insertion and skew at ss) |
| 1.1 | c356dc0 | w9 | r5 | not signed off (insertion at ss) |
| 1.2 | 1325c63 | w10 | r19 | not signed off (SRAM window, then a limit of the own clock report) |
| 1.2.1 | b3c91b8 | w11 | r19 | signed off |
| 1.3 | 0f2cbff | w12 | r23 | signed off |
| 1.3.1 | 9dc1586 | w13 | r24 | signed off |
| 1.4 | dc128a0 | w15 | n2 (ECO on r24) | signed off |
| 1.5 | 2538aeb | w16 | c2 (spare cells on n2) | signed off |
| 1.5.1 | 917ca3c | w17 | m4 (metal-only ECO on c2) | signed off |

A release is rebuilt from its commit in a separate working tree, with the
build folder inside it:

    git worktree add ../wpe-1.5.1 917ca3c
    cd ../wpe-1.5.1 && make signoff THREADS=8

## Using the repository

The test command, which CI runs, is

    make ci

It checks the reference model and its generated cases, runs the sign-off
command's lock, design, bench, coverage and mutant checks, runs the flow
through global placement with its floorplan and constraint checks, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed DEF,
checks the IR feed points against the floorplan, runs the four-state reset,
trigger-latency and utilization checks, the bench runs from a random start
state, the SRAM input order check on the RTL and the synthesized netlist, the
shift, reset and play run on the RTL and the placed netlist, and the FIFO depth
proof and the four survivor proofs, and shows the own checks failing on their
bad inputs. For the ECOs it applies the patches in eco/ and eco/revision3/ to
copies, checks each patched model and its cases, and runs the lock, design and
bench checks of signoff/wpe_eco.toml, signoff/wpe_spare.toml and
signoff/wpe_metal.toml. It took 16 minutes in a clean clone of 3e78750 with an
empty HOME.
`make clock-power` splits the clock network's power by part from a sign-off
run's power table, `make clock-branches` times each region branch, and
`make grid-current` judges the grid's current density from a sign-off run's IR
currents.
`make signoff` rebuilds the base layout from a clean checkout to GDS, makes the
functional ECO on it (`make eco-layout`), the spare layout on that (`make
spare-layout`) and the metal-only ECO on the spare layout (`make
metal-layout`), checks the layouts against the recorded digests of their
releases (`make layout-digest`; w17 checked r24, n2 and c2, and m4's digest was
recorded from w17 for the next start), writes the hand-off views from the
metal ECO (`make metal-views`), and runs the whole sign-off of
signoff/wpe_spare.toml and signoff/wpe_metal.toml with the own checks (`make
spare-checks` and `make metal-checks` on their layouts, the rest on the sources
and the base). w17 took 108 minutes on 15 cores. Release 1.4's configurations
(signoff/wpe.toml, signoff/wpe_eco.toml) still run as they did in w15.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, OpenSTA, Verilator, KLayout, SymbiYosys, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.

| folder | contents |
|---|---|
| doc/ | plan (specification, floorplan, clocking, the ECOs and spare cells), interface (three revisions), review table, integration notes, spare table |
| eco/ | the ECOs' patches: RTL, model, bench, cases and design description, revision 3 in eco/revision3 |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | top-level testbench, quiet SRAM models, own check benches, generated cases, bad inputs |
| model/ | reference model, case generator and its tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, macro and pin placement, scan, clock tree, routing, hold ECO, functional ECO, spare cell and metal-only ECO scripts, settings by stage |
| scripts/ | the ECO's functional patch and picture, the spare table check and picture, the layout digests, the spare cells' dont-use list; own checks: clock report, clock cell delays, scan shift, reset X check, trigger latency, SRAM input order, shift-reset-play, utilization, floorplan, view read-back, pin table, clock pictures; the writer of the view SDCs |
| signoff/ | sign-off configurations of the base layout, the functional ECO, the spare layout and the metal-only ECO, their shared settings, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names a particular tool |

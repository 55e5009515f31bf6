# Bachata-WPE

Bachata-WPE is the compressed waveform playback engine of a deep-memory
arbitrary waveform generator. It plays raw and run-length/delta coded segments
out of a 16 KiB on-block store, joined by a 256-entry link table, at four 16-bit
samples per 90 MHz clk_smp cycle. A 32-bit fill port on the west edge loads
segments, link-table entries and mode registers, and a 64-bit sample port on the
east edge feeds the DAC interface. The block runs on clk_smp and two
synchronous clocks made from it, clk_h (45 MHz, by clock gating) and clk_q
(22.5 MHz, divided), holds ten SRAM
macros and about 36,000 instances, and is hardened flat in sky130hd as the level
`wpe`.

![Routed layout](doc/wpe_layout.png)

Routed layout of run r5 (`make picture`): the ten SRAMs (dark), the standard
cells without fill and taps (grey), and the signal wires of 100 um and longer on
met1 (blue), met2 (red), met3 (green) and met4 (amber). Shorter wires and the
met5 supply straps are not drawn.

## Targets and results

All figures come from release 1.1, commit c356dc0: `make signoff` in a clean
clone (run w9), which rebuilt the layout of run r5 (clock revision 2), ran the
whole sign-off on it and then the own checks. Figures that pass through an SRAM
rest on the macros' typical-only Liberty view, and the IR and power figures on
that view plus the 3 mW per SRAM that the requirements assume, which the
sign-off adds to it, so they are estimates. Release 1.0's figures (w6, r2) are
given where they differ.

| target (requirement 6 and goals) | limit | measured | source |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, OCV | 0 ns or more | +0.398 ns (1.0: +1.861) | w9 slack |
| setup, shift, ss | 0 ns or more | +9.685 ns | w9 slack |
| hold, func, ff and ss | 0 ns or more | +0.074 ns (ff), +0.383 ns (ss) | w9 slack |
| hold, shift, ff and ss | 0 ns or more | +0.074 ns (ff), +0.383 ns (ss) | w9 slack |
| insertion delay, clk_smp port to any sink, ss | 4.0 ns or less | **4.586 ns** (clk_smp), 4.556 (clk_h), 4.562 (clk_q); 1.0: 5.168 | w9, `make check-clocks` (runs/clock_revision2.rst) |
| skew within each domain, ss | 0.6 ns or less | 0.567 ns (clk_smp), 0.540 (clk_h), 0.488 (clk_q) | w9, `make check-clocks` |
| skew between launch and capture flops across domains, ss | 0.7 ns or less | 0.667 ns (clk_q to clk_smp), others 0.481 to 0.655 | w9, `make check-clocks` |
| insertion and skew at ff | as above | 1.629 ns, 0.211 ns within, 0.232 ns between | w9, `make check-clocks` |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 on the RTL and on the routed netlist | w9 bench, `make check-trigger`, `make check-trigger-netlist` |
| static IR drop per rail | 3% or less | 0.31% (5.6 mV), estimate | w9 ir |
| raw throughput | 4.0 samples per clk_smp cycle | 4.000 | w9 bench |
| coded throughput | 4.0 samples per clk_smp cycle | 4.000 | w9 bench |
| outline 3:2 at 45% starting utilization | 3306.94 x 2214.08 um | 7,321,830 um2, 45.0% at the floorplan, 47.00% routed | w9 goals, placement |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS clean, 0, 0 | w9 |
| power on the workload at 90 MHz | none | 93.3 mW, 37.3 mW of it in the clock network and 41.9 mW in the SRAMs, estimate (1.0: 61.5 mW) | w9 power |

Bold figures miss their limit. The skew figures give the credit for the shared
clock path that the sign-off timing gives (doc/plan.rst, Clock trees).

## Status

Release 1.1 is commit c356dc0, tagged v1.1, with clock revision 2: clk_h is made
by clock gates on the clk_smp root instead of a divider register, and both
clock trees are built for depth and balanced again after routing (doc/plan.rst,
Clocks and resets and Clock trees; runs/clock_revision2.rst). Its release run w9
(`make signoff` in a clean clone with an empty HOME, 40 minutes) ended in
SIGNOFF PASS, and every own check passed but the clock report's insertion delay
at ss, so **1.1 is released without sign-off**. It is better than 1.0 in that
figure (4.586 against 5.168 ns) and passes every other target that 1.0 passed.
Release 1.0 (commit d818831, tag v1.0) stays buildable from its tag.

The RTL was reopened for revision 2 at commit 152f7bd (the plan's RTL freeze
section): 36,141 cells after synthesis, die 3306.94 x 2214.08 um (7.32 mm2) as
frozen.

Closed: every check of the sign-off command passes on the routed layout in both
modes at ss, tt and ff, the lock and the record included (w9). The own checks
for scan shift through all eight chains, the four-state reset check, the
trigger latency on all four clk_q phases on the RTL and the routed netlist, the
bench runs from a random start state (in CI), the core utilization, the view read-back
(with view SDCs that need no sign-off procedures), the pin table and the FIFO
depth proof pass, and each was seen to fail on its bad input. Skew within and
between domains meets its limits at ss and ff.

Open: the design is **not signed off**. The own clock report
(scripts/clock_report.tcl) misses the 4.0 ns insertion delay at ss by 0.59 ns,
while it passes at ff. The row stands in signoff/pending. Four structurally
different attempts have now missed it (runs/clock_closure.rst,
runs/clock_revision2.rst). The clk_q tree spends 1.38 ns in the hub (trunk
buffer, divider, mux) before its tree, and routing adds 0.4 to 0.6 ns; a
reviewer's finding (doc/design_review.rst, V1) shows that the divider in series
keeps clk_q over 4.0 ns. Three mutants survive in the sign-off's figures: the
FIFO count bit, proved unreachable by `make formal`, and two in the window that
no port input reaches (runs/mutants.rst). The hand-off views (`make views`, with
a manifest of their commit and checksums) are written from the best routed
database, r5's layout as the release rebuilds it; doc/integration.rst describes
them.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the reference model and its generated cases, runs the sign-off
command's lock, design, bench, coverage and mutant checks, runs the flow
through global placement with its floorplan and constraint checks, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed DEF,
checks the IR feed points against the floorplan, runs the four-state reset,
trigger-latency and utilization checks, the bench runs from a random start state
and the FIFO depth proof, and shows the own checks failing on their bad inputs. It took 4 minutes in a clean clone with an
empty HOME.
`make signoff` rebuilds the layout from a clean checkout to GDS, including the
ECO stage, writes the hand-off views and runs the whole sign-off, the own
checks and the view read-back (40 minutes for w9 on 15 cores, most of it in the
sign-off).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, OpenSTA, Verilator, KLayout, SymbiYosys, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.

| folder | contents |
|---|---|
| doc/ | plan (specification, floorplan, clocking), interface, review table, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | top-level testbench, quiet SRAM models, own check benches, generated cases, bad inputs |
| model/ | reference model, case generator and its tests |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, macro and pin placement, scan, clock tree, routing and ECO scripts, settings by stage |
| scripts/ | own checks: clock report, clock cell delays, scan shift, reset X check, trigger latency, utilization, floorplan, view read-back, pin table, clock pictures; the writer of the view SDCs |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names a particular tool |

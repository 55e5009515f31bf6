# Bachata-WPE

Bachata-WPE is the compressed waveform playback engine of a deep-memory
arbitrary waveform generator. It plays raw and run-length/delta coded segments
out of a 16 KiB on-block store, joined by a 256-entry link table, at four 16-bit
samples per 90 MHz clk_smp cycle. A 32-bit fill port on the west edge loads
segments, link-table entries and mode registers, and a 64-bit sample port on the
east edge feeds the DAC interface. The block runs on clk_smp and its two
synchronous divided clocks clk_h (45 MHz) and clk_q (22.5 MHz), holds ten SRAM
macros and about 36,000 instances, and is hardened flat in sky130hd as the level
`wpe`.

![Routed layout](doc/wpe_layout.png)

Routed layout of run r2 (`make picture`): the ten SRAMs (dark), the standard
cells without fill and taps (grey), and the signal wires of 100 um and longer on
met1 (blue), met2 (red), met3 (green) and met4 (amber). Shorter wires and the
met5 supply straps are not drawn.

## Targets and results

All figures come from release 1.0, commit d818831: `make signoff` in a clean
clone (run w6), which rebuilt the layout of run r2 (the clock hub reworked),
ran the whole sign-off on it and then the own checks. Run w5 at commit c76f788
gave the same figures on the same layout. Figures that pass
through an SRAM rest on the macros' typical-only Liberty view, and the IR and
power figures on that view plus the 3 mW per SRAM that the requirements assume,
which the sign-off adds to it, so they are estimates.

| target (requirement 6 and goals) | limit | measured | source |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, OCV | 0 ns or more | +1.861 ns | w6 slack |
| setup, shift, ss | 0 ns or more | +9.115 ns | w6 slack |
| hold, func, ff and ss | 0 ns or more | +0.072 ns (ff), +0.394 ns (ss) | w6 slack |
| hold, shift, ff and ss | 0 ns or more | +0.072 ns (ff), +0.421 ns (ss) | w6 slack |
| insertion delay, clk_smp port to any sink, ss | 4.0 ns or less | **5.168 ns** (clk_h), 5.049 (clk_smp), 4.965 (clk_q) | w6, `make check-clocks` (runs/clock_report.rst) |
| skew within each domain, ss | 0.6 ns or less | 0.571 ns (clk_h), 0.546 (clk_smp), 0.543 (clk_q) | w6, `make check-clocks` (runs/clock_report.rst) |
| skew between launch and capture flops across domains, ss | 0.7 ns or less | 0.670 ns (clk_smp to clk_q), others 0.574 to 0.634 | w6, `make check-clocks` (runs/clock_report.rst) |
| insertion and skew at ff | as above | 1.849 ns, 0.201 ns within, 0.277 ns between | w6, `make check-clocks` (runs/clock_report.rst) |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 on the RTL and on the routed netlist | w6 bench, `make check-trigger`, `make check-trigger-netlist` |
| static IR drop per rail | 3% or less | 0.19% (3.5 mV), estimate | w6 ir |
| raw throughput | 4.0 samples per clk_smp cycle | 4.000 | w6 bench |
| coded throughput | 4.0 samples per clk_smp cycle | 4.000 | w6 bench |
| outline 3:2 at 45% starting utilization | 3306.94 x 2214.08 um | 7,321,830 um2, 45.0% at the floorplan, 45.93% routed | w6 goals, placement |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS clean, 0, 0 | w6 |
| power on the workload at 90 MHz | none | 61.5 mW, 41.9 mW of it in the SRAMs, estimate | w6 power |

Bold figures miss their limit. The skew figures give the credit for the shared
clock path that the sign-off timing gives (doc/plan.rst, Clock trees).

## Status

Release 1.0 is commit d818831, tagged v1.0. Its release run w6 (`make signoff`
in a clean clone with an empty HOME, 34 minutes) ended in SIGNOFF PASS, and
every own check passed but the clock report's insertion delay at ss, so **1.0 is
released without sign-off**. The one miss is listed below with its best figure
and cause.

The RTL is frozen at commit 5c9a47a (see the plan's RTL freeze section): cell
area 426,787 um2 after synthesis and 508,672 um2 with scan flops, die
3306.94 x 2214.08 um (7.32 mm2), now fixed in the flow.

Closed: every check of the sign-off command passes on the routed layout in both
modes at ss, tt and ff, the lock and the record included (w6). The own checks for scan shift through
all eight chains, the four-state reset check, the trigger latency on all four
clk_q phases on the RTL and the routed netlist, the core utilization, the view
read-back, the pin table and the FIFO depth proof pass, and each was seen to
fail on its bad input. Skew within and between domains meets its limits.

Open: the design is **not signed off**. The own clock report
(scripts/clock_report.tcl) misses the 4.0 ns insertion delay at ss by 1.17 ns,
while it passes at ff. The row stands in signoff/pending. Three structurally
different attempts (a designed H-tree, a compact clk_h region and a reworked
hub) were judged at the clock-tree stage and the best routed
(runs/clock_closure.rst). Only the hub rework gained, 0.19 ns. The tree below
the hub stays 13 to 14 stages deep to the line buffer's registers in the
north-east and to the SRAM clock pins. Three mutants survive in the sign-off's
figures: the FIFO count bit, proved unreachable by `make formal`, and two in the
window that no port input reaches (runs/mutants.rst). The hand-off views (`make views`, with a manifest of
their commit and checksums) are written from the best routed database, r2's
layout as the release rebuilds it; doc/integration.rst describes them.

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
checks and the view read-back (34 minutes for w6 on 15 cores, most of it in
the sign-off).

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

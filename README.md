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

## Targets and results

All figures come from commit 620e38a: the layout of run f1 (`make final`), the
whole sign-off run w3 on it, and the own checks (`make checks`) on the same
layout. Figures that pass through an SRAM rest on the macros' typical-only
Liberty view, and the IR and power figures on the 3 mW per SRAM that the
requirements assume, so they are estimates.

| target (requirement 6 and goals) | limit | measured | source |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, OCV | 0 ns or more | +1.621 ns | w3 slack |
| setup, shift, ss | 0 ns or more | +9.451 ns | w3 slack |
| hold, func, ff and ss | 0 ns or more | +0.088 ns (ff), +0.407 ns (ss) | w3 slack |
| hold, shift, ff and ss | 0 ns or more | +0.021 ns (ff), +0.337 ns (ss) | w3 slack |
| insertion delay, clk_smp port to any sink, ss | 4.0 ns or less | **5.353 ns** (clk_h), 5.317 (clk_q), 5.298 (clk_smp) | f1, `make check-clocks` |
| skew within each domain, ss | 0.6 ns or less | **0.841 ns** (clk_h), 0.798 (clk_q), 0.718 (clk_smp) | f1, `make check-clocks` |
| skew between launch and capture flops across domains, ss | 0.7 ns or less | **0.746 ns** (clk_smp to clk_q), others 0.595 to 0.691 | f1, `make check-clocks` |
| insertion and skew at ff | as above | 1.906 ns, 0.292 ns within, 0.292 ns between | f1, `make check-clocks` |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 | w3 bench, `make check-trigger` |
| static IR drop per rail | 3% or less | 0.19% (3.5 mV), estimate | w3 ir |
| raw throughput | 4.0 samples per clk_smp cycle | 4.000 | w3 bench |
| coded throughput | 4.0 samples per clk_smp cycle | 4.000 | w3 bench |
| utilization at the start, outline 3:2 | 45% | 45.0% at the floorplan, 45.95% routed | f1, w3 placement |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS clean, 0, 0 | w3 |
| power on the workload at 90 MHz | none | 61.4 mW, 41.9 mW of it in the SRAMs, estimate | w3 power |

Bold figures miss their limit.

## Status

The RTL is frozen at commit 5c9a47a (see the plan's RTL freeze section): cell
area 426,787 um2 after synthesis and 508,672 um2 with scan flops, die
3306.94 x 2214.08 um (7.32 mm2).

Closed: every check of the sign-off command passes on the routed layout in both
modes at ss, tt and ff (run w3 ends in SIGNOFF PASS, and `make signoff` from a
clean clone, run w4, rebuilt the same layout and passed again). The own checks for scan shift
through all eight chains, the four-state reset check, the trigger latency on
all four clk_q phases and the core utilization pass, and each was seen to fail
on its bad input.

Open: the design is **not signed off**. The own clock report
(scripts/clock_report.tcl) misses the insertion-delay and skew targets at ss,
while it passes at ff. Both stand in signoff/pending with their figures. Three
different tree attempts did not reach them (runs/clock_trees.rst): the clk_h
tree is 13 to 15 cells deep over registers spread across most of the die, and
the hub costs 0.3 ns over its budget. The next step would be a placement that
keeps each domain compact around the hub, with an own upper tree. The
hand-off views are written from the best routed database, f1.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the reference model and its generated cases, runs the sign-off
command's lock, design, bench, coverage and mutant checks, runs the flow
through global placement with its floorplan and constraint checks, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed DEF,
checks the IR feed points against the floorplan, runs the four-state reset,
trigger-latency and utilization checks, and shows the own checks failing on
their bad inputs. It took 5 minutes in a clean clone with an empty HOME.
`make signoff` rebuilds the layout from a clean checkout to GDS, including the
ECO stage, writes the hand-off views and runs the whole sign-off and the own
checks (about half an hour on 15 cores, most of it in the sign-off).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, Verilator, KLayout, Python 3 with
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
| scripts/ | own checks: clock report, scan shift, reset X check, trigger latency, utilization, floorplan |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names a particular tool |

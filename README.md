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

Routed layout of run r19 (`make picture`): the ten SRAMs (dark), the standard
cells without fill and taps (grey), and the signal wires of 100 um and longer on
met1 (blue), met2 (red), met3 (green) and met4 (amber). Shorter wires and the
met5 supply straps are not drawn.

## Targets and results

All figures come from release 1.2.1, commit b3c91b8: `make signoff` in a clean
clone (run w11), which rebuilt the layout of run r19 (clock revision 3), ran the
whole sign-off on it and then the own checks. Figures that pass through an SRAM
rest on the macros' typical-only Liberty view, and the IR and power figures on
that view plus the 3 mW per SRAM that the requirements assume, so they are
estimates. Release 1.1's figures (w9, r5) are given where they differ.

| target (requirement 6 and goals) | limit | measured | source |
|---|---|---|---|
| setup, func, ss 1.60 V 100 C, OCV | 0 ns or more | +0.551 ns (1.1: +0.398) | w11 slack |
| setup, shift, ss | 0 ns or more | +9.139 ns | w11 slack |
| hold, func, ff and ss | 0 ns or more | +0.083 ns (ff), +0.111 ns (ss) | w11 slack |
| hold, shift, ff and ss | 0 ns or more | +0.083 ns (ff), +0.421 ns (ss) | w11 slack |
| insertion delay, clk_smp port to any sink, ss | 4.0 ns or less | 3.912 ns (clk_smp), 3.933 (clk_h), 3.879 (clk_q, SRAM pins included); 1.1: 4.586 | w11, `make check-clocks` (runs/clock_revision3.rst) |
| skew within each domain, ss | 0.6 ns or less | 0.519 ns (clk_smp), 0.541 (clk_h), 0.533 (clk_q) | w11, `make check-clocks` |
| skew between launch and capture flops across domains, ss | 0.7 ns or less | 0.594 ns at worst (clk_q_sram to clk_q), without credit | w11, `make check-clocks` |
| insertion and skew at ff | as above | 1.439 ns, 0.287 ns within (clk_q), 0.311 ns between | w11, `make check-clocks` |
| SRAM window, the plan's aim and not a limit (pin within 0.10 ns of its registers' mean, registers within 0.15 ns) | aim | missed on 16 of 20 ports at ss (spread up to 0.223 ns) and 8 of 20 at ff (offsets to -0.136 ns) | w11, `make check-clocks` |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 on the RTL and on the routed netlist | w11 bench, `make check-trigger`, `make check-trigger-netlist` |
| static IR drop per rail | 3% or less | 0.36% (6.4 mV), estimate | w11 ir |
| raw throughput | 4.0 samples per clk_smp cycle | 4.000 | w11 bench |
| coded throughput | 4.0 samples per clk_smp cycle | 4.000 | w11 bench |
| outline 3:2 at 45% starting utilization | 3306.94 x 2214.08 um | 7,321,830 um2, 45.0% at the floorplan, 47.41% routed | w11 goals, placement |
| DRC, LVS, antennas, routing | clean | 0 violations, LVS clean, 0, 0 | w11 |
| power on the workload at 90 MHz | none | 99.4 mW, 42.3 mW of it in the clock network and 41.9 mW in the SRAMs, estimate (1.1: 93.3 mW) | w11 power |

Bold figures miss their limit. The skew figure within a domain is one figure
over all of its sinks, with credit only for the clock path that all of them
share, and between domains it is taken per launch and capture pair with the
credit that the sign-off timing gives (doc/plan.rst, Clock trees).

## Status

Release 1.2.1 is commit b3c91b8, and it is **signed off**: `make signoff` in a
clean clone (w11) gave SIGNOFF PASS, the lock and the record included, and
every own check passed (runs/signoff.rst, w11). It carries clock revision 3
as in release 1.2: clk_q is made by clock gates on the clk_smp root like clk_h,
the divider drives the ten SRAM clock pins alone, and one register tree from
the root mux reaches every register (doc/plan.rst, Clocks and resets and Clock
trees; runs/clock_revision3.rst). Release 1.2.1 changes no RTL, constraint or
layout script against 1.2. The SRAM window is now the clock tree's aim, not a
limit of the clock report, and signoff/pending is empty.

The RTL was reopened for revision 3 at commit 28fbf2b (the plan's RTL freeze
section): 36,983 cells after synthesis, die 3306.94 x 2214.08 um (7.32 mm2) as
frozen.

Closed: every check of the sign-off command passes on the routed layout in both
modes at ss, tt and ff (w11). The own clock report meets the insertion and
skew limits at ss and ff, with the SRAM pins counted in clk_q and in every pair
that they launch or capture. The own checks for scan shift through all eight
chains, the four-state reset check, the trigger latency on all four clk_q
phases on the RTL and the routed netlist, the SRAM input order on the RTL and
the synthesized netlist, the shift, reset and play run on the RTL and the
routed netlist, the bench runs from a random start state, the core
utilization, the view read-back (each corner's view SDC with its own reference,
and the fast model checked for the fast corner's delays), the pin table, the
FIFO depth proof and the two survivor proofs pass in w11, and each was seen to
fail on its bad input.

Open, none of it a limit of the specification:

- The SRAM window aim is missed on r19's layout. At ss the registers that
  exchange data with 16 of the 20 SRAM ports spread by more than 0.15 ns (up to
  0.223 ns, bank 1 port 0), and at ff eight pins sit 0.101 to 0.136 ns before
  their registers' mean. The limits that the window served are met, because the
  report counts every SRAM pin in clk_q (0.533 ns at ss) and in every pair with
  an SRAM pin (0.594 ns at worst, without credit), and the sign-off times setup
  and hold at every SRAM pin. The routed balance moves leaves only by delay
  cells of about 0.27 ns or more, which is too coarse for the window
  (runs/clock_revision3.rst).
- The insertion delay keeps 0.07 ns of reserve under 4.0 ns, where the plan
  aimed at 0.2 ns.
- The clock network of r19 draws 42.3 mW of the 99.4 mW on the workload
  (estimate), against 37.3 of 93.3 mW in release 1.1. The trees have since
  been rebuilt for power on the frozen RTL (doc/plan.rst, Clock power
  construction; runs/clock_power.rst): on run r23 in the working tree the clock
  network draws 35.3 mW of 92.3 mW, and its release run is the next one.
- Four mutants survive in the sign-off's figures: two proved equivalent or
  unreachable by `make formal`, one reachable only with a segment that breaks
  the coding rules, whose samples the interface leaves free, and the FIFO count
  bit (runs/mutants.rst).

The hand-off views (`make views`, with a manifest of their commit and
checksums) are those that w11 wrote from r19's layout; doc/integration.rst
describes them.

### Releases

Releases are named by commit on main. Tags, where present, are a convenience
and do not travel with every clone.

| release | commit | sign-off run | layout | state |
|---|---|---|---|---|
| 1.0 | d818831 | w6 | r2 | not signed off (insertion and skew at ss) |
| 1.1 | c356dc0 | w9 | r5 | not signed off (insertion at ss) |
| 1.2 | 1325c63 | w11 | r19 | not signed off (SRAM window, then a limit of the own clock report) |

A release is rebuilt from its commit in a separate working tree, with the
build folder inside it:

    git worktree add ../wpe-1.2.1 b3c91b8
    cd ../wpe-1.2.1 && make signoff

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
proof and the two survivor proofs, and shows the own checks failing on their
bad inputs. It took 11 minutes in a clean clone with an empty HOME.
`make clock-power` splits the clock network's power by part from a sign-off
run's power table, and `make clock-branches` times each region branch.
`make signoff` rebuilds the layout from a clean checkout to GDS, including the
ECO stage, writes the hand-off views and runs the whole sign-off, the own
checks and the view read-back (50 minutes for w11 on 15 cores, 36 of them to
the sign-off's verdict).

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
| scripts/ | own checks: clock report, clock cell delays, scan shift, reset X check, trigger latency, SRAM input order, shift-reset-play, utilization, floorplan, view read-back, pin table, clock pictures; the writer of the view SDCs |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| tools/ | everything that names a particular tool |

# Bachata-WPE

Bachata-WPE is the compressed waveform playback engine of a deep-memory
arbitrary waveform generator. It plays raw and run-length/delta coded segments
out of a 16 KiB on-block store, joined by a 256-entry link table, at four 16-bit
samples per 90 MHz clk_smp cycle. A 32-bit fill port on the west edge loads
segments, link-table entries and mode registers, and a 64-bit sample port on
the east edge feeds the DAC interface. clk_h (45 MHz) and clk_q (22.5 MHz) are
made from clk_smp by clock gating, and the ten SRAMs run on clk_smp divided by
4. About 37,000 instances, hardened flat in sky130hd as the level `wpe`.

There are two products of one design:

- `wpe` release 1.5.1, 3306.94 x 2214.08 um at 45% starting utilization, the
  block that meets requirement 5 of the specification.
- `wpe_compact` 1.0, the same function and interface (register map revision 3,
  ID 0x5750_4503) in 3000.0 x 2000.0 um at 55% starting utilization, a
  product variant that departs from requirement 5 on purpose (doc/plan.rst,
  Compact derivative).

![Routed layout](doc/wpe_layout.png)

Release 1.5.1's routed layout m4: SRAMs (dark), standard cells without fill
and taps (grey), signal wires of 100 um and longer on met1 (blue), met2 (red),
met3 (green) and met4 (amber). The derivative's is in runs/compact.rst.

## Targets and results

Release 1.5.1's figures come from run w17 (commit 917ca3c), the derivative's
from run w18 (commit c659b93, `make signoff` in a clean clone, 65 minutes), whose layout d12 equals the working tree's. Figures through an SRAM, IR and power rest
on the SRAMs' typical-only views and 3 mW per SRAM, so they are estimates.

| target | limit | wpe 1.5.1 (w17) | wpe_compact 1.0 (w18) |
|---|---|---|---|
| setup, func, ss, OCV | 0 ns or more | +0.578 ns | +0.943 ns |
| setup, shift, ss | 0 ns or more | +4.347 ns | +8.679 ns |
| hold, func and shift, ff and ss | 0 ns or more | +0.093 ns | +0.094 ns |
| insertion, clk_smp port to any sink, ss | 4.0 ns or less (aim 3.80) | 3.909 ns | 3.839 ns (clk_h) |
| skew within clk_smp, clk_h, clk_q, ss | 0.6 ns or less (clk_q aim 0.50) | 0.510, 0.552, 0.579 ns | 0.530, 0.572, 0.560 ns |
| skew between domains, worst pair, ss | 0.7 ns or less | 0.599 ns | 0.592 ns |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 | 4, 4, 4, 4 |
| static IR drop per rail | 3% or less | 0.32% | 0.28% |
| raw and coded throughput | 4.0 samples per clk_smp cycle | 4.000, 4.000 | 4.000, 4.000 |
| die area | 7,321,800 and 6,000,000 um2 | 7,321,830 um2 | 6,000,000 um2 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| power on the workload, typical | reported | 92.4 mW (clock 35.3) | 92.4 mW (clock 34.7) |

## Status

Closed:

- `wpe` 1.5.1 is signed off (w17: SIGNOFF PASS for the spare layout c2 and the
  metal-only ECO m4, every own check passing). Its history and the state of
  every earlier release are in runs/releases.rst.
- `wpe_compact` 1.0: released at c659b93: w18 gave SIGNOFF PASS (30 checks) and every own check passed with each bad input failing; its views are written by `make compact-views`.

Open, none of it a limit:

- No metal fix has used the derivative's spares; its spare clock gates for
  clk_h and clk_q registers are designed and balanced, not exercised.
- The routed clock figures move by up to 0.15 ns with small placement changes
  (runs/compact.rst); the derivative's insertion aim of 3.80 ns is 3.839 ns (clk_h)AIM.
- Capture runs on scan_clk at 25 MHz, which the requirements name for shift
  only; the timing models carry no OCV derate; the grid is checked for DC only;
  no ATPG has been run; the SRAM window aims are missed on most ports; four
  mutant survivors are proved by `make formal` (doc/design_review.rst).
- Release 1.5.1 keeps its scan_en tree of up to 23 repair-built stages; the
  derivative's planned tree has nine buffers to every sink.

## Releases

| product | release | commit | sign-off run | layout | state |
|---|---|---|---|---|---|
| wpe | 1.0 | d818831 | w6 | r2 | not signed off (insertion and skew at ss) |
| wpe | 1.1 | c356dc0 | w9 | r5 | not signed off (insertion at ss) |
| wpe | 1.2 | 1325c63 | w10 | r19 | not signed off (SRAM window) |
| wpe | 1.2.1 | b3c91b8 | w11 | r19 | signed off |
| wpe | 1.3 | 0f2cbff | w12 | r23 | signed off |
| wpe | 1.3.1 | 9dc1586 | w13 | r24 | signed off |
| wpe | 1.4 | dc128a0 | w15 | n2 (ECO on r24) | signed off |
| wpe | 1.5 | 2538aeb | w16 | c2 (spare cells on n2) | signed off |
| wpe | 1.5.1 | 917ca3c | w17 | m4 (metal-only ECO on c2) | signed off |
| wpe_compact | 1.0 | c659b93 | w18 | d12 | signed off |

Releases are named by commit on main; tags are a convenience. A release is
rebuilt from its commit in a separate working tree:

    git worktree add ../wpe-1.5.1 917ca3c
    cd ../wpe-1.5.1 && make signoff THREADS=8

## Build and test

The test command, which CI runs, is

    make ci

It checks the reference model, runs the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through global placement with its
floorplan and constraint checks, equivalence of the placed netlist, the early
sign-off, and the own checks that need no routed layout with their bad inputs;
for the ECOs it applies the patches to copies and runs each configuration's
lock, design and bench checks; for the derivative it runs the lock check, its
flow through placement with the floorplan check and the early sign-off on its
placed design. It took 20 minutes in a clean clone of 24ad777 with an empty HOME.

`make signoff THREADS=8` rebuilds release 1.5.1's chain (r24, n2, c2, m4) and
shows each layout equal to its release by its recorded digest, then builds the
derivative from its sources to GDS (`make compact-layout`), signs it off
(signoff/wpe_compact.toml), runs its own checks with their bad inputs and
writes its hand-off views (`make compact-views`, build/compact/handoff, every
file named wpe_compact_*). `make metal-views` writes release
1.5.1's views. doc/integration.rst describes both hand-offs.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, OpenSTA, Verilator, KLayout,
SymbiYosys, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists.

| folder | contents |
|---|---|
| doc/ | plan, interface, review table, integration notes, spare tables |
| rtl/, eco/ | RTL, and the ECOs' patches (revision 3 in eco/revision3) |
| tb/, tests/, model/ | testbench, own check benches, cases, bad inputs, reference model |
| constraints/ | SDC for the func and shift modes |
| flow/ | layout scripts and settings by stage; flow/compact.mk for the derivative |
| scripts/ | own checks and record tools |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, records, release history |
| tools/ | everything that names a particular tool |

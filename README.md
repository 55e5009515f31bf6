# Bachata-WPE

Bachata-WPE is the compressed waveform playback engine of a deep-memory
arbitrary waveform generator. It plays raw and run-length/delta coded segments
out of a 16 KiB on-block store, joined by a 256-entry link table, at four 16-bit
samples per 90 MHz clk_smp cycle. A 32-bit fill port on the west edge loads
segments, link-table entries and mode registers, and a 64-bit sample port on
the east edge feeds the DAC interface. clk_h (45 MHz) and clk_q (22.5 MHz) are
made from clk_smp by clock gating, and the ten SRAMs run on clk_smp divided by
4. About 37,000 instances, hardened flat in sky130hd as the level `wpe`.

There are two products of one design, both register map revision 3 (ID
0x5750_4503) with the same function and interface:

- `wpe` release 1.6, 3306.94 x 2214.08 um at 45% starting utilization, the
  block that meets requirement 5 of the specification.
- `wpe_compact` 1.1, 3000.0 x 2000.0 um at 55% starting utilization, a product
  variant that departs from requirement 5 on purpose (doc/plan.rst, Compact
  derivative).

![Routed layout](doc/wpe_layout.png)

Release 1.6's routed layout g5: SRAMs (dark), standard cells without fill and
taps (grey), signal wires of 100 um and longer on met1 (blue), met2 (red), met3
(green) and met4 (amber). The derivative's is runs/compact_layout_d15.png.

## Targets and results

Figures come from run w21, `make signoff THREADS=8` in a clean clone of commit
9533724 with an empty HOME: release 1.6 from layout g5 and the derivative from
layout d15, both equal to the working tree's (runs/signoff.rst,
runs/release16.rst). The commits after 9533724 change documents and records
only. Insertion and skew are `make check-clocks`.
Figures through an SRAM, IR and power rest on the SRAMs' typical-only views and
3 mW per SRAM, so they are estimates.

| target | limit | wpe 1.6 (g5) | wpe_compact 1.1 (d15) |
|---|---|---|---|
| setup, func, ss, OCV | 0 ns or more | +0.432 ns | +0.744 ns |
| setup, shift, ss | 0 ns or more | +9.179 ns | +8.731 ns |
| hold, func and shift, ff and ss | 0 ns or more | +0.083 ns | +0.096 ns |
| insertion, clk_smp port to any sink, ss | 4.0 ns or less (aim 3.80) | 3.857 ns (clk_h) | 3.727 ns (clk_smp) |
| skew within clk_smp, clk_h, clk_q, ss | 0.6 ns or less (clk_q aim 0.50) | 0.520, 0.546, 0.574 ns | 0.532, 0.515, 0.556 ns |
| skew between domains, worst pair, ss | 0.7 ns or less | 0.599 ns | 0.567 ns |
| trigger to first sample, each clk_q phase | 8 cycles or fewer, equal | 4, 4, 4, 4 | 4, 4, 4, 4 |
| static IR drop per rail | 3% or less | 0.32% | 0.28% |
| raw throughput; coded within the interface's coded rate bound | 4.0 samples per clk_smp cycle | 4.000, 4.000 | 4.000, 4.000 |
| die area | 7,321,800 and 6,000,000 um2 | 7,321,830 um2 | 6,000,000 um2 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| power on the workload, typical | reported | 91.0 mW (clock 33.8) | 96.8 mW (clock 38.6) |

Coded throughput holds only within the coded rate bound of the interface
(doc/interface.rst, Rate); a whole-segment average of 16 bits a sample or fewer
does not ensure it (design review R2).

## Status

Closed:

- `wpe` 1.6 and `wpe_compact` 1.1 are signed off: w21 (`make signoff` in a
  clean clone of 9533724, 101 minutes) gave SIGNOFF PASS for signoff/wpe.toml
  (31 checks) and signoff/wpe_compact.toml (30 checks), the record included,
  and every own check of both routed layouts passed with each bad input
  failing (runs/signoff.rst).

Open, none of it a limit:

- No metal fix has used the spares of either layout; the spare clock gates on
  the tree are designed and balanced, not exercised, and the spare flops behind
  them are in no scan chain (design review M6).
- Release 1.6 misses the insertion aim of 3.80 ns (3.857 ns), and clk_q misses
  its skew aim of 0.50 ns on both products. The routed clock figures move by up
  to 0.3 ns with small changes of the layout (runs/release16.rst).
- Capture runs on scan_clk at 25 MHz, which the requirements name for shift
  only; the timing models carry no OCV derate; the grid is checked for DC only;
  no ATPG has been run; the SRAM window aims are missed on most ports; four
  mutant survivors are proved by `make formal` (doc/design_review.rst).
- The formal proofs (tb/formal) read the revision 1 RTL in rtl/, which differs
  from revision 3 only in the fill parser, the output stage and the top.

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
| wpe | 1.6 | 9533724 | w21 | g5 | signed off |
| wpe_compact | 1.1 | 9533724 | w21 | d15 | signed off |

Releases are named by commit on main; tags are a convenience. A release is
rebuilt from its commit in a separate working tree:

    git worktree add ../wpe-1.6 9533724
    cd ../wpe-1.6 && make signoff THREADS=8

Releases 1.6 and 1.1 are built afresh from their sources. The ECO, spare and
metal-only stages that made releases 1.4 to 1.5.1 (eco.mk, spare.mk, metal.mk,
their scripts and signoff/wpe_eco.toml, wpe_spare.toml, wpe_metal.toml) are no
longer part of the build or CI and run at commit 7ab2432. runs/releases.rst
keeps the history.

## Build and test

The test command, which CI runs, is

    make ci

It checks the reference model and the two patched revisions of it, runs the
sign-off command's lock, design, bench, coverage and mutant checks on revision
3, the flow of release 1.6 through global placement with its floorplan and
constraint checks, equivalence of the placed netlist, the early sign-off, and
the own checks that need no routed layout with their bad inputs, then the
derivative's lock check, its flow through placement with the floorplan check
and its early sign-off. It took 18 minutes (`.ci/run`, 1,070 s) in a clean clone of
9533724 with an empty HOME.

`make signoff THREADS=8` builds both layouts from their sources to GDS, signs
each off (signoff/wpe.toml, signoff/wpe_compact.toml), runs the own checks of
each routed layout with their bad inputs and writes and reads back the
hand-off views of both (build/flow/views; build/compact/handoff, every file
named wpe_compact_*). doc/integration.rst describes both hand-offs.

Every layout, bench run and check takes revision 3's sources, which
revisions.mk makes in build/eco3/src from rtl/, tb/, model/, tests/ and
design.json (revision 1) with the patch layers eco/ and eco/revision3/.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the sky130hd platform, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros, OpenSTA, Verilator, KLayout,
SymbiYosys, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists.

| folder | contents |
|---|---|
| doc/ | plan, interface, review table, integration notes, spare tables |
| rtl/, eco/ | revision 1 RTL, and the patches to revisions 2 and 3 (eco/revision3) |
| tb/, tests/, model/ | testbench, own check benches, cases, bad inputs, reference model |
| constraints/ | SDC for the func and shift modes |
| flow/ | layout scripts and settings by stage; flow/compact.mk for the derivative |
| scripts/ | own checks and record tools |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, records, release history |
| tools/ | everything that names a particular tool |

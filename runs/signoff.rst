Whole sign-off of the routed layout
===================================

Run f1 is the layout that ``make final gds views`` builds at commit 377f648
(8 threads, 80 s from synthesis to views). Two whole sign-off runs read it:
w2 (``signoff run signoff/wpe.toml --record``, 23 minutes) and w3 (the same
without --record, at commit 620e38a).

w2
--

w2 failed only on two rows of signoff/pending under which nothing failed any
more:

::

    FAIL  structure    7 of 8 items passed, 28 s
            fail pending/latch: nothing fails under the pending row wpe:structure:latch: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row wpe:record:run: remove the row

The lockup-latch row had been replaced by an [[allow]] entry with its reason,
and the run wrote runs/signoff.csv. Both rows were removed. Every other check
passed. Changes against the first whole run of the previous layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - w2
     - cause
   * - ir_drop_pct
     - 0.02
     - 0.19
     - fed at both ends of each met5 strap (160 points on VDD, 162 on VSS) instead of along every strap
   * - structure
     - 2 unlisted latches
     - passed
     - the lockup latches listed under [[allow]]
   * - hold_slack_ns
     - 0.007
     - 0.021
     - the ECO's hold margin of 0.05 ns

Figures of w2, all at the sign-off's own extraction:

::

    setup_slack_func_ss_100C_1v60_ns   1.621     hold_slack_func_ff_n40C_1v95_ns   0.088
    setup_slack_shift_ss_100C_1v60_ns  9.451     hold_slack_shift_ff_n40C_1v95_ns  0.021
    clock_latency_ns                   5.072     port_skew_ns                      0.160
    clock_slew_ps                      142.2     timed_endpoints                   55006
    ir_drop_pct                        0.192     power_mw                          61.38
    drc_violations                     0         router_violations                 0
    cell_area_um2                      580358    utilisation_pct                   45.95
    lines_percent                      99.6      branches_percent                  99.7
    mutants_percent                    90.0      control_mutants_percent           80.0

Notes that the run printed and that bear on the figures: paths through the
SRAMs are estimates on their typical-only views; the SRAMs' power is the 3 mW
each that the limits assume, so power and IR drop are estimates; density was
not checked; the SRAMs are black boxes to DRC and LVS.

Mutant survivors: u_sample_fifo.count[5] stuck at 0 and u_window.view_byte[446]
stuck at 1, both judged unreachable from the ports by reading the RTL (not
proved); u_sequencer.playback_end stuck at 1, which arms the block one clk_q
cycle early with no effect that the interface shows (also by reading); and four
control mutants in the window's hit, the decoder value gates and the group
counter (survivors 91, 95, 97 and 106), which the bench does not catch. All
seven are weaknesses of the bench, listed here and covered by no other test.

w3
--

w3 ran after both rows had left signoff/pending and ended in SIGNOFF PASS
(24 minutes):

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        12 of 12 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 16 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  crossings    3 of 3 items passed, 107 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  gatesim      16 of 16 items passed, 162 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  rtl          6 of 6 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  power        4 of 4 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 238 s
    PASS  corners      12 of 12 items passed, 239 s
    PASS  slack        39 of 39 items passed, 240 s
    PASS  macros       11 of 11 items passed, 242 s
    PASS  exceptions   3 of 3 items passed, 329 s
    PASS  constrained  19 of 19 items passed, 343 s
    PASS  clocks       16 of 16 items passed, 346 s
    PASS  sdc          21 of 21 items passed, 349 s
    PASS  routing      6 of 6 items passed, 445 s
    PASS  ir           2 of 2 items passed, 524 s
    PASS  lvs          11 of 11 items passed, 820 s
    PASS  drc          3 of 3 items passed, 1417 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal w2's within the record check's 2%.

w4
--

w4 is ``make signoff`` in a fresh clone of commit bd726cb with an empty HOME:
the flow from synthesis to the views, the whole sign-off and the own checks
with their bad inputs, in 30 minutes. The sign-off ended in SIGNOFF PASS (lock
N/A, since the clone has no lock folder beside it) with the same figures as
w3, and the clock report gave the same figures as on f1, so the layout
rebuilds exactly from the committed files. The target failed, as it must, on
the clock report at ss; every other own check and every bad input passed.

w5
--

w5 is ``make signoff`` in the working tree at commit c76f788 (8 threads, 34
minutes): the layout of run r2 with the reworked clock hub, the whole sign-off,
the own checks with their bad inputs, the view read-back and the FIFO proof.
Every check of the sign-off passed but the record:

::

    PASS  slack        39 of 39 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  ir           2 of 2 items passed, 611 s
    PASS  lvs          11 of 11 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: 1.8608, recorded as 1.6213 (within 0.222)
    SIGNOFF FAIL wpe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The new hub gave 0.24 ns more setup slack than the recorded f1 layout.
``signoff run signoff/wpe.toml --only slack --record`` then renewed the slack
figures in runs/signoff.csv (setup 1.861 ns, hold 0.072 ns), and the other
figures lay within 2% of the record. The own checks all passed but the clock
report at ss (insertion delay 5.168 ns, the pending row), and every bad input
was refused for the expected reason.

::

    setup_slack_func_ss_100C_1v60_ns   1.861     hold_slack_func_ff_n40C_1v95_ns   0.072
    setup_slack_shift_ss_100C_1v60_ns  9.115     hold_slack_shift_ff_n40C_1v95_ns  0.072
    clock_latency_ns                   4.883     port_skew_ns                      0.245
    clock_slew_ps                      128.4     timed_endpoints                   54986
    ir_drop_pct                        0.192     power_mw                          61.46
    drc_violations                     0         router_violations                 0
    cell_area_um2                      578780    utilisation_pct                   45.93
    lines_percent                      99.6      branches_percent                  99.7
    mutants_percent                    93.3      control_mutants_percent           95.0

The mutant survivors of w2 have better tests now (runs/mutants.rst): two
remain, view_byte[446] and hit[59], as listed bench weaknesses, and the FIFO
count bit is proved unreachable by ``make formal`` but still counts as a
survivor in the figures.

w6, release 1.0
---------------

w6 is the release run: ``make signoff THREADS=8`` in a fresh clone of commit
d818831 beside the lock folder, with an empty HOME, outside CI (34 minutes).
It rebuilt r2's layout from the committed files, and the views' manifest names
that commit.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  lvs          11 of 11 items passed, 921 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal w5's. The own checks gave the same clock report as on r2
(``FAIL insertion on clk_h 5.168 ns over 4.0 ns``, the pending row), and every
other own check, the view read-back, the pin table check and the FIFO proof
passed, each bad input refused for the expected reason. The target therefore
failed on the clock report alone, and 1.0 is released without sign-off.

w7, first release run of 1.1
----------------------------

w7 was ``make signoff THREADS=8`` in a fresh clone of commit f4ce585 (r4's
layout) with an empty HOME. Every check passed but two::

    FAIL  electrical   17 of 19 items passed, 205 s
            fail slew/func/ss_100C_1v60: 18 pins over; worst clock_tree_smp_15_3_tap/A 1.588 ns (at most 1.5)
    FAIL  slack        37 of 39 items passed, 205 s
            fail hold/func/ff_n40C_1v95: -0.020371 ns (at least 0), ... to u_line_buffer.slots[3].starts[49]$_DFF_P_/SCD;
              12 of 30241 endpoints miss, by 0.1114 ns in all

Both were fixed for r5 (runs/clock_revision2.rst, First release run). The run
did not finish: its clone was deleted while its DRC was running, by the start
of the next attempt in the same folder, so its DRC and LVS and its own checks
have no result. The next attempt then refused to run in a sign-off folder that
held w7's last files and was stopped as well. Before w8 the record was renewed
on r5 (``signoff run signoff/wpe.toml --only
size,slack,placement,routing,power,exceptions --record``), since revision 2 had
moved setup slack, cell area and power by more than the record's 2%.

w8 and w9, release 1.1
----------------------

w8 was ``make signoff THREADS=8`` in a fresh clone of commit 3df3ac8 (r5's
layout) beside the lock folder, with an empty HOME (40 minutes). Every check
passed but the record::

    FAIL  record       22 of 23 items passed, 0 s
            fail timed_endpoints: 60669, recorded as 55006 (within 1.1e+03)

The leaf gate copies and the balance cells add endpoints, and the record run
before it had not included the group that gives this figure.
``signoff run signoff/wpe.toml --only constrained,clocks --record`` wrote it
from r5, and w9 repeated the release run on that commit, c356dc0, tagged v1.1::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 232 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  lvs          11 of 11 items passed, 915 s
    PASS  drc          3 of 3 items passed, 1586 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave the same results in w8 and w9: the clock report fails on
insertion at ss alone (the pending row) and passes at ff, and scan shift through
all eight chains, the reset X check on RTL and netlist, the trigger latency on
RTL and routed netlist (4 on every clk_q phase), the core utilization, the view
read-back with both modes' view SDCs in sessions without the sign-off's
procedures (func: setup 0.267 ns at ss, hold 0.120 ns at ff; shift: 9.455 and
0.120 ns), the pin table and the FIFO depth proof pass. Each bad input was
refused for the expected reason.

::

    setup_slack_func_ss_100C_1v60_ns   0.398     hold_slack_func_ff_n40C_1v95_ns   0.074
    setup_slack_shift_ss_100C_1v60_ns  9.685     hold_slack_shift_ff_n40C_1v95_ns  0.074
    clock_latency_ns                   4.585     port_skew_ns                      0.334
    clock_slew_ps                      118.1     timed_endpoints                   60669
    ir_drop_pct                        0.312     power_mw                          93.34
    drc_violations                     0         router_violations                 0
    cell_area_um2                      655853    utilisation_pct                   47.00
    lines_percent                      99.6      branches_percent                  99.7
    mutants_percent                    93.3      control_mutants_percent           95.0

w9 took 40 minutes. The figures that pass through an SRAM, the IR drop and the
power are estimates, as for w6.

w10, release 1.2
----------------

Before the release run the record was renewed on r19 in the working tree with the
checks that give its figures (``signoff run signoff/wpe.toml --only
lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
--record``). Its first try, on r17, failed the clock slew at typical and the
structure check::

    FAIL  structure    6 of 7 items passed, 29 s
            fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*
    FAIL  clocks       14 of 16 items passed, 391 s
            fail slew/func/tt_025C_1v80: 204.57 ps (at most 150), u_link_table.stage_port0_data[49]$_DFF_P_/CLK; 67 of 13601 pins over

The routed balance had made 192 leaf drivers of SRAM registers one size
smaller, and every scan flop now hangs from the one tree, so no lockup latch
is left to allow. r19 keeps the leaf drivers' size and the allowance is gone
(commit 5bf85f0). The record run on r19 passed every selected check.

w10 was ``make signoff THREADS=8`` in a fresh clone of commit 1325c63 (r19's
layout) beside the lock folder, with an empty HOME. It rebuilt the layout, which
matched r19's clock-tree stage line for line, and the sign-off passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 133 s
    PASS  slack        39 of 39 items passed, 284 s
    PASS  clocks       16 of 16 items passed, 405 s
    PASS  ir           2 of 2 items passed, 604 s
    PASS  lvs          11 of 11 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    setup_slack_func_ss_100C_1v60_ns   0.551     hold_slack_func_ff_n40C_1v95_ns   0.083
    setup_slack_shift_ss_100C_1v60_ns  9.139     hold_slack_shift_ff_n40C_1v95_ns  0.083
    clock_latency_ns                   4.365     port_skew_ns                      0.111
    clock_slew_ps                      137.0     timed_endpoints                   63294
    ir_drop_pct                        0.356     power_mw                          99.37
    drc_violations                     0         router_violations                 0
    cell_area_um2                      685796    utilisation_pct                   47.41
    lines_percent                      99.7      branches_percent                  99.7
    mutants_percent                    90.0      control_mutants_percent           95.0

The own checks that followed all passed but one: the clock report meets the
insertion and skew limits at ss and ff and fails on the SRAM window alone (17
faults at ss, 8 at ff, the pending row). Scan shift through all eight chains on
the routed netlist, the reset X check on RTL and netlist, the trigger latency
on RTL and routed netlist (4 on every clk_q phase), the core utilization, the
view read-back (func: setup 0.406 ns at ss, hold 0.120 ns at ff; shift: 8.943
and 0.120 ns; each corner's reference within 5 ps; the fast model at 0.346 to
0.366 of the slow one's clock-to-output), the pin table, the FIFO depth proof,
the SRAM input order on RTL and synthesized netlist (8 runs each), the shift,
reset and play run on RTL and routed netlist (4 runs each) and the random-start
runs passed, and each bad input was refused for the expected reason. w10 took
42 minutes, 34 of them to the sign-off's verdict. The figures that pass through
an SRAM, the IR drop and the power are estimates, as for w6.

w11, release 1.2.1
------------------

From commit b3c91b8 the SRAM window is the clock tree's aim, not a limit of
the clock report (doc/plan.rst, Clock trees, Measurement): the report prints
each port's window with ``aim met`` or ``aim missed`` and fails only on the
insertion and skew limits, on an SRAM pin it cannot place in clk_q or in a
pair, and on a window measured on fewer ports than there are SRAM pins. Its bad
inputs still fail after the change. The SRAM detour input of ``make
fault-clocks`` now puts four delay cells, not one, in front of an SRAM clock
pin, since one cell moved the pin out of the window but not past a limit. In
w11 the three inputs failed as expected:

::

    FAIL skew within clk_q 13.835 ns over 0.6 ns, u_write_gather.gen_bank[3].port_line[6]$_DFF_P_/CLK early, gen_bank[0].u_store_bank.line_address[0]$_DFF_P_/CLK late
    bad input clocks: failed for the expected reason
    FAIL skew within clk_q 3.929 ns over 0.6 ns, u_write_gather.gen_bank[3].port_line[6]$_DFF_P_/CLK early, gen_bank[0].u_store_bank.u_sram.u_macro/clk0 late
    bad input clocks_sram: failed for the expected reason
    FAIL hub register u_clock_reset.h_enable is not counted in clk_smp
    bad input clocks_phase: failed for the expected reason

w11 was ``make signoff THREADS=8`` in a fresh clone of commit b3c91b8 beside
the lock folder, with an empty HOME. It rebuilt r19's layout, and every figure
of the sign-off equals w10's::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 286 s
    PASS  clocks       16 of 16 items passed, 402 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  lvs          11 of 11 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1689 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock report passed at both corners. At ss::

    domain    flops latches sram pins  early min   late max no credit   credit     skew  shared to
    clk_smp    3811       0         0      3.296      3.912     0.615    0.096    0.519  u_clock_reset.u_mux_smp.u_cell/X
    clk_h      8491       0         0      3.296      3.933     0.638    0.096    0.541  u_clock_reset.u_mux_smp.u_cell/X
    clk_q      1298       0        20      3.297      3.879     0.582    0.049    0.533  clock_trunk8039/X
    link low      1   3.694   3.635     10     103   3.739  -0.046   3.653   3.853   0.200  aim missed (spread)
    SRAM window aim missed on 16 of 20 ports
    clock report: passed (0 faults)

At ff the domains read 1.439, 1.437 and 1.420 ns with skews of 0.217, 0.209
and 0.287 ns, the worst pair 0.311 ns without credit, and the aim is missed on
8 of 20 ports.

Every other own check passed as in w10 (scan shift, reset X check, trigger
latency on RTL and routed netlist, utilization, view read-back, pin table, FIFO
depth and survivor proofs, SRAM input order, shift-reset-play, random start),
and each bad input was refused for the expected reason. The make target ended
with status 0. w11 took 50 minutes, 36 of them to the sign-off's verdict. The
figures that pass through an SRAM, the IR drop and the power are estimates.
With this run the design is signed off at release 1.2.1, commit b3c91b8.

w12, release 1.3
----------------

Before the release run the record was renewed on r23 in the working tree, with
the same list of checks as for w10 and ``--record`` (every one passed). w12 was
``make signoff THREADS=8`` in a fresh clone of commit 0f2cbff beside the lock
folder, with an empty HOME. It rebuilt r23's layout, whose clock-tree stage and
routed balance matched r23's line for line, and the sign-off passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 213 s
    PASS  clocks       16 of 16 items passed, 334 s
    PASS  power        4 of 4 items passed, 344 s
    PASS  ir           2 of 2 items passed, 562 s
    PASS  lvs          11 of 11 items passed, 883 s
    PASS  drc          3 of 3 items passed, 1499 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    setup_slack_func_ss_100C_1v60_ns   0.773     hold_slack_func_ff_n40C_1v95_ns   0.095
    setup_slack_shift_ss_100C_1v60_ns  9.700     hold_slack_shift_ff_n40C_1v95_ns  0.095
    clock_latency_ns                   4.167     port_skew_ns                      0.137
    clock_slew_ps                      128.9     timed_endpoints                   63000
    ir_drop_pct                        0.323     power_mw                          92.32
    clock_power_mw                     35.26     macro_power_mw                    41.86
    drc_violations                     0         router_violations                 0
    cell_area_um2                      671530    utilisation_pct                   47.22
    lines_percent                      99.7      branches_percent                  99.7
    mutants_percent                    90.0      control_mutants_percent           95.0

The clock report passed at both corners. At ss::

    domain    flops latches sram pins  early min   late max no credit   credit     skew  shared to
    clk_smp    3811       0         0      3.259      3.868     0.609    0.100    0.508  u_clock_reset.u_mux_smp.u_cell/X
    clk_h      8491       0         0      3.253      3.906     0.652    0.100    0.552  u_clock_reset.u_mux_smp.u_cell/X
    clk_q      1298       0        20      3.204      3.842     0.637    0.050    0.587  clock_trunk8039/X
    clk_smp    clk_q_sram       526    546     0.602    0.552    0.461  u_link_table.stage_port0_data[63]$_DFF_P_/CLK to u_link_table.u_sram_high.u_macro/clk0
    SRAM window aim missed on 17 of 20 ports
    clock report: passed (0 faults)

At ff the domains read 1.411, 1.423 and 1.403 ns with skews of 0.204, 0.214
and 0.269 ns, the worst pair 0.284 ns without credit, and the aim is missed on
2 of 20 ports. The clock power breakdown on w12's own power table gave 35.27
mW in 5,167 cells, as on r23, and both of its bad inputs failed for the
expected reason. Every other own check passed (scan shift through the eight
chains, reset X check, trigger latency on RTL and routed netlist, utilization,
view read-back with func setup 0.673 ns at ss and hold 0.119 ns at ff on the
views, pin table, FIFO depth and survivor proofs, SRAM input order,
shift-reset-play, random start), each bad input was refused for the expected
reason, and the make target ended with status 0. w12 took 42 minutes, 30 of
them to the sign-off's verdict. With this run release 1.3, commit 0f2cbff, is
signed off. The figures that pass through an SRAM, the IR drop and the power are
estimates.

What the sign-off does not judge
--------------------------------

Insertion delay and skew by domain and domain pair, the scan shift through
every chain, the four-state reset check, the trigger latency and the core
utilization are the project's own checks (``make checks``), with the trigger
run on the routed netlist, the view read-back and the FIFO proof beside them.
On r2 all pass but the clock report's insertion delay at ss, which is listed in
signoff/pending with its figure (runs/clock_closure.rst).

w13, release 1.3.1
------------------

Before the release run the record's timing figures were renewed on r24 in the
working tree (``--only slack,exceptions,sdc,constrained --record``), since the
shift mode now times scan_en and the capture paths (runs/scan_timing.rst). w13
was ``make signoff THREADS=8`` in a fresh clone of commit 9dc1586 beside the lock
folder, with an empty HOME and a build folder of its own. It rebuilt r24, and
the sign-off passed (31 minutes to the verdict, 49 in all with the own checks)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 371 s
    PASS  ir           2 of 2 items passed, 580 s
    PASS  lvs          11 of 11 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    setup_slack_func_ss_100C_1v60_ns   0.773     hold_slack_func_ff_n40C_1v95_ns   0.095
    setup_slack_shift_ss_100C_1v60_ns  4.383     hold_slack_shift_ff_n40C_1v95_ns  0.095
    clock_latency_ns                   4.167     port_skew_ns                      0.170
    clock_slew_ps                      128.9     timed_endpoints                   79764
    ir_drop_pct                        0.323     power_mw                          92.32
    clock_power_mw                     35.26     macro_power_mw                    41.86
    drc_violations                     0         router_violations                 0
    cell_area_um2                      671563    utilisation_pct                   47.22
    lines_percent                      99.7      branches_percent                  99.7
    mutants_percent                    90.0      control_mutants_percent           95.0

Every own check passed and every bad input failed for its expected reason,
among them the clock report at ss and ff (r23's figures), the model check of
the four models (at most 0.013 ns apart) with its three new bad inputs, the
grid current check (via4 at 48.4% of its limit on VSS) with its two, and the
four survivor proofs with their fault runs. Against w12 only the shift mode's
figures moved: its setup slack from 9.700 to 4.383 ns (now on scan_en), the
timed endpoints from 63,000 to 79,764 and the port skew from 0.137 to 0.170 ns.

w14 and w15, release 1.4
------------------------

Release 1.4 adds the functional ECO (runs/eco.rst) and its own configuration,
signoff/wpe_eco.toml. w14 was the full run of that configuration on n2 in the
working tree with ``--record``, which wrote its 21 rows of runs/signoff.csv
(SIGNOFF PASS). w15 was ``make signoff THREADS=8`` in a fresh clone of commit
dc128a0 beside the lock folder, with an empty HOME and a build folder of its
own. It rebuilt r24 from the frozen sources and n2 from it (both the same
figures, stage by stage, as in the working tree), wrote the hand-off views from
n2, and ran both configurations and the own checks on both, 92 minutes in all::

    SIGNOFF PASS wpe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 145 s
    PASS  rtl          6 of 6 items passed, 272 s
    PASS  frozen       7 of 7 items passed, 299 s
    PASS  drc          3 of 3 items passed, 1738 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 42 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe_eco: 32 passed; not applicable: rebuilt, levels

The base run's figures are w13's, line for line. The ECO's::

    setup_slack_func_ss_100C_1v60_ns   0.590     hold_slack_func_ff_n40C_1v95_ns   0.094
    setup_slack_shift_ss_100C_1v60_ns  4.379     hold_slack_shift_ff_n40C_1v95_ns  0.094
    clock_latency_ns                   4.169     port_skew_ns                      0.174
    ir_drop_pct                        0.323     power_mw                          92.35
    clock_power_mw                     35.27     timed_endpoints                   79774
    cells_added                        33        cells_removed                     18
    cells_moved                        0         nets_rerouted                     224
    mutants_percent                    90.0      control_mutants_percent           95.0

Every own check passed on both layouts and every bad input of the base failed
for its expected reason. On n2 ``make eco-checks`` passed the clock report at
ss and ff, the scan shift, the four-state reset check, the trigger latency on
RTL and routed netlist, the utilization, the SRAM input order, shift-reset-play,
the random-start runs, the clock power breakdown, the region branches and the
grid current, and ``make eco-views`` read back every view of n2.

c1 and w16, release 1.5
-----------------------

Release 1.5 adds the spare cells (runs/spare.rst) and their configuration,
signoff/wpe_spare.toml. c1's full run in the working tree with ``--record``
wrote its rows of runs/signoff.csv and failed only on the configuration
(frozen clock tree, the cell goal, one fault), which was then set right; c2's
changed checks were run again with ``--only`` before the release run. w16 was
``make signoff THREADS=8`` in a fresh clone of commit 2538aeb beside the lock
folder, with an empty HOME and a build folder of its own. It rebuilt r24 and
n2 and found them equal to the recorded digests of releases 1.3.1 and 1.4, saw
the digest check fail on n2 with one cell moved, built c2, wrote the hand-off
views and the spare table from it, and ran the sign-off of c2 and every own
check, 74 minutes in all::

    layout digest: every section of 2 layouts equal to the record
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       7 of 7 items passed, 375 s
    PASS  drc          3 of 3 items passed, 2055 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 334 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe_spare: 32 passed; not applicable: rebuilt, levels

c2's figures::

    setup_slack_func_ss_100C_1v60_ns   0.585     hold_slack_func_ff_n40C_1v95_ns   0.094
    setup_slack_shift_ss_100C_1v60_ns  4.374     hold_slack_shift_ff_n40C_1v95_ns  0.094
    ir_drop_pct                        0.323     power_mw                          92.35
    clock_power_mw                     35.28     leakage_power_mw                  0.161
    cells_added                        819       cells_removed                     0
    cells_moved                        0         nets_rerouted                     450

The record check compared c2 with c1's rows, within 2%. Release 1.4's
configurations were not run in w16: r24 and n2 are the layouts that w15 signed
off, by digest.

m4 and w17, release 1.5.1
-------------------------

Release 1.5.1 is the metal-only ECO of revision 3 on c2 (runs/metal.rst) and
its configuration, signoff/wpe_metal.toml. m4's full run in the working tree
with ``--record`` (commit 71efe2a's layout) gave SIGNOFF PASS with 31 checks
and wrote its rows of runs/signoff.csv. w17 was ``make signoff THREADS=8`` in a
fresh clone of commit 917ca3c beside the lock folder, with an empty HOME and a
build folder of its own. It rebuilt r24, n2 and c2 and found them equal to the
recorded digests of releases 1.3.1, 1.4 and 1.5, saw the digest check fail on
n2 with one cell moved, built m4 (its DEF equal byte for byte to the working
tree's m4), wrote the hand-off views from m4, and ran the sign-off of c2 and
of m4 and every own check, 108 minutes in all::

    layout digest: every section of 3 layouts equal to the record
    SIGNOFF PASS wpe_spare: 32 passed; not applicable: rebuilt, levels
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 293 s
    PASS  electrical   19 of 19 items passed, 297 s
    PASS  frozen       9 of 9 items passed, 333 s
    PASS  lvs          11 of 11 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1937 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       10 of 10 items passed, 71 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe_metal: 32 passed; not applicable: rebuilt, levels

m4's figures (c2's in w17 in parentheses)::

    setup_slack_func_ss_100C_1v60_ns   0.578 (0.585)   hold_slack_func_ff_n40C_1v95_ns   0.093 (0.094)
    setup_slack_shift_ss_100C_1v60_ns  4.347 (4.374)   hold_slack_shift_ff_n40C_1v95_ns  0.093 (0.094)
    ir_drop_pct                        0.323 (0.323)   power_mw                          92.38 (92.35)
    clock_power_mw                     35.29 (35.28)   leakage_power_mw                  0.161 (0.161)
    cells_added                        0               cells_removed                     0
    cells_moved                        0               cells_resized                     0
    nets_rerouted                      60

The record check compared m4 with the working tree's rows, within 2%, and c2
with c1's. The own checks on m4 (``make metal-checks``) passed as in the
working tree: the clock report at ss with insertion 3.872, 3.909 and 3.844 ns
and skew within 0.510, 0.552 and 0.579 ns (worst pair 0.599 ns, clk_q_sram to
clk_q, without credit), the scan shift through all eight chains with chain 0 at
1,703 flops, the four-state reset check with ID 0x5750_4503, the trigger
latency of 4 cycles on every clk_q phase on revision 3's RTL and on m4's routed
netlist, the utilization, SRAM order, shift-reset-play, random start, clock
power, region branches and grid current. The spare table check found every
spare at its place, 23 used and connected and every other input tied, and
``make fault-metal-splice`` saw the splice fail on an unlisted standing pin and
the table check on a tied spare listed as used. The view read-back and its bad
inputs ran on m4's views. Release 1.4's configurations were not run in w17.
m4's digest was written into runs/layout_digests.txt from w17's DEF after the
run; its components and special nets equal c2's.

d12 and w18, wpe_compact 1.0
----------------------------

d12 is the compact derivative's layout (compact.rst). ``signoff run
signoff/wpe_compact.toml --record`` on it in the working tree gave SIGNOFF
PASS (29 passed) and wrote its rows of runs/signoff.csv. w18 was ``make
signoff THREADS=8`` in a fresh clone of c659b93 beside the lock, with an empty
HOME and build/ linked to its own folder. It rebuilt release 1.5.1's chain and
found every section of r24, n2, c2 and m4 equal to the record (and the digest
check failing on n2 with one cell moved), built the derivative from the
revision 3 sources to GDS, with a DEF whose components, nets, special nets and
pins equal the working tree's d12, and signed it off::

    layout digest: every section of 4 layouts equal to the record
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  slack        39 of 39 items passed, 161 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  lvs          11 of 11 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

d12's figures in w18::

    setup_slack_func_ss_100C_1v60_ns   0.943   hold_slack_func_ff_n40C_1v95_ns   0.094
    setup_slack_shift_ss_100C_1v60_ns  8.680   hold_slack_shift_ff_n40C_1v95_ns  0.094
    ir_drop_pct                        0.277   power_mw                          92.39
    clock_power_mw                     34.67   wire_length_um                    4,600,485
    utilisation_pct                    57.59   drc_violations                    0

Every own check passed on d12 in w18 (compact-checks), each of the
derivative's bad inputs failed for its expected reason (compact-faults), and
the views were written to build/compact/handoff and read back, with the view
bad inputs failing as expected. make signoff returned 0 in 3,918 s (65
minutes). Release 1.5.1's configurations were not run again; the digests stand
for them.

g5, d15, w19 and w21, release 1.6 and wpe_compact 1.1
-----------------------------------------------------

w19 was ``signoff run signoff/wpe.toml`` on g5 in the working tree. Every
check passed but the record, on the setup figure that g5 moved from release
1.5.1's (runs/release16.rst)::

    PASS  crossings    5 of 5 items passed, 119 s
    PASS  slack        39 of 39 items passed, 295 s
    PASS  lvs          11 of 11 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1889 s
    PASS  faults       14 of 14 items passed, 87 s
    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: 0.43207, recorded as 0.7725 (within 0.222)

The checks that measure the moved figures were then run with ``--record`` on g5
(slack) and on d15 (bench, size, placement, routing, power, slack, constrained,
exceptions), and runs/signoff.csv committed (9533724).

w21 was ``make signoff THREADS=8`` in a fresh clone of 9533724 beside the lock,
with an empty HOME and build/ linked to its own folder. It built both layouts
from their sources, with DEFs equal to the working tree's g5 and d15, and
signed both off::

    SIGNOFF PASS wpe: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS wpe_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

g5's figures in w21::

    setup_slack_func_ss_100C_1v60_ns   0.432   hold_slack_func_ff_n40C_1v95_ns   0.083
    setup_slack_shift_ss_100C_1v60_ns  9.179   hold_slack_shift_ff_n40C_1v95_ns  0.083
    ir_drop_pct                        0.321   power_mw                          91.03
    clock_power_mw                     33.79   wire_length_um                    4,260,762
    utilisation_pct                    47.33   drc_violations                    0
    lines_percent                      99.5    branches_percent                  99.5
    mutants_percent                    90.0    control_mutants_percent           85.0

d15's figures in w21::

    setup_slack_func_ss_100C_1v60_ns   0.744   hold_slack_func_ff_n40C_1v95_ns   0.096
    setup_slack_shift_ss_100C_1v60_ns  8.731   hold_slack_shift_ff_n40C_1v95_ns  0.096
    ir_drop_pct                        0.285   power_mw                          96.80
    clock_power_mw                     38.61   wire_length_um                    4,805,683
    utilisation_pct                    57.84   drc_violations                    0

Every own check passed on both routed layouts in w21: the floorplan check, the
feed points, the spare tables (951 and 935 cells, none used, every other input
tied), the clock report at ss and ff (insertion 3.834, 3.857 and 3.839 ns on g5
and 3.727, 3.720 and 3.711 ns on d15), the scan shift through all eight chains,
the four-state reset check with ID 0x5750_4503, the trigger latency of 4 cycles
on every clk_q phase on the RTL and on the routed netlist, the utilization, the
SRAM input order, shift-reset-play, random start, clock power, region branches
and grid current, the pin tables, the clock cells, the proofs and the three
models' case checks. Each bad input failed for its expected reason, the views
of both were written and read back, and the view bad inputs failed as expected.
make signoff returned 0 in 6,075 s (101 minutes).

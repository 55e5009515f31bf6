Release 1.6 and wpe_compact 1.1
===============================

Four faults of the shared RTL were found by driving the block at its ports
against the interface: a run ending on the last byte of the final entry stopped
playback inside the run, a START soon after a playback with padding lines was
lost, an rst_n pulse between two clk_smp edges let the ports take a transfer
before the logic behind them was reset, and ARMED fell for about 26 cycles after
it rose. The repairs are in rtl/ (revision 1) and therefore in every revision
that the patches of eco/ make from it (doc/plan.rst, Release 1.6 and
wpe_compact 1.1). Both products were laid out again from revision 3's sources.
All runs below are at 8 threads unless the table says otherwise.

Bench cases
-----------

Two new bench runs hold the cases: pass_end (the run on the last byte, a START
nine or more cycles after a playback whose last pass has 63 padding lines, and
a trigger four cycles after the last word of a visit whose next visit is held)
and reset_pulse (a pulse during a looping playback with a readback offered from
E0, then a second pulse in each cycle from E0 + 10 to E0 + 17). With the new
bench on the old RTL, and on the RTL with one repair taken back at a time:

.. list-table::
   :header-rows: 1

   * - RTL
     - pass_end
     - reset_pulse
   * - before the repairs
     - stops after 16 of the run's 24 words (watchdog)
     - ``sample word 640: marker 0, expected 5``, a word of the cut playback
   * - without the window repair
     - stops after 16 of the 24 words, as above
     - passes
   * - without the START repair
     - waits at the START after the padded playback (command 602)
     - passes
   * - without the port gate
     - passes
     - as before the repairs
   * - without the ARMED repair
     - waits for the held word after the trigger at p + 4 (command 640)
     - passes
   * - with all four
     - passes
     - passes

Each repair taken back is also a bad input of signoff/wpe.toml
(tests/faults/run_end_stall.patch, start_after_padding.patch,
reset_pulse_ports.patch, armed_falls.patch), which must fail the bench.

Layouts of release 1.6
----------------------

g1 is the first layout of the repaired revision 3 in the released outline, with
the spare cells placed after global placement and scan_en left to repair as in
release 1.5.1. Repair built chains of up to 30 buffers on scan_en, and the
sign-off's slack check failed in the shift mode:

::

    FAIL  slack        38 of 39 items passed, 265 s
            fail setup/shift/ss_100C_1v60: -1.2373 ns (at least 0), scan_en to u_window.u_group_gate.u_phase_cell_copy223/SCE; 82 of 48130 endpoints miss, by 52.98 ns in all

g1 also ended at 4.099 ns of insertion at ss by the flow's clock report. Two
trials at 4 threads (g1a without spares, g1b without the spare gates on the
tree) gave 4.311 and 3.947 ns, so the spares were not the cause. The latest
leaves were those of the SRAM registers behind late SRAM pins (4.09 ns at the
link table's port 0). g2 takes the derivative's planned scan_en tree: shift
setup +9.12 ns, insertion 3.888 ns, skew 0.534/0.548/0.571 ns. g3, with a
dfxtp_4 divider and a clkbuf_8 source buffer, brought the SRAM pins 0.24 ns
earlier on average but ended at 3.952 ns, so the hub cells stayed as they were.

The sign-off of g2 then failed its reset crossing check on the first form of the
port gate (a register cleared by rst_n):

::

    fail reset/rst_n: rst_n to u_clock_reset.port_enable: stage 1 of 2 (u_clock_reset.port_enable) must feed one flip-flop of its own clock and nothing else, and feeds fill_ready, rb_data[0], rb_data[10] and 162 more

g4 has the gate as the synchronizer's output ANDed with a register without
reset. Its insertion rose to 4.217 ns. The latest region, smp_2_3 in the
north-east corner, ended at 4.05 ns behind a 0.29 ns delay cell that the
clock-tree stage had put in front of it from its wire estimate, and 16 more
delayed regions ended above the latest undelayed one (3.81 ns). The routed
region passes then added 57 delay cells and lifted the latest region to 4.20
ns. The routed balance now first takes those delay cells away (flow/
clock_balance.tcl, region delay removal). g5 is g4's routed database through
that step: 17 cells removed, regions from 3.54-4.05 to 3.52-3.86 ns, and 2
region delay cells instead of 57.

.. list-table::
   :header-rows: 1

   * - figure
     - g1
     - g2
     - g4
     - g5
   * - setup at ss, func (flow's timing)
     - +0.127 ns
     - +0.301 ns
     - +0.213 ns
     - +0.278 ns
   * - setup at ss, shift (flow's timing)
     - -1.552 ns
     - +9.122 ns
     - +9.001 ns
     - +9.316 ns
   * - hold, worst of both modes at ff
     - +0.120 ns
     - +0.120 ns
     - +0.121 ns
     - +0.121 ns
   * - insertion at ss, clk_smp, clk_h, clk_q
     - 4.099 ns (clk_smp)
     - 3.874, 3.888, 3.866 ns
     - 4.217 ns (clk_h)
     - 3.834, 3.857, 3.839 ns
   * - skew at ss, clk_smp, clk_h, clk_q
     - not reported
     - 0.534, 0.548, 0.571 ns
     - not reported
     - 0.520, 0.546, 0.574 ns
   * - worst pair between domains, no credit
     - not reported
     - 0.617 ns
     - not reported
     - 0.599 ns
   * - global route: edges over adjusted capacity
     - 41, all with free tracks
     - not recorded
     - not recorded
     - all with free tracks

g1 and g4 figures of insertion are the flow's report at the end of the routed
stages; g2 and g5 figures are ``make check-clocks``. g5 is release 1.6.

Layouts of wpe_compact 1.1
--------------------------

d13 is the derivative built from the repaired sources with flow/compact.mk as
released in 1.0, d14 the same after the port gate change, and d15 the same after
the region delay removal, which removed nothing there (its regions stayed at
3.42 to 3.69 ns). d15 is wpe_compact 1.1: insertion 3.727, 3.720, 3.711 ns,
skew 0.532, 0.515, 0.556 ns, worst pair 0.567 ns, setup +0.449 ns, shift +8.812
ns and hold +0.121 ns at the flow's own timing. Its insertion meets the aim of
3.80 ns, which d12 missed at 3.839 ns; clk_q's skew misses the aim of 0.50 ns,
as before.

Sign-off and power
------------------

The whole sign-off of g5 (w19, ``signoff run signoff/wpe.toml``) passed every
check but the record, whose setup figure had moved beyond 2% of the period from
release 1.5.1's (0.432 against 0.7725 ns). The checks that measure the moved
figures were run again with ``--record`` on g5 and d15 and runs/signoff.csv
committed; the release run w21 then compares both layouts with it
(runs/signoff.rst). A first recorded whole run of g5 (w20) was stopped by
mistake together with a check build of the same process group, and was not
repeated, since w21 runs the whole sign-off of both layouts.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - wpe 1.5.1 (m4, w17)
     - wpe 1.6 (g5, w19)
     - wpe_compact 1.0 (d12, w18)
     - wpe_compact 1.1 (d15)
   * - setup at ss, func and shift
     - +0.578, +4.347 ns
     - +0.432, +9.179 ns
     - +0.943, +8.680 ns
     - +0.744, +8.731 ns
   * - hold at ff
     - +0.093 ns
     - +0.083 ns
     - +0.094 ns
     - +0.096 ns
   * - power on the workload, clock
     - 92.4, 35.3 mW
     - 91.0, 33.8 mW
     - 92.4, 34.7 mW
     - 96.8, 38.6 mW
   * - static IR drop
     - 0.32%
     - 0.32%
     - 0.28%
     - 0.28%
   * - wire length
     - 4.33 m
     - 4.26 m
     - 4.60 m
     - 4.81 m

The derivative draws 4.4 mW more than d12, all of it in the clock network: its
routed balance put 1,803 leaf delay cells behind the leaves that routing left
early, against 416 in g5. Power is reported, not a limit, and the cause was
not pursued further.

Not done or not checked
-----------------------

- g1a, g1b and g3 ran to the routed stage only and were judged on the flow's
  clock report, at 4 threads for g1a and g1b.
- The figures of the interface that these repairs needed (ENTRY 29 cycles after
  a START, writes kept 13 cycles before rst_n, 17 lines read ahead, the START
  edge against p, 513 link-table words in 2,042 cycles) come from a scratch
  bench on revision 3 that is not committed.
- The region delay removal ran on these two layouts only.
- Two make calls on one build folder, or one with another THREADS, ran the
  release's flow again under running checks twice. The layout each time came
  out byte for byte equal to g5 (the thread count changes no result here), and
  the hash files are now written through a temporary file of each make's own.

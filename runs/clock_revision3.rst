Clock revision 3
================

Release 1.1 missed the 4.0 ns insertion limit at ss with 4.586 ns (run r5,
clock_revision2.rst). The clk_q registers sat behind trunk buffer, divider and
mux (1.38 ns), and the clk_smp tree carried a 0.54 ns delay cell in the hub to
match them. Revision 3 makes clk_q by gating like clk_h, keeps the divider for
the SRAM pins alone, and builds one register tree (doc/plan.rst, Clocks and
resets and Clock trees). This record covers the repair diagnosis, the
structures tried at the clock-tree stage, the routed growth, the SRAM window
and the routed result.

Repair after the clock tree
---------------------------

In r5 the flow's repair after the tree started at -91.6 ns and removed 1,431
buffers. We rebuilt r5 (commit 8d45547, 8 threads) and printed the worst path
ahead of the repair. It is a real path, not a constraint or a clock setting:

.. code-block:: text

   Startpoint: u_clock_reset.h_enable$_DFF_P_ (clk_smp)
   Endpoint: u_line_buffer.slots[2].u_slot_gate.u_phase_cell_copy2213
             (rising clock gating-check end-point clocked by clk_smp)
      31  0.502   9.195   6.793  13.224 ^ rebuffer7081/X (buf_1)
     194  2.110  96.504  74.732  90.419 ^ _27691_/Y (nor3_1)
                 96.527   1.313  91.733 ^ ...u_phase_cell_copy2213/GATE (sdlclkp_4)
                        -13.961   0.108   library setup time
                                -91.624   slack (VIOLATED)

Launch is the clk_smp edge at the phase register, capture the next clk_smp
edge at the gate copy's latch (11.1 ns), and the check is the gate's setup
against its rising clock. The tree builder of flow/clock_tree.tcl copies each
gate for groups of 10 registers and connects every copy's GATE pin to the
enable net of the original, which synthesis sized for one load. Here one
nor3_1 drove 194 copies across the line buffer, 2.1 pF with a 96 ns slew, and
the setup time grew with the slew. The fix is at the cause: the clock-tree
stage now runs the electrical repair on those nets before timing repair. In
the first revision 3 layout (r6a) the worst path was -38.2 ns before it and
-0.108 ns after it (386 buffers in 150 nets). Timing repair then started at
-0.029 ns in r6d and at -0.273 ns in r19, where it removed no buffer and
inserted 5 (1,431 removed in r5).

Structures at the clock-tree stage
----------------------------------

Latest register at ss with derate, placement parasitics, after repair, 8
threads, on the layout of the working tree. The SRAM column is the spread of the pins
against the mean of the registers that exchange data with each port.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - latest (ns)
     - SRAM pins
   * - r6a
     - one root cell, regions of 24 clusters within 2.2 mm, a clkbuf_16 at
       each SRAM pin below a tap
     - 3.647
     - -0.22 to +0.37
   * - r6b
     - regions of 16 within 1.6 mm, each SRAM pin on a tap of its own
     - 3.612
     - -0.07 to +0.04
   * - r6c
     - no root cell: the mux drives 33 region branches at 1.56 ns
     - 3.88 at the taps, stopped
     -
   * - vb, vb2
     - r6c and r6d with the clk_h units in a region 1.3 mm tall around the
       hub's height
     - 3.97 and 3.55 at the taps, stopped
     -
   * - r6d
     - two root cells, regions of 12 within 1.4 mm
     - 3.431
     - within 0.05
   * - r12a
     - three root cells, regions of 8 within 1 mm, with the SRAM scan gate on
       the root (commit cfafe12)
     - 3.529
     - within 0.05
   * - r14
     - r12a with the SRAM pins aimed 0.12 ns before their registers' mean
     - 3.522
     - within 0.05

The single root cell drove 33 region branches in 0.55 ns, and without it the
mux took 1.56 ns. Splitting the root between two or three cells was the gain
that held. Compacting the clk_h units near the hub's height did not shorten
the latest branch, because the east band is 850 um wide and its far edge stays
1.6 mm from the hub in x, so the units stay where the data flow puts them
(doc/plan.rst, Clock trees).

Routed growth
-------------

Latest register, clock-tree stage after repair against the routed layout
before the routed balance (extracted at ss with the kit's rules):

.. list-table::
   :header-rows: 1

   * - run
     - clock-tree stage (ns)
     - routed (ns)
     - growth (ns)
   * - r6d
     - 3.431
     - 3.764
     - 0.33
   * - r7
     - 3.526
     - 3.848
     - 0.32
   * - r9
     - 3.488
     - 3.899
     - 0.41
   * - r11 (tap nets on the double rule)
     - 3.489
     - 3.967
     - 0.48
   * - r14
     - 3.522
     - 3.942
     - 0.42

On r9's latest path the growth sat in the tap (+0.12 ns on 0.13 pF) and the
region branch below its repeater (+0.03 ns), with the trunk, mux and root cell
within 0.03 ns. Putting the tap nets on the double rule (r11) raised their
capacitance more than it cut their resistance and made the tap slower, so it
was taken out again.

Routed balance and the SRAM window
----------------------------------

After routing, the leaves are brought to within 0.03 ns plus the smallest
delay cell (about 0.27 ns in place) of the latest register, and the latest
stays where it is. The registers that exchange data with an SRAM port (its
input stage, the registers that take its read data and the domain reset, 286
leaf drivers in all) are brought together at their own latest instead, and
each SRAM tap is moved back to 0.04 ns before the mean of its port's
registers. The stage reads:

.. code-block:: text

   Leaf drivers before balance: 3.195 to 3.944, 286 of them for SRAM registers, up to 3.881
   SRAM pins less their registers' mean before balance: -0.426 to 0.241
   Clock balance pass 1: 1938 delay cells, 13 cells resized, 13 SRAM taps changed
   Clock balance pass 2: 75 delay cells, 9 cells resized, 9 SRAM taps changed
   Clock balance pass 3: 19 delay cells, 5 cells resized, 5 SRAM taps changed
   Leaf drivers after pass 3: 3.643 to 3.932
   SRAM pins less their registers' mean after pass 3: -0.103 to 0.098

The window is not met. It stood in signoff/pending until release 1.2 and has
been the tree's aim since (doc/plan.rst, Clock trees). The steps tried:

- r8: the SRAM registers' leaves to within 0.05 ns of the tree's latest. The
  cells overshot and the latest register rose from 3.866 to 4.017 ns.
- r9 and r10: a smaller leaf driver where the gap was too small for a cell,
  in every pass. 2,783 leaf drivers were resized, and the routed pass failed
  legalization (DPL-0033) on an SRAM tap that had been made larger and then
  locked.
- r15: delay cells chosen by their table delay for the SRAM registers, and the
  SRAM pins moved only in the last two passes. The latest register reached
  4.001 ns.
- r17: the band at the SRAM registers' own latest, with a smaller leaf driver
  for leaves just below it. The spread fell to 0.12 to 0.21 ns, but the
  sign-off's clock slew check failed at typical (204.57 ps on 67 pins against
  150 ps), so r19 keeps the leaf drivers' size.

The window is the plan's condition for the skew limits, and those are met on
every pair that an SRAM pin launches or captures. In r19 the SRAM registers
spread by 0.12 to 0.22 ns at ss, so a finer step than the smallest delay cell
is what the next attempt needs: a buffer of its own in front of each group of
SRAM registers, sized in place, would give it without the slew penalty.

Result, r19
-----------

``make check-clocks`` on r19's final database, extracted at each corner:

.. code-block:: text

   domain    flops latches sram pins  early min   late max no credit   credit     skew
   clk_smp    3811       0         0      3.296      3.912     0.615    0.096    0.519   (ss)
   clk_h      8491       0         0      3.296      3.933     0.638    0.096    0.541
   clk_q      1298       0        20      3.297      3.879     0.582    0.049    0.533
   clk_smp    3811       0         0      1.186      1.439     0.253    0.036    0.217   (ff)
   clk_h      8491       0         0      1.192      1.437     0.245    0.036    0.209
   clk_q      1298       0        20      1.114      1.420     0.306    0.019    0.287

Between domains the worst pair is 0.594 ns at ss without credit (clk_q_sram
to clk_q, bank 7's port 0 to the write gatherer's read return) and 0.311 ns at
ff. The SRAM window at ss has offsets of -0.103 to +0.098 ns and spreads of
0.113 to 0.223 ns (four ports within both limits), and at ff eight ports sit
0.101 to 0.136 ns before their mean, with spreads below 0.10 ns.

Latest register path at ss, with derate, against the plan's budget (the
clock-tree stage with placement parasitics, then routed and extracted):

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - clock-tree stage (ns)
     - routed (ns)
   * - trunk, port to hub
     - 0.50
     - 0.51
     - 0.51
   * - root mux (mux2_8)
     - 0.40
     - 0.48
     - 0.50
   * - root cell
     - 0.40
     - 0.48
     - 0.49
   * - region branch with its repeater
     - 0.55 to 1.15
     - 1.25
     - 1.30
   * - tap
     - 0.50 to 0.60
     - 0.50
     - 0.65
   * - leaf gate
     - 0.45 to 0.50
     - 0.46
     - 0.48
   * - total
     - 3.73 routed
     - 3.67
     - 3.93

The SRAM pins end between 3.653 and 3.843 ns at ss, set by the means of their
registers (3.722 to 3.796 ns) rather than by the branch, whose budget was 3.26
ns before any delay cell. The clock-tree stage
put 288 delay cells in front of taps and leaf drivers, and the routed balance
2,032 in front of leaf drivers and SRAM taps, against about 1,950 in r5.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure at ss
     - r5 (release 1.1)
     - r19
   * - insertion, clk_smp / clk_h / clk_q
     - 4.586 / 4.556 / 4.562 ns
     - 3.912 / 3.933 / 3.879 ns
   * - skew within, clk_smp / clk_h / clk_q
     - 0.567 / 0.540 / 0.488 ns (per pair)
     - 0.519 / 0.541 / 0.533 ns (one figure per domain)
   * - skew between, worst pair
     - 0.667 ns
     - 0.594 ns without credit
   * - insertion at ff
     - 1.629 ns
     - 1.439 ns
   * - setup, func, ss (sign-off)
     - +0.398 ns
     - +0.551 ns
   * - hold, ff (sign-off)
     - +0.074 ns
     - +0.083 ns
   * - cell area
     - 655,853 um2
     - 685,796 um2
   * - power on the workload (estimate)
     - 93.3 mW
     - 99.4 mW

What was not checked: the window at tt, a timing simulation with delays, and
the capture mode's timing. The structures at the clock-tree stage were judged
on one placement each, and r6c, vb and vb2 were stopped at the clock-tree stage.

Design review
=============

The plan was reviewed twice before design work, each time from the
requirements and the plan alone. The reviewers worked concrete cases through
it and reported only faults that they could show. The first round (R1 to R10)
hunted ordinary operation, limits and mode changes, and budgets. The second
round (S1 to S4) read the plan after the first fixes. Each row gives the failing
case, its severity, the fix now in the plan or the interface, and the test or
run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The store reads 32 bytes per clk_q, exactly the raw rate. A 1,000-sample
       raw segment needs 63 reads for 62.5 lines and loses 8 samples a pass, so
       the FIFO runs dry by pass 17.
     - Segments occupy whole lines, at least two. Raw segments hold 16 samples
       a line, coded sample counts are whole blocks of 16. Every clk_h cycle of
       playback gives exactly 8 samples and no group straddles a join.
     - workload (both throughput figures); model test of the length-rule flags
   * - R2
     - high
     - A coded segment averaging 9.6 bits a sample that opens with 200 literals
       needs 600 bytes in 25 clk_h cycles, against 400 delivered.
     - The full-rate condition is the coded rate bound of the interface: over
       every run of groups, bytes read exceed 16 per group by at most the 64
       bytes of lookahead. No finite buffer can promise a whole-segment average.
     - coded_bound (one burst at the bound, one beyond it, against the rate model)
   * - R3
     - high
     - With four line-buffer slots, each busy four clk_q cycles, nothing is left
       ahead of the window, and 32 literals then 32 deltas drop to 3.2 samples
       per clk_smp cycle.
     - Eight slots: four for the read loop, two for the window, two of lookahead.
     - workload; coded_bound
   * - R4
     - high
     - The window loop as first drawn (32-byte prefix, cap at 8, pointer select,
       256-bit realignment) needs 22.6 to 27 ns against the 22.2 ns clk_h period.
     - Token starts and running counts are computed one stage ahead for the three
       entry offsets, and the window is a ring of two lines with an absolute
       pointer. The loop only selects, compares and updates (15 ns budget).
     - placed timing at the slow corner, recorded in runs/
   * - R5
     - high
     - The hub costs 1.1 to 1.5 ns, so the insertion delay reaches 4.4 ns against
       4.0 ns.
     - Generated clocks at the scan-mux outputs, a single-stage trunk, and a
       budget of 0.45 + 1.1 + 2.25 = 3.8 ns with the logic kept compact.
     - clock-tree trial on the placed design; insertion report from the routed database
   * - R6
     - medium
     - Launch and capture trees share only the trunk, so 5% OCV adds about 0.3 ns
       to every skew figure, and a 0.5 ns target becomes 0.8 ns.
     - Tree targets of 0.3 ns within and 0.35 ns between domains before derate.
     - skew report per domain and per domain pair, with derate
   * - R7
     - medium
     - The divider registers are clocked at the trunk ahead of the balanced trees,
       which breaks their reset path and the domain skew figure, and they see no
       scan_clk in the shift mode.
     - The dividers and their reset-capture register are clock-source registers,
       out of the chains and the skew population, timed with propagated clocks.
     - timing in both modes; skew script register list; scan shift simulation
   * - R8
     - high
     - Armed as FIFO full is never reached when the waiting segment and what
       follows are shorter than the FIFO. The controller waits forever.
     - Armed means the first word is held and either almost-full is reached with
       the line buffer full, or the sequencer has finished and the pipeline has
       drained.
     - trigger (single short trigger-wait segment, two in a row, all four phases)
   * - R9
     - medium
     - The soft reset left the output stage holding an old word and the trigger
       pipe holding a pulse, so a new table played stale data or started on an
       old trigger.
     - The soft reset also clears the trigger pipe and the output stage, and
       trig_in is ignored while it is held.
     - resets (each reset alone in mid-traffic, a trigger and a fill access in
       the first cycle after it)
   * - R10
     - medium
     - A link-table write to the entry that the sequencer reads in the same clk_q
       cycle returns undefined SRAM data, so a loop being broken can play wrong
       lines.
     - Same-cycle writes are deferred by one clk_q cycle, so the read returns the
       old entry or line word. The interface states which pass sees an update.
     - collisions (playing entry and playing line rewritten at every clk_q phase)
   * - S1
     - medium
     - A looped coded segment of 40 samples at 16 bits a sample pads to three
       lines, so each pass reads 96 bytes for five groups against 80 delivered.
       After four passes the lookahead is spent and it plays at 3.33 samples per
       clk_smp cycle.
     - Coded sample counts are whole blocks of 16 samples, at least two blocks.
       At 16 bits a sample or fewer, the padded lines then never exceed the
       store's rate.
     - workload (looped short coded segments); model rate test
   * - S2
     - medium
     - A start from idle without trigger wait builds no stock, since raw data
       uses exactly the store's rate. A following literal burst within the bound
       then leaves about eight empty clk_smp cycles.
     - The first word of every playback is held until the block is armed, then
       leaves at once unless the entry waits for a trigger.
     - coded_bound (burst after a raw start without trigger wait)
   * - S3
     - medium
     - With 6 decoders, a stream of 48 one-byte deltas and a run of 48 takes 14
       clk_h cycles where 12 are allowed, because no cycle can give more than 8
       samples to make up for a short one.
     - DECODERS is fixed at 8. Fewer can't keep full rate at 8/D samples a token,
       and more are never used, since a group has at most 8 tokens.
     - elaboration check in the window; workload
   * - S4
     - medium
     - A soft-reset bit set and cleared by two adjacent register writes is seen
       by clk_h but not by clk_q, so read control counts cleared slots as busy
       and playback hangs.
     - The hub makes the soft reset from a single write. It lasts at least two
       clk_q cycles, ends on a clk_q rising edge in all domains, and holds off
       the fill port until it ends.
     - resets (soft reset in mid-playback, then a new playback)

Hand-off review
---------------

After the closure runs, one fresh reader took the role of the chip's
integrator with the requirements, the integration notes, the interface document and
the views of r2 only, placed two copies in both allowed orientations, read the
models in OpenSTA and the GDS in KLayout, and reported 15 faults. H1 to H15 give
each with what was done about it. The pin table, outline, strap alignment rule,
port budgets, clock sink counts and scan chains were checked by the reader and
found consistent.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - H1
     - high
     - The reader's GDS was a link into a build folder, and nothing tied the
       views to a run or commit. The SPEF and powered netlist were not in the
       reader's set.
     - ``make views`` writes manifest.txt with the commit, the database and a
       checksum of every view. The notes name the release build as the source
       of the views.
     - ``make views``; release run
   * - H2
     - high
     - The latest sink misses 4.0 ns at ss (5.168 ns), and the notes did not
       explain the falling-edge clock tree path (5.814 ns at ss).
     - No fix for the miss: it stands in signoff/pending after three attempts
       (runs/clock_closure.rst). The notes now say which sinks use the falling
       edge and that the chip need not balance it.
     - ``make check-clocks``
   * - H3
     - high
     - No test patterns, no coverage figure, no capture-mode SDC, and scan_en
       settling is untimed.
     - None within this release: ATPG is outside the requirements' deliverables.
       The notes list all four as not done.
     - not covered
   * - H4
     - medium
     - The models cover the func mode only and give no scan_clk insertion.
     - The notes give the sign-off's scan_clk mean arrival at ss, tt and ff. No
       shift-mode model was written.
     - w5 figures
   * - H5
     - medium
     - The SDCs source a file of the sign-off command for their port reference.
     - The notes give the resolved reference, the mean clk_smp arrival at each
       corner. The SDCs are unchanged, since sign-off reads them.
     - not covered
   * - H6
     - medium
     - The notes asked for a clock advance equal to the mean arrival, with no
       tolerance.
     - The notes now say that the tolerance was not derived and must come from
       the chip's timing with the models.
     - not covered
   * - H7
     - medium
     - The skew limits are met only with the shared-path credit, which the notes
       did not define, and clk_q figures were not marked as estimates.
     - The notes give both forms, the plan's definition and the estimate mark.
     - ``make check-clocks``
   * - H8
     - medium
     - A 10% derate on the SRAMs' typical-only views can't stand for the
       corners, whose spread for the kit's cells is far wider.
     - None possible without characterized SRAM views. The notes mark the SRAM
       paths and the ff hold margin as estimates.
     - not covered
   * - H9
     - medium
     - The notes gave 41.9 mW for the ten SRAMs, not the 30 mW of 3 mW each.
     - The notes now say that the sign-off adds the SRAMs' Liberty power, and
       that how it combines the two was not established.
     - w5 power
   * - H10
     - medium
     - The chip's IR share was worked at 1.80 V, while the timing targets are at
       1.60 V.
     - The notes give the share at both supplies and say which the analysis
       used.
     - w5 ir
   * - H11
     - medium
     - The models carry a setup arc on rst_n although the notes call it
       untimed, and nothing aligns the two copies' clk_q phases.
     - The notes explain the arc and name a release timed to clk_smp as the
       way to align the copies, not verified here.
     - not covered
   * - H12
     - low
     - The shift SDC's comment said the reset synchronizer keeps its state with
       clk_smp low, but it hangs behind the clk_smp mux and shifts on scan_clk.
     - Comment corrected.
     - ``make check-scan``
   * - H13
     - low
     - The func model has scan_out arcs although the notes said the scan pins
       have none.
     - The notes and the port table now list scan_out's func budget.
     - views-smoke
   * - H14
     - low
     - The notes gave no gap for two stacked copies. The straps line up only with
       a gap of 5.44 um plus a multiple of 27.2 um.
     - The notes give the rule and suggest 32.64 um or more.
     - not covered
   * - H15
     - low
     - The rb_ready and scan budgets were cited from the plan, which the reader
       did not have.
     - The notes give both budgets with their reasons.
     - not covered

Clock revision 2
----------------

The clock revision was reviewed twice from the requirements and the revised
plan alone. A first review reported C1 to C3, which were fixed in the plan
before the RTL changed. A second fresh reader then tried to break the revised
plan and reported V1 to V10. Each row gives what was done and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - C1
     - medium
     - The clk_h phase register clocked from the root gets its clock about
       2.4 ns before the other clk_smp registers, so the nearest gates take the
       new phase in the same cycle and pulse on odd clk_smp edges. In shift it
       leads the next flop of its chain with no lockup latch.
     - The phase register hangs from a matched leaf of the clk_smp tree (a
       clkbuf_8 leaf driver like every ungated register).
     - hold at ff on every gate enable in both modes (sign-off slack, r4 and
       release run); the clock report counts u_clock_reset.h_enable in clk_smp
       and fails otherwise; make check-scan shifts its chain
   * - C2
     - medium
     - Tree means 0.2 ns apart plus 0.29 ns of derate leave 0.21 ns for leaf
       spread; a clk_q register 0.10 ns late feeding a clk_h register 0.15 ns
       early gives 0.74 ns between domains.
     - The trees are aligned at the root, and the routed leaves of both trees
       are balanced to one target. The clock report prints the mean offset and
       each tree's spread on the registers across clk_q beside the pair figures.
     - make check-clocks at ss and ff (runs/clock_revision2.rst)
   * - C3
     - note
     - A two-cycle multicycle on a clk_h enable into a gate needs a hold
       multiplier of 1. The far clk_q sinks in the west need the gap between
       the link tables open to the clock route.
     - No multicycle is set: the enables meet the single clk_smp cycle. The gap
       between the link tables is left open by the floorplan.
     - sign-off slack (func, ss); check-clocks insertion of the west clk_q sinks
   * - V1
     - high
     - The stage delays of the budget add up to 3.84 ns with derate at the
       clock-tree stage, so with 0.30 to 0.45 ns from routing the latest sink
       lands at 4.0 to 4.3 ns. The reader proposed gating the clk_q registers
       from the clk_smp root as well, with the divider kept for the ten SRAM
       clock pins only.
     - Confirmed by the runs: the routed insertion is 4.586 ns (r5, w9). The
       proposed change makes clk_q a gated pulse for its registers, which the
       architecture keeps as a divided clock, and was not made here. It is the
       next step recorded in signoff/pending.
     - check-clocks (insertion fails, listed)
   * - V2
     - high
     - With 1 ps delays on the clk_h gates and the clk_q root only, RTL
       simulation let clk_h and clk_q registers see what clk_smp launched on a
       shared edge.
     - The delays were removed. The window's release count, the one signal
       from clk_h to clk_q, changes only between clk_q edges, so zero-delay
       simulation of RTL and netlist gives the order of the layout for it.
     - the bench on RTL and on the netlist (sign-off bench and gatesim);
       check-trigger-netlist
   * - V3
     - medium
     - The reset-capture register on the trunk feeds the phase register on a
       leaf about 3 ns later; unrepaired, hold fails by about 3 ns at ss and
       the first clk_h and clk_q edges move.
     - The path is timed with propagated clocks and repaired for hold like
       every other, in both modes (plan, Clocks and resets).
     - sign-off slack, hold at ss and ff; check-xstate and the resets run on
       the netlist
   * - V4
     - medium
     - Aims on the tree means and spreads do not bound a single pair, which
       can reach 0.71 ns.
     - The pair figure is the limit that the clock report checks, for every
       register pair on every path between domains; the aims are printed only.
     - check-clocks at ss and ff
   * - V5
     - medium
     - The east output port has about 0.1 ns of margin once the clock reaches
       its registers at 4.35 ns.
     - The port budgets count from the mean clock arrival, as the sign-off
       times them, and they pass.
     - sign-off slack and port budgets (release run)
   * - V6
     - medium
     - Finding the clk_h gates by cell name may catch the clk_smp and clk_q
       gates, and the copies exist only after the clock-tree stage.
     - The query takes only the cell inside wpe_phase_gate (u_phase_cell) and
       the copies, which keep that name as a prefix; the other gates are u_cell.
       The flow reads the SDC again after the tree.
     - sign-off sdc and constrained checks; check-clocks (every sink has one
       clock and the root its domain allows)
   * - V7
     - low
     - Leaf, mux and root slews can exceed 150 ps.
     - The limit is the sign-off's, at typical, on register clock pins. Leaf
       groups were cut to 10 registers within 100 um for it.
     - sign-off electrical (clock slew)
   * - V8
     - low
     - The phase register's reset value was ambiguous.
     - The plan states its next-state rule.
     - check-xstate; the resets run
   * - V9
     - low
     - Readback in capture mode at 25 MHz gives the SRAMs a 20 ns high phase.
     - Not changed: capture mode is outside the functional use, and no capture
       timing mode exists (hand-off review H3).
     - not covered
   * - V10
     - note
     - The skew report does not say whether the gates' clock pins count.
     - They do not: the report counts register, latch and SRAM clock pins, and
       the latch column holds the scan lockup latch only.
     - check-clocks text

Clock revision 3
----------------

Revision 3 was reviewed twice from the requirements and the revised plan alone.
A first review reported D1 to D4, which were fixed in the plan before the RTL
changed. A second fresh reader then tried to break the revised plan, with its
Clocks and resets, Clock trees and Test sections, and reported F1 to F8. Each
row gives what was done and what covers it. Runs are those of
runs/clock_revision3.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - D1
     - high
     - The SRAM pins share only the trunk with the registers, so derate takes
       about 0.30 ns. A bank at 2.90 ns launching the read bus to a line-buffer
       register at 3.68 ns gives 1.06 ns between clk_q and clk_h.
     - The SRAM pins count in clk_q and in every pair they launch or capture,
       which removes the failing case. Each pin is aimed 0.04 ns before the
       mean of the registers that exchange data with its port, and the leaf
       drivers of those registers are balanced toward one another. Hold into
       the SRAM inputs is repaired. After release 1.2 the window (pin within
       0.10 ns of the mean, registers within 0.15 ns) is reported as the
       tree's aim and no longer fails the report, since the limits that it
       served are checked directly.
     - check-clocks: skew within clk_q and every pair with an SRAM pin against
       the specification's limits at ss and ff on the routed database, and
       the SRAM window printed per bank and port as the aim; sign-off setup
       and hold at every SRAM pin at ss and ff
   * - D2
     - high
     - Nothing held the SRAM branch after routing, which grew by up to 0.6 ns
       on default rules, and 3.40 ns at the clock-tree stage plus 0.60 ns of
       growth left no reserve.
     - The SRAM branch is on the double rule from the divider to the pins, and
       the routed balance moves each SRAM tap back into its window after each
       pass. The routed growth of each structure is measured and the
       clock-tree target set from it.
     - routed trials r6d, r7 and r8 (growth per structure); the routed balance
       report; check-clocks
   * - D3
     - medium
     - The reset-capture register on the trunk launches into phase registers
       on leaves 2.2 to 2.8 ns later, and leaving it out of the skew
       population relaxes the target.
     - The capture register hangs from a leaf of the register tree and counts
       in clk_smp. Only the divider stays on the trunk.
     - check-clocks (fails if the capture or a phase register is missing from
       clk_smp); sign-off slack at ss and ff; check-trigger on the RTL and the
       routed netlist
   * - D4
     - low
     - The phase registers are scanned and the divider is not, so after a shift
       without rst_n the SRAM clock can rise apart from clk_q.
     - The interface states that functional operation after a scan shift or
       capture needs rst_n first.
     - check-shift-reset on the RTL and on the stitched netlist (shift random
       data, reset, play the bench runs, clk_q and the SRAM clock checked edge
       for edge); fault-shift-reset
   * - F1
     - medium
     - The plan said that the domain resets release on the clk_q edge E15 and
       that the soft reset ends on a clk_q edge. A reset register changing on
       an SRAM clock edge reaches the port-0 select directly, so zero-delay
       simulation could drop a write that the layout makes.
     - No RTL change: the domain and soft-reset registers change only on the
       clk_smp edge before a clk_q edge, and are asserted on the edge at which
       the divider is held low. The plan now states the edges.
     - check-sram-order on the RTL and the synthesized netlist (counts every
       change of a select on an SRAM clock edge through each reset of the
       bench); fault-sram-order
   * - F2
     - medium
     - A crossing taken on a shared edge (clk_q to clk_h, clk_smp to clk_q)
       could see the new value in zero-delay simulation.
     - None needed: every gated clock and the root rise through cell models
       that hold no register, in the active region of the time step, so every
       register on the tree samples before any register output changes. Only
       clk_q_sram comes from a register, which the input stage covers. The
       plan states the rule.
     - the bench on the RTL and on the netlists (sign-off bench and gatesim);
       check-sram-order
   * - F3
     - medium
     - The SRAM pins share only the trunk with the clk_q registers, so derate
       takes about 0.31 ns of clk_q's skew, and a pin 0.10 ns after its
       registers' mean with other clk_q leaves 0.20 ns early gives 0.61 ns.
     - The flow aims each pin 0.04 ns before its registers' mean and balances
       the routed leaves to within 0.05 ns plus the smallest delay cell. The
       SRAM window is reported as that aim, and the limit is the skew within
       clk_q with the SRAM pins counted.
     - check-clocks, skew within clk_q with the SRAM pins and every pair with
       an SRAM pin at ss and ff; sign-off setup and hold at the SRAM pins
   * - F4
     - medium
     - The stage registers and the SRAMs are timed on the same edge for hold,
       so the plan's hold margin of most of a clk_q cycle is not what the
       timer checks.
     - No exception: the same-edge check is the stricter one and is met. Hold
       into the SRAM inputs is repaired at ff with a 0.12 ns margin, against
       the SRAM's hold time from its typical view with the 10% derate (an
       estimate).
     - sign-off hold at ff in both modes
   * - F5
     - low
     - The divider's synchronous reset can cut an SRAM high phase to 11.1 ns
       when rst_n falls.
     - None needed: the SRAM's minimum pulse width is 0.98 ns (typical view),
       so the access completes, and the interface already says that a packet
       under way when rst_n falls is lost and the store is kept. Releases 1.0
       and 1.1 did the same.
     - the bench's resets run (store read back after rst_n in mid-traffic)
   * - F6
     - medium
     - The divider's clock pin is a clk_smp sink about 2.9 ns ahead of the
       tree, and leaving it out of the skew figure relaxes the target.
     - Written in the plan as the one clock-source register: its only output
       is the SRAM clock, the paths into it are timed with propagated clocks
       and have about 8 ns of setup slack and the launch delay as hold margin,
       and balancing it would put the SRAM pins near 5.7 ns. The integration
       notes state it for the chip integrator.
     - sign-off slack (paths into the divider); check-clocks (prints the
       divider as left out, and fails if any other register is on the trunk)
   * - F7
     - medium
     - The capture mode runs every domain on scan_clk and is timed in neither
       mode, and the mux switch on scan_mode has no stated order.
     - The plan states the exit order (rst_n low, scan_en and scan_mode low
       with clk_smp stopped, clk_smp, rst_n high). A capture timing mode is not
       made, as after the hand-off review (H3).
     - the locked bench's capture readback (registers run); check-shift-reset;
       capture timing not covered
   * - F8
     - low
     - The budget table's parts did not add up to its totals, and the SRAM
       insertion cannot be less than its registers' mean.
     - The table was rebuilt from make clock-cells and the routed runs, with
       the SRAM insertion given as its registers' mean less the aim.
     - make clock-cells; check-clocks

Clock power construction
------------------------

The construction that rebuilds the trees for power on the frozen RTL (the
plan's Clock trees section, Clock power construction) was reviewed by one fresh
reader, who had the requirements and the revised plan only and tried to break
its insertion and skew budgets at ss and ff, the gate enable nets, hold at ff,
scan shift through the gated tree and the SRAM pins. The reader reported P1 to
P10. The routed trials that followed are in runs/clock_power.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - P1
     - medium
     - The stages of the routed insertion budget added up to 3.57 to 3.76 ns,
       not the 3.85 to 3.90 ns the plan gave, and the reserve that the plan's
       own stage delays support is 0.03 to 0.14 ns.
     - The budget was rewritten from the far regions measured on a routed run
       (branch start, branch, tap and leaf), and says that the 0.2 ns reserve
       is not reached.
     - make clock-branches on the routed database (runs/clock_power.rst);
       check-clocks insertion at ss on every routed run
   * - P2
     - high
     - No step can make a sink earlier after the clock-tree stage, yet regions,
       sized leaves and sized taps are aimed at the latest register, and one
       region 0.12 ns late on its estimate reaches 4.0 ns.
     - Partly. The clock wire estimate is calibrated, the balance is timed on
       legal places, and the routed region pass moves early regions. A way
       back was tried in r22: a late region's delay cell made one step faster.
       The faster cell made that region 0.023 ns later, so it was taken out
       again, and the routed insertion rests on the measured routed growth
       (0.05 to 0.13 ns at the latest register in r20 to r23).
     - check-clocks insertion at ss; the latest register printed after each
       clock-tree step and before and after the routed passes
   * - P3
     - low
     - The balance thresholds (0.10 and 0.06 ns) are below the smallest delay
       cell (0.27 ns in place), and overshoot was not defined.
     - The plan states that a cell goes in only where its table delay, scaled,
       fits in the gap less half the margin, so a region closer than that stays
       where it is, and that a region past the latest at the clock-tree stage
       has its last cell made smaller or removed.
     - the region balance lines of the clock-tree log; the routed region pass
       lines of the balance report
   * - P4
     - medium
     - clk_q's SRAM pins leave the tree at the trunk, so clk_q's skew figure
       has the trunk's credit only and allows 0.30 ns of spread, not 0.35 ns.
       An SRAM bank's registers left 0.25 ns low with a clk_q register at the
       latest give 0.631 ns.
     - The plan derives clk_q on its own. The routed leaf passes give every
       leaf of the SRAM registers more than 0.26 ns below the tree's latest a
       delay cell (r21 missed at 0.641 ns, with those registers balanced only to
       their own latest).
     - check-clocks skew within clk_q at ss and ff
   * - P5
     - medium
     - The leaf slew limit (0.22 ns at ss) left 0.02 ns of margin on estimated
       wires, with nothing after routing to mend a leaf over it.
     - The failing case was real: r20's routed leaves had 477 register pins
       over the sign-off's 150 ps at typical, mostly full-size gates with 10 to
       12 registers. Leaf drivers over 0.19 ns on the estimate are now split in
       two, and the sizing keeps to 0.19 ns. The plan states that the limit
       holds at register clock pins, not at the tree's own inputs.
     - the sign-off's clocks check (clock-pin slew at typical)
   * - P6
     - medium
     - Hold at ff has no budget, and the hold of the 128-bit transfer from
       clk_h to clk_smp is not derived; region chains and long branches scale
       differently from ss to ff.
     - No budget is written. Hold is repaired at ff in the flow with a 0.1 ns
       margin and again in the routed ECO with 0.12 ns in both modes, and the
       sign-off times every path at ff. The pair skew at ff stays under 0.31 ns.
     - sign-off hold at ss and ff in both modes; check-clocks pairs at ff
   * - P7
     - medium
     - SRAM input hold and read-bus hold are checked at the same edge, which
       needs about 0.60 ns at the window's edges, and at ff they rest on the
       typical-only SRAM view.
     - As in F4: the same-edge check is the stricter one, and it is met after
       hold repair at ff against the SRAM's typical view with the 10% derate,
       so the figures are estimates. No hold multicycle is written.
     - sign-off hold at ss and ff at the SRAM pins
   * - P8
     - note
     - In the scan modes the SRAM pins take scan_clk through a gate and are
       about 1 ns earlier against their registers, and the plan did not say
       which mode the skew figures are taken in.
     - The plan states that the skew figures and the SRAM window are the
       functional mode's, and that setup and hold cover the scan modes.
     - sign-off slack in the shift mode
   * - P9
     - low
     - The enable-net repair and timing repair legalize after the last balance
       round and could move the delay cells.
     - Measured: the latest register is printed after the last balance round,
       after the enable repair and after timing repair, and read 3.778 ns in all
       three in r21 and r23.
     - the clock-tree log lines
   * - P10
     - note
     - The power counts did not reconcile (3,269 gates against 3,144 copies),
       and the delay-cell saving rested on a count that was not derived.
     - The plan counts 125 gates of the RTL and 3,144 copies, and gives the
       expected delay cells by kind.
     - make clock-power (cells by part and balance cells by stage)

Scan timing, shift models and grid current
------------------------------------------

The hand-off work for chip test and the grid (scan_en timed in the shift mode,
the shift models and the model check, the grid current check) was reviewed by
one fresh reader, who had the requirements, the plan, the integration notes and
the changed constraints only and worked cases through the scan_en budget, hold at
the nearest SCE, capture through the gates and SRAMs, two copies sharing
scan_en, the models with and without the chip's derate, and the current of a
feed via. The reader reported S1 to S8, on the notes as they stood before the
release run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - S1
     - high
     - The notes still named release 1.3's views, written under the old shift
       SDC. Their shift figures (setup 9.7 ns) cannot come from an SDC with
       scan_en free, and a shift model written then has no scan_en or functional
       input arcs. A chip that drives scan_en 25 ns after the mean arrival
       misses by 0.62 ns at the far SCE, and its timer sees nothing.
     - The views are those of the release run and the notes name it. The model
       check now also requires setup and hold arcs at every input and a
       clock-to-output arc at every output that the mode times, so a model of
       the old shift SDC fails on scan_en.
     - make views-smoke; make fault-views (the func model with trig_in's arcs
       under another name)
   * - S2
     - medium
     - The notes' Clocks and timing section still said that the models hold
       the func mode alone and that scan_en has no arcs, named the old model
       files, and gave no budget for scan_en or the functional inputs in the
       shift mode. An integrator who follows it binds no shift model.
     - The section names both modes' models and their clock figures, and holds
       the one budget table, with the shift mode's rows. The Test section
       points to it.
     - doc/integration.rst, Clocks and timing
   * - S3
     - medium
     - The requirements list scan_clk for shift only, but with scan_mode at 1
       and scan_en at 0 the hub still gives every root scan_clk. A functional
       path 0.5 ns short at 90 MHz captures correctly at 25 MHz, and no test
       sees it.
     - No fix: the hub's muxes have selected on scan_mode alone since release
       1.0, and capture on clk_smp needs an RTL change after the freeze. The
       departure is stated in the plan (Scan timing) and in the notes' Not done
       or not checked, for the chip's test to accept. The speed of the
       functional paths is covered by the func mode's timing.
     - sign-off slack in the func mode
   * - S4
     - low
     - The SDC and the sign-off configuration cited a plan section that does
       not exist, and the configuration's comment had the split of the scan_clk
       period the wrong way round.
     - Both comments now state the split (controller first half, block second)
       without a citation.
     - constraints/wpe_shift.sdc, signoff/wpe.toml
   * - S5
     - low
     - The shift-mode input budget entry named ``fill_*`` and ``rb_*``, which
       also match 34 outputs.
     - The entry names the five input ports.
     - the sign-off's sdc check
   * - S6
     - note
     - scan_clk's mean arrival differs by 0.540 ns at ss and 0.184 ns at ff with
       and without the port's buf_2 driver (clk_smp: 0.108 and 0.039 ns), more
       than scan_en's 0.16 ns hold at ff.
     - Not a fault. The models are written without the driver and carry
       scan_clk's pin capacitance and tables over the clock's transition, so the
       chip's own driver enters its timing. The block's figures use the
       specification's buf_2. The models were compared with the block at no
       clock transition only, which the notes state.
     - make views-smoke (arcs at zero transition)
   * - S7
     - note
     - Synthesis reports 13,611 registers, but the chains, the divider and the
       synchronizer account for 13,601.
     - Not a fault: synthesis counts the ten SRAM macros as registers. Its
       netlist holds 13,601 flip-flops, as does the routed one (13,598 scan
       flops, two synchronizer stages and the divider).
     - counted on the r24 netlists
   * - S8
     - note
     - In the shift mode the SRAM pins lead their registers by about 1 ns, so a
       skew figure on scan_clk would exceed 0.6 ns.
     - As P8: the skew limits are the functional domains', and the shift mode
       is held to setup and hold, which the sign-off times at every corner.
     - sign-off slack in the shift mode

Functional ECO (release 1.4)
----------------------------

The ECO that makes UNDERRUN and TRIGGER_EARLY write-one-to-clear and changes ID
was reviewed by one fresh reader, who had the requirements and the plan with its
ECO section only. The reader counted the edges of a clear against a following
readback, set against clear, each reset, scan and capture, the new registers'
clocks, the crossing of the die at ss and hold at ff, the ID and the size
bounds, and reported E1 to E8 on the section as first written. The readback
order, the resets and the timing budget were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - E1
     - medium
     - The new registers were to take the clock leaf of their neighbour. If
       that leaf were a gate copy, ``status_clear`` would load only on a
       transfer and hold a clear of 1 after the clearing write, so an
       underrun 20 idle cycles later would be erased at once.
     - The ECO stage takes the clock only from a standing scan flop whose leaf
       driver is a clock buffer, and stops if none is found. The chosen
       neighbour is register_address[4] on the ungated leaf
       clock_tree_smp_leaf2776.
     - sign-off fault eco_clear_held (a clear register that holds its value,
       caught by the bench); the ECO's equivalence check
   * - E2
     - medium
     - The leaf gains two sinks at the far west. Derate and leaf spread
       already use about 0.54 of the 0.6 ns skew limit, so "a few
       picoseconds" had to be measured.
     - Measured on the ECO's database by the clock report, before and after,
       in runs/eco.rst.
     - make eco-checks (check-clocks); sign-off clocks and slack
   * - E3
     - low
     - Placed at the centre of its pins, a flag's input gate lands near the
       middle of the die, and the flag's event and feedback paths gain up to
       1.85 mm of wire.
     - A new gate that drives a register input is placed beside that register,
       and only the clear line crosses the die.
     - runs/eco.rst, placement table; sign-off slack
   * - E4
     - low
     - An event seen at edge n + 1 or n + 2 comes after the clearing word has
       transferred and is still cleared. The interface did not give that
       offset.
     - The interface counts every edge as the ports sample it: a clear is seen
       from n + 3, a trigger at edge n or a low smp_valid at n + 3 meets it
       and wins, and earlier events are cleared.
     - the patched bench's status_clear run (triggers at n - 1, n, n + 1;
       missing words 2 and 3 edges after the word)
   * - E5
     - low
     - Both registers follow the same flop, so one chain grows by two, not
       each chain by one.
     - The plan says so. The ECO stage writes the new length of chain 0 (1,701)
       into the ECO's stitch report.
     - make eco-checks (check-scan, check-shift-reset-netlist)
   * - E6
     - low
     - Each added cell drives a net, so 40 cells make at least 40 new nets, not
       26.
     - The figure is corrected, and the bound on rerouted nets now allows for
       the router's moves of neighbouring wires, which the first trial showed.
     - sign-off goals (nets_rerouted)
   * - E7
     - note
     - Bit 0 of the ID could lose its term in metal by tying an input, so
       "cannot be made in metal alone" had the wrong reason.
     - The reason is that bit 1 needs a new term and no spare gate exists; the
       change is an all-layer ECO.
     - none needed
   * - E8
     - note
     - The section named neither a proof of the edited netlist against the
       patched RTL nor the ECO's own sign-off configuration.
     - Both are named in the section. The patched bench's registers run reads
       every register address, START_ENTRY at 0x00, 0xA5 and 0x33 among them,
       so bits 0 and 1 take both values, and the sign-off's equivalence proves
       both readback bits for every address.
     - sign-off equiv and rtl on signoff/wpe_eco.toml

Spare cells (release 1.5)
-------------------------

The spare cells were reviewed by one fresh reader, who had the requirements and
the plan with its section on spare cells only, as first written. The reader
recomputed the reach table, the crossing of the die at ss (5.25 ns of the
10.77 ns), the group counts, the tie load, the leakage (2.2 nW at tt and 25 C
for all spares) and hold between neighbours at ff from the kit's views on small
test netlists, checked conb_1's npc.2 spacing beside every usable cell in the
kit's layouts, and reported G1 to G11. Equivalence with unmatched spare flops,
the channels' routing room and the real clock leaves near each group were left
to the database; the first two are the sign-off's, and the third is now in the
spare table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - G1
     - high
     - A metal fix cannot edit a spare while it and its tie net are
       dont_touch (the router refuses to disconnect a pin of either), and
       nothing stopped the usual repairs from adding or resizing cells once
       a fix released them.
     - The plan's "Using a spare": the fix releases exactly the cells and nets
       that it reconnects, runs no repair that adds or resizes a cell, and its
       sign-off compares the base layers with release 1.5's.
     - the metal-only ECO's sign-off ([frozen] base_layers), when it is made
   * - G2
     - medium
     - Only nand2_1, inv_1 and mux2_1 drive 0.4 mm. nor2_1, a21oi_1, o21ai_1
       and xnor2_1 reach 2.5 to 3.0 ns of slew there and pass their
       capacitance limits, so the first hop of a fix across the die from an
       o21ai_1 to a station fails.
     - The plan gives each cell's reach at ss (0.17 to 0.49 mm, buf_4 1.6 mm),
       and a longer fix net starts at one of the group's buf_4 cells.
     - the plan's reach rule; the sign-off's electrical check on a fix
   * - G3
     - medium
     - A metal fix cannot add a diode. A station's buf_4 into 400 um of met3
       into a mux2 or flop input breaks the antenna ratio (5,113 and 4,057
       against 2,956).
     - Each group and station holds a diode_2, tied like the other inputs, and
       a longer net into such pins without a diode is limited to about 200 um of met3.
     - spare stage (892 cells, diodes included); the sign-off's antenna check
       on a fix
   * - G4
     - medium
     - The fill parser got three groups by its registers, not the eleven that
       the text claimed for the west band, while the line buffer, mostly data,
       got 13; and release 1.4's flag gates went to the output stage, not to
       the west.
     - The fill parser and the output stage get a floor of six groups, the
       rest goes by registers (seven and six groups), and the mix check is
       restated by side: about 34 group gates in the west and 10 in the east.
     - spare stage report and the spare table (c2)
   * - G5
     - medium
     - The output stage's two groups stood by k-means among the east port
       registers, 0.6 mm from the flags, beyond every spare gate's reach.
     - The output stage's first group is anchored at the UNDERRUN and
       TRIGGER_EARLY registers, and the fill parser's at the readback data
       register.
     - spare table (groups output_stage 0 and fill_parser 0)
   * - G6
     - medium
     - Nothing bounded the clock branch from a used spare flop to an ungated
       leaf. On one of the latest leaves, 350 um of branch gives 4.009 ns
       against the 4.0 ns insertion limit.
     - Each group's centre moves onto a register of an ungated clk_smp leaf
       within 150 um where one exists, the spare table names the nearest
       ungated leaf and its distance for every spare flop, and the plan bounds
       the branch at about 300 um on the latest leaves, with the clock report
       on the fixed layout as the judge. clk_h and clk_q uses need a
       phase-only gate copy.
     - spare table columns clock_leaf and leaf_um; the clock report of a fix
   * - G7
     - low
     - A group's tie net has 29 pins, not about 12, so the bound on rerouted
       nets rests on a pin count four times too low.
     - Counted again with the diode (30 pins a group, 1,592 in all), and the
       bound derived from pins (about 950), kept at 1,000.
     - sign-off goals (nets_rerouted)
   * - G8
     - low
     - A group is 40.5 um of row, not 39.6 um, and a station 7.8 um, not 7.
     - Corrected, with the diode (41.4 and 8.7 um).
     - the plan's sizes
   * - G9
     - low
     - The delay cell's 0.43 ns at ff holds at 23 fF; at a neighbour's load it
       gives 0.35 ns.
     - Corrected to 0.35 ns at ff and 1.03 ns at ss.
     - the plan's group table
   * - G10
     - low
     - With the first trigger register at the west edge, the trigger's net
       from its pin is a stub and following it finds no station.
     - No change: in n2 the first trigger register (u_trigger_pipe.sampled)
       was placed at x = 2,456 um, so the net crosses the die through four
       repeaters, which the stage follows (five stations). The plan now says
       where the trigger input's registers are.
     - spare stage report (23 stations)
   * - G11
     - low
     - The 50 unclocked spare flops were not listed as left out of the chains
       and the clock checks.
     - The clock report lists them as left out and fails on any other
       register with a tied clock pin; the frozen clock tree lists them with
       the reason; the scan chain report never held them.
     - make fault-clocks (clocks_tied); the spare table check and
       fault-spare-table (a spare flop on a clock leaf)

Metal-only ECO (release 1.5.1)
------------------------------

The metal-only ECO of revision 3 was reviewed by one fresh reader with the
requirements and the plan, its sections on spare cells and on the metal-only
ECO included, as first written. The reader recomputed the reach table, setup
across the die at ss (6.05 ns of slack from the flag back to the readback
register, 5.81 ns from PLAYING into the flag), hold at ff (0.270 ns into
status_clear[2], 0.185 ns on the new scan link), the delay cell (0.33 to 0.35
ns at ff), the clear against a trigger one edge before and after, and a clear
after each reset, found them sound, and reported M1 to M7. The stage was
written afterwards; its trials m2 and m3 (runs/metal.rst) are the runs named
below, and the ECO is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - M1
     - medium
     - "Only spare and tie-cell pins are reconnected" cannot hold: the D pins
       of rb_data_q[0] and rb_data_q[5] must leave their old input gates, and
       each scan insertion moves the successor's SCD.
     - The plan lists the four standing pins that change, and the stage
       compares the connectivity with release 1.5's and fails on any other.
     - scripts/metal_splice.py in make metal-layout (m4: 111 pins reconnected,
       4 on standing cells, cells unchanged); make fault-metal-splice (a chain
       link left off the list)
   * - M2
     - medium
     - The unit table carries PLAYING from the output stage, so either the
       crossing is wasted or a one-cycle-late copy in the fill parser flags a
       trigger just after playback.
     - No change of logic: PLAYING is the fill parser's register, STATUS bit 0
       itself, and the output stage sends only playing_end. A trigger decided
       in the cycle after the last word sets the flag because STATUS still
       reads PLAYING then; the interface document gives the edges, and the plan
       names the register.
     - revision 3 bench, trigger_missed run (edges p - 2 and p - 1), and fault
       eco3_missed_word_valid
   * - M3
     - medium
     - The antenna remedies fail: met3 into a buf_4 input breaks the rule from
       about 460 um and into a mux2 input from 233 um, and a spare diode adds
       only 14 to 27 um; stations can stand 0.5 mm apart after legalization.
     - Long fix segments end on a met4 jumper beside the receiver, a hop over
       460 um takes a group buf_4, and the antenna check runs on the fixed
       layout.
     - m3: the sign-off's antenna check passes (the global route's own diodes
       in m2 are now taken out and replaced by spare diodes)
   * - M4
     - low
     - The spare table check fails on every used spare, and the chain report
       would be two flops short.
     - The check is to mark used spares and judge them against the ECO's
       netlist; the clock and chain reports list the used flops.
     - make metal-table-check with the stage's list of used spares (m4: 23
       used and connected, every other input tied); make fault-metal-splice
       (a tied nand2 listed as used); the clock and chain reports of m3 and m4
       count the two used flops
   * - M5
     - low
     - "Only the nets on them are routed" conflicts with incremental routing,
       and the bound on rerouted nets had no figure.
     - About 90 touched pins and 55 neighbours; the bound is 150
       (signoff/wpe_metal.toml).
     - m3 missed it (370 nets, 32 buffers); m4 holds every unchanged net
       during the route and measures 60
   * - M6
     - note
     - Spare selection had no reach bound; five of the output stage's six
       groups stand 0.6 to 0.7 mm from the flags.
     - Spares are taken only within the driver's reach or a free buf_4 pair's,
       and a cone that does not fit is resynthesized with the counts in reach.
     - m3's stage report; only buffers are taken within reach, and the gates
       at the instance that the patch names
   * - M7
     - note
     - The spare section has the trigger registers at x 2,456 to 2,563 um,
       where the plan's trigger text registers trig_in at the west edge.
     - The RTL's three trigger registers are all on clk_smp, and placement put
       them east within trig_in's 5.77 ns. The spare section gives the placed
       design, which the stations follow.
     - trigger latency check on the routed netlist (4 cycles on every phase)

The section was rewritten for trial m4 (flag in the west band, bit 0 through
release 1.4's o21ai_0, the route with unchanged nets held and spliced) and
reviewed again by one fresh reader with the requirements and the plan. The
reader confirmed the flag's set and clear order, the readback after a clearing
write, each reset and the first packet after it, both bit equations, setup of
the trigger crossing at ss (about 6.4 ns of 10.17 ns), and chain 0 growing by
two, and reported N1 to N8. The copy of the plan that the reader had held an
editing fault (N1), which was fixed before the figures below were taken.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - N1
     - high
     - The section was followed by copies of release 1.4's Checks paragraphs,
       the spare section and the older metal section, with conflicting bounds
       (150 and 300 nets, 80 added cells) and the wrong configuration file.
     - The copies came from a faulty edit of the plan and were removed, as was
       a stray paragraph on used spares in release 1.4's section. The metal
       ECO's configuration is signoff/wpe_metal.toml with zero cell goals, at
       most 150 nets rerouted, via4 and met5 held and the two used flops under
       except.
     - the plan as committed; signoff/wpe_metal.toml
   * - N2
     - high
     - Neighbours that the router moves keep their old wiring in the spliced
       DEF and short with the new wires.
     - The splice takes every net left to the router, moved or not, from the
       routed DEF (the text said only the changed nets). Every other net was
       held as fixed shapes, so its wiring cannot have moved.
     - the sign-off's DRC and LVS on the release run's metal layout
   * - N3
     - medium
     - Hold at ff on the two-gate west paths has no remedy, since no repair
       runs and no delay cell is planned.
     - Measured: 0.42 ns or more at ff on the four changed register inputs in
       the stage's timing; worst hold of the layout 0.093 ns at ff, as in
       release 1.5. The groups' delay cells stay free.
     - m4's stage report; the sign-off's slack check
   * - N4
     - low
     - The trigger crossing needs more than three buffers by the plan's rules,
       and a 485 um hop from the register breaks the antenna length and slew.
     - The stage took the output stage group's buf_4 5 um from the register and
       two middle-channel stations (hops 626, 799 and 481 um, all driven by
       buf_4). The plan now gives these figures.
     - m4: the sign-off's antenna and electrical checks pass
   * - N5
     - low
     - Two flops at separate places in the chain change four standing pins,
       not three.
     - Text corrected to four. The splice takes the list from the stage's own
       chain edits.
     - make fault-metal-splice
   * - N6
     - low
     - The section counted eleven gates for a list of ten, named no net for bit
       0's a21oi and left out the buffers forced by the rule on standing
       registers.
     - Ten gates, two flops and 11 buf_4; the nets are named (_29255_/Y,
       _29322_/Y, _29287_/X).
     - m4's stage report and spares_used.txt
   * - N7
     - low
     - The clock hub groups stand at the die centre, far beyond a small gate's
       reach of the readback registers.
     - Group clock_hub_0's spares stand at (864, 1,025) um in the west band; the
       plan now gives the used groups' places.
     - doc/spare_cells.csv
   * - N8
     - note
     - Replacing a diode from the global route by a spare diode conflicts with
       "no cell added", and a spare diode cannot cure a long hop.
     - The inserted diode is removed and its fill put back, so no cell is added;
       long hops are cured by the router's bridges. m4 needed no diode.
     - m4: the sign-off's antenna and frozen checks pass


Compact derivative (wpe_compact 1.0)
------------------------------------

The derivative's section of the plan was reviewed twice. A first reader had
the requirements, the plan and the derivative's locked limits, with release
1.5.1's floorplan scripts and records for facts, and reported K1 to K3, which
the plan took in before it was written out. A second, fresh reader had only the
requirements, the plan with the new section and the locked limits, and worked
cases through the section: the fit of the macros and each band's cells, the read
bus and the trigger through the channels, insertion and skew at ss and hold at
ff, scan_en in shift, spares reaching a gated region, and the grid. That reader
recomputed the die and core, the macro widths, the strips, the starting
utilization (0.5495), the track counts of the row channels and strips, the
spare counts (935 cells), the scan_en stage counts and setup, the trigger's four
stages and the static drop, found them sound, and reported L1 to L11. The
section was then corrected and the flow changed where the table says. The
covering runs are the derivative's trials and its release run (runs/compact.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - K1
     - high
     - Revision 3's netlist at scan-flop area with the macros and taps is 54.9%
       of the derivative's core, so it cannot meet requirement 5's 45%: the
       floorplan step stops outside 0.45 +/- 0.02 and the floorplan check fails
       above 0.55.
     - The derivative departs from requirement 5 on purpose, as a product
       variant under its own name; its utilization and the check's bounds
       live in flow/compact.mk, and the released block's stay at 45%.
     - the floorplan check on the derivative's placement (0.558, bounds 0.53 to
       0.65) and make fault-compact-floorplan (the same placement fails the
       released bounds)
   * - K2
     - medium
     - With centred columns clk_q's sinks keep their places, so its skew stays
       near release 1.5.1's 0.579 ns against 0.6 ns; a leaf-split variant (r21)
       reached 0.641 ns. The plan promised a margin it had no source for.
     - The claim is removed; clk_q starts from release 1.5.1's settings with an
       aim of 0.50 ns, and the routed figure is reported.
     - clock report of the derivative at ss and ff (runs/compact.rst)
   * - K3
     - low
     - Moving the bank columns west by 68 um or more takes the clk_smp pin and
       the hub out of the central channel, and a narrower link channel undoes
       the placement fix that cut overflow from 1,427 to 378.
     - The columns stay centred; the east band is 731.6 um wide.
     - the derivative's global route (all edges over the adjusted capacity
       have free tracks)
   * - L1
     - low
     - The outline gave row channels of 75 um, which with the stated strips
       exceeds the core by 5 um and keeps only one bank on the 6.9 um grid.
     - The channels are 73.36 um after snapping (bank pitch 489.9 um, 71
       steps) and the column 1,886.2 um; the plan says so.
     - macro_place.rpt of the derivative; the floorplan check's grid rule
   * - L2
     - low
     - The regions' local densities did not follow from their areas (0.28, not
       0.42, in the east band; 0.14, not 0.35, in the west), and a lower target
       density makes local nets longer, against the power argument.
     - The table now gives each region's placed and routed cell area and
       density, measured on d12, and the power paragraph is restated.
     - runs/compact.rst (d12, and the power figures of the sign-off)
   * - L3
     - low
     - The trigger's registers are not pinned: in release 1.5 the placer put all
       three near the east logic, and nothing holds the middle register at the
       centre, so the hop analysis of 1.5 mm was wrong.
     - A trial (d4) placed the input registers at the pin and the last one at
       the centre; it gained nothing in timing and the plan's two-hop picture
       was not needed for the latency. The plan now states where the placer
       puts them (the south-west of the link channel) and the 2.5 mm hop that
       results, which meets the 11.1 ns period with wide margin.
     - trigger latency on the RTL and the routed netlist (4 on every phase);
       the sign-off's slack check
   * - L4
     - medium
     - The clk_q aim of 0.50 ns cannot be reached with release 1.5.1's balance,
       whose smallest delay cell is about 0.27 ns in place, and the west
       registers do move.
     - The aim stays an aim; a routed layout is accepted only with clk_q at
       or below release 1.5.1's 0.579 ns, and trials above it were rejected
       (d7 at 0.611 ns, d8 at 0.754 ns); d12 has 0.560 ns.
     - clock report of the derivative at ss (release run)
   * - L5
     - note
     - The insertion estimate used wrong geometry: the trunk gets 0.1 mm
       shorter and the far branches 0.26 mm shorter, worth about 0.12 ns.
     - Figures corrected; the aim still rests on routing's growth of the
       latest region.
     - clock report of the derivative at ss
   * - L6
     - medium
     - The planned scan_en tree is built before the gate copies exist, and a
       copy's test enable joins its original's net, so about 3,600 test enables
       spread over far leaves and repair rebuilds those branches.
     - Right after the copies are made, each gate's test enable moves to the
       nearest planned leaf with room (40 loads a leaf); the planned drivers and
       nets are then dont_touch (flow/scan_enable_copies.tcl).
     - the clock-tree stage's log (2,882 test enables on 512 leaves); every
       scan_en sink at the same depth in the routed layout (runs/compact.rst)
   * - L7
     - medium
     - The plan gave no hold figure for scan_en, and release 1.5.1's tree had
       grown to 23 stages under the same 0 ns minimum budget.
     - The minimum budget counts from the mean scan_clk arrival, so hold needs
       only the capture spread, the SCE hold time and 50 ps; the plan says so.
       Release 1.5.1's stages came from slew repair along spread nets, not from
       hold.
     - shift-mode hold at ff in the sign-off; no hold cell on the tree
   * - L8
     - medium
     - A spare clock gate tied off and joined to a tree net in metal would be an
       unbalanced leaf: a light sdlclkp_1 ends early, a metal fix can only make
       a clock later, and clk_q had 0.021 ns of skew margin.
     - Each spare gate of a gated region hangs on the register root from the
       start and clocks its group's flop (enable tied high, test enable low),
       so the tree builder and the routed balance place and match it like any
       leaf; a fix only rewires the enable, the test enable and the flop's data.
     - the spare table check (each such gate on the tree, each such flop on its
       group's clock net) and its bad inputs; the clock report counts the 33
       flops in clk_smp
   * - L9
     - low
     - clk_h and clk_q are found at gate outputs by name, so a flop behind a
       spare gate is timed as clk_smp; and the SRAM input stage runs on clk_smp
       behind gates enabled by q_follow, not on clk_q.
     - A fix that uses a spare gate for clk_h or clk_q adds that generated
       clock at the gate's output in its own constraints; the table gives
       q_follow for the input stage.
     - the plan's spare cell section; no fix has used a spare of the
       derivative
   * - L10
     - low
     - The IR scaling was misstated (1.22 times the current per unit length,
       not 1.11), and the via4 at the feed points would not stay near 54% of
       their limit.
     - Derivation corrected; the drop stays near 0.32% and the via4 near 60 to
       66%.
     - the sign-off's IR check and make grid-current on the derivative
   * - L11
     - note
     - The departure named only the 45% utilization, though requirement 5 also
       fixes the outline at RTL freeze.
     - The departure also states that the outline is chosen after the freeze
       and fixed in the derivative's own limits before its layout work.
     - signoff/wpe_compact.limits.toml, locked
   * - K4
     - note
     - The spare flops of release 1.5 in the line buffer and window lie 200 to
       1,000 um from an ungated leaf, since every register there is gated, and
       a clk_h or clk_q use needs a phase-only gate copy that nothing provided.
     - The derivative's spare gates on the tree (L8). Release 1.5.1 keeps its
       layout, so the point stays open for it.
     - as L8
   * - K5
     - note
     - No fix has used a spare in the derivative's layout; the reach, antenna
       and clock rules of a metal fix rest on the kit's views and on release
       1.5.1's m2 to m4.
     - None: the derivative's spare table and its check are the hand-off, and
       a fix gets its own sign-off.
     - open
   * - K6
     - note
     - The brief of the first reader of the metal-only ECO pointed to a file
       for the requirements' Style and Tools paragraphs instead of holding
       them.
     - The later briefs, this section's second reader's included, held both
       paragraphs in full.
     - none needed

Release 1.6 and wpe_compact 1.1
-------------------------------

The plan's changed parts (the port gate, the START wait in the sequencer, groups
of a run continuation without a line, ARMED held, and the section on the new
layouts) were read by a reader who had only the requirements, the plan and the
interface. The reader worked the cases through by hand and ran nothing,
recomputed the reset sequence E0 to E16, the released outline's starting
utilization (0.4523 with revision 3), the derivative's (0.5495), the spare
count (935) and the scan_en tree (512 leaves, about 7 to 8 ns against 18 ns),
found the run continuation and ARMED sound in every case tried, and reported M1
to M7. The first form of the gate that M1 and M4 read has since gone for the
crossing check (runs/release16.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - ID
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - M1
     - high
     - Read as a register that sets once on the edge after the domain resets
       fall, the gate stays open through a new reset whose pulse comes between
       E13 and E15, and a word transfers at E16 into a parser in reset.
     - The gate is the synchronizer's output ANDed with a register that follows
       it while no domain reset is asserted, so any pulse closes it at once and
       it reopens only after the new reset. The plan now says so.
     - the bench's reset_pulse run: a second pulse in each cycle from E0 + 10
       to E0 + 17, each with a readback offered at once
   * - M2
     - medium
     - One gate drives ports on both edges, 1.65 mm or more from at least one
       of them; with a clock at 3.6 to 3.9 ns and about 2.2 ns of buffered
       wire, the east port would miss 5.27 ns by 1.2 ns.
     - None in the RTL: the gate sits in the hub, as the synchronizer alone did
       in every release, and the routed layouts time it to every port at ss
       with OCV.
     - the sign-off's setup of both modes on both products (w19, w21)
   * - M3
     - low
     - The plan did not say that the gate also forces rb_data, smp_data and
       smp_marker to 0.
     - The RTL masks them with the same gate; the plan now says so.
     - the bench's checks of rb_data and smp_data while their valid is low
   * - M4
     - low
     - A register cleared by rst_n and scanned would hold its chain constant
       while rst_n is low in shift.
     - Void with the gate as built: port_open has no reset, and the
       synchronizer stays out of the chains.
     - make check-scan
   * - M5
     - medium
     - A START in the cycle in which the last pass ends on its own could mark
       the new playback's first line as the last of its pass, and a later
       write to START_ENTRY could change a waiting START.
     - The sequencer cuts only while it is busy with the finished playback,
       so a START in that cycle waits one cycle and starts from idle, and the
       START entry goes with the START. The plan now says so.
     - reasoning on the RTL; a scratch bench swept the START from p to p + 39
       after a padded playback on every clk_q phase (not committed)
   * - M6
     - low
     - The spare flops behind the spare clock gates on the tree are clocked
       but in no scan chain.
     - None: a spare flop has its data input tied low and drives nothing, so
       it holds no state that a test reads; a metal fix that uses one joins it
       to a chain. As in wpe_compact 1.0.
     - open
   * - M7
     - note
     - The spare clock gates are dont_touch like every spare, yet the tree
       builder must size them.
     - None needed: the clock-tree stage lifts dont_touch on the spare cells
       while it builds the tree.
     - the clock report's leaf counts

Still open from the earlier reviews and releases, for both products, with what
covers each:

- Capture runs on scan_clk at 25 MHz (S3); the requirements name scan_clk for
  shift only. Covered by the shift-mode timing; the departure is stated in the
  integration notes.
- The view read-back compares the timing models with the block's timing at
  zero input transition and no output load only.
- The grid is checked for DC current density only (make grid-current).
- No ATPG has been run; the scan shift check flushes every chain.
- The SRAM window aims are missed on most ports at ss; the limits they served
  are met (clock report). Release 1.5.1 also misses the insertion aim of
  3.80 ns.
- Hold budgets of the P6 and P7 cases (hand-off review) are not written into
  the integration notes.
- The SRAM corners are a 10% derate of the typical-only views, and 3 mW per
  SRAM is taken as the requirements state it, so IR and power figures are
  estimates.
- The sign-off's mutant figures count four survivors that make formal proves
  equivalent or unobservable (runs/mutants.rst).

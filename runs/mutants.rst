Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and counts one as caught when a bench run fails or hangs. We ran
``signoff run signoff/wpe.toml --only lock,design,bench,mutants -j 4`` on a
working tree at commit 0940544 (run m0) and left seven survivors, the same seven
that the whole sign-off w2 lists (signoff.rst). After the bench changes below,
``--only lock,design,bench,coverage,mutants`` on the same commit (run m1) leaves
three. Each ran with its own ``--out`` folder outside the repository, not kept.
The RTL did not change between them. The runs on the clock revision 2 RTL (m2
and m3) are described in their own section below.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - now
   * - 0 (all)
     - ``u_sample_fifo.count[5]`` stuck at 0 in ``count >= 6'(ALMOST_FULL)``
     - survives, proved equivalent by ``make formal``
   * - 3 (all)
     - ``u_sequencer.playback_end`` stuck at 1 where it clears ``done``
     - caught by test=trigger
   * - 28 (all)
     - ``u_window.view_byte[446]`` stuck at 1 in the run test of ``run_high[55]``
     - survives (27 in m3), unreachable through the ports
   * - 91 (control)
     - ``!difference[3]`` inverted in ``hit[59]``
     - survives (91 in m3), unreachable through the ports
   * - 95 (control)
     - ``token_valid[5]`` forced to 1 (one term of the hand-out mux)
     - caught by test=tokens
   * - 97 (control)
     - ``token_valid[7]`` forced to 1 (one term of the hand-out mux)
     - caught by test=tokens
   * - 106 (control)
     - bit 11 of ``groups_left`` stuck at 0 where a pass loads it
     - caught by test=tokens

Each mutation is printed as a note of the mutants check, and
``mutants/mutants.csv`` of the run folder gives the verdicts. The netlist
behind a mutant is ``mutants/mutated.v``, where the mutant number selects a bit
of ``signoff_select``.

Caught by new tests
-------------------

Survivor 106 cuts 2048 groups from a coded pass of more than 1024 blocks. No
segment in the bench came near that, although the sample count field has 20
bits. The tokens run now plays a coded pass of 1111 blocks (17,776 samples from
two runs, a literal and a delta). The mutant ends the pass 4096 words early and
the run hangs.

Survivors 95 and 97 make decoder 5 or 7 take a token in every group. With no
token of its own the decoder sees zero bytes, which is a zero delta on sample 7
and changes nothing in a coded group. It shows only as a literal 0, in a group
that the window forms while a raw line is current and no token is handed out.
That happens when a long run in the last two bytes of a coded segment is followed
by a raw segment: the window forms the run's later groups after it has moved on
to the raw line. The tokens run now has four such
segments, each followed by a raw one. Both mutants fail there:

::

    BENCH FAIL sample word 8851: 0000405a405a405a, expected 405a405a405a405a

Survivor 3 sets ``done`` one clk_q cycle after START is accepted instead of at
the end of the line stream. The output stage then arms as soon as the FIFO is at
almost-full, without waiting for the eight line-buffer slots. On a 24-line raw
segment with trigger wait that is one clk_q cycle early. The trigger run now
fires one trigger on the last edge before the block is armed, which must be
ignored and set TRIGGER_EARLY, and in a second playback one trigger on the first
edge that releases. The interface defines arming by the fill of the FIFO and the
line buffer and gives no cycle count, so the edge (``ARM_TRIGGER_DELAY``, 96 idle
cycles after the START packet) was measured on the frozen RTL by sweeping the
trigger. It has to be measured again if the playback pipeline changes. The
mutant releases the word from 92 cycles on:

::

    BENCH FAIL held word 240 left without a trigger (edge 1566, time 17383000)

The new trigger cases pass in Poppy as well (``make check-trigger``, and
``make check-trigger-netlist`` on the routed netlist in build/flow).

Survivor 0, proved equivalent
-----------------------------

The mutant changes the almost-full flag only when the count is 32 or more.
Each group writes two words, and a word is held only if it is the first word of
a pass, so while the output stage holds a word it has read an odd number of
words and the count is odd. The flag stops the window at 21 words with at most
five groups in flight, so during a hold the count stops at 31. Outside a hold the output stage
reads a word in every cycle, and the count can't grow.

``make formal`` proves that the count never exceeds 31 after a reset
(tb/formal/fifo_depth.sv, abc pdr under sby, 5 s). The hub, the packer, the FIFO
and the output stage are the RTL. The window is replaced by any pattern of
groups that its registered almost-full stop allows, with free tags, and every
other input is free, so the proof covers more than the block can do. It also
proves the FIFO's own overflow assertions. ``make fault-formal`` lowers the bound
to 30, and the proof must fail, which it does with a trace to 31 at step 114.

The sign-off's own proof of this mutant runs on the whole design and does not
finish in its minute, so the mutants check still counts it as a survivor.

Survivors 28 and 91, unreachable
--------------------------------

Both change the window only when no group end is found before byte 55 of its
two-line view (current line in bytes 0 to 31, next line in 32 to 63). Survivor
28 needs the group to end on a run at byte 55, and survivor 91 needs no hit
before byte 59 while the next line is loaded. Neither can happen for any line
stream, valid or not, so no bench case can reach them through the ports.

The bound rests on the line buffer's parse, not on the segment rules. Within a
line every byte is a token start or one of the one or two bytes that the start
before it owes, so starts are at most 3 bytes apart. The next line is parsed
from the exit offset of the line before it, or from byte 0 when it opens a pass,
so the gap across the line boundary is also at most 3. Every start weighs 1 to 8
samples, runs being clamped at 8, and the window hits at the first position
whose count lies 0 to 7 samples past the group target (modulo 16). A count
below the target can't step over that window, so from any position at most 8
starts, about 24 bytes, are needed. The pointer is at most 31 and is a token
start, because it is the byte after the last group's end token. With the count
before it in ``base``, the target is at most 7 samples past the first start, so
the group ends on the eighth start at the latest, at byte 52. The one exception
is a token that crosses into a line that opens a new pass (a segment that breaks
the rules). The pointer then lands at byte 1 or 2 of that line, inside a token
of the new parse, and the end is at byte 25 at the latest. With only the
current line loaded, positions 32 to 63 can't hit at all.

We checked this in three ways, each outside the repository:

- A probe bound to the window recorded the end position of every group. The
  eight bench runs end at byte 52 at most (tokens run) and never have both
  lines loaded without a hit.
- 40 seeds of random playbacks (320 in all) in a copy of the bench that does not
  compare samples: random bytes as coded segments, token streams cut short or
  run past the last line, sample counts above the tokens, raw segments between
  them, and store writes into the playing lines. The largest end was byte 51, and
  no cycle had both lines loaded without a hit.
- Each mutation applied by hand to a copy of rtl/wpe_window.sv, built as the
  sign-off builds the bench. Both pass all eight bench runs, and their 40 random
  runs give the same 327,152 sample words as the RTL. The same mutations moved
  to reachable positions fail at once, ``hit[40]`` inverted in six runs and
  ``run_high[45]`` stuck at 0 in the tokens run:

::

    BENCH FAIL sample word 361: badb4b194b194b19, expected 4b194b194b194b19 (edge 2620, time 29082000)

So we wrote no new case for them. The run offsets of the tokens run already end
groups on runs at every byte from 32 to 52. Both mutants are equivalent under
the ports, with scan_en and scan_mode at 0 (scan_en high during playback opens
every clock gate and was not tried). The sign-off's proof of them on the whole
design does not finish in its minute, and a proof of the bound over the line
buffer and the window did not finish either (see below), so they stay listed
and count against the figures.

A proof of "a hit before byte 55 whenever both lines are loaded" over the line
buffer and the window, with free lines, was tried outside the repository and
did not finish. abc pdr was still at frame 11 when its 25-minute limit stopped
it, and a bounded search with Yices reached only 7 clk_h cycles in 4 minutes.

Run m5 below corrects this section. Survivor 28's condition can be reached with a
segment that breaks the coding rules, so the bound of byte 52 holds for valid
segments only, and the property tried here is false. Survivor 91 is now proved
unreachable for any line stream.

Runs on clock revision 2
------------------------

We ran ``signoff run signoff/wpe.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit dc1bcd8 (run m2, the clock revision 2 RTL with the FIFO checks
started at reset). Design, bench and coverage pass, and the mutant check stops
before it draws:

::

    ERROR mutants      0 of 1 items passed, 32 s
        error run: with no mutant on, run test=workload of wpe_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL sample word 64: d297412060e4c108, expected da0bf8da7b5f05a9 (edge 1751, time 19436000)

The check simulates the RTL as Yosys reads it, without delays. The clk_h phase
gates (wpe_phase_gate) and clk_q_root in the hub each carry a 1 ps delay that
keeps clk_h and clk_q edges together in a zero-delay simulation. Without them
clk_h leads clk_q by a delta, and the workload run fails. The same run at
def49a0, before the FIFO change, stops the same way, so the error comes with
the clock revision. m2 therefore has no mutant figures.

To see the new draw, we ran the same command once more with a copy of
signoff/wpe.toml outside the repository that lists wpe_phase_gate and
wpe_clock_reset under ``[[mutants.keep]]`` (run m3). That passes, but it leaves
the 34 phase gates and the whole hub out of the draw, so it is not the
project's configuration and was not committed. Its survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - verdict
   * - 0 (all)
     - ``u_sample_fifo.count[5]`` stuck at 0 in ``count >= 6'(ALMOST_FULL)``
     - as survivor 0 above
   * - 27 (all)
     - ``u_window.view_byte[446]`` stuck at 1 in the run test of ``run_high[55]``
     - as survivor 28 above, unreachable
   * - 91 (control)
     - ``!difference[3]`` inverted in ``hit[59]``
     - as survivor 91 above, unreachable
   * - 110 (control)
     - ``jump_next`` stuck at 0 in the ``!jump_next`` term of ``jump_other``
     - redundant term, equivalent

Survivor 110 is new in the draw. ``jump_other`` is read only where
``jump_next`` is already 0, by ``jump_beyond``, whose own ``!jump_next`` term
comes first, and by the slot flow, which tests ``jump_next`` before it. The term
can therefore be dropped without any change at the ports, and no test can catch
the mutant. The RTL is left as it is.

The delays were then removed from the RTL, and the window's release count made
to change only between clk_q edges (commit 4c2c637), so that the zero-delay
order no longer matters. With the project's own configuration, the same command
with ``gatesim`` added, at commit 4c2c637 with the later merges (run m4, folder
``pre11`` of the build), passes with the whole hub and every phase gate in the
draw. Its survivors are 0, 29 (``u_window.view_byte[446]``, the same condition
as 28 above) and 91, the three listed above::

    PASS  gatesim      16 of 16 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 125 s
            note: survivor 0 (all): rtl/wpe_sample_fifo.sv:110: u_sample_fifo.count[5] stuck at 0 ...
            note: survivor 29 (all): rtl/wpe_window.sv:165: u_window.view_byte[446] stuck at 1 ...
            note: survivor 91 (control): rtl/wpe_window.sv:194: '!difference[3]' inverted ...

Run m5 on clock revision 3
--------------------------

Clock revision 3 gates every clk_q register from the clk_smp root with the
phase enable ``q_enable``, and each store bank and the link table copy their
SRAM inputs into ``stage_*`` registers one clk_smp cycle after each clk_q edge
(``q_follow``). The draw moved with the new logic. We ran

::

    signoff run signoff/wpe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff

at commit 6d988b0 with rtl/wpe_q_gate.sv added to design.json (commit e4d3d45),
in a clone whose ``build`` links to a folder outside it. Without that entry the
mutant check stops before it draws, because it reads only the files that
design.json lists, while the bench finds the module through its include path::

    ERROR mutants      0 of 1 items passed, 3 s
        error run: Yosys cannot read the RTL: ERROR: Design elaboration failed; ...

With the entry every selected check passes. The command took 2 min 27 s, 146 s
of it in the mutant check::

    PASS  mutants      2 of 2 items passed, 146 s
        note: survivor 0 (all): rtl/wpe_sample_fifo.sv:110: u_sample_fifo.count[5] stuck at 0 ...
        note: survivor 16 (all): rtl/wpe_clock_gate.sv:9: gen_bank[0].u_store_bank.u_gate_address.clk
              inverted at pin CLK of gen_bank[3].u_store_bank.u_gate_stage.u_cell
        note: survivor 30 (all): rtl/wpe_window.sv:165: u_window.view_byte[446] stuck at 1 ...
        note: survivor 91 (control): rtl/wpe_window.sv:194: '!difference[3]' inverted, in the logic of u_window.hit

The note names the clk_smp root net by one of its pins
(``u_gate_address.clk``), so survivor 16 is the stage gate of bank 3 clocked
from the inverted root.

.. list-table::
   :header-rows: 1

   * - survivor
     - place and mutation
     - earlier runs
     - now
   * - 0 (all)
     - rtl/wpe_sample_fifo.sv:110, ``count[5]`` stuck at 0 in ``count >= 6'(ALMOST_FULL)``
     - 0 in m0 to m4
     - proved unreachable by the FIFO depth proof, which waits for its hub ports
   * - 16 (all)
     - rtl/wpe_clock_gate.sv:9, clock of bank 3's stage gate inverted
     - new
     - proved equivalent, ``make formal`` (stage_clock, and link_stage_clock for
       the link table's gate)
   * - 30 (all)
     - rtl/wpe_window.sv:165, ``view_byte[446]`` stuck at 1 in the run test of ``run_high[55]``
     - 28 in m1, 27 in m3, 29 in m4
     - proved unobservable with valid segments, ``make formal`` (window_valid);
       reached only with a segment that breaks the rules
   * - 91 (control)
     - rtl/wpe_window.sv:194, ``!difference[3]`` inverted in ``hit[59]``
     - 91 in m1 to m4
     - proved unreachable, ``make formal`` (window_hit)

All four still count against the figures, because the sign-off's own proof of
each on the whole design does not finish in its minute.

Survivor 16, proved equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loads bank 3's stage at the falling edge in the middle of the
``q_follow`` cycle instead of at its end. Every stage input is a register on the
clk_smp root or logic of such registers, so it holds between rising edges, and
the SRAM samples the stage only at clk_q edges, which open a ``q_follow``
cycle. The SRAM therefore sees the same access at every edge.

tb/formal/stage_clock.sv proves this with the hub from the RTL, the bank, and a
copy of the bank that carries the mutation. The bank inputs may change on every
rising edge of the root, and an SRAM stand-in keeps what the macro's input
registers would take at each edge (nothing while a port is deselected) on its
outputs, which must match. abc pdr proves it in about 10 s. The fault run lets
the inputs change on falling edges too and fails with a trace at step 30.

The link table's stage gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link table copies its SRAM inputs through a stage gate built like the
bank's (``u_gate_stage`` on the clk_smp root, enabled by ``q_follow``). It was
not drawn in m5, but the same mutation there would survive for the same reason,
so we proved it too. tb/formal/link_stage_clock.sv takes the hub from the RTL,
the link table, and a copy of it whose ``u_gate_stage`` clock pin is inverted by
sby's ``mutate``. The port-0 and port-1 inputs may change on every rising edge
of the root, as the clk_q registers of the write gather and the sequencer that
drive them do. Each of the two
SRAMs has a stand-in like the bank proof's, so equal outputs mean equal
accesses at every SRAM clock edge.

- ``make formal-link-stage-clock``: abc pdr, PASS in 17 s.
- ``make fault-formal-link-stage-clock``: the inputs may also change on falling
  edges, and the proof fails with a trace at step 28 (3 s).

The same fault setup without the mutation passes, so the trace comes from the
inverted clock and not from the test harness.

Survivor 91, proved unreachable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/formal/window_hit.sv takes the line buffer and the window with every other
input free (line stream, phase enables, resets and almost-full) and proves by
k-induction (smtbmc with Yices, depth 4, about 4 minutes) that a hit lies at
byte 55 or before whenever both lines are loaded. The lemmas are:

- token starts in every parse, slot and loaded ring half are at most three bytes
  apart,
- a running count holds on an owed byte and grows by 1 to 8 at a start, and by
  exactly 1 at byte 31,
- a half's total exceeds its count at byte 31 by at most 7, and only when byte
  31 starts a token,
- the window never skips padding lines while lines are loaded.

The bound needs no relation between the pointer, the base and the target. A
count below the target can't step past the eight counts that hit, so a hit lies
within eight starts of the pointer. Survivor 91 changes ``hit[59]``, which
matters only when no earlier byte hits, so it can't be seen. The fault run
claims that no hit lies at byte 55 or before, and a trace refutes it at step 11
(19 s).

Survivor 30, reached with a rule-breaking segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant needs a group that ends on a run at byte 55. Within the bound above
that takes a pointer at byte 31, on a token start whose count before it already
lies 0 to 7 past the target. A base that matches the parse never gives that.
The earlier argument held that only the first group after a token crossing into
a new pass could see a base that does not match. That is wrong. After such a
crossing the window can end group after group on the count bytes of the new
parse's runs, and so walk the pointer to byte 31.

We built one such playback in a copy of the bench outside the repository,
without the stop on the first failure and with a probe on the window. Entry A is
a coded segment of two lines with a sample count above its tokens, whose last
token is a run at byte 31 that takes its count byte from the first line of
entry B. B's first line holds one-byte tokens, runs with count bytes of the form
``01xxxxxx`` or ``11xxxxxx``, a run at byte 29 and a literal at byte 31. Its
second line holds seven literals and a run of 64 at byte 23. The RTL ends groups
at bytes 1, 4, ..., 22, 24, 26 and 28 of B's first line, and then on the run at
byte 55:

::

    PROBE group end 28 pointer 28 run_high 0 loaded 2
    PROBE group end 55 pointer 31 run_high 1 loaded 2

The mutant reads ``run_high[55]`` as 0 there and drops the run's later groups.
It plays 74 sample words against the RTL's 76, and then both stall. So
the mutant can be seen at the ports, but only through a segment that breaks the
coding rules. The interface leaves its samples unspecified, and the model flags
the entry, so no case can hold the bench to them. We wrote none. For valid
segments the proof below shows that the mutant can't be seen.

Survivor 30, proved unobservable with valid segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/formal/window_valid.sv takes the line buffer and the window from the RTL
with the line stream free, as the hit proof does. The phase enable and the
resets take any value on every root edge. h_phase is high on at most every
other clk_h edge, as the hub makes it, because the line buffer needs that to
keep a captured line until its parse is stored. It proves that whenever a line
is loaded, no group end lies after byte 52. Survivor 30 changes
``run_high[55]``, which is read only when byte 55 ends a group, so with valid
segments it can't change anything at the ports.

The one assumption encodes the coding rules of the interface (Bachata-WPE
interface, Tokens): a valid coded segment reaches its sample count within its
lines, and no token runs past its last line. Every group of a pass but the last
then ends on a token at or before the one that reaches the sample count, inside
the pass's lines. Read control follows a pass's last line with the first line of
the next pass, so the assumption is that the window never takes a group that is
not its pass's last on a token that starts in the current line and runs into a
next line that opens a pass. The proof keeps the first-line flag of each ring
half for this. A raw pass can't break it, because its tokens are two bytes from
byte 0. Everything else stays free, including padding whose parse runs past
the last line, segments that run out of tokens before their sample count
without such a token, and first and last flags in any order.

We proved it by k-induction with smtbmc and Yices (depth 4), with these lemmas:

- every parse in the capture register, the parse register and the slots starts
  at its entry offset,
- in these and in the loaded ring halves each start is followed by the next
  exactly one token length later,
- the stored exit offset is where the line's last token ends,
- a line loaded after the current one is parsed from that exit, unless it opens
  a pass,
- the pointer is a token start of the current line or byte 0, and ``base`` is
  the count before it.

From these the first start at or after the pointer lies at byte 31 at the
latest, with a count at most 7 below the target, so the eighth start hits, at
byte 52 at the latest. The run has two tasks. The parse task proves the parse of
the capture register for any contents (depth 1). The proof task takes that as
given, and also the hit proof's lemmas (start spacing, counts, line totals and
loop state), which that proof shows for a free h_phase and so for every trace
here. ``make formal-window-valid`` therefore runs after the hit proof.

- ``make formal-window-valid``: parse task PASS in 4 s, proof task PASS in
  1 min 55 s (basecase and induction both pass).
- ``make fault-formal-window-valid``: the fault task drops the assumption and
  keeps only the pointer check, as a bounded search (smtbmc with Yices, depth
  16). It fails at step 15 in 56 s. In the trace a group that is not the last
  of its pass ends on a two-byte token at byte 31 of the current line, and the
  next line opens a pass. The pointer lands on byte 1 of that line, inside the
  first token of its parse.

The figures are from one run of ``make formal fault-formal`` (7 min 33 s in
all, the hit proof 3 min 39 s of it). The four new runs take 3 min 15 s
together, and no sby run uses more than two processes.

Outside the repository we also lowered the claim to byte 51 with the
assumption kept. A bounded search refutes it at step 13 (28 s) with a group end
at byte 52 and the pointer at byte 31, so the bound is exact.

Survivor 0
~~~~~~~~~~

The FIFO depth proof still instantiates the hub with its clock revision 2 ports
(``clk_q_root``) and does not elaborate on revision 3, so ``make formal`` fails
at that step until the proof follows the hub. A copy outside the repository with
the hub ports updated passes (abc pdr, 4 s), and its fault run fails at step
116, so the argument above holds on revision 3.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - m0 (signoff-0)
     - m1 (signoff-final)
     - m2 (dc1bcd8)
     - m3 (dc1bcd8, hub kept)
     - m4 (pre11)
     - m5 (6d988b0)
   * - mutants_percent
     - 90.0 (27 of 30)
     - 93.3 (28 of 30)
     - error, no draw
     - 93.3 (28 of 30)
     - 93.3
     - 90.0 (27 of 30)
   * - control_mutants_percent
     - 80.0 (16 of 20)
     - 95.0 (19 of 20)
     - error, no draw
     - 90.0 (18 of 20)
     - 95.0
     - 95.0 (19 of 20)
   * - lines_percent
     - not run
     - 99.6
     - 99.6 (1121 of 1125)
     - 99.6
     - 99.6
     - 99.7 (1144 of 1148)
   * - branches_percent
     - not run
     - 99.7
     - 99.7 (376 of 377)
     - 99.7
     - 99.7
     - 99.7 (378 of 379)

The draw is the same in m0 and m1, because the RTL did not change. In m3 three
mutants over all modules and one in control logic were proved equivalent and
drawn again, and two were set aside by rule (15 and 18, a RAM's idle pins and a
clock gate's test pin). The lines and the branch not covered in m2 are the
``fetch_wait`` arm of the sequencer's fetch request (rtl/wpe_sequencer.sv, lines
125 to 128), and in m5 the same arm at lines 140 to 143. In m5 two mutants over
all modules and one in control logic were proved equivalent and drawn again.
The eight bench runs take under a second together in Verilator.

Other checks and open items
---------------------------

- ``gatesim`` passed in m4 (16 of 16 items) on the clock revision 2 netlist.
- m2 failed on the 1 ps delays that the RTL then carried; they are gone, and m4
  and ``make ci`` pass without a keep list.
- ``make formal`` follows the new hub (commit fc0a6be) and proves the FIFO depth
  on the clock revision 2 RTL again.
- ``make check-trigger`` failed in the four-state simulator on the RTL with the
  delays (``BENCH FAIL sample word 72``); on the RTL without them it passes
  (latency 4 on every clk_q phase).
- The arming edge of the trigger run is a figure of the RTL, not of the
  interface.
- m5 ran without ``gatesim``, so the clock revision 3 netlist has no gate-level
  bench figures here. The sign-off's gatesim passed on it in the record run of
  r19 and in w10.
- ``make formal`` proves survivors 16 and 91, and the FIFO depth proof, with its
  hub ports following revision 3, proves survivor 0 again (each fault task
  refuted).
- ``make formal`` also proves the link table's stage gate against the same
  mutation, although it was not drawn, and proves that survivor 30 can't be seen
  with valid segments. It is reached only through a segment that breaks the
  coding rules.
- The window proof of survivor 30 relies on the hit proof's lemmas, so it holds
  only while that proof passes.
- We did not rerun the sign-off for these proofs. Survivors 0, 16, 30 and 91
  still count against the mutant figures, because the sign-off's own proof of
  each on the whole design does not finish in its minute.

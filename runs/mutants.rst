Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and counts one as caught when a bench run fails or hangs. We ran
``signoff run signoff/wpe.toml --only lock,design,bench,mutants -j 4`` on a
working tree at commit 0940544 (run m0) and left seven survivors, the same seven
that the whole sign-off w2 lists (signoff.rst). After the bench changes below,
``--only lock,design,bench,coverage,mutants`` on the same commit (run m1) leaves
three. Each ran with its own ``--out`` folder outside the repository, not kept.
The RTL is unchanged.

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
     - survives, not proved
   * - 91 (control)
     - ``!difference[3]`` inverted in ``hit[59]``
     - survives, not proved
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

Survivors 28 and 91, not proved
-------------------------------

Both change the window only when no token start before byte 55 of its two-line
view (current line in bytes 0 to 31, next line in 32 to 63) completes the group:
survivor 28 needs the group to end on a token at byte 55, and survivor 91 needs
no hit before byte 59. For a valid segment we argue that this can't happen. The
pointer is at most 31 and sits on a token start, with the count before it in
``base``. A token is at most 3 bytes and gives at least one sample, and a group
needs at most 8 samples, so the eighth token start after the pointer completes
the group. Token starts are never more than 3 bytes apart, because each line is
parsed from the offset at which the previous line's last token ends, or from
byte 0 at the start of a pass. So the group ends at byte 52 at the latest. The
largest end position seen in the eight runs is byte 52 (tokens run, read by a
probe in a copy of the bench outside the repository).

The argument fails where a coded pass does not reach its sample count within its
lines. The window then reads on into the next pass's first line, which is parsed
from byte 0, and the pointer can land inside a token. The samples of such a
segment are unspecified in the interface, so no bench run can expect a value
there, and we did not find out whether the mutants then show.

In a copy of the bench outside the repository, 8 seeds of random segments that
break the rules (6 playbacks each) gave the same sample words with the RTL and
with either mutant, so the difference was not seen there either.

A proof of "a hit before byte 55 whenever both lines are loaded" over the line
buffer and the window, with free lines, was tried outside the repository and
did not finish. abc pdr was still at frame 11 when its 25-minute limit stopped
it, and a bounded search with Yices reached only 7 clk_h cycles in 4 minutes.
Because the argument covers only valid segments, a proof would also need the
segment rules and a well-formed line stream as assumptions, and invariants on
the parse held in the line buffer and the ring. Both mutants stay listed as
weaknesses of the bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - m0 (signoff-0)
     - m1 (signoff-final)
   * - mutants_percent
     - 90.0 (27 of 30)
     - 93.3 (28 of 30)
   * - control_mutants_percent
     - 80.0 (16 of 20)
     - 95.0 (19 of 20)
   * - lines_percent
     - not run
     - 99.6
   * - branches_percent
     - not run
     - 99.7

The draw is the same in both runs, because the RTL did not change. The eight
bench runs take under a second together in Verilator.

Other checks and open items
---------------------------

- ``signoff run signoff/wpe.toml --only gatesim`` passed with the new cases
  (16 of 16 items, run folder ``signoff-gatesim``).
- ``make formal`` is not part of ``make ci``, because the Makefile's ci target
  does not list it.
- The arming edge of the trigger run is a figure of the RTL, not of the
  interface.
- Survivors 0, 28 and 91 still count against the mutant figures.

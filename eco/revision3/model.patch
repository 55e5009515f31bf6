diff --git a/model/gen_cases.py b/model/gen_cases.py
index e80df2f..fe62a87 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -37,6 +37,8 @@ OP_GAP_MARK = 0x13
 OP_FILL_GAP = 0x14
 OP_MARK = 0x15
 OP_CHECK_EDGE = 0x16
+OP_WORD_TRIGGER = 0x17
+OP_CHECK_WORDS = 0x18
 
 # EDGE REFERENCES
 EDGE_E0 = 0
@@ -63,7 +65,7 @@ STRETCH_RAW = 1
 STRETCH_CODED = 2
 
 STATUS_FLAGS = (wm.STATUS_PLAYING | wm.STATUS_ARMED | wm.STATUS_WAIT_TRIGGER
-                | wm.STATUS_UNDERRUN | wm.STATUS_TRIGGER_EARLY)
+                | wm.STATUS_UNDERRUN | wm.STATUS_TRIGGER_EARLY | wm.STATUS_TRIGGER_MISSED)
 STATUS_ALL = 0xFFFF_FFFF
 STATUS_NO_ENTRY = STATUS_ALL & ~wm.STATUS_ENTRY_MASK
 
@@ -219,6 +221,16 @@ class Case:
     def check_edge(self, reference, difference, marked=False):
         self.op(OP_CHECK_EDGE, reference | int(marked) << 2, difference)
 
+    def word_trigger(self, index, offset):
+        """A one-cycle trigger offset edges after sample row index is on the port."""
+        assert offset > 0
+        self.op(OP_WORD_TRIGGER, offset, index)
+        self.cycles += offset + 2
+
+    def check_words(self, count):
+        """Exactly count sample rows have been on the port so far."""
+        self.op(OP_CHECK_WORDS, 0, count)
+
     def wait_samples(self, index, timeout=0):
         self.op(OP_WAIT_SAMPLES, timeout, index)
 
@@ -696,6 +708,7 @@ def trigger():
     rng = case.rng
     model = case.model
     armed = wm.STATUS_ARMED | wm.STATUS_WAIT_TRIGGER
+    missed = wm.STATUS_TRIGGER_MISSED
 
     # A trigger while idle does nothing
     case.trigger()
@@ -739,11 +752,11 @@ def trigger():
     case.wait_samples(second_hold)
     case.idle(10)
     case.poll_status(armed, armed)
-    case.status(wm.STATUS_PLAYING | armed)
+    case.status(wm.STATUS_PLAYING | armed | missed)
     case.wait_phase(2)
     case.trigger(release=True, figure=2)
     case.finish_playback(end)
-    case.status(0)
+    case.status(missed)
 
     # Triggers during the start hold of an entry without trigger wait are ignored
     start = case.raw_segment(4)
@@ -754,7 +767,7 @@ def trigger():
         case.idle(1)
     _, first, end, _ = case.expect(model.playback(4))
     case.finish_playback(end)
-    case.status(0)
+    case.status(missed)
 
     # Trigger before armed: ignored, TRIGGER_EARLY set, then released on phase 3
     tokens = literal_groups(rng, 24)
@@ -775,7 +788,7 @@ def trigger():
     case.wait_phase(3)
     case.trigger(release=True, figure=3)
     case.finish_playback(end)
-    case.status(wm.STATUS_TRIGGER_EARLY, STATUS_FLAGS & ~wm.STATUS_UNDERRUN)
+    case.status(wm.STATUS_TRIGGER_EARLY | missed, STATUS_FLAGS & ~wm.STATUS_UNDERRUN)
 
     # The last trigger before the block is armed, and the first after
     case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET],
@@ -1342,7 +1355,7 @@ def status_clear():
     set_underrun()
     set_early()
     expect_status()
-    for value in (0, 0xFFFF_FFE7, STATUS_FLAGS & ~both, 0x0000_FF00):
+    for value in (0, 0xFFFF_FFE7, STATUS_FLAGS & ~wm.STATUS_CLEARABLE, 0x0000_FF00):
         write_status(value)
         expect_status()
     case.write_registers(wm.REG_START_ENTRY, [2, 0x0000_0007, 0])
@@ -1466,6 +1479,258 @@ def status_clear():
     return case
 
 
+def trigger_missed():
+    case = Case("trigger_missed", 1010)
+    rng = case.rng
+    model = case.model
+    underrun = wm.STATUS_UNDERRUN
+    early = wm.STATUS_TRIGGER_EARLY
+    missed = wm.STATUS_TRIGGER_MISSED
+    waiting = wm.STATUS_WAIT_TRIGGER | wm.STATUS_ARMED
+
+    def expect_status(mask=STATUS_NO_ENTRY):
+        case.status(model.status(), mask)
+
+    def expect_held():
+        expect_status(STATUS_NO_ENTRY & ~waiting)
+        case.check_last(waiting, wm.STATUS_WAIT_TRIGGER)
+
+    def write_status(value, gaps=None):
+        case.fill(wm.PACKET_REGISTER, [case.header(wm.REG_STATUS, 8), value], gaps=gaps)
+        model.write_status(value)
+
+    def aimed_status(value, offset, wait_trigger=False):
+        """The next word of a register packet, to STATUS at edge n, with a trigger at n + offset."""
+        case.fill_trigger(wm.PACKET_REGISTER, value, offset)
+        flag = wm.trigger_flags(model.playing, wait_trigger)
+        model.write_status(value, [(flag, offset + wm.TRIGGER_EDGE)])
+
+    def clear_against_trigger(value, offset):
+        case.fill(wm.PACKET_REGISTER, [case.header(wm.REG_STATUS, 8)], last=False)
+        aimed_status(value, offset)
+
+    # Store contents
+    # Two blocks and 160 padding lines: the block arms only once every line is read, so a start
+    # hold or a trigger wait on this segment lasts several hundred cycles.
+    slow_start, slow_lines = case.coded_segment(delta_groups(rng, 4), extra_lines=160)
+    raw = case.raw_segment(8)
+    lead = case.raw_segment(4)
+    burst_start, burst_lines = case.coded_segment(literal_groups(rng, 40) + delta_groups(rng, 40))
+    case.write_entries(0, [
+        wm.Entry(start=raw, lines=8, markers=0x1, stop=True),
+        wm.Entry(start=slow_start, lines=slow_lines, coded=True, blocks=2, markers=0x5, stop=True),
+        wm.Entry(start=slow_start, lines=slow_lines, coded=True, blocks=2, markers=0x6,
+                 trigger_wait=True, stop=True),
+        wm.Entry(start=raw, lines=8, markers=0x7, repeat=3, stop=True),
+        wm.Entry(start=lead, lines=4, markers=0x2, next=5),
+        wm.Entry(start=burst_start, lines=burst_lines, coded=True, blocks=40, markers=0x3,
+                 stop=True)])
+
+    def start_with_trigger(entry, offset):
+        """START of entry at edge n with a trigger at n + offset; returns the first and end rows."""
+        case.write_registers(wm.REG_START_ENTRY, [entry])
+        case.fill(wm.PACKET_REGISTER, [case.header(wm.REG_CONTROL, 8)], last=False)
+        case.fill_trigger(wm.PACKET_REGISTER, wm.CONTROL_START, offset)
+        model.write_register(wm.REG_CONTROL, wm.CONTROL_START)
+        model.trigger(playing=wm.playing_after_start(offset))
+        _, first, end = case.expect_rows(rows_to_end(model.playback(entry)))
+        return first, end
+
+    def set_missed():
+        case.start(3)
+        _, first, end, _ = case.expect(model.playback(3))
+        case.wait_samples(first + 10)
+        case.trigger()
+        model.trigger()
+        case.finish_playback(end)
+
+    def set_underrun():
+        case.write_registers(wm.REG_START_ENTRY, [4])
+        case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_START], gaps=[0, 0],
+                  phase=(0, 0, 1))
+        _, first, end, _ = case.expect(model.playback(4), rate="model", must_gap=True)
+        case.finish_playback(end)
+        model.raise_flags(underrun)
+
+    def set_early():
+        case.start(2)
+        _, first, end = case.expect_rows(rows_to_end(model.playback(2)))
+        case.poll_status(waiting, wm.STATUS_WAIT_TRIGGER, tries=200)
+        case.trigger()
+        model.trigger(wait_trigger=True)
+        case.poll_status(waiting, waiting, tries=1000)
+        case.trigger(release=True)
+        case.finish_playback(end)
+
+    # A trigger while idle sets nothing
+    case.status(0, STATUS_ALL)
+    case.trigger()
+    model.trigger()
+    case.idle(6)
+    case.status(0, STATUS_ALL)
+
+    # A trigger in mid-playback, then a clear of bit 5 alone with a readback right behind it
+    set_missed()
+    expect_status()
+    write_status(missed)
+    expect_status()
+
+    # A trigger one edge ahead of the START word finds PLAYING at 0. Triggers later in the start
+    # hold are missed, and meet clears one edge before, at and after the clearing word.
+    first, end = start_with_trigger(1, -1)
+    case.idle(4)
+    expect_status()
+    case.idle(100)
+    case.check_words(first)
+    case.trigger()
+    model.trigger()
+    case.idle(3)
+    expect_status()
+    for offset in (-1, 0, 1):
+        clear_against_trigger(missed, offset)
+        if offset > 0:
+            case.idle(4)
+        expect_status()
+        write_status(missed)
+        expect_status()
+    case.check_words(first)
+    case.finish_playback(end)
+    expect_status()
+
+    # A trigger at the edge of the START word is missed
+    first, end = start_with_trigger(1, 0)
+    case.idle(4)
+    expect_status()
+    write_status(missed)
+    expect_status()
+    case.finish_playback(end)
+
+    # A trigger wait: a trigger before its word is held is missed, one while it is held and not
+    # armed sets only TRIGGER_EARLY, the release sets nothing, and a trigger right behind it is
+    # missed while the released segment plays
+    case.start(2)
+    _, first, end = case.expect_rows(rows_to_end(model.playback(2)))
+    case.trigger()
+    model.trigger()
+    case.poll_status(waiting, wm.STATUS_WAIT_TRIGGER, tries=200)
+    expect_held()
+    write_status(missed)
+    expect_held()
+    case.trigger()
+    model.trigger(wait_trigger=True)
+    case.idle(3)
+    expect_held()
+    case.poll_status(waiting, waiting, tries=1000)
+    case.trigger(release=True)
+    case.trigger()
+    model.trigger()
+    case.finish_playback(end)
+    expect_status()
+
+    # A clear that meets a trigger in mid-playback, at the same edge
+    case.start(3)
+    _, first, end, _ = case.expect(model.playback(3))
+    case.wait_samples(first + 10)
+    write_status(early | missed)
+    clear_against_trigger(missed, 0)
+    case.idle(4)
+    expect_status()
+    case.finish_playback(end)
+    write_status(missed)
+    expect_status()
+
+    # The end of a playback: PLAYING falls after the edge at which the last word is on the port
+    for offset in (-2, -1):
+        case.start(3)
+        _, first, end, _ = case.expect(model.playback(3))
+        case.word_trigger(end - 9, 8 + offset)
+        model.trigger(playing=wm.playing_before_end(offset))
+        case.finish_playback(end)
+        expect_status()
+        write_status(missed)
+
+    # Bit 5 alone and with bits 3 and 4, and writes that clear nothing
+    set_underrun()
+    set_early()
+    set_missed()
+    expect_status()
+    for value in (0, 0xFFFF_FFC7, 0x0000_FF07):
+        write_status(value)
+        expect_status()
+    case.write_registers(wm.REG_START_ENTRY, [3, 0x0000_0007])
+    expect_status()
+    write_status(missed)
+    expect_status()
+    set_missed()
+    write_status(underrun | early)
+    expect_status()
+    set_underrun()
+    set_early()
+    write_status(wm.STATUS_CLEARABLE)
+    expect_status()
+    set_underrun()
+    set_early()
+    set_missed()
+    case.write_registers(wm.REG_START_ENTRY, [0, 0xFFFF_FFFF])
+    expect_status()
+
+    # Each reset clears the flag and wins over a clear that meets it
+    for delay in (0, 1):
+        set_missed()
+        write_status(missed, gaps=[0, 0])
+        if delay:
+            case.idle(delay)
+        case.check_edge(EDGE_NOW, -delay)
+        case.reset(6)
+        case.status(0, STATUS_ALL)
+    set_missed()
+    write_status(missed, gaps=[0, 0])
+    case.mark()
+    case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET], gaps=[0, 0],
+              flags={1: FILL_SOFT_RESET})
+    case.check_edge(EDGE_SOFT_WRITE, -2, marked=True)
+    case.status(0, STATUS_ALL)
+
+    # A soft reset in mid-playback with the flag set
+    case.start(3)
+    number, first, _ = case.expect_rows(rows_of(model.playback(3)))
+    case.wait_samples(first + 10)
+    case.trigger()
+    model.trigger()
+    case.idle(3)
+    expect_status()
+    case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET],
+              flags={1: FILL_SOFT_RESET})
+    case.cut(number)
+    case.status(0, STATUS_ALL)
+
+    # The first packet after each reset starts entry 0 and clears bit 5, with a trigger two
+    # edges ahead of the clearing word or at its edge. Both triggers find PLAYING at 1.
+    for soft in (False, True):
+        for offset in (-2, 0):
+            if soft:
+                case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET],
+                          flags={1: FILL_SOFT_RESET})
+            else:
+                case.reset(4, edge_trigger=False)
+            case.send(wm.PACKET_REGISTER, [case.header(wm.REG_CONTROL, 8), wm.CONTROL_START, 0],
+                      gaps=[0, 0, 0], last=False)
+            aimed_status(missed, offset)
+            header_edge = EDGE_SOFT_END if soft else EDGE_E0
+            case.check_edge(header_edge, (0 if soft else 16) + 3 - min(offset, 0))
+            _, first, end, _ = case.expect(model.playback(0))
+            case.idle(4)
+            expect_status()
+            case.finish_playback(end)
+            expect_status()
+    write_status(missed)
+    expect_status()
+
+    case.read_register(wm.REG_ID)
+    case.end()
+    return case
+
+
 def pass_end():
     case = Case("pass_end", 909)
     model = case.model
@@ -1547,7 +1812,7 @@ def reset_pulse():
 
 
 RUNS = (workload, segments, trigger, resets, collisions, coded_bound, tokens, registers,
-        status_clear, pass_end, reset_pulse)
+        status_clear, trigger_missed, pass_end, reset_pulse)
 
 
 def generate(folder):
diff --git a/model/test_model.py b/model/test_model.py
index d3ab5f9..66ca873 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -179,7 +179,7 @@ def test_status_write_clears_only_bits_3_and_4():
     assert model.status() == wm.STATUS_TRIGGER_EARLY
     model.packet(wm.PACKET_REGISTER, [wm.REG_START_ENTRY, 5, 0xFFFF_FFFF])
     assert model.status() == 0 and model.start_entry == 5
-    assert model.packet(wm.PACKET_READBACK, [wm.REG_ID]) == [0x5750_4502]
+    assert model.packet(wm.PACKET_READBACK, [wm.REG_ID]) == [0x5750_4503]
 
 
 def test_event_at_the_clear_edge_wins():
@@ -201,3 +201,47 @@ def test_resets_clear_both_flags():
     model.raise_flags(wm.STATUS_CLEARABLE)
     model.reset()
     assert model.status() == 0
+
+
+def test_status_write_clears_trigger_missed():
+    model = wm.WpeModel()
+    missed = wm.STATUS_TRIGGER_MISSED
+    others = wm.STATUS_UNDERRUN | wm.STATUS_TRIGGER_EARLY
+    model.raise_flags(wm.STATUS_CLEARABLE)
+    for value in (0, 0xFFFF_FFC7):
+        model.packet(wm.PACKET_REGISTER, [wm.REG_STATUS, value])
+        assert model.status() == wm.STATUS_CLEARABLE
+    model.packet(wm.PACKET_REGISTER, [wm.REG_STATUS, missed])
+    assert model.status() == others
+    model.raise_flags(missed)
+    model.packet(wm.PACKET_REGISTER, [wm.REG_STATUS, others])
+    assert model.status() == missed
+    model.raise_flags(others)
+    model.packet(wm.PACKET_REGISTER, [wm.REG_STATUS, wm.STATUS_CLEARABLE])
+    assert model.status() == 0
+
+
+def test_trigger_sets_one_flag_by_the_hold():
+    assert wm.trigger_flags(playing=False) == 0
+    assert wm.trigger_flags(playing=True) == wm.STATUS_TRIGGER_MISSED
+    assert wm.trigger_flags(playing=True, wait_trigger=True) == wm.STATUS_TRIGGER_EARLY
+    assert wm.trigger_flags(playing=True, wait_trigger=True, armed=True) == 0
+    model = wm.WpeModel()
+    assert model.trigger() == 0 and model.status() == 0
+    model.packet(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_START])
+    assert model.trigger(wait_trigger=True) == wm.STATUS_TRIGGER_EARLY
+    assert model.trigger() == wm.STATUS_TRIGGER_MISSED
+    assert model.status() == (wm.STATUS_PLAYING | wm.STATUS_TRIGGER_EARLY
+                              | wm.STATUS_TRIGGER_MISSED)
+
+
+def test_playing_around_a_trigger():
+    assert not wm.playing_after_start(-1) and wm.playing_after_start(0)
+    assert wm.playing_before_end(-2) and not wm.playing_before_end(-1)
+
+
+def test_missed_trigger_at_the_clear_edge_wins():
+    missed = wm.STATUS_TRIGGER_MISSED
+    for offset, left in ((-1, 0), (0, missed), (1, missed)):
+        events = [(missed, offset + wm.TRIGGER_EDGE)]
+        assert wm.flags_after_clear(missed, missed, events) == left
diff --git a/model/wpe_model.py b/model/wpe_model.py
index c3a4fd9..8bb0013 100644
--- a/model/wpe_model.py
+++ b/model/wpe_model.py
@@ -14,7 +14,7 @@ REG_CONTROL = 0x00
 REG_START_ENTRY = 0x01
 REG_STATUS = 0x02
 REG_ID = 0x03
-ID_VALUE = 0x5750_4502
+ID_VALUE = 0x5750_4503
 
 CONTROL_START = 1 << 0
 CONTROL_SOFT_RESET = 1 << 1
@@ -24,13 +24,22 @@ STATUS_ARMED = 1 << 1
 STATUS_WAIT_TRIGGER = 1 << 2
 STATUS_UNDERRUN = 1 << 3
 STATUS_TRIGGER_EARLY = 1 << 4
+STATUS_TRIGGER_MISSED = 1 << 5
 STATUS_ENTRY_SHIFT = 8
 STATUS_ENTRY_MASK = 0xFF << STATUS_ENTRY_SHIFT
-STATUS_CLEARABLE = STATUS_UNDERRUN | STATUS_TRIGGER_EARLY
+STATUS_CLEARABLE = STATUS_UNDERRUN | STATUS_TRIGGER_EARLY | STATUS_TRIGGER_MISSED
 
 # Edge, counted from the transfer of a STATUS word, at which the flag registers take its clear
 CLEAR_EDGE = 2
 
+# Edge, counted from a trigger at trig_in, at which the output stage decides on it
+TRIGGER_EDGE = 2
+
+# Edges at which the output stage finds PLAYING at 1: from the transfer of the START word
+# on, and up to the edge at which the last word of the playback is on the sample port
+PLAYING_FROM = 2
+PLAYING_TO = 0
+
 SPACE_REGISTER = 0
 SPACE_LINK = 1
 SPACE_STORE = 2
@@ -255,6 +264,23 @@ def flags_after_clear(flags, value, events=()):
     return flags
 
 
+def trigger_flags(playing, wait_trigger=False, armed=False):
+    """The flag that a trigger sets, from what the output stage finds at TRIGGER_EDGE."""
+    if wait_trigger:
+        return 0 if armed else STATUS_TRIGGER_EARLY
+    return STATUS_TRIGGER_MISSED if playing else 0
+
+
+def playing_after_start(offset):
+    """Whether a trigger offset edges from the START word finds PLAYING at 1."""
+    return offset + TRIGGER_EDGE >= PLAYING_FROM
+
+
+def playing_before_end(offset):
+    """Whether a trigger offset edges from the last word on the sample port finds PLAYING at 1."""
+    return offset + TRIGGER_EDGE <= PLAYING_TO
+
+
 def entry_issues(entry):
     issues = []
     if entry.lines < 2:
@@ -395,6 +421,12 @@ class WpeModel:
     def raise_flags(self, flags):
         self.status_flags |= flags & STATUS_CLEARABLE
 
+    def trigger(self, wait_trigger=False, armed=False, playing=None):
+        """A trigger, with wait_trigger and armed as the output stage finds them."""
+        flag = trigger_flags(self.playing if playing is None else playing, wait_trigger, armed)
+        self.status_flags |= flag
+        return flag
+
     def write_status(self, value, events=()):
         """A STATUS write whose flags meet events at edges counted from its transfer."""
         self.status_flags = flags_after_clear(self.status_flags, value, events)

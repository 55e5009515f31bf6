diff --git a/model/gen_cases.py b/model/gen_cases.py
index 88c5287..e80df2f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -32,6 +32,17 @@ OP_RB_READY = 0x0E
 OP_END = 0x0F
 OP_WAIT_COUNT = 0x10
 OP_SCAN_READ = 0x11
+OP_FILL_TRIGGER = 0x12
+OP_GAP_MARK = 0x13
+OP_FILL_GAP = 0x14
+OP_MARK = 0x15
+OP_CHECK_EDGE = 0x16
+
+# EDGE REFERENCES
+EDGE_E0 = 0
+EDGE_SOFT_END = 1
+EDGE_SOFT_WRITE = 2
+EDGE_NOW = 3
 
 # FILL FLAGS
 FILL_SOFT_RESET = 1 << 3
@@ -188,6 +199,26 @@ class Case:
         self.op(OP_MASK, 0, mask)
         self.op(OP_CHECK_LAST, 0, value)
 
+    def fill_trigger(self, packet_type, word, offset, last=True):
+        """One word that transfers at edge n with a trigger at edge n + offset."""
+        self.op(OP_FILL_TRIGGER, packet_type | int(last) << 2 | (offset & 0xFF) << 8, word)
+        self.cycles += abs(offset) + 4
+
+    def fill_gap(self, packet_type, word, number, offset, last=True):
+        """One word that transfers offset edges from the reference gap of playback number."""
+        self.op(OP_FILL_GAP,
+                packet_type | int(last) << 2 | (offset & 0xFF) << 8 | (number & 0xFF) << 16, word)
+        self.cycles += 4
+
+    def gap_mark(self, compare=False):
+        self.op(OP_GAP_MARK, int(compare))
+
+    def mark(self):
+        self.op(OP_MARK)
+
+    def check_edge(self, reference, difference, marked=False):
+        self.op(OP_CHECK_EDGE, reference | int(marked) << 2, difference)
+
     def wait_samples(self, index, timeout=0):
         self.op(OP_WAIT_SAMPLES, timeout, index)
 
@@ -1215,6 +1246,226 @@ def registers():
     return case
 
 
+def rows_to_end(playback):
+    return [{"data": word.data, "marker": word.marker,
+             "flags": ((F_FIRST if word.first else 0) | (F_LAST if word.last else 0)
+                       | (F_HOLD if word.hold else 0))}
+            for word in playback.words()]
+
+
+def gap_words(playback):
+    """Word indices before which the rate model has the port miss a word."""
+    times = wm.group_times(playback.group_bytes())
+    found = []
+    delay = 0
+    for index, time in enumerate(times):
+        if time - index > delay:
+            delay = time - index
+            found.append(2 * index)
+    return found
+
+
+def status_clear():
+    case = Case("status_clear", 909)
+    rng = case.rng
+    model = case.model
+    underrun = wm.STATUS_UNDERRUN
+    early = wm.STATUS_TRIGGER_EARLY
+    both = underrun | early
+    waiting = wm.STATUS_WAIT_TRIGGER | wm.STATUS_ARMED
+
+    def expect_status(mask=STATUS_NO_ENTRY):
+        case.status(model.status(), mask)
+
+    def write_status(value, events=(), gaps=None):
+        case.fill(wm.PACKET_REGISTER, [case.header(wm.REG_STATUS, 8), value], gaps=gaps)
+        model.write_status(value, events)
+
+    # Store contents
+    # A trigger-wait segment of two blocks and many padding lines: the block arms only
+    # once every line is read, which leaves a long wait for early triggers.
+    wait_start, wait_lines = case.coded_segment(delta_groups(rng, 4), extra_lines=120)
+    lead = case.raw_segment(4)
+    burst_start, burst_lines = case.coded_segment(literal_groups(rng, 40) + delta_groups(rng, 40))
+    long_start, long_lines = case.coded_segment(literal_groups(rng, 60) + delta_groups(rng, 60))
+    quiet = case.raw_segment(40)
+    case.write_entries(1, [
+        wm.Entry(start=wait_start, lines=wait_lines, coded=True, blocks=2, markers=0x5,
+                 trigger_wait=True, stop=True),
+        wm.Entry(start=lead, lines=4, markers=0x1, next=3),
+        wm.Entry(start=burst_start, lines=burst_lines, coded=True, blocks=40, markers=0x2,
+                 stop=True),
+        wm.Entry(start=long_start, lines=long_lines, coded=True, blocks=60, markers=0x3,
+                 next=5),
+        wm.Entry(start=quiet, lines=40, markers=0x4, next=6),
+        wm.Entry(start=long_start, lines=long_lines, coded=True, blocks=60, markers=0x6,
+                 stop=True)])
+
+    def start_on_phase(entry):
+        case.write_registers(wm.REG_START_ENTRY, [entry])
+        case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_START], gaps=[0, 0],
+                  phase=(0, 0, 1))
+
+    def late_playback():
+        start_on_phase(2)
+        number, first, end, _ = case.expect(model.playback(2), rate="model", must_gap=True)
+        return number, end
+
+    def set_underrun():
+        _, end = late_playback()
+        case.finish_playback(end)
+        model.raise_flags(underrun)
+
+    def hold_for_trigger():
+        case.start(1)
+        number, first, end = case.expect_rows(rows_to_end(model.playback(1)))
+        case.poll_status(waiting, wm.STATUS_WAIT_TRIGGER, tries=200)
+        return number, end
+
+    def release(end):
+        case.poll_status(waiting, waiting, tries=1000)
+        case.trigger(release=True)
+        case.finish_playback(end)
+
+    def set_early():
+        _, end = hold_for_trigger()
+        case.trigger()
+        model.raise_flags(early)
+        case.idle(3)
+        expect_status(both | wm.STATUS_PLAYING)
+        case.check_last(waiting, wm.STATUS_WAIT_TRIGGER)
+        release(end)
+
+    case.status(0, STATUS_ALL)
+
+    # Writes that clear nothing
+    set_underrun()
+    set_early()
+    expect_status()
+    for value in (0, 0xFFFF_FFE7, STATUS_FLAGS & ~both, 0x0000_FF00):
+        write_status(value)
+        expect_status()
+    case.write_registers(wm.REG_START_ENTRY, [2, 0x0000_0007, 0])
+    expect_status()
+    case.read_register(wm.REG_START_ENTRY, 2)
+
+    # Each flag alone, then both
+    write_status(underrun)
+    expect_status()
+    write_status(early)
+    expect_status()
+    set_underrun()
+    set_early()
+    write_status(0xFFFF_FFFF)
+    expect_status()
+    set_underrun()
+    set_early()
+    case.write_registers(wm.REG_START_ENTRY, [1, both])
+    expect_status()
+
+    # Early triggers against a clear of TRIGGER_EARLY. The flag register takes a trigger
+    # at edge k on edge k + 2 and reads set from k + 3, so the trigger that meets the
+    # clear of a word at edge n is the one at edge n, not n - 1.
+    number, end = hold_for_trigger()
+    for offset in (-1, 0, 1):
+        case.fill(wm.PACKET_REGISTER, [case.header(wm.REG_STATUS, 8)], last=False)
+        case.fill_trigger(wm.PACKET_REGISTER, early, offset)
+        model.write_status(early, [(early, offset + wm.CLEAR_EDGE)])
+        if offset > 0:
+            case.idle(4)
+        expect_status(both | wm.STATUS_PLAYING)
+        write_status(early)
+        expect_status(both | wm.STATUS_PLAYING)
+        case.check_last(waiting, wm.STATUS_WAIT_TRIGGER)
+    release(end)
+
+    # The last missing word of a late playback against a clear of UNDERRUN. A word aimed
+    # offset edges from the edge that samples the last missing word meets an event at
+    # edge -offset - 1, because UNDERRUN is set where the port register drops smp_valid,
+    # one edge before the port shows it.
+    number, end = late_playback()
+    case.finish_playback(end)
+    case.gap_mark()
+    write_status(underrun)
+    expect_status()
+    for offset in (-3, -2):
+        number, end = late_playback()
+        case.fill(wm.PACKET_REGISTER, [case.header(wm.REG_STATUS, 8)], last=False)
+        case.fill_gap(wm.PACKET_REGISTER, underrun, number, offset)
+        case.finish_playback(end)
+        case.gap_mark(compare=True)
+        model.write_status(underrun, [(underrun, -offset - 1)])
+        expect_status()
+        write_status(underrun)
+
+    # A clear while UNDERRUN keeps being set: it comes back before the raw segment, reads
+    # clear during it, and comes back in the second burst
+    playback = model.playback(4)
+    gaps = gap_words(playback)
+    quiet_first = len(model.playback(4, max_passes=1).words())
+    quiet_end = len(model.playback(4, max_passes=2).words())
+    first_burst = [k for k in gaps if k < quiet_first]
+    assert len(first_burst) > 4 and first_burst[-1] + 40 < quiet_first
+    assert not any(quiet_first <= k < quiet_end for k in gaps)
+    start_on_phase(4)
+    _, first, end, _ = case.expect(playback, rate="model", must_gap=True)
+    case.wait_samples(first + first_burst[2])
+    write_status(underrun)
+    model.raise_flags(underrun)
+    case.wait_samples(first + quiet_first + 40)
+    expect_status(wm.STATUS_PLAYING | both)
+    write_status(underrun)
+    expect_status(wm.STATUS_PLAYING | both)
+    case.finish_playback(end)
+    model.raise_flags(underrun)
+    expect_status()
+
+    # A clear that meets rst_n, at once and one cycle later
+    for delay in (0, 1):
+        set_early()
+        write_status(both, gaps=[0, 0])
+        if delay:
+            case.idle(delay)
+        case.check_edge(EDGE_NOW, -delay)
+        case.reset(6)
+        case.status(0, STATUS_ALL)
+
+    # A clear right behind rst_n: header at E0 + 16, the word at E0 + 17. The flags
+    # must then still be set by a later event.
+    set_underrun()
+    case.reset(4)
+    write_status(both, gaps=[0, 0])
+    case.check_edge(EDGE_E0, 17)
+    case.status(0, STATUS_ALL)
+    set_early()
+    expect_status()
+
+    # A clear as close ahead of a soft reset as the port allows. It lands at the edge
+    # of the SOFT_RESET word, before the soft reset has started.
+    set_underrun()
+    write_status(both, gaps=[0, 0])
+    case.mark()
+    case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET], gaps=[0, 0],
+              flags={1: FILL_SOFT_RESET | FILL_EDGE_TRIGGER})
+    case.check_edge(EDGE_SOFT_WRITE, -2, marked=True)
+    case.status(0, STATUS_ALL)
+
+    # A clear in the packet that the soft reset pauses, one word after START_ENTRY
+    set_underrun()
+    set_early()
+    case.send(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET, 1, both],
+              gaps=[0, 0, 0, 0], flags={1: FILL_SOFT_RESET | FILL_EDGE_TRIGGER})
+    case.check_edge(EDGE_SOFT_END, 1)
+    case.status(0, STATUS_ALL)
+    case.read_register(wm.REG_START_ENTRY, 1)
+    set_underrun()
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
@@ -1295,8 +1546,8 @@ def reset_pulse():
     return case
 
 
-RUNS = (workload, segments, trigger, resets, collisions, coded_bound, tokens, registers, pass_end,
-        reset_pulse)
+RUNS = (workload, segments, trigger, resets, collisions, coded_bound, tokens, registers,
+        status_clear, pass_end, reset_pulse)
 
 
 def generate(folder):
diff --git a/model/test_model.py b/model/test_model.py
index 2a077be..d3ab5f9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -165,3 +165,39 @@ def test_run_offsets_reach_every_offset():
         if length >= 9:
             found.add(last - 2 - begin)
     assert set(range(53)) <= found
+
+
+def test_status_write_clears_only_bits_3_and_4():
+    model = wm.WpeModel()
+    both = wm.STATUS_UNDERRUN | wm.STATUS_TRIGGER_EARLY
+    model.raise_flags(both | wm.STATUS_PLAYING)
+    assert model.status() == both
+    for value in (0, 0xFFFF_FFE7, 0x07):
+        model.packet(wm.PACKET_REGISTER, [wm.REG_STATUS, value])
+        assert model.status() == both
+    model.packet(wm.PACKET_REGISTER, [wm.REG_STATUS, wm.STATUS_UNDERRUN])
+    assert model.status() == wm.STATUS_TRIGGER_EARLY
+    model.packet(wm.PACKET_REGISTER, [wm.REG_START_ENTRY, 5, 0xFFFF_FFFF])
+    assert model.status() == 0 and model.start_entry == 5
+    assert model.packet(wm.PACKET_READBACK, [wm.REG_ID]) == [0x5750_4502]
+
+
+def test_event_at_the_clear_edge_wins():
+    early = wm.STATUS_TRIGGER_EARLY
+    under = wm.STATUS_UNDERRUN
+    assert wm.flags_after_clear(0, early, [(early, wm.CLEAR_EDGE - 1)]) == 0
+    assert wm.flags_after_clear(0, early, [(early, wm.CLEAR_EDGE)]) == early
+    assert wm.flags_after_clear(0, early, [(early, wm.CLEAR_EDGE + 1)]) == early
+    assert wm.flags_after_clear(under, early, [(early, 0)]) == under
+    assert wm.flags_after_clear(under | early, under | early,
+                                [(under, wm.CLEAR_EDGE), (early, 1)]) == under
+
+
+def test_resets_clear_both_flags():
+    model = wm.WpeModel()
+    model.raise_flags(wm.STATUS_CLEARABLE)
+    model.packet(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_SOFT_RESET])
+    assert model.status() == 0
+    model.raise_flags(wm.STATUS_CLEARABLE)
+    model.reset()
+    assert model.status() == 0
diff --git a/model/wpe_model.py b/model/wpe_model.py
index 7195821..c3a4fd9 100644
--- a/model/wpe_model.py
+++ b/model/wpe_model.py
@@ -14,7 +14,7 @@ REG_CONTROL = 0x00
 REG_START_ENTRY = 0x01
 REG_STATUS = 0x02
 REG_ID = 0x03
-ID_VALUE = 0x5750_4501
+ID_VALUE = 0x5750_4502
 
 CONTROL_START = 1 << 0
 CONTROL_SOFT_RESET = 1 << 1
@@ -26,6 +26,10 @@ STATUS_UNDERRUN = 1 << 3
 STATUS_TRIGGER_EARLY = 1 << 4
 STATUS_ENTRY_SHIFT = 8
 STATUS_ENTRY_MASK = 0xFF << STATUS_ENTRY_SHIFT
+STATUS_CLEARABLE = STATUS_UNDERRUN | STATUS_TRIGGER_EARLY
+
+# Edge, counted from the transfer of a STATUS word, at which the flag registers take its clear
+CLEAR_EDGE = 2
 
 SPACE_REGISTER = 0
 SPACE_LINK = 1
@@ -232,6 +236,25 @@ class Playback:
         return [b for item in self.passes for b in item.group_bytes]
 
 
+# STATUS FLAGS
+
+def flags_after_clear(flags, value, events=()):
+    """Flags after a STATUS write of value, with (flag, edge) events around it.
+
+    Edges count from the transfer of the STATUS word. A clear lands at CLEAR_EDGE
+    and loses to an event at that edge, so only events before it are cleared.
+    """
+    clear = value & STATUS_CLEARABLE
+    for flag, edge in events:
+        if edge < CLEAR_EDGE:
+            flags |= flag
+    flags &= ~clear
+    for flag, edge in events:
+        if edge >= CLEAR_EDGE:
+            flags |= flag
+    return flags
+
+
 def entry_issues(entry):
     issues = []
     if entry.lines < 2:
@@ -366,6 +389,15 @@ class WpeModel:
                 self.starts.append(self.start_entry)
         elif address == REG_START_ENTRY:
             self.start_entry = value & 0xFF
+        elif address == REG_STATUS:
+            self.status_flags = flags_after_clear(self.status_flags, value)
+
+    def raise_flags(self, flags):
+        self.status_flags |= flags & STATUS_CLEARABLE
+
+    def write_status(self, value, events=()):
+        """A STATUS write whose flags meet events at edges counted from its transfer."""
+        self.status_flags = flags_after_clear(self.status_flags, value, events)
 
     def register(self, address):
         if address == REG_START_ENTRY:

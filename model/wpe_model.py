from dataclasses import dataclass, field

LINES = 512
BANKS = 8
LINE_BYTES = 32
ENTRIES = 256

PACKET_SEGMENT = 0
PACKET_LINK = 1
PACKET_REGISTER = 2
PACKET_READBACK = 3

REG_CONTROL = 0x00
REG_START_ENTRY = 0x01
REG_STATUS = 0x02
REG_ID = 0x03
ID_VALUE = 0x5750_4501

CONTROL_START = 1 << 0
CONTROL_SOFT_RESET = 1 << 1

STATUS_PLAYING = 1 << 0
STATUS_ARMED = 1 << 1
STATUS_WAIT_TRIGGER = 1 << 2
STATUS_UNDERRUN = 1 << 3
STATUS_TRIGGER_EARLY = 1 << 4
STATUS_ENTRY_SHIFT = 8
STATUS_ENTRY_MASK = 0xFF << STATUS_ENTRY_SHIFT

SPACE_REGISTER = 0
SPACE_LINK = 1
SPACE_STORE = 2
SPACE_NONE = 3

# Rate figures at clk_h granularity
GROUP_SAMPLES = 8
BYTES_PER_GROUP = 16
LOOKAHEAD_BYTES = 64


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


# LINK-TABLE ENTRY

@dataclass
class Entry:
    start: int = 0
    lines: int = 2
    next: int = 0
    markers: int = 0
    trigger_wait: bool = False
    blocks: int = 0
    repeat: int = 0
    coded: bool = False
    stop: bool = False

    def words(self):
        low = ((self.start & 0x1FF)
               | (self.lines & 0x3FF) << 9
               | (self.next & 0xFF) << 19
               | (self.markers & 0xF) << 27
               | int(self.trigger_wait) << 31)
        high = ((self.blocks & 0xFFFFF)
                | (self.repeat & 0x3FF) << 20
                | int(self.coded) << 30
                | int(self.stop) << 31)
        return low, high

    @classmethod
    def from_words(cls, low, high):
        return cls(start=low & 0x1FF,
                   lines=(low >> 9) & 0x3FF,
                   next=(low >> 19) & 0xFF,
                   markers=(low >> 27) & 0xF,
                   trigger_wait=bool(low >> 31 & 1),
                   blocks=high & 0xFFFFF,
                   repeat=(high >> 20) & 0x3FF,
                   coded=bool(high >> 30 & 1),
                   stop=bool(high >> 31 & 1))

    def line_numbers(self):
        return [(self.start + i) % LINES for i in range(self.lines)]

    def sample_count(self):
        return 16 * (self.blocks if self.coded else self.lines)


# TOKENS

def decode_tokens(data, count):
    """Expand the token bytes of one pass.

    Returns the samples, the end offset of the token behind each sample and
    a list of rule breaks. The previous sample starts at 0.
    """
    samples = []
    token_ends = []
    issues = []
    previous = 0
    position = 0
    while len(samples) < count:
        if position >= len(data):
            issues.append("tokens end before the sample count")
            break
        first = data[position]
        kind = first >> 6
        size = (1, 2, 2, 3)[kind]
        if position + size > len(data):
            issues.append("token runs past the last line")
            break
        end = position + size
        if kind == 0:
            previous = (previous + sign_extend(first, 6)) & 0xFFFF
            samples.append(previous)
            token_ends.append(end)
        elif kind == 1:
            step = sign_extend((first & 0x3F) << 8 | data[position + 1], 14)
            previous = (previous + step) & 0xFFFF
            samples.append(previous)
            token_ends.append(end)
        elif kind == 2:
            length = ((first & 0x3F) << 8 | data[position + 1]) + 1
            length = min(length, count - len(samples))
            samples.extend([previous] * length)
            token_ends.extend([end] * length)
        else:
            previous = data[position + 2] << 8 | data[position + 1]
            samples.append(previous)
            token_ends.append(end)
        position = end
    return samples, token_ends, issues


def encode_samples(samples, runs=True):
    """Simple encoder: runs of equal samples, then the shortest delta, else a literal."""
    out = bytearray()
    previous = 0
    index = 0
    while index < len(samples):
        value = samples[index] & 0xFFFF
        if runs and value == previous:
            length = 1
            while (index + length < len(samples) and length < 0x4000
                   and samples[index + length] & 0xFFFF == previous):
                length += 1
            out += bytes((0x80 | (length - 1) >> 8, (length - 1) & 0xFF))
            index += length
            continue
        step = sign_extend(value - previous, 16)
        if -32 <= step < 32:
            out.append(step & 0x3F)
        elif -8192 <= step < 8192:
            out += bytes((0x40 | (step >> 8) & 0x3F, step & 0xFF))
        else:
            out += bytes((0xC0, value & 0xFF, value >> 8))
        previous = value
        index += 1
    return bytes(out)


# PLAYBACK

@dataclass
class Pass:
    entry_index: int
    entry: Entry
    repeat_index: int
    samples: list
    group_bytes: list
    issues: list

    @property
    def held(self):
        return self.entry.trigger_wait and self.repeat_index == 0

    def words(self):
        result = []
        for k in range(0, len(self.samples), 4):
            value = 0
            for i, sample in enumerate(self.samples[k:k + 4]):
                value |= (sample & 0xFFFF) << (16 * i)
            result.append(value)
        return result


@dataclass
class SampleWord:
    data: int
    marker: int = 0
    first: bool = False
    last: bool = False
    hold: bool = False
    coded: bool = False
    pass_number: int = 0
    offset: int = 0


@dataclass
class Playback:
    passes: list = field(default_factory=list)
    complete: bool = True

    def words(self):
        result = []
        for number, item in enumerate(self.passes):
            for offset, data in enumerate(item.words()):
                word = SampleWord(data=data, coded=item.entry.coded,
                                  pass_number=number, offset=offset)
                if offset == 0:
                    word.marker = item.entry.markers
                    word.hold = item.held
                result.append(word)
        if result:
            result[0].first = True
            if self.complete:
                result[-1].last = True
        return result

    def issues(self):
        found = []
        for item in self.passes:
            for text in item.issues:
                found.append((item.entry_index, text))
        return found

    def group_bytes(self):
        return [b for item in self.passes for b in item.group_bytes]


def entry_issues(entry):
    issues = []
    if entry.lines < 2:
        issues.append("line count below 2")
    if entry.lines > LINES:
        issues.append("line count above 512")
    if entry.coded and entry.blocks < 2:
        issues.append("coded sample blocks below 2")
    return issues


# RATE

def full_rate_deficits(group_bytes):
    """Largest excess of bytes over 16 per group, over runs that end at each group."""
    deficits = []
    deficit = 0
    for count in group_bytes:
        deficit = max(deficit, 0) + count - BYTES_PER_GROUP
        deficits.append(deficit)
    return deficits


def meets_bound(group_bytes, lookahead=LOOKAHEAD_BYTES):
    return all(d <= lookahead for d in full_rate_deficits(group_bytes))


def group_times(group_bytes, holds=(), lookahead=LOOKAHEAD_BYTES):
    """clk_h cycle of each 8-sample group, 0 for the first group after the start hold.

    The store delivers 16 bytes per clk_h into a buffer that runs at most
    lookahead bytes ahead of the group being formed. The buffer is full at the
    start and again at every held group, and the time of a held group is its
    own (it restarts at 0 there, counted from the release).
    """
    holds = set(holds)
    times = []
    consumed = 0
    available = 0
    time = 0
    for index, count in enumerate(group_bytes):
        need = consumed + count
        if index == 0 or index in holds:
            time = 0
            available = consumed + lookahead + BYTES_PER_GROUP
        # Padding lines can make one group need more than the buffer holds;
        # they stream through it, so the cap only limits running ahead.
        while need > available:
            time += 1
            available += BYTES_PER_GROUP
        times.append(time)
        consumed = need
        time += 1
        available = min(available + BYTES_PER_GROUP,
                        consumed + lookahead + BYTES_PER_GROUP)
    return times


def late_words(group_bytes, holds=(), lookahead=LOOKAHEAD_BYTES):
    """Word indices that leave late, and the clk_smp cycles without a word that this costs."""
    holds = set(holds)
    times = group_times(group_bytes, holds, lookahead)
    late = []
    gaps = 0
    base = 0
    delay = 0
    for index, time in enumerate(times):
        if index == 0 or index in holds:
            gaps += 2 * delay
            base = index
        delay = time - (index - base)
        if delay > 0:
            late.extend((2 * index, 2 * index + 1))
    gaps += 2 * delay
    return late, gaps


# MODEL

class WpeModel:
    def __init__(self):
        self.store = [[None] * BANKS for _ in range(LINES)]
        self.links = [None] * ENTRIES
        self.reset()

    def reset(self):
        self.start_entry = 0
        self.playing = False
        self.status_flags = 0
        self.entry = 0
        self.starts = []

    def soft_reset(self):
        self.playing = False
        self.status_flags = 0
        self.entry = 0

    def forget_lines(self, lines):
        for line in lines:
            self.store[line % LINES] = [None] * BANKS

    # Fill port

    def packet(self, packet_type, words):
        header = words[0]
        payload = words[1:]
        if packet_type == PACKET_SEGMENT:
            start = header & 0x1FF
            for k, word in enumerate(payload):
                self.store[(start + k // BANKS) % LINES][k % BANKS] = word & 0xFFFF_FFFF
            return []
        if packet_type == PACKET_LINK:
            first = header & 0xFF
            for j in range(len(payload) // 2):
                self.links[(first + j) % ENTRIES] = (payload[2 * j] & 0xFFFF_FFFF,
                                                     payload[2 * j + 1] & 0xFFFF_FFFF)
            return []
        if packet_type == PACKET_REGISTER:
            first = header & 0xFF
            for j, word in enumerate(payload):
                self.write_register(first + j, word)
            return []
        return self.readback(header)

    def write_register(self, address, value):
        if address == REG_CONTROL:
            if value & CONTROL_SOFT_RESET:
                self.soft_reset()
            elif value & CONTROL_START and not self.playing:
                self.playing = True
                self.entry = self.start_entry
                self.starts.append(self.start_entry)
        elif address == REG_START_ENTRY:
            self.start_entry = value & 0xFF

    def register(self, address):
        if address == REG_START_ENTRY:
            return self.start_entry
        if address == REG_STATUS:
            return self.status()
        if address == REG_ID:
            return ID_VALUE
        return 0

    def status(self):
        value = self.status_flags | (self.entry & 0xFF) << STATUS_ENTRY_SHIFT
        if self.playing:
            value |= STATUS_PLAYING
        return value

    def readback(self, header):
        space = header >> 30 & 3
        if space == SPACE_REGISTER:
            return [self.register(header & 0xFF)]
        if space == SPACE_LINK:
            low, high = self.links[header & 0xFF]
            return [low, high]
        if space == SPACE_STORE:
            word = self.store[header >> 3 & 0x1FF][header & 7]
            if word is None:
                raise ValueError("readback of an unwritten store word")
            return [word]
        return [0]

    # Tables

    def entry_at(self, index):
        words = self.links[index & 0xFF]
        if words is None:
            raise ValueError(f"entry {index} was never written")
        return Entry.from_words(*words)

    def segment_bytes(self, entry):
        data = bytearray()
        for line in entry.line_numbers():
            for bank in range(BANKS):
                word = self.store[line][bank]
                if word is None:
                    raise ValueError(f"line {line} bank {bank} was never written")
                data += word.to_bytes(4, "little")
        return bytes(data)

    # Playback

    def play_pass(self, index, entry, repeat_index):
        issues = entry_issues(entry)
        lines = max(0, min(entry.lines, LINES))
        probe = Entry(**{**entry.__dict__, "lines": lines})
        data = self.segment_bytes(probe)
        if entry.coded:
            samples, ends, found = decode_tokens(data, 16 * entry.blocks)
            issues += found
            groups = []
            consumed = 0
            for g in range(len(samples) // GROUP_SAMPLES):
                end = ends[GROUP_SAMPLES * g + GROUP_SAMPLES - 1]
                groups.append(end - consumed)
                consumed = end
            if groups:
                groups[-1] += len(data) - consumed
        else:
            samples = [int.from_bytes(data[2 * j:2 * j + 2], "little")
                       for j in range(len(data) // 2)]
            groups = [BYTES_PER_GROUP] * (len(samples) // GROUP_SAMPLES)
        return Pass(index, entry, repeat_index, samples, groups, issues)

    def playback(self, start_entry=None, max_passes=10_000):
        """Passes from start_entry through the stop bit, or max_passes of an endless playback."""
        index = self.start_entry if start_entry is None else start_entry
        result = Playback()
        while True:
            entry = self.entry_at(index)
            for repeat_index in range(entry.repeat + 1):
                if len(result.passes) >= max_passes:
                    result.complete = False
                    return result
                result.passes.append(self.play_pass(index, entry, repeat_index))
            if entry.stop:
                return result
            index = entry.next

    def finish(self):
        self.playing = False

    def check_entries(self, indices):
        """Rule breaks of the given entries, as (entry, text) pairs."""
        found = []
        for index in indices:
            entry = self.entry_at(index)
            item = self.play_pass(index, entry, 0)
            found += [(index, text) for text in item.issues]
        return found

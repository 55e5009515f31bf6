import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wpe_model as wm  # noqa: E402
import gen_cases  # noqa: E402


def load_segment(model, start, data):
    words = [int.from_bytes(data[k:k + 4], "little") for k in range(0, len(data), 4)]
    model.packet(wm.PACKET_SEGMENT, [start] + words)


def pad(data, lines):
    return data + bytes(lines * wm.LINE_BYTES - len(data))


def test_entry_fields_round_trip():
    entry = wm.Entry(start=0x1FF, lines=512, next=0xAB, markers=0xC, trigger_wait=True,
                     blocks=0xFFFFF, repeat=0x3FF, coded=True, stop=True)
    assert wm.Entry.from_words(*entry.words()) == entry
    low, high = wm.Entry(lines=2, next=1, markers=1).words()
    assert low == 2 << 9 | 1 << 19 | 1 << 27
    assert high == 0


def test_every_token_kind():
    data = bytes((0x05,               # delta +5
                  0x3F,               # delta -1
                  0x7F, 0xFE,         # wide delta -2
                  0x80, 0x02,         # run of 3
                  0xC0, 0x34, 0x12,   # literal 0x1234
                  0x41, 0x00))        # wide delta +256
    samples, _, issues = wm.decode_tokens(data, 8)
    assert issues == []
    assert samples == [5, 4, 2, 2, 2, 2, 0x1234, 0x1334]


def test_run_is_cut_at_the_count_and_sums_wrap():
    samples, _, issues = wm.decode_tokens(bytes((0xC0, 0xFF, 0xFF, 0x02, 0xBF, 0xFF)), 16)
    assert issues == []
    assert samples == [0xFFFF, 0x0001] + [0x0001] * 14


def test_previous_sample_is_zero_at_every_pass():
    model = wm.WpeModel()
    load_segment(model, 0, pad(bytes([0x01] * 16), 2))
    model.packet(wm.PACKET_LINK, [0] + list(wm.Entry(start=0, lines=2, coded=True, blocks=1,
                                                    repeat=1, stop=True).words()))
    playback = model.playback(0)
    assert [p.samples for p in playback.passes] == [list(range(1, 17))] * 2


def test_markers_and_holds_on_first_words():
    model = wm.WpeModel()
    load_segment(model, 10, bytes(range(64)))
    model.packet(wm.PACKET_LINK, [3] + list(wm.Entry(start=10, lines=2, markers=0x9,
                                                    trigger_wait=True, repeat=1,
                                                    stop=True).words()))
    words = model.playback(3).words()
    assert len(words) == 16
    assert [w.marker for w in words] == [9] + [0] * 7 + [9] + [0] * 7
    assert [w.hold for w in words] == [True] + [False] * 15
    assert words[0].data == 0x0706_0504_0302_0100


def test_segment_packet_wraps_and_reads_back():
    model = wm.WpeModel()
    words = list(range(100, 116))
    model.packet(wm.PACKET_SEGMENT, [511] + words)
    assert model.store[511][7] == 107
    assert model.store[0][0] == 108
    assert model.packet(wm.PACKET_READBACK, [2 << 30 | 0 << 3 | 1]) == [109]
    assert model.packet(wm.PACKET_READBACK, [3 << 30]) == [0]
    assert model.packet(wm.PACKET_READBACK, [wm.REG_ID]) == [wm.ID_VALUE]


def test_link_packet_drops_an_unpaired_word():
    model = wm.WpeModel()
    model.packet(wm.PACKET_LINK, [255, 1, 2, 3, 4, 5])
    assert model.links[255] == (1, 2)
    assert model.links[0] == (3, 4)
    assert model.links[1] is None


def test_start_and_soft_reset_in_one_word():
    model = wm.WpeModel()
    model.packet(wm.PACKET_REGISTER, [wm.REG_CONTROL, 3])
    assert not model.playing
    model.packet(wm.PACKET_REGISTER, [wm.REG_START_ENTRY, 0x1FE, wm.CONTROL_START])
    assert not model.playing
    model.packet(wm.PACKET_REGISTER, [wm.REG_CONTROL, wm.CONTROL_START])
    assert model.playing
    assert model.start_entry == 0xFE


def test_length_rules_are_flagged():
    model = wm.WpeModel()
    load_segment(model, 0, pad(bytes([0x01] * 40), 4))
    entries = {
        0: wm.Entry(start=0, lines=1, stop=True),
        1: wm.Entry(start=0, lines=2, coded=True, blocks=1, stop=True),
        2: wm.Entry(start=0, lines=2, coded=True, blocks=8, stop=True),
        3: wm.Entry(start=0, lines=2, coded=True, blocks=2, stop=True),
    }
    for index, entry in entries.items():
        model.packet(wm.PACKET_LINK, [index] + list(entry.words()))
    found = dict(model.check_entries(entries))
    assert found[0] == "line count below 2"
    assert found[1] == "coded sample blocks below 2"
    assert found[2] == "tokens end before the sample count"
    assert 3 not in found

    load_segment(model, 8, pad(bytes([0x01] * 63) + bytes((0xC0,)), 2))
    model.packet(wm.PACKET_LINK, [4] + list(wm.Entry(start=8, lines=2, coded=True, blocks=4,
                                                    stop=True).words()))
    assert model.check_entries([4]) == [(4, "token runs past the last line")]


def test_rate_model_at_and_beyond_the_bound():
    at_bound = [24] * 8 + [8] * 8
    assert max(wm.full_rate_deficits(at_bound)) == wm.LOOKAHEAD_BYTES
    assert wm.late_words(at_bound * 4) == ([], 0)

    beyond = [24] * 9 + [8] * 9
    late, gaps = wm.late_words(beyond)
    assert late[0] == 16 and gaps == 2
    assert wm.group_times(beyond)[8] == 9

    padded = [16] * 4 + [16 + 5 * wm.LINE_BYTES] + [16] * 4
    late, gaps = wm.late_words(padded)
    assert late[0] == 8 and gaps == 2 * 6


def test_rate_model_matches_the_bound():
    rng = random.Random(7)
    for _ in range(3000):
        groups = [rng.choice((8, 12, 16, 20, 24, 40, 55)) for _ in range(rng.randint(1, 30))]
        late, _ = wm.late_words(groups)
        assert wm.meets_bound(groups) == (not late)


def test_encoder_round_trip():
    rng = random.Random(3)
    samples = [rng.choice((0, 5, -5, 300, -9000, 32767, -32768)) & 0xFFFF for _ in range(400)]
    samples[100:140] = [samples[99]] * 40
    decoded, _, issues = wm.decode_tokens(wm.encode_samples(samples), len(samples))
    assert issues == [] and decoded == samples


def test_run_offsets_reach_every_offset():
    data, count = gen_cases.run_offsets(random.Random(11))
    samples, ends, issues = wm.decode_tokens(data, count)
    assert issues == [] and len(samples) == count and count % 16 == 0

    # Offset of each group-ending run from the start of the line where its group begins
    found = set()
    for group in range(1, count // 8):
        last = ends[8 * group + 7]
        if ends[8 * group - 1] == last or data[last - 2] >> 6 != 2:
            continue
        length = ((data[last - 2] & 0x3F) << 8 | data[last - 1]) + 1
        begin = ends[8 * group - 1] // wm.LINE_BYTES * wm.LINE_BYTES
        if length >= 9:
            found.add(last - 2 - begin)
    assert set(range(53)) <= found

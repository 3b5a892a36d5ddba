import filecmp
import importlib.util
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
import cmp_lane_model as model  # noqa: E402

ENTRY_262 = 0x12345678  # bucket 32, way 6


def state_with(entries, version=1):
    state = model.DictionaryState()
    state.cur = (version - 1) & 0xFF
    state.install(entries)
    return state


def dictionary_with(**placed):
    entries = [0] * model.ENTRIES
    for name, value in placed.items():
        entries[int(name[1:])] = value
    return entries


def code_of(word, entries, candidates=8, valid=True):
    first = model.bucket(word) * 8
    return model.encode_word(word, entries[first:first + 8], candidates, valid)


# BUCKET AND WORD CODES

@pytest.mark.parametrize("word, bucket", [
    (0x12345678, 32),
    (0xFFFFFFFF, 0),
    (0x000000FF, 0),
    (0x00000100, 1),
    (0x04000100, 0),
    (0x00004000, 1),
    (0x7FFFFF90, 32),
    (0x80000030, 32),
])
def test_bucket(word, bucket):
    assert model.bucket(word) == bucket


def test_word_codes():
    entries = dictionary_with(e262=ENTRY_262)
    assert code_of(0, entries) == model.WordCode(model.ZERO)
    assert code_of(ENTRY_262, entries).code == model.INDEX
    assert code_of(ENTRY_262, entries).field == 0x106
    assert code_of(0x12345683, entries).field == 0x106 | 0x0B << 9
    assert code_of(0x12345600, entries).field == 0x11106
    assert code_of(0xDEADBEEF, entries) == model.WordCode(model.RAW, 0xDEADBEEF)
    assert code_of(ENTRY_262, entries, valid=False) == model.WordCode(model.RAW, ENTRY_262)


def test_delta_range_limits():
    entries = dictionary_with(e262=0x12345680)
    assert code_of(0x123456FF, entries).field == 0xFF06
    assert code_of(0x12345600, entries).field == 0x10106
    assert code_of(0x12345701, entries).code == model.RAW

    entries = dictionary_with(e262=0x12345610)
    assert code_of(0x1234568F, entries).field == 0x106 | 0x7F << 9
    assert code_of(0x12345690, entries).code == model.RAW

    entries = dictionary_with(e262=0x123456F0)
    assert code_of(0x12345670, entries).field == 0x106 | 0x80 << 9
    assert code_of(0x1234566F, entries).code == model.RAW


def test_nearest_and_tie():
    entries = dictionary_with(e0=0x00000060)
    assert code_of(0x00000030, entries).field == 0x1A000
    assert code_of(0x00000010, entries).field == 0x2001
    assert code_of(0x0000005E, entries).field == 0x1FC00

    entries = dictionary_with(e256=0x80000030, e263=0x7FFFFF90)
    assert code_of(0x7FFFFFE0, entries).field == 0x100 | 0xB0 << 9
    assert code_of(0x7FFFFFC0, entries).field == 0x107 | 0x30 << 9


def test_wrap_and_candidates():
    far = [0x04000100 | way << 8 for way in range(7)]
    entries = dictionary_with(**{f"e{way}": far[way] for way in range(7)}, e7=0xFFFFFFF0)
    assert code_of(0x00000010, entries).field == 0x4007
    assert code_of(0xFFFFFF70, entries).field == 0x10007
    assert code_of(0x00000010, entries, candidates=7).code == model.RAW

    entries = dictionary_with(e263=0x7FFFFF90)
    assert code_of(0x7FFFFF90, entries, candidates=8).field == 0x107
    assert code_of(0x7FFFFF90, entries, candidates=6).code == model.RAW


# LINE PACKING AND RECORDS

def test_line_layout():
    state = state_with(dictionary_with(e262=ENTRY_262))
    words = [0, ENTRY_262, 0x12345683, 0xDEADBEEF] + [0] * 12
    line = model.encode_line(words, state.encode, 1, 8)
    assert line.bits == 0xE4 | 1 << 32 | 0x106 << 40 | 0x1706 << 49 | 0xDEADBEEF << 66
    assert (line.size, line.beat_count, line.info) == (98, 1, 0x62)

    line = model.encode_line([ENTRY_262] + [0] * 15, state.encode, 1, 8)
    assert line.bits == 0x1060100000001
    record = model.MetadataRecord.for_line(5, line)
    assert record.pack() == 0xC4010005
    assert model.MetadataRecord.unpack(0xC4010005) == record

    words = [0, ENTRY_262, 0x12345683, 0xDEADBEEF] * 4
    line = model.encode_line(words, state.encode, 0x5A, 8)
    assert line.bits & 0xFFFFFFFFFF == 0x5AE4E4E4E4
    assert (line.size, line.beat_count, line.info) == (272, 2, 0x510)
    assert line.beats == [line.bits & model.BEAT_MASK, line.bits >> 256]


def test_line_sizes():
    state = state_with(dictionary_with(e262=ENTRY_262))
    index, delta, raw = ENTRY_262, 0x12345683, 0xDEADBEEF

    def info(words):
        return model.encode_line(words, state.encode, 1, 8).info

    assert info([index] * 6 + [delta] * 2 + [raw] * 4 + [0] * 4) == 0x100
    assert info([index] * 8 + [delta] + [raw] * 4 + [0] * 3) == 0x501
    assert info([raw] * 13 + [delta] * 3) == 0x5FB
    assert info([raw] * 14 + [delta, index]) == 0xE00
    assert info([0] * 16) == 0x028


def test_raw_line_and_free_event():
    words = [0x1000 + position for position in range(16)]
    line = model.encode_line(words, [0] * model.ENTRIES, 0, 8, dictionary_valid=False)
    assert line.raw and line.packed_bits == 552
    assert line.bits == sum(word << (32 * position) for position, word in enumerate(words))
    assert line.beats[0] == sum(word << (32 * position) for position, word in enumerate(words[:8]))
    record = model.MetadataRecord.for_line(0x1234, line)
    assert record.pack() == 0x803001234
    assert model.FreeEvent.for_record(record).pack() == 0x100
    assert model.FreeEvent.unpack(0xFFFFFFFF_FFFFFE07) == model.FreeEvent(7, False)


# DECODING AND POISON

def random_dictionary(rng):
    entries = []
    for entry in range(model.ENTRIES):
        while True:
            value = rng.getrandbits(32)
            if rng.random() < 0.1 or model.sampler_entry(value) == entry:
                break
        entries.append(value if rng.random() > 0.05 else 0)
    return entries


def random_word(rng, entries):
    kind = rng.random()
    if kind < 0.2:
        return 0
    if kind < 0.8:
        return (rng.choice(entries) + rng.randint(-140, 140)) & model.WORD_MASK
    return rng.getrandbits(32)


def test_round_trip():
    rng = random.Random(7)
    for _ in range(20):
        state = state_with(random_dictionary(rng), rng.randrange(1, 256))
        candidates = rng.randint(6, 8)
        for _ in range(40):
            words = [random_word(rng, state.encode) for _ in range(16)]
            line = model.encode_line(words, state.encode, state.cur, candidates)
            assert line.bits >> line.size == 0
            decoded = model.decode_line(line.bits, line.beat_count, line.raw, state)
            assert not decoded.poison and decoded.words == words


def test_poison_rules():
    state = state_with(dictionary_with(e262=ENTRY_262))
    line = model.encode_line([ENTRY_262] + [0] * 15, state.encode, 1, 8)
    assert model.decode_line(line.bits, 1, False, state).words[0] == ENTRY_262

    version_bits = 0xFF << 32
    for version in (0, 2, 3, 0x81):
        bits = line.bits & ~version_bits | version << 32
        assert model.decode_line(bits, 1, False, state).poison

    plain = model.encode_line([0xDEADBEEF] + [0] * 15, state.encode, 2, 8)
    assert not model.decode_line(plain.bits, 1, False, state).poison

    assert model.decode_line(line.bits, 2, False, state).poison
    long_line = model.encode_line([0xDEADBEEF] * 7 + [0] * 9, state.encode, 1, 8)
    assert long_line.beat_count == 2
    assert model.decode_line(long_line.bits, 1, False, state).poison
    assert not model.decode_line(long_line.bits, 2, False, state).poison

    assert model.decode_line(0xFFFFFFFF | 1 << 32, 2, False, state).poison
    assert not model.decode_line(0x0FFFFFFF | 1 << 32, 2, False, state).poison
    assert model.decode_line(123, 1, True, state).poison
    assert not model.decode_line(123, 2, True, state).poison
    assert model.decode_line(line.bits, 1, False, state, cut=True).poison


def test_slots_across_installs():
    lane = model.CompressionLane(8)
    lane.sampler.values = dictionary_with(e262=ENTRY_262)
    assert lane.install() == 1
    first = lane.encode([ENTRY_262] + [0] * 15)

    lane.sampler.values = dictionary_with(e262=0x12345600)
    assert lane.install() == 2
    assert lane.dictionary.slot_valid == [True, True]
    assert lane.dictionary.encode == lane.dictionary.decode[0]
    assert lane.read_line(first.bits, 1, False).words[0] == ENTRY_262

    assert lane.install() == 3
    assert lane.read_line(first.bits, 1, False).poison

    lane.dictionary.cur = 255
    assert lane.install() == 0
    assert lane.dictionary.slot_version[0] == 0 and lane.dictionary.encode_valid


# TRACKER

def test_tracker_counts_and_errors():
    tracker = model.Tracker()
    compressed = model.MetadataRecord(1, 3, False, False, 98)
    raw = model.MetadataRecord(2, 3, True, True, 512)
    tracker.step(3, record=compressed)
    tracker.step(3, record=raw)
    assert tracker.live == [0, 1]

    assert tracker.step(3, free=model.FreeEvent(3, True))
    assert tracker.step(3, free=model.FreeEvent(4, True))
    assert (tracker.live, tracker.free_errors) == ([0, 1], 0)

    assert not tracker.step(3, free=model.FreeEvent(2, False))
    assert not tracker.step(3, free=model.FreeEvent(1, False))
    assert not tracker.step(3, free=model.FreeEvent(5, False))
    assert (tracker.live, tracker.free_errors) == ([0, 1], 3)

    assert tracker.step(3, free=model.FreeEvent(3, False))
    assert (tracker.live, tracker.free_errors) == ([0, 0], 3)

    assert not tracker.step(3, free=model.FreeEvent(3, False), clear_errors=True)
    assert tracker.free_errors == 1


def test_tracker_same_cycle():
    tracker = model.Tracker()
    record = model.MetadataRecord(1, 0, False, False, 98)
    assert tracker.step(0, record=record, free=model.FreeEvent(0, False))
    assert (tracker.live, tracker.free_errors) == ([0, 0], 0)

    tracker.step(0, record=record)
    tracker.step(0, record=model.MetadataRecord(1, 255, False, False, 98))
    assert tracker.step(0, record=record, free=model.FreeEvent(0, False))
    assert tracker.step(0, free=model.FreeEvent(255, False))
    assert tracker.live == [1, 0]


def test_install_waits_for_live_slot():
    lane = model.CompressionLane(8)
    _, record = lane.write_line(0, [0x1000] + [0] * 15)
    assert record.version == 0 and not record.raw
    assert lane.install() == 1
    assert not lane.install_ready and lane.install() is None
    assert lane.free(model.FreeEvent.for_record(record))
    assert lane.install() == 2


# SAMPLER

def test_sampled_word():
    words = list(range(100, 116))
    assert model.sampled_word(0, words) == 100
    assert model.sampled_word(4, words) == 101
    assert model.sampled_word(60, words) == 115
    assert model.sampled_word(64, words) == 100
    assert model.sampled_word(2052, words) == 101
    assert [model.sampled_word(number, words) for number in (1, 2, 3, 5)] == [None] * 4
    assert model.sampled_word(8, [0] * 16) is None


def test_sampler_update_rule():
    sampler = model.Sampler()
    assert sampler.values == [0] * 512 and sampler.counts == [0] * 512
    other = 0x16245678

    sampler.update(ENTRY_262)
    sampler.update(0x123456AA)
    assert (sampler.values[262], sampler.counts[262]) == (ENTRY_262, 2)
    sampler.update(other)
    sampler.update(other)
    assert (sampler.values[262], sampler.counts[262]) == (ENTRY_262, 0)
    sampler.update(other)
    assert (sampler.values[262], sampler.counts[262]) == (other, 1)

    sampler.counts[262] = 0xFFFFFFFE
    sampler.update(other)
    sampler.update(other)
    assert sampler.counts[262] == 0xFFFFFFFF

    sampler.frozen = True
    assert not sampler.update(ENTRY_262)
    sampler.frozen = False
    sampler.enabled = False
    assert not sampler.update(ENTRY_262)
    assert not model.Sampler().update(0)
    assert sampler.counts[262] == 0xFFFFFFFF

    sampler.initialize()
    assert sampler.values == [0] * 512 and sampler.counts == [0] * 512


def test_lane_sampling():
    lane = model.CompressionLane(8)
    seen = []
    for number in range(64):
        words = [position << 8 | (number + 1) for position in range(16)]
        if number % 4 == 0:
            seen.append(words[number >> 2 & 15])
        lane.write_line(number, words)
    taken = [value for value in lane.sampler.values if value]
    assert sorted(taken) == sorted(seen)


# GENERATED CASES

def test_read_candidates(tmp_path):
    top = tmp_path / "top.sv"
    top.write_text("module top #(\n  parameter int CANDIDATES = 7\n) ();\nendmodule\n")
    assert model.read_candidates(top) == 7
    top.write_text("module top ();\nendmodule\n")
    with pytest.raises(ValueError):
        model.read_candidates(top)


def test_cases_up_to_date(tmp_path):
    spec = importlib.util.spec_from_file_location("gen_cases", CASES / "gen_cases.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    generator.generate(tmp_path, model.read_candidates())
    names = ["dict_train.hex", "dict_check.hex", "dict_expect.hex", "dict_expect_info.hex", "dict_entries.hex"]
    for name in names:
        assert (CASES / name).exists(), name
        assert filecmp.cmp(CASES / name, tmp_path / name, shallow=False), name

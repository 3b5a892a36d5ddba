import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import cmp_lane_model as model  # noqa: E402

SEED = 0x434D
TRAIN_LINES = 2048
CHECK_LINES = 256
SAMPLES = TRAIN_LINES // 4
LANES = 4
GENERAL_LINES = 150
MASK = model.WORD_MASK


def fold_upper(word):
    return ((word >> 26) ^ (word >> 20) ^ (word >> 14)) & 0x3F


def entry_word(rng, bucket, way, avoid_upper=()):
    while True:
        upper = rng.getrandbits(18) << 14
        low = upper | (bucket ^ fold_upper(upper)) << 8
        if (low >> 8) & 7 != way or low >> 8 in avoid_upper or low >> 8 in (0, 0xFFFFFF):
            continue
        return low | rng.getrandbits(8)


def same_upper(rng, word):
    while True:
        other = word & ~0xFF | rng.getrandbits(8)
        if other != word:
            return other


def random_raw(rng):
    return rng.getrandbits(32) or 1


# TRAINING SAMPLES

def plan_samples(rng, candidates):
    sequences = {}
    empty_a = candidates - 3
    empty_b = candidates - 2

    # Bucket 0 around zero and 2^32
    sequences[0 * 8 + 0] = [0x00000060]
    sequences[0 * 8 + 7] = [0xFFFFFFF0]

    # Bucket 32 across 2^31
    sequences[32 * 8 + 7] = [0x7FFFFF90]
    sequences[32 * 8 + 0] = [0x80000030]

    # Way 7 and way 0 of one bucket across a carry out of bit 18
    while True:
        high = rng.getrandbits(12) << 20
        lower = high | 0x7FF << 8 | 0xA0
        upper = high | 0x800 << 8 | 0x20
        boundary = model.bucket(lower)
        if boundary not in (0, 32):
            break
    assert model.bucket(upper) == boundary
    sequences[boundary * 8 + 7] = [lower]
    sequences[boundary * 8 + 0] = [upper]
    reserved = {0, 32, boundary}

    # Update rule patterns
    pattern_names = ("count up", "count down", "count to zero", "replace", "replace after zero")
    open_entries = [entry for entry in range(model.ENTRIES)
                    if entry >> 3 not in reserved and entry & 7 < candidates]
    rng.shuffle(open_entries)
    patterns = {}
    for number, name in enumerate(pattern_names):
        entry = next(entry for entry in open_entries
                     if entry & 1 == number & 1 and entry not in sequences
                     and entry >> 3 not in {chosen >> 3 for chosen in patterns.values()})
        bucket, way = entry >> 3, entry & 7
        first = entry_word(rng, bucket, way)
        second = entry_word(rng, bucket, way, avoid_upper=(first >> 8,))
        if name == "count up":
            sequence = [first, same_upper(rng, first)]
        elif name == "count down":
            sequence = [first, first, second]
        elif name == "count to zero":
            sequence = [first, second]
        elif name == "replace":
            third = entry_word(rng, bucket, way, avoid_upper=(first >> 8, second >> 8))
            sequence = [first, second, third]
        else:
            sequence = [first, second, same_upper(rng, second)]
        sequences[entry] = sequence
        patterns[name] = entry

    # One sample each for the rest, leaving the surplus empty
    used = sum(len(sequence) for sequence in sequences.values()) + 1
    singles = [entry for entry in range(model.ENTRIES)
               if entry not in sequences and entry not in (empty_a, empty_b)]
    surplus = len(singles) - (SAMPLES - used)
    unsearched = [entry for entry in singles if entry & 7 >= candidates and entry >> 3 not in reserved]
    searched = [entry for entry in singles if entry & 7 < candidates and entry >> 3 not in reserved]
    rng.shuffle(unsearched)
    rng.shuffle(searched)
    empties = (unsearched + searched)[:surplus]
    for entry in singles:
        if entry not in empties:
            sequences[entry] = [entry_word(rng, entry >> 3, entry & 7)]

    # Sample order, keeping each sequence in order
    items = [(entry, step) for entry in sorted(sequences) for step in range(len(sequences[entry]))]
    items.append((None, 0))
    assert len(items) == SAMPLES
    slots = list(range(SAMPLES))
    rng.shuffle(slots)
    order = [None] * SAMPLES
    by_entry = {}
    for item, slot in zip(items, slots):
        by_entry.setdefault(item[0], []).append(slot)
    for entry, entry_slots in by_entry.items():
        entry_slots.sort()
        for step, slot in enumerate(entry_slots):
            order[slot] = 0 if entry is None else sequences[entry][step]

    # The zero sample must come before the first bucket 0 way 0 sample, or a
    # wrongly taken zero would not change that entry's final value.
    zero_slot = by_entry[None][0]
    first_slot = by_entry[0][0]
    if zero_slot > first_slot:
        order[zero_slot], order[first_slot] = order[first_slot], order[zero_slot]

    expected = {}
    for entry, sequence in sequences.items():
        expected[entry] = sequence[0]
    expected[patterns["replace"]] = sequences[patterns["replace"]][2]
    expected[patterns["replace after zero"]] = sequences[patterns["replace after zero"]][2]
    plan = {
        "expected": expected,
        "empties": sorted(empties) + [empty_a, empty_b],
        "empty_a": empty_a,
        "boundary": boundary,
        "patterns": patterns,
    }
    return order, plan


def training_lines(rng, samples):
    pool = [word for word in samples if word]
    lines = []
    for number in range(TRAIN_LINES):
        style = rng.choice(("zero", "sparse", "sparse", "half", "half", "dense"))
        chance = {"zero": 0.0, "sparse": 0.2, "half": 0.5, "dense": 1.0}[style]
        words = []
        for _ in range(model.WORDS_PER_LINE):
            if rng.random() >= chance:
                words.append(0)
            elif rng.random() < 0.5:
                words.append(random_raw(rng))
            else:
                words.append((rng.choice(pool) + rng.randint(-40, 40)) & MASK or 1)
        if number % 4 == 0:
            sample = samples[number >> 2]
            if sample == 0:
                words = [0] * model.WORDS_PER_LINE
            words[number >> 2 & 15] = sample
        lines.append(words)
    return lines


# CHECK WORDS

class Coder:
    def __init__(self, entries, candidates):
        self.entries = entries
        self.candidates = candidates
        self.reachable = [entry for entry in range(model.ENTRIES)
                          if entries[entry] and entry & 7 < candidates]

    def code(self, word):
        first = model.bucket(word) * model.WAYS
        return model.encode_word(word, self.entries[first:first + model.WAYS], self.candidates)

    def delta_word(self, rng, delta, exclude=()):
        entries = [entry for entry in self.reachable if entry >> 3 not in exclude]
        rng.shuffle(entries)
        for entry in entries:
            word = (self.entries[entry] + delta) & MASK
            code = self.code(word)
            if code.code == model.DELTA and code.index == entry and code.delta == delta:
                return word
        raise RuntimeError(f"no word at delta {delta}")

    def out_of_range_word(self, rng, delta, exclude=()):
        entries = [entry for entry in self.reachable if entry >> 3 not in exclude]
        rng.shuffle(entries)
        for entry in entries:
            word = (self.entries[entry] + delta) & MASK
            if model.bucket(word) == entry >> 3 and self.code(word).code == model.RAW:
                return word
        raise RuntimeError(f"no word at delta {delta} out of range")

    def other_bucket_word(self, rng, exclude=()):
        entries = [entry for entry in self.reachable if entry >> 3 not in exclude]
        rng.shuffle(entries)
        for entry in entries:
            deltas = list(range(model.DELTA_MIN, model.DELTA_MAX + 1))
            rng.shuffle(deltas)
            for delta in deltas:
                word = (self.entries[entry] + delta) & MASK
                if model.bucket(word) != entry >> 3 and word and self.code(word).code == model.RAW:
                    return word
        raise RuntimeError("no word near an entry of another bucket")

    def raw_word(self, rng):
        while True:
            word = random_raw(rng)
            if self.code(word).code == model.RAW:
                return word

    def index_word(self, rng):
        return self.entries[rng.choice(self.reachable)]

    def filler_word(self, rng, weights):
        kind = rng.choices(("zero", "index", "delta", "raw"), weights)[0]
        if kind == "zero":
            return 0
        if kind == "index":
            return self.index_word(rng)
        if kind == "delta":
            return (self.index_word(rng) + rng.choice((-1, 1)) * rng.randint(1, 128)) & MASK
        return self.raw_word(rng)


def fixed_cases(plan, candidates):
    empty_a = plan["empty_a"]
    boundary = plan["boundary"]
    wide = candidates == 8
    middle = plan["expected"][boundary * 8 + 7] + 64
    cases = [
        ("tie, way 0 below the zero entry", 0x00000030, model.DELTA, 0, -48),
        ("tie, two zero entries", 0x00000010, model.DELTA, empty_a, 16),
        ("zero entry", 0x00000005, model.DELTA, empty_a, 5),
        ("wrap below 2^32" + (", tie with way 7" if wide else ""), 0xFFFFFFF8, model.DELTA, empty_a, -8),
        ("wrap across 2^31" + (", tie with way 7" if wide else ""), 0x7FFFFFE0, model.DELTA, 32 * 8, -80),
        ("wrap across 2^31, nearest", 0x7FFFFFF0, model.DELTA, 32 * 8, -64),
        ("delta +127 in bucket 32", 0x800000AF, model.DELTA, 32 * 8, 127),
        ("carry out of bit 18" + (", tie with way 7" if wide else ""), middle,
         model.DELTA, boundary * 8, -64),
    ]
    if wide:
        cases += [
            ("way 7 below 2^32", 0xFFFFFF80, model.DELTA, 7, -112),
            ("way 7 past the zero entry range", 0xFFFFFF7F, model.DELTA, 7, -113),
            ("way 7 at -128", 0x7FFFFF10, model.DELTA, 32 * 8 + 7, -128),
        ]
    else:
        cases += [
            ("zero entry at -128 through 2^32", 0xFFFFFF80, model.DELTA, empty_a, -128),
            ("zero entry at -129", 0xFFFFFF7F, model.RAW, None, None),
            ("way 7 not searched", 0x7FFFFF90, model.RAW, None, None),
        ]
    return cases


def check_fixed(coder, cases):
    for name, word, code, entry, delta in cases:
        result = coder.code(word)
        assert result.code == code, (name, hex(word), result)
        if code == model.DELTA:
            assert (result.index, result.delta) == (entry, delta), (name, hex(word), result)


def lane_specials(rng, coder, plan, candidates):
    exclude = {0, 32, plan["boundary"]}
    words = []
    for delta in (-128, -1, 1, 127):
        words.append(coder.delta_word(rng, delta, exclude))
    for delta in (128, -129):
        words.append(coder.out_of_range_word(rng, delta, exclude))
    for _ in range(2):
        words.append(coder.other_bucket_word(rng, exclude))
    if candidates < 8:
        unsearched = [entry for entry in range(model.ENTRIES)
                      if entry & 7 >= candidates and coder.entries[entry]]
        for entry in sorted(rng.sample(unsearched, 2)):
            word = coder.entries[entry]
            assert coder.code(word).code == model.RAW
            words.append(word)
    words += [case[1] for case in fixed_cases(plan, candidates)]
    return words


# CHECK LINES

def composition(size):
    fields = size - model.HEADER_BITS
    for raw in range(16, -1, -1):
        for delta in range(16 - raw, -1, -1):
            rest = fields - 32 * raw - 17 * delta
            if rest >= 0 and rest % 9 == 0 and raw + delta + rest // 9 <= 16:
                return raw, delta, rest // 9
    raise ValueError(f"no line of {size} bits")


def sized_line(rng, coder, size):
    raw, delta, index = composition(size)
    words = [coder.raw_word(rng) for _ in range(raw)]
    words += [coder.delta_word(rng, rng.choice((-1, 1)) * rng.randint(1, 100)) for _ in range(delta)]
    words += [coder.index_word(rng) for _ in range(index)]
    words += [0] * (16 - len(words))
    rng.shuffle(words)
    return words


def check_lines(rng, coder, plan, candidates):
    general = []
    lanes = []
    for _ in range(LANES):
        items = [coder.entries[entry] for entry in coder.reachable]
        items += lane_specials(rng, coder, plan, candidates)
        items += [coder.filler_word(rng, (6, 0, 2, 2)) for _ in range(4 * GENERAL_LINES - len(items))]
        rng.shuffle(items)
        lanes.append(items)
    for number in range(GENERAL_LINES):
        words = [0] * model.WORDS_PER_LINE
        for position in range(model.WORDS_PER_LINE):
            beat, lane = divmod(position, LANES)
            words[position] = lanes[lane][LANES * number + beat]
        general.append(words)

    special = [[0] * 16, [0] * 16]
    for size in (256, 256, 257, 257, 507, 507, 514, 514):
        special.append(sized_line(rng, coder, size))
    special.append([coder.raw_word(rng) for _ in range(16)])

    filler = []
    while len(general) + len(special) + len(filler) < CHECK_LINES:
        style = len(filler) % 8
        if style < 4:
            words = [coder.filler_word(rng, (3, 3, 4, 2)) for _ in range(16)]
        elif style < 6:
            raw = rng.randint(12, 16)
            words = [coder.raw_word(rng) for _ in range(raw)]
            words += [coder.filler_word(rng, (1, 2, 2, 0)) for _ in range(16 - raw)]
            rng.shuffle(words)
        elif style == 6:
            words = [0] * 16
            for position in rng.sample(range(16), rng.randint(1, 3)):
                words[position] = coder.filler_word(rng, (0, 1, 1, 1))
        else:
            words = [coder.filler_word(rng, (0, 0, 1, 3)) for _ in range(16)]
        filler.append(words)

    lines = general + special + filler
    rng.shuffle(lines)
    return lines


def check_coverage(lane, lines, encoded, plan, candidates):
    coder = Coder(lane.dictionary.encode, candidates)
    reachable = set(coder.reachable)
    fixed = {case[1] for case in fixed_cases(plan, candidates)}
    hits = [set() for _ in range(LANES)]
    deltas = [set() for _ in range(LANES)]
    fixed_seen = [set() for _ in range(LANES)]
    for words, line in zip(lines, encoded):
        decoded = model.decode_line(line.bits, line.beat_count, line.raw, lane.dictionary)
        assert not decoded.poison and decoded.words == words
        if line.raw:
            continue
        for position, word_code in enumerate(line.codes):
            if word_code.code == model.INDEX:
                hits[position % LANES].add(word_code.index)
            if word_code.code == model.DELTA:
                deltas[position % LANES].add(word_code.delta)
            if words[position] in fixed:
                fixed_seen[position % LANES].add(words[position])
    for lane_number in range(LANES):
        assert hits[lane_number] == reachable, lane_number
        assert {-128, -1, 1, 127} <= deltas[lane_number], lane_number
        assert fixed_seen[lane_number] == fixed, lane_number

    sizes = {line.packed_bits for line in encoded}
    assert {40, 256, 257, 507, 514, 552} <= sizes, sorted(sizes)
    assert sum(line.raw for line in encoded) >= 8
    assert sum(not line.two_beats for line in encoded) >= 20
    return len(reachable)


# OUTPUT

def write_hex(path, values, digits, candidates):
    with open(path, "w") as handle:
        handle.write(f"// generated by gen_cases.py (seed {SEED:#x}, CANDIDATES {candidates}), do not edit\n")
        if candidates < model.WAYS:
            handle.write(f"// ways {candidates} to 7 are not searched, so no check word hits them\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def generate(out_dir, candidates):
    rng = random.Random(SEED)
    samples, plan = plan_samples(rng, candidates)
    train = training_lines(rng, samples)

    lane = model.CompressionLane(candidates)
    for tag, words in enumerate(train):
        line, _ = lane.write_line(tag, words)
        decoded = lane.read_line(line.bits, line.beat_count, line.raw)
        assert not decoded.poison and decoded.words == words
    assert lane.install() == 1
    entries = lane.dictionary.encode
    assert entries == lane.dictionary.decode[1]
    for entry in range(model.ENTRIES):
        assert entries[entry] == plan["expected"].get(entry, 0), entry

    coder = Coder(entries, candidates)
    check_fixed(coder, fixed_cases(plan, candidates))
    check = check_lines(rng, coder, plan, candidates)
    encoded = [lane.write_line(TRAIN_LINES + number, words)[0] for number, words in enumerate(check)]
    reachable = check_coverage(lane, check, encoded, plan, candidates)

    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    write_hex(out_dir / "dict_train.hex", [model.plain_bits(words) for words in train], 128, candidates)
    write_hex(out_dir / "dict_check.hex", [model.plain_bits(words) for words in check], 128, candidates)
    write_hex(out_dir / "dict_expect.hex", [line.bits for line in encoded], 128, candidates)
    write_hex(out_dir / "dict_expect_info.hex", [line.info for line in encoded], 4, candidates)
    write_hex(out_dir / "dict_entries.hex", entries, 8, candidates)
    return {
        "filled": sum(1 for value in entries if value),
        "reachable": reachable,
        "empties": plan["empties"],
        "raw_lines": sum(line.raw for line in encoded),
        "two_beat_lines": sum(line.two_beats and not line.raw for line in encoded),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the dictionary test cases")
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent)
    parser.add_argument("--candidates", type=int, default=None)
    args = parser.parse_args(argv)
    candidates = args.candidates if args.candidates is not None else model.read_candidates()
    summary = generate(args.out, candidates)
    print(f"CANDIDATES {candidates}: {summary['filled']} entries filled, "
          f"{summary['reachable']} hit exactly in every lane, "
          f"{summary['raw_lines']} raw and {summary['two_beat_lines']} two-beat check lines")
    print("entries without a sample: " + " ".join(str(entry) for entry in summary["empties"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

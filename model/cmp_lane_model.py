import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

WORDS_PER_LINE = 16
WORD_MASK = 0xFFFFFFFF
BUCKETS = 64
WAYS = 8
ENTRIES = BUCKETS * WAYS
HEADER_BITS = 40
BEAT_BITS = 256
LINE_BITS = 512
BEAT_MASK = (1 << BEAT_BITS) - 1
LINE_MASK = (1 << LINE_BITS) - 1
DELTA_MIN = -128
DELTA_MAX = 127
VERSION_MASK = 0xFF
COUNT_MAX = (1 << 32) - 1

ZERO = 0
INDEX = 1
DELTA = 2
RAW = 3
FIELD_BITS = (0, 9, 17, 32)
CODE_NAMES = ("zero", "index", "delta", "raw")

TOP_SOURCE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "cmp_lane.sv"


def read_candidates(path=TOP_SOURCE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"parameter\s+int\s+CANDIDATES\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"no CANDIDATES default in {path}")
    return int(match.group(1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# WORD CODES

def bucket(word):
    return ((word >> 26) ^ (word >> 20) ^ (word >> 14) ^ (word >> 8)) & 0x3F


def sampler_entry(word):
    return bucket(word) << 3 | (word >> 8) & 7


@dataclass(frozen=True)
class WordCode:
    code: int
    field: int = 0
    way: int = None
    delta: int = None

    @property
    def bits(self):
        return FIELD_BITS[self.code]

    @property
    def index(self):
        return self.field & 0x1FF if self.code in (INDEX, DELTA) else None


def encode_word(word, row, candidates, dictionary_valid=True):
    word &= WORD_MASK
    if word == 0:
        return WordCode(ZERO)
    if not dictionary_valid:
        return WordCode(RAW, word)

    best_way = None
    best_delta = None
    for way in range(candidates):
        delta = to_signed(word - row[way], 32)
        if DELTA_MIN <= delta <= DELTA_MAX:
            if best_way is None or abs(delta) < abs(best_delta):
                best_way = way
                best_delta = delta

    if best_way is None:
        return WordCode(RAW, word)
    index = bucket(word) << 3 | best_way
    if best_delta == 0:
        return WordCode(INDEX, index, best_way, 0)
    return WordCode(DELTA, index | (best_delta & 0xFF) << 9, best_way, best_delta)


def decode_word(code, field_value, entries):
    if code == ZERO:
        return 0
    if code == RAW:
        return field_value & WORD_MASK
    entry = entries[field_value & 0x1FF]
    if code == INDEX:
        return entry
    return (entry + to_signed(field_value >> 9, 8)) & WORD_MASK


# LINE PACKING

@dataclass
class EncodedLine:
    words: list
    codes: list
    version: int
    packed_bits: int
    raw: bool
    bits: int

    @property
    def size(self):
        return LINE_BITS if self.raw else self.packed_bits

    @property
    def two_beats(self):
        return self.raw or self.packed_bits > BEAT_BITS

    @property
    def beat_count(self):
        return 2 if self.two_beats else 1

    @property
    def beats(self):
        return [self.bits >> (BEAT_BITS * beat) & BEAT_MASK for beat in range(self.beat_count)]

    @property
    def info(self):
        return self.size | self.two_beats << 10 | self.raw << 11


def plain_bits(words):
    value = 0
    for position, word in enumerate(words):
        value |= (word & WORD_MASK) << (32 * position)
    return value


def split_words(value):
    return [value >> (32 * position) & WORD_MASK for position in range(WORDS_PER_LINE)]


def pack_codes(codes, version):
    header = version & VERSION_MASK
    header <<= 32
    for position, word_code in enumerate(codes):
        header |= word_code.code << (2 * position)
    bits = header
    offset = HEADER_BITS
    for word_code in codes:
        bits |= word_code.field << offset
        offset += word_code.bits
    return bits, offset


def encode_line(words, entries, version, candidates, dictionary_valid=True):
    if len(words) != WORDS_PER_LINE:
        raise ValueError("a line holds 16 words")
    words = [word & WORD_MASK for word in words]
    codes = []
    for word in words:
        first = bucket(word) * WAYS
        codes.append(encode_word(word, entries[first:first + WAYS], candidates, dictionary_valid))

    bits, size = pack_codes(codes, version)
    raw = size > LINE_BITS
    if raw:
        bits = plain_bits(words)
    return EncodedLine(words, codes, version & VERSION_MASK, size, raw, bits)


# METADATA RECORDS AND FREE EVENTS

@dataclass(frozen=True)
class MetadataRecord:
    tag: int
    version: int
    raw: bool
    two_beats: bool
    size: int

    @classmethod
    def for_line(cls, tag, line):
        return cls(tag & 0xFFFF, line.version, line.raw, line.two_beats, line.size)

    def pack(self):
        return (self.tag & 0xFFFF | (self.version & VERSION_MASK) << 16 | int(self.raw) << 24
                | int(self.two_beats) << 25 | (self.size & 0x3FF) << 26)

    @classmethod
    def unpack(cls, value):
        return cls(value & 0xFFFF, value >> 16 & 0xFF, bool(value >> 24 & 1), bool(value >> 25 & 1),
                   value >> 26 & 0x3FF)


@dataclass(frozen=True)
class FreeEvent:
    version: int
    raw: bool

    @classmethod
    def for_record(cls, record):
        return cls(record.version, record.raw)

    def pack(self):
        return self.version & VERSION_MASK | int(self.raw) << 8

    @classmethod
    def unpack(cls, value):
        return cls(value & 0xFF, bool(value >> 8 & 1))


# DICTIONARY STATE

class DictionaryState:
    def __init__(self):
        self.reset()

    def reset(self):
        self.cur = 0
        self.slot_valid = [False, False]
        self.slot_version = [0, 0]
        self.decode = [[0] * ENTRIES, [0] * ENTRIES]
        self.encode = [0] * ENTRIES

    @property
    def encode_valid(self):
        slot = self.cur & 1
        return self.slot_valid[slot] and self.slot_version[slot] == self.cur

    @property
    def next_version(self):
        return (self.cur + 1) & VERSION_MASK

    @property
    def next_slot(self):
        return self.next_version & 1

    def slot_of(self, version):
        slot = version & 1
        if self.slot_valid[slot] and self.slot_version[slot] == version:
            return slot
        return None

    def install(self, values):
        version = self.next_version
        slot = version & 1
        self.slot_valid[slot] = False
        self.decode[slot] = [value & WORD_MASK for value in values]
        self.encode = list(self.decode[slot])
        self.cur = version
        self.slot_valid[slot] = True
        self.slot_version[slot] = version
        return version


# LINE DECODING

@dataclass
class DecodedLine:
    words: list
    poison: bool
    reason: str = ""


def decode_line(bits, beats, raw, state, cut=False):
    if cut:
        return DecodedLine(None, True, "cut by an mc_clk reset")
    bits &= LINE_MASK if beats == 2 else BEAT_MASK

    # Raw lines are always stored as two beats.
    if raw:
        if beats != 2:
            return DecodedLine(None, True, "raw line with one beat")
        return DecodedLine(split_words(bits), False)

    codes = [bits >> (2 * position) & 3 for position in range(WORDS_PER_LINE)]
    version = bits >> 32 & VERSION_MASK
    size = HEADER_BITS + sum(FIELD_BITS[code] for code in codes)
    if size > LINE_BITS:
        return DecodedLine(None, True, "header gives more than 512 bits")
    if (2 if size > BEAT_BITS else 1) != beats:
        return DecodedLine(None, True, "beat count differs from the header")

    entries = None
    if any(code in (INDEX, DELTA) for code in codes):
        slot = state.slot_of(version)
        if slot is None:
            return DecodedLine(None, True, f"version {version} is in no valid slot")
        entries = state.decode[slot]

    words = []
    offset = HEADER_BITS
    for code in codes:
        field_value = bits >> offset & ((1 << FIELD_BITS[code]) - 1)
        words.append(decode_word(code, field_value, entries))
        offset += FIELD_BITS[code]
    return DecodedLine(words, False)


# SAMPLER

def sampled_word(line_number, words):
    if line_number % 4:
        return None
    word = words[line_number >> 2 & 15] & WORD_MASK
    return word or None


class LineCounter:
    def __init__(self):
        self.count = 0

    def reset(self):
        self.count = 0

    def accept(self, words):
        word = sampled_word(self.count, words)
        self.count += 1
        return word


class Sampler:
    def __init__(self):
        self.enabled = True
        self.frozen = False
        self.initialize()

    def initialize(self):
        self.values = [0] * ENTRIES
        self.counts = [0] * ENTRIES
        self.ready = True

    def update(self, word):
        if word is None or not self.enabled or self.frozen or not self.ready:
            return False
        word &= WORD_MASK
        if word == 0:
            return False

        entry = sampler_entry(word)
        if self.counts[entry] == 0:
            self.values[entry] = word
            self.counts[entry] = 1
        elif word >> 8 == self.values[entry] >> 8:
            self.counts[entry] = min(self.counts[entry] + 1, COUNT_MAX)
        else:
            self.counts[entry] -= 1
        return True


# TRACKER

class Tracker:
    def __init__(self):
        self.live = [0, 0]
        self.free_errors = 0

    def step(self, cur, record=None, free=None, clear_errors=False):
        increment = [0, 0]
        if record is not None and not record.raw:
            increment[record.version & 1] = 1

        # The empty test sees this cycle's increment, so an increment and a
        # decrement of one count leave it unchanged even from zero.
        decrement = [0, 0]
        error = 0
        if free is not None and not free.raw:
            slot = free.version & 1
            known = free.version in (cur & VERSION_MASK, (cur - 1) & VERSION_MASK)
            if known and self.live[slot] + increment[slot] > 0:
                decrement[slot] = 1
            else:
                error = 1

        if clear_errors:
            self.free_errors = 0
        self.free_errors += error
        for slot in (0, 1):
            self.live[slot] += increment[slot] - decrement[slot]
        return not error


# LANE

class CompressionLane:
    def __init__(self, candidates):
        self.candidates = candidates
        self.dictionary = DictionaryState()
        self.sampler = Sampler()
        self.counter = LineCounter()
        self.tracker = Tracker()

    def encode(self, words):
        state = self.dictionary
        return encode_line(words, state.encode, state.cur, self.candidates, state.encode_valid)

    def write_line(self, tag, words):
        self.sampler.update(self.counter.accept(words))
        line = self.encode(words)
        record = MetadataRecord.for_line(tag, line)
        self.tracker.step(self.dictionary.cur, record=record)
        return line, record

    def free(self, event):
        return self.tracker.step(self.dictionary.cur, free=event)

    @property
    def install_ready(self):
        return self.sampler.ready and self.tracker.live[self.dictionary.next_slot] == 0

    def install(self):
        if not self.install_ready:
            return None
        return self.dictionary.install(self.sampler.values)

    def read_line(self, bits, beats, raw, cut=False):
        return decode_line(bits, beats, raw, self.dictionary, cut)


# COMMAND LINE

def read_hex(path):
    values = []
    for text in pathlib.Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_state(dictionary_path, version):
    state = DictionaryState()
    if dictionary_path:
        entries = read_hex(dictionary_path)
        if len(entries) != ENTRIES:
            raise ValueError(f"{dictionary_path} holds {len(entries)} entries, not {ENTRIES}")
        state.cur = (version - 1) & VERSION_MASK
        state.install(entries)
    return state


def main(argv=None):
    parser = argparse.ArgumentParser(description="cmp_lane reference model")
    parser.add_argument("--candidates", type=int, default=None)
    parser.add_argument("--dictionary", help="512 entries, one hex value a line")
    parser.add_argument("--version", type=lambda text: int(text, 0), default=1)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("candidates")
    encoder = commands.add_parser("encode")
    encoder.add_argument("words", nargs=WORDS_PER_LINE, help="words 0 to 15 in hex")
    decoder = commands.add_parser("decode")
    decoder.add_argument("bits", help="line bits in hex, beat 1 above beat 0")
    decoder.add_argument("--beats", type=int, choices=(1, 2), required=True)
    decoder.add_argument("--raw", action="store_true")
    args = parser.parse_args(argv)

    candidates = args.candidates if args.candidates is not None else read_candidates()
    if args.command == "candidates":
        print(candidates)
        return 0

    state = load_state(args.dictionary, args.version)
    if args.command == "encode":
        words = [int(text, 16) for text in args.words]
        line = encode_line(words, state.encode, state.cur, candidates, state.encode_valid)
        print(f"bits {line.bits:0128x}")
        print(f"codes {' '.join(CODE_NAMES[word_code.code] for word_code in line.codes)}")
        print(f"size {line.size} beats {line.beat_count} raw {int(line.raw)} info {line.info:04x}")
        return 0

    decoded = decode_line(int(args.bits, 16), args.beats, args.raw, state)
    if decoded.poison:
        print(f"poison ({decoded.reason})")
    else:
        print(" ".join(f"{word:08x}" for word in decoded.words))
    return 0


if __name__ == "__main__":
    sys.exit(main())

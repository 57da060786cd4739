#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.aec_model import Beat, Word, coded_bits, ideal_stream_bits, run_stream  # noqa: E402
from model.geometry import Geometry  # noqa: E402
from model.binarize import bin_count  # noqa: E402
from model.syntax import (CBF, COEF, CU, MVD, PRED, RAW, SLOTS, SPLIT, TERM,  # noqa: E402
                          pack_beat, pack_slot)

CASES_DIR = ROOT / "tests" / "cases"
README = "Written by tests/gen_cases.py from model/aec_model.py; regenerate with: python3 tests/gen_cases.py\n"
META_WORDS = 13


class Rng:
    """Seeded source built on random() alone, whose sequence Python keeps across versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, n):
        return int(self.source.random() * n)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, p):
        return self.source.random() < p

    def choice(self, items):
        return items[self.below(len(items))]

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.below(2)
        return value

    def geometric(self, p_stop, limit):
        n = 0
        while n < limit and not self.chance(p_stop):
            n += 1
        return n


# element constructors

def split(x, y, size, value):
    return pack_slot(SPLIT, x=x, y=y, size=size, value=value)


def cu(x, y, size, skip):
    return pack_slot(CU, x=x, y=y, size=size, skip=skip)


def pred(value):
    return pack_slot(PRED, value=value)


def mvd(comp, value):
    return pack_slot(MVD, comp=comp, value=value)


def cbf(comp, value):
    return pack_slot(CBF, comp=comp, value=value)


def coef(cls, level):
    return pack_slot(COEF, cls=cls, level=level)


def raw(count, bits):
    return pack_slot(RAW, count=count, bits=bits)


def term():
    return pack_slot(TERM)


def bad(kind, payload):
    return (kind << 28) | (payload & 0x0FFFFFFF)


# typical syntax with skewed statistics, so that the coder has something to gain

class CuWalker:
    """Positions of CUs in raster order over the patch."""

    def __init__(self, rng, geometry):
        self.rng = rng
        self.geometry = geometry
        self.x = 0
        self.y = 0
        self.row_height = 2

    def next(self):
        size = self.rng.choice([0, 0, 1, 1, 1, 2, 2, 3, 4, 5, 7])
        units = 2 << min(size, 4)
        if self.x >= self.geometry.width:
            self.x = 0
            self.y = (self.y + self.row_height) % self.geometry.height
            self.row_height = 2
        x = self.x & ~(units - 1)
        y = self.y
        self.x = x + units
        self.row_height = max(self.row_height, units)
        return x, y, size


def typical_level(rng):
    if rng.chance(0.45):
        return 0
    magnitude = 1 + rng.geometric(0.45, 40)
    if rng.chance(0.01):
        magnitude = rng.between(16, 32768)
    return -magnitude if rng.chance(0.5) else magnitude


def typical_mvd(rng):
    if rng.chance(0.35):
        return 0
    magnitude = 1 + rng.geometric(0.3, 60)
    if rng.chance(0.02):
        magnitude = rng.between(64, 4096)
    if magnitude == 4096:
        return -4096
    return -magnitude if rng.chance(0.5) else magnitude


def typical_element(rng, kind, walker):
    if kind == SPLIT:
        x, y, size = walker.next()
        return split(x, y, size, int(rng.chance(0.3)))
    if kind == CU:
        x, y, size = walker.next()
        return cu(x, y, size, int(rng.chance(0.65)))
    if kind == PRED:
        return pred(rng.geometric(0.55, 7))
    if kind == MVD:
        return mvd(rng.below(2), typical_mvd(rng))
    if kind == CBF:
        comp = rng.below(4)
        return cbf(comp, int(rng.chance(0.8 if comp == 0 else 0.3)))
    if kind == COEF:
        return coef(rng.choice([0, 0, 1, 1, 2, 3, 4, 5, 8, 13, 21, 31]), typical_level(rng))
    if kind == RAW:
        return raw(rng.below(16), rng.bits(16))
    return term()


MIXED_KINDS = [SPLIT, CU, CU, PRED, MVD, MVD, CBF, COEF, COEF, COEF, COEF, RAW, TERM]


def typical_beat(rng, walker, slots=SLOTS):
    return [typical_element(rng, rng.choice(MIXED_KINDS), walker) for _ in range(slots)]


def beat(tag, slots, first=False, last=False):
    return Beat(tag, int(first), int(last), pack_beat(slots))


def single_beat_patch(tag, slots):
    return beat(tag, slots, first=True, last=True)


def patch_beats(tag, beat_slots):
    count = len(beat_slots)
    return [beat(tag, slots, first=i == 0, last=i == count - 1) for i, slots in enumerate(beat_slots)]


# cases

def case_workload():
    rng = Rng(101)
    geometry = Geometry(1920, 64, 1)
    tags = [0x10, 0x11, 0x12, 0x13]
    patches = []
    walkers = []
    for _tag in tags:
        walker = CuWalker(rng, geometry)
        walkers.append(walker)
        beats = []
        bins = 0
        while bins < 3000:
            slots = typical_beat(rng, walker)
            count = sum(bin_count(word) for word in slots)
            assert count >= 8
            beats.append(slots)
            bins += count
        patches.append(beats)

    # equal beat counts keep the interleave A, B, C, D to the end
    length = max(len(beats) for beats in patches)
    for beats, walker in zip(patches, walkers):
        while len(beats) < length:
            beats.append(typical_beat(rng, walker))

    streams = [patch_beats(tag, beats) for tag, beats in zip(tags, patches)]
    order = [stream[i] for i in range(length) for stream in streams]
    return order, geometry


def case_latency():
    rng = Rng(202)
    geometry = Geometry(64, 32, 0)
    walker = CuWalker(rng, geometry)
    kinds = [SPLIT, CU, PRED, MVD, CBF, COEF, RAW, TERM]
    beats = []
    tag = 0x20

    def element(kind):
        if kind in (SPLIT, CU):
            x = rng.between(1, geometry.width - 1)
            y = rng.between(1, geometry.height - 1)
            value = rng.below(2)
            return split(x, y, rng.below(8), value) if kind == SPLIT else cu(x, y, rng.below(8), value)
        return typical_element(rng, kind, walker)

    # one element alone, each kind on each engine
    for kind in kinds:
        for engine in range(4):
            slots = [0] * SLOTS
            slots[7 if engine == 3 else 0] = element(kind)
            beats.append(single_beat_patch(tag, slots))
            tag += 1

    # full beats of one kind
    for kind in kinds:
        beats.append(single_beat_patch(tag, [element(kind) for _ in range(SLOTS)]))
        tag += 1

    # full mixed beats, one and three beats long
    for _ in range(4):
        beats.append(single_beat_patch(tag, [element(kind) for kind in kinds]))
        tag += 1
    for _ in range(4):
        beats += patch_beats(tag, [[element(rng.choice(kinds)) for _ in range(SLOTS)] for _ in range(3)])
        tag += 1

    # RAW patches of one to four beats, a word of bits each beat
    for length in range(1, 5):
        beats += patch_beats(tag, [[raw(15, rng.bits(16)) for _ in range(SLOTS)] for _ in range(length)])
        tag += 1
    return beats, geometry


def case_random():
    rng = Rng(303)
    holes = Rng(313)
    geometry = Geometry(rng.between(8, 40), rng.between(6, 30), rng.below(2))
    kinds = [SPLIT, SPLIT, CU, CU, CU, PRED, MVD, CBF, COEF, COEF, RAW, TERM]
    patch_count = rng.between(8, 12)

    def element(kind):
        if kind in (SPLIT, CU):
            x = rng.below(min(geometry.width, 12))
            y = rng.below(min(geometry.height, 12))
            size = rng.below(8)
            value = rng.below(2)
            return split(x, y, size, value) if kind == SPLIT else cu(x, y, size, value)
        return typical_element(rng, kind, None)

    def junk(word):
        # bits that the slot layout ignores carry noise
        kind = word >> 28
        if kind == PRED:
            return word | (rng.bits(25) << 3)
        if kind == CBF:
            return word | (rng.bits(24) << 4) | (rng.bits(1) << 1)
        if kind == TERM:
            return word | rng.bits(28)
        if kind == RAW:
            return word | (rng.bits(8) << 20)
        if kind == MVD:
            return word | (rng.bits(14) << 14)
        if kind in (SPLIT, CU):
            return word | (rng.bits(3) << 25)
        if kind == COEF:
            return word | (rng.bits(7) << 21)
        return word

    pending = []
    for index in range(patch_count):
        tag = 0x40 + 3 * index
        target = rng.between(200, 500)
        beat_slots = []
        bins = 0
        while bins < target:
            slots = [0] * SLOTS
            for position in sorted(set(rng.below(SLOTS) for _ in range(rng.between(1, 8)))):
                slots[position] = junk(element(rng.choice(kinds)))
                bins += bin_count(slots[position])
            beat_slots.append(slots)
        # beats with every slot empty, first and in the middle, code no bin
        # but must still return their queue entry
        for position in range(len(beat_slots), -1, -1):
            if holes.chance(0.12 if position else 0.5):
                beat_slots.insert(position, [0] * SLOTS)
        pending.append(patch_beats(tag, beat_slots))

    # interleave with at most four patches open
    order = []
    open_streams = []
    while pending or open_streams:
        if pending and len(open_streams) < 4 and (not open_streams or rng.chance(0.3)):
            open_streams.append(pending.pop(0))
        stream = rng.choice(open_streams)
        order.append(stream.pop(0))
        if not stream:
            open_streams.remove(stream)
    return order, geometry


def case_boundary():
    rng = Rng(404)
    geometry = Geometry(64, 64, 1)
    walker = CuWalker(rng, geometry)
    long_tags = [0x01, 0x02, 0x03]
    long_beats = {tag: [typical_beat(rng, walker) for _ in range(12)] for tag in long_tags}
    long_streams = {tag: patch_beats(tag, long_beats[tag]) for tag in long_tags}
    order = [long_streams[tag].pop(0) for tag in long_tags]

    fillers = [coef(2 * i, 0) for i in range(2, 9)]
    short = []

    # bank 0, context 28 (CBF comp 0) and its pair 29, at 2 to 8 bins
    for distance in range(2, 9):
        for partner_comp in (0, 1):
            ending = [cbf(0, 1)] * 5 + [cbf(0, rng.below(2))]
            starting = fillers[:distance - 2] + [cbf(partner_comp, rng.below(2))]
            short += [ending, starting]

    # bank 1, context 128 + k (COEF bin 1) and its pair, at 4 to 8 bins
    for distance in range(4, 9):
        for partner in (0, 1):
            cls = 2 * rng.below(16)
            ending = [coef(cls, 3), coef(cls, -2), coef(cls, 1)]
            starting = fillers[:distance - 4] + [coef(cls ^ partner, rng.choice([1, -1, 2, 5]))]
            short += [ending, starting]

    # single-bin patches, alone, in a row and before a patch that reuses the context
    empties = [[], [], []]
    short = short[:4] + empties + short[4:10] + [[]] + short[10:] + [[cbf(0, 1)] * 4, [], [cbf(0, 0)], []]

    # context 29 again four patches later, with the same engine-local patch number
    short += [[cbf(1, 1)] * 6, [], [], [], [cbf(1, 0), cbf(1, 0), cbf(1, 1)]]

    tag = 0x80
    for index, slots in enumerate(short):
        padded = slots + [0] * (SLOTS - len(slots))
        order.append(single_beat_patch(tag, padded))
        tag += 1
        if index % 5 == 4:
            holder = long_tags[(index // 5) % 3]
            if len(long_streams[holder]) > 1:
                order.append(long_streams[holder].pop(0))

    for tag in long_tags:
        order += long_streams[tag]
    return order, geometry


def check_boundary(result):
    """Every short patch must share engine 3 behind the three long ones."""
    for patch in result.patches:
        assert patch.engine == 3 or patch.tag in (0x01, 0x02, 0x03), patch.tag


def case_words():
    rng = Rng(505)
    geometry = Geometry(64, 32, 0)

    def bit():
        return rng.below(2)

    def nonzero(limit):
        magnitude = rng.between(1, limit)
        return -magnitude if rng.chance(0.5) else magnitude

    # single-bin elements on eight distinct bank 0 words, none of them word 0 or 16
    def other_word(index):
        if index < 4:
            return split(0, 0, index + 1, bit())
        return [cbf(2, bit()), pred(0), coef(5, 0), coef(9, 0)][index - 4]

    def bank0():
        slots = []

        # c, x, c^1 and c, x, y, c^1
        for c_comp, x_element in ((0, split(0, 0, 1, 0)), (1, mvd(0, 0)), (0, coef(20, 0))):
            slots += [cbf(c_comp, bit()), x_element, cbf(c_comp ^ 1, bit())]
        for cls in (4, 11, 16, 31):
            slots += [coef(cls, 0), coef(22, 0), coef(cls ^ 1, 0)]
            slots += [coef(cls, 0), pred(0), coef(26, 0), coef(cls ^ 1, 0)]
        slots += [cbf(0, bit()), split(0, 0, 2, bit()), split(0, 0, 3, bit()), cbf(1, bit())]
        slots += [cbf(1, bit()), mvd(1, 0), pred(0), cbf(0, bit())]

        # word A, distance - 1 other words, then A again
        for distance in range(1, 9):
            between = [other_word(i) for i in range(distance - 1)]
            slots += [split(0, 0, 0, bit())] + between + [split(0, 0, 0, bit())]
        for distance in range(1, 9):
            between = [other_word(i) for i in range(distance - 1)]
            slots += [coef(0, 0)] + between + [coef(1, 0)]
        return slots

    def bank1():
        slots = []

        # c, x, y, c^1: bin 1 of class k, sign, bin 0 and bin 1 of class k^1
        for cls in (0, 5, 14, 27, 31):
            slots += [coef(cls, rng.choice([1, -1])), coef(cls ^ 1, nonzero(20))]

        # c, x, c^1 inside one unary tail: contexts 166, 167, 167 of a group
        for cls in (3, 12, 22, 30):
            slots += [coef(cls, rng.choice([11, -12, 13, 15]))]

        # bin 1 of class k reused at 3 to 8 bins: a magnitude a >= 2 puts a + 2 bins between uses
        for cls in (6, 17, 28):
            for magnitude in range(1, 7):
                slots += [coef(cls, magnitude), coef(cls, nonzero(3))]
        return slots

    beats = []
    tag = 0x30
    for build in (bank0, bank1, bank0, bank1):
        slots = build()
        beat_slots = [slots[i:i + SLOTS] for i in range(0, len(slots), SLOTS)]
        beat_slots[-1] += [0] * (SLOTS - len(beat_slots[-1]))
        beats += patch_beats(tag, beat_slots)
        tag += 1
    return beats, geometry


def case_errors():
    rng = Rng(606)
    geometry = Geometry(32, 16, 0)
    walker = CuWalker(rng, geometry)
    holder = 0x50
    other = 0x51
    beats = [
        beat(holder, typical_beat(rng, walker), first=True),

        # UNBOUND: a tag never bound, once with syn_last
        beat(0x5A, typical_beat(rng, walker)),
        beat(0x5B, typical_beat(rng, walker), last=True),

        # TAG_REUSE while the holder is open, once alone and once opening more beats
        beat(holder, typical_beat(rng, walker), first=True, last=True),
        beat(holder, typical_beat(rng, walker), first=True),
        beat(holder, typical_beat(rng, walker)),

        # BAD_KIND: kinds 9 to 15 among valid elements
        beat(holder, [bad(9, 0x1234567), cbf(0, 1), bad(10, 0), bad(11, 0xFFFFFFF),
                      coef(3, 2), bad(12, 5), bad(13, 0x800), bad(14, 1)]),
        beat(holder, [bad(15, 0x0ABCDEF), pred(2), 0, 0, 0, 0, 0, 0]),

        # OUTSIDE: CUs beyond the width and height write no state, so the SPLITs and CU
        # after them still see the state written before
        beat(holder, [cu(4, 4, 1, 1), cu(40, 4, 1, 0), cu(4, 16, 1, 0), split(6, 4, 1, 1),
                      split(4, 6, 2, 0), split(32, 15, 0, 1), cu(31, 500, 3, 1), cu(6, 4, 0, 1)]),
        beat(holder, typical_beat(rng, walker), last=True),

        # UNBOUND: the holder's tag once its last beat is taken
        beat(holder, typical_beat(rng, walker)),

        # a patch of bad kinds alone codes only its terminate bin
        single_beat_patch(other, [bad(9, 1), bad(15, 2), 0, 0, 0, 0, 0, 0]),
    ]
    return beats, geometry


def case_single():
    rng = Rng(707)
    geometry = Geometry(128, 64, 1)
    walker = CuWalker(rng, geometry)
    beats = []
    for index in range(24):
        count = rng.between(1, 8)
        slots = typical_beat(rng, walker, count) + [0] * (SLOTS - count)
        beats.append(single_beat_patch(0x90 + index, slots))
    return beats, geometry


def case_uneven():
    """Patch A's beats hold 64 bins and the others' 8, so a neighbor must steer by room."""
    rng = Rng(808)
    geometry = Geometry(1920, 64, 1)
    heavy = [[raw(7, rng.between(0, 255)) for _ in range(SLOTS)] for _ in range(48)]
    light = []
    for _tag in range(3):
        light.append([[cbf(rng.between(0, 2), int(rng.chance(0.2))) for _ in range(SLOTS)] for _ in range(384)])
    streams = [patch_beats(0x60, heavy)] + [patch_beats(0x61 + index, beats) for index, beats in enumerate(light)]
    length = max(len(stream) for stream in streams)
    order = [stream[i] for i in range(length) for stream in streams if i < len(stream)]
    return order, geometry


def case_queue():
    """Runs of one-bin SPLITs and CUs below the patch's first row, on all four engines.

    Every such element reads its above word, so the line buffer's port is taken by a read in
    each cycle and CU writes wait in its queue, three or four deep. Many reads then take their
    word from the second or a later queued write, newest first where several write one word.
    """
    rng = Rng(909)
    geometry = Geometry(256, 64, 1)
    tags = [0x70, 0x71, 0x72, 0x73]
    sizes = [0, 0, 0, 1, 1, 1, 2, 2, 3, 4, 6]

    def patch_elements():
        elements = []
        recent = []
        window = rng.below(28)
        while len(elements) < 8 * 40:
            if rng.chance(0.05):
                window = rng.below(28)

            # a cycle without a read now and then lets the queue drain by a word
            if rng.chance(0.08):
                elements.append(cbf(rng.below(3), rng.below(2)))
                continue

            if recent and rng.chance(0.6):
                x = rng.choice(recent) + rng.below(2)
            else:
                x = 8 * (window + rng.below(4)) + rng.below(8)
            y = rng.between(1, 24) if rng.chance(0.9) else 0
            size = rng.choice(sizes)
            if rng.chance(0.6):
                elements.append(cu(x, y, size, rng.below(2)))
                recent = (recent + [x])[-6:]
            else:
                elements.append(split(x, y, size, rng.below(2)))
        return elements

    streams = []
    for tag in tags:
        elements = patch_elements()
        streams.append(patch_beats(tag, [elements[i:i + SLOTS] for i in range(0, len(elements), SLOTS)]))
    length = max(len(stream) for stream in streams)
    order = [stream[i] for i in range(length) for stream in streams if i < len(stream)]
    return order, geometry


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "random": case_random,
    "boundary": case_boundary,
    "words": case_words,
    "errors": case_errors,
    "single": case_single,
    "uneven": case_uneven,
    "queue": case_queue,
}


# files

def read_beats(path):
    beats = []
    for line in Path(path).read_text().split():
        value = int(line, 16)
        data = value & ((1 << 256) - 1)
        beats.append(Beat(value >> 264, (value >> 261) & 1, (value >> 260) & 1, data))
    return beats


def read_words(path):
    words = []
    for line in Path(path).read_text().split():
        value = int(line, 16)
        words.append(Word(value >> 144, (value >> 141) & 1, (value >> 136) & 31, value & ((1 << 128) - 1)))
    return words


def read_meta(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def beat_line(item):
    value = (item.tag << 264) | (item.first << 261) | (item.last << 260) | item.data
    return f"{value:068x}"


def word_line(word):
    value = (word.tag << 144) | (word.last << 141) | (word.count << 136) | word.data
    return f"{value:038x}"


def meta_words(beats, geometry, result):
    words = [
        len(beats),
        len(result.words),
        len(result.patches),
        geometry.width,
        geometry.height,
        geometry.ctu,
        *result.bins_per_engine,
        result.errors,
        result.dropped,
        result.total_bins,
    ]
    assert len(words) == META_WORDS
    return words


def build_case(name):
    """Return the model's result and the text of each file of a case."""
    beats, geometry = CASES[name]()
    result = run_stream(beats, geometry)
    if name == "boundary":
        check_boundary(result)
    files = {
        "beats.hex": "".join(beat_line(item) + "\n" for item in beats),
        "words.hex": "".join(word_line(word) + "\n" for word in result.words),
        "meta.hex": "".join(f"{word:08x}\n" for word in meta_words(beats, geometry, result)),
        "README.txt": README,
    }
    return beats, geometry, result, files


def report_line(name, result):
    coded = coded_bits(result)
    ideal = ideal_stream_bits(result)
    return (f"{name:10s} patches {len(result.patches):3d}  bins {result.total_bins:6d}  "
            f"coded {coded:7d} bits  ideal {ideal:9.1f} bits  ratio {coded / ideal:.3f}")


def main():
    for name in CASES:
        _beats, _geometry, result, files = build_case(name)
        folder = CASES_DIR / name
        folder.mkdir(parents=True, exist_ok=True)
        for filename, text in files.items():
            (folder / filename).write_text(text)
        print(report_line(name, result))


if __name__ == "__main__":
    main()

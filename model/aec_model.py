"""Bit-exact reference model of the Hilltop-AEC block."""

import math
from collections import namedtuple

from . import status
from .binarize import BYPASS, REGULAR, patch_bins
from .coder import Encoder
from .context import ContextStore
from .syntax import beat_elements

NUM_ENGINES = 4
WORD_BYTES = 16

Beat = namedtuple("Beat", "tag first last data")
Word = namedtuple("Word", "tag last count data")
PatchCode = namedtuple("PatchCode", "data bins probabilities ideal_bits errors")


class LinkDeadlock(Exception):
    """A first beat waits for an engine that only a later beat can free."""


# one engine: a patch from its elements to its bytes

def encode_bins(bins):
    """Code a bin list; returns the bytes and the mixed estimate of each regular bin."""
    contexts = ContextStore()
    encoder = Encoder()
    probabilities = []
    for item in bins:
        if item.type == REGULAR:
            pm, mps, lp = contexts.probability(item.ctx)
            probabilities.append(pm)
            encoder.encode(item.value, mps, lp)
            contexts.update(item.ctx, item.value)
        elif item.type == BYPASS:
            probabilities.append(None)
            encoder.encode_bypass(item.value)
        else:
            probabilities.append(None)
            encoder.encode_terminate(item.value)
    return encoder.data(), probabilities


def ideal_bits(bins, probabilities):
    """Entropy of the regular bins under the mixed estimate, one bit per bypass bin."""
    total = 0.0
    for item, pm in zip(bins, probabilities):
        if item.type == REGULAR:
            p_one = pm / 65536
            total -= math.log2(p_one if item.value else 1 - p_one)
        elif item.type == BYPASS:
            total += 1
    return total


def encode_patch(elements, geometry):
    bins, errors = patch_bins(elements, geometry)
    data, probabilities = encode_bins(bins)
    return PatchCode(data, bins, probabilities, ideal_bits(bins, probabilities), errors)


def pack_words(tag, data):
    """128-bit output words of one patch, byte 0 in bits 7:0."""
    words = []
    for start in range(0, len(data), WORD_BYTES):
        chunk = data[start:start + WORD_BYTES]
        last = start + WORD_BYTES >= len(data)
        words.append(Word(tag, int(last), len(chunk), int.from_bytes(chunk, "little")))
    return words


# the block: binding, drops and errors

class Patch:
    def __init__(self, tag, engine, geometry):
        self.tag = tag
        self.engine = engine
        self.geometry = geometry
        self.beats = []
        self.code = None

    @property
    def elements(self):
        return [word for beat in self.beats for word in beat_elements(beat.data)]


class StreamResult:
    def __init__(self, num_engines):
        self.patches = []
        self.errors = 0
        self.dropped = 0
        self.bins_per_engine = [0] * num_engines

    @property
    def words(self):
        return [word for patch in self.patches for word in pack_words(patch.tag, patch.code.data)]

    @property
    def total_bins(self):
        return sum(self.bins_per_engine)


def run_stream(beats, geometry, enable=1, num_engines=NUM_ENGINES):
    """Beats in their order at the port, from rst_n, with one geometry throughout."""
    result = StreamResult(num_engines)
    open_patches = {}
    disabled_tags = set()
    used_tags = set()
    engine_free = [True] * num_engines
    last_bound = num_engines - 1

    for beat in beats:
        # first beat
        if beat.first:
            if beat.tag in open_patches or beat.tag in disabled_tags:
                result.errors |= status.TAG_REUSE
                result.dropped += 1
                continue
            if beat.tag in used_tags:
                raise ValueError(f"tag {beat.tag} reused: whether it is still busy depends on timing")
            used_tags.add(beat.tag)
            if not enable:
                result.errors |= status.DISABLED
                result.dropped += 1
                if not beat.last:
                    disabled_tags.add(beat.tag)
                continue
            engine = next_free_engine(engine_free, last_bound)
            if engine is None:
                raise LinkDeadlock(f"first beat of tag {beat.tag} finds every engine bound")
            engine_free[engine] = False
            last_bound = engine
            patch = Patch(beat.tag, engine, geometry)
            result.patches.append(patch)
            open_patches[beat.tag] = patch

        # beat of a bound patch
        elif beat.tag in open_patches:
            patch = open_patches[beat.tag]

        # beat of a dropped patch
        elif beat.tag in disabled_tags:
            result.dropped += 1
            if beat.last:
                disabled_tags.discard(beat.tag)
            continue

        else:
            result.errors |= status.UNBOUND
            result.dropped += 1
            continue

        patch.beats.append(beat)
        if beat.last:
            engine_free[patch.engine] = True
            del open_patches[beat.tag]

    if open_patches:
        raise ValueError(f"patches left open: {sorted(open_patches)}")

    for patch in result.patches:
        patch.code = encode_patch(patch.elements, patch.geometry)
        result.errors |= patch.code.errors
        result.bins_per_engine[patch.engine] += len(patch.code.bins)
    return result


def next_free_engine(engine_free, last_bound):
    count = len(engine_free)
    for step in range(1, count + 1):
        engine = (last_bound + step) % count
        if engine_free[engine]:
            return engine
    return None


def coded_bits(result):
    return sum(8 * len(patch.code.data) for patch in result.patches)


def ideal_stream_bits(result):
    return sum(patch.code.ideal_bits for patch in result.patches)


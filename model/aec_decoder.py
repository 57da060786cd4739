"""Decoder of one patch's bytes back to its bins and elements."""

from . import status
from .binarize import (BYPASS, COEF_UNARY_MAX, PRED_MAX, REGULAR, TERMINATE, Bin,
                       cbf_context, coef_one_context, coef_unary_context,
                       coef_zero_context, cu_context, mvd_context, pred_context,
                       split_context)
from .coder import RANGE_MIN, RANGE_START, lps_range
from .context import ContextStore
from .geometry import NeighborState, size_shift
from .syntax import (CBF, COEF, CU, MVD, PRED, RAW, SPLIT, TERM, is_valid_kind,
                     pack_slot, slot_kind, unpack_slot)


class DecodeError(Exception):
    pass


class Decoder:
    """Range and offset of the arithmetic decoder."""

    def __init__(self, data):
        self.data = data
        self.position = 0
        self.range = RANGE_START
        self.offset = self.read_bits(9)
        self.contexts = ContextStore()
        self.bins = []

    def read_bit(self):
        byte = self.position >> 3
        bit = 0
        if byte < len(self.data):
            bit = (self.data[byte] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.read_bit()
        return value

    def renormalize(self):
        while self.range < RANGE_MIN:
            self.range *= 2
            self.offset = (self.offset << 1) | self.read_bit()

    def decode(self, mps, lp):
        r_lps = lps_range(self.range, lp)
        r_mps = self.range - r_lps
        if self.offset >= r_mps:
            b = 1 - mps
            self.offset -= r_mps
            self.range = r_lps
        else:
            b = mps
            self.range = r_mps
        self.renormalize()
        return b

    def regular(self, ctx):
        _pm, mps, lp = self.contexts.probability(ctx)
        b = self.decode(mps, lp)
        self.contexts.update(ctx, b)
        self.bins.append(Bin(REGULAR, ctx, b))
        return b

    def bypass(self):
        b = self.decode(0, 256)
        self.bins.append(Bin(BYPASS, None, b))
        return b

    def bypass_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bypass()
        return value

    def exp_golomb(self, k=0):
        n = 0
        while self.bypass():
            n += 1 << k
            k += 1
        return n + self.bypass_bits(k)

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            b = 1
        else:
            b = 0
            self.renormalize()
        self.bins.append(Bin(TERMINATE, None, b))
        return b

    def check_end(self):
        """The last bit read is the stop bit; only zero padding follows it."""
        if self.position == 0 or self.position > 8 * len(self.data):
            raise DecodeError(f"stream ends at bit {self.position} of {8 * len(self.data)}")
        last = self.position - 1
        if (self.data[last >> 3] >> (7 - (last & 7))) & 1 != 1:
            raise DecodeError("stop bit is 0")
        for position in range(self.position, 8 * len(self.data)):
            if (self.data[position >> 3] >> (7 - (position & 7))) & 1:
                raise DecodeError(f"padding bit {position} is 1")
        if len(self.data) != (self.position + 7) // 8:
            raise DecodeError("bytes follow the padding")


# elements

def decode_sign(decoder, magnitude):
    return -magnitude if decoder.bypass() else magnitude


def decode_mvd(decoder, comp):
    if not decoder.regular(mvd_context(comp, 0)):
        return 0
    a = 1
    if decoder.regular(mvd_context(comp, 1)):
        a = 2 + decoder.exp_golomb()
    return decode_sign(decoder, a)


def decode_coef(decoder, cls):
    if not decoder.regular(coef_zero_context(cls)):
        return 0
    a = 1
    if decoder.regular(coef_one_context(cls)):
        r = 0
        while r < COEF_UNARY_MAX and decoder.regular(coef_unary_context(cls, r)):
            r += 1
        a = 2 + r
        if r == COEF_UNARY_MAX:
            a = 16 + decoder.exp_golomb()
    return decode_sign(decoder, a)


def decode_pred(decoder):
    value = 0
    while value < PRED_MAX and decoder.regular(pred_context(value)):
        value += 1
    return value


def decode_element(decoder, word, state):
    """Fill the coded field of a skeleton slot; returns (slot, error bits)."""
    kind = slot_kind(word)
    if not is_valid_kind(kind):
        return word, status.BAD_KIND

    kind, fields = unpack_slot(word)
    errors = 0
    if kind in (SPLIT, CU):
        x = fields["x"]
        y = fields["y"]
        if not state.inside(x, y):
            errors |= status.OUTSIDE
        left, above = state.neighbors(x, y)
        if kind == SPLIT:
            s = size_shift(fields["size"])
            fields["value"] = decoder.regular(split_context(s, left, above))
        else:
            fields["skip"] = decoder.regular(cu_context(left, above))
            state.write_cu(x, y, fields["size"], fields["skip"])
    elif kind == PRED:
        fields["value"] = decode_pred(decoder)
    elif kind == MVD:
        fields["value"] = decode_mvd(decoder, fields["comp"])
    elif kind == CBF:
        fields["value"] = decoder.regular(cbf_context(fields["comp"]))
    elif kind == COEF:
        fields["level"] = decode_coef(decoder, fields["cls"])
    elif kind == RAW:
        fields["bits"] = decoder.bypass_bits(fields["count"] + 1)
    elif kind == TERM:
        if decoder.terminate() != 0:
            raise DecodeError("TERM element decoded as end of patch")
    return pack_slot(kind, **fields), errors


def decode_patch(data, skeletons, geometry):
    """Return (elements, bins, error bits) of a patch."""
    decoder = Decoder(data)
    state = NeighborState(geometry)
    elements = []
    errors = 0
    for word in skeletons:
        element, flags = decode_element(decoder, word, state)
        elements.append(element)
        errors |= flags
    if decoder.terminate() != 1:
        raise DecodeError("no end of patch after the last element")
    decoder.check_end()
    return elements, decoder.bins, errors

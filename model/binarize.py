"""Binarization of syntax elements and context selection."""

from collections import namedtuple

from . import status
from .geometry import NeighborState, size_shift, state_size, state_skip
from .syntax import (CBF, COEF, CU, MVD, PRED, RAW, SPLIT, TERM,
                     is_valid_kind, slot_kind, unpack_slot)

REGULAR = "regular"
BYPASS = "bypass"
TERMINATE = "terminate"

Bin = namedtuple("Bin", "type ctx value")

PRED_MAX = 7
COEF_UNARY_MAX = 14


# context numbers

def split_context(s, left, above):
    smaller_left = int(left is not None and state_size(left) < s)
    smaller_above = int(above is not None and state_size(above) < s)
    return 3 * s + smaller_left + smaller_above


def cu_context(left, above):
    skip_left = int(left is not None and state_skip(left) == 1)
    skip_above = int(above is not None and state_skip(above) == 1)
    return 16 + skip_left + skip_above


def pred_context(i):
    return 20 + min(i, 3)


def mvd_context(comp, i):
    return 24 + 2 * comp + i


def cbf_context(comp):
    return 28 + min(comp, 2)


def coef_zero_context(cls):
    return 32 + cls


def coef_one_context(cls):
    return 128 + cls


def coef_unary_context(cls, i):
    return 160 + 8 * (cls >> 2) + min(i, 7)


# bin strings

def exp_golomb(n, k=0):
    bits = []
    while n >= (1 << k):
        bits.append(1)
        n -= 1 << k
        k += 1
    bits.append(0)
    for i in range(k - 1, -1, -1):
        bits.append((n >> i) & 1)
    return bits


def bypass_bins(bits):
    return [Bin(BYPASS, None, b) for b in bits]


def split_bins(fields, neighbors):
    s = size_shift(fields["size"])
    ctx = split_context(s, *neighbors)
    return [Bin(REGULAR, ctx, fields["value"])]


def cu_bins(fields, neighbors):
    return [Bin(REGULAR, cu_context(*neighbors), fields["skip"])]


def pred_bins(fields):
    value = fields["value"]
    bins = [Bin(REGULAR, pred_context(i), 1) for i in range(value)]
    if value < PRED_MAX:
        bins.append(Bin(REGULAR, pred_context(value), 0))
    return bins


def mvd_bins(fields):
    comp = fields["comp"]
    value = fields["value"]
    a = abs(value)
    bins = [Bin(REGULAR, mvd_context(comp, 0), int(a > 0))]
    if a > 0:
        bins.append(Bin(REGULAR, mvd_context(comp, 1), int(a > 1)))
        if a > 1:
            bins += bypass_bins(exp_golomb(a - 2))
        bins.append(Bin(BYPASS, None, int(value < 0)))
    return bins


def cbf_bins(fields):
    return [Bin(REGULAR, cbf_context(fields["comp"]), fields["value"])]


def coef_bins(fields):
    cls = fields["cls"]
    level = fields["level"]
    a = abs(level)
    bins = [Bin(REGULAR, coef_zero_context(cls), int(a > 0))]
    if a > 0:
        bins.append(Bin(REGULAR, coef_one_context(cls), int(a > 1)))
        if a > 1:
            r = a - 2
            ones = min(r, COEF_UNARY_MAX)
            bins += [Bin(REGULAR, coef_unary_context(cls, i), 1) for i in range(ones)]
            if r < COEF_UNARY_MAX:
                bins.append(Bin(REGULAR, coef_unary_context(cls, r), 0))
            else:
                bins += bypass_bins(exp_golomb(a - 16))
        bins.append(Bin(BYPASS, None, int(level < 0)))
    return bins


def raw_bins(fields):
    count = fields["count"]
    bits = fields["bits"]
    return bypass_bins([(bits >> i) & 1 for i in range(count, -1, -1)])


def element_bins(word, state):
    """Bins of one element and its error bits; updates the neighbor state."""
    kind = slot_kind(word)
    if not is_valid_kind(kind):
        return [], status.BAD_KIND

    kind, fields = unpack_slot(word)
    errors = 0
    if kind in (SPLIT, CU):
        x = fields["x"]
        y = fields["y"]
        if not state.inside(x, y):
            errors |= status.OUTSIDE
        neighbors = state.neighbors(x, y)
        if kind == SPLIT:
            return split_bins(fields, neighbors), errors
        bins = cu_bins(fields, neighbors)
        state.write_cu(x, y, fields["size"], fields["skip"])
        return bins, errors

    if kind == PRED:
        return pred_bins(fields), errors
    if kind == MVD:
        return mvd_bins(fields), errors
    if kind == CBF:
        return cbf_bins(fields), errors
    if kind == COEF:
        return coef_bins(fields), errors
    if kind == RAW:
        return raw_bins(fields), errors
    assert kind == TERM
    return [Bin(TERMINATE, None, 0)], errors


def patch_bins(elements, geometry):
    """Every bin of a patch, the final terminate bin included."""
    state = NeighborState(geometry)
    bins = []
    errors = 0
    for word in elements:
        element, flags = element_bins(word, state)
        bins += element
        errors |= flags
    bins.append(Bin(TERMINATE, None, 1))
    return bins, errors


def bin_count(word):
    """Bins of one element; the count does not depend on the neighbors."""
    kind = slot_kind(word)
    if kind in (SPLIT, CU):
        return 1
    bins, _ = element_bins(word, None)
    return len(bins)

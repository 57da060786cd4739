#!/usr/bin/env python3
"""Write beats and the expected bins of random patches for the front-end unit bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.binarize import BYPASS, REGULAR, TERMINATE, element_bins  # noqa: E402
from model.geometry import Geometry, NeighborState  # noqa: E402
from model.syntax import (CBF, COEF, CU, MVD, PRED, RAW, SPLIT, TERM,  # noqa: E402
                          is_valid_kind, pack_slot, slot_kind)

TYPE_CODE = {REGULAR: 0, BYPASS: 1, TERMINATE: 2}


def signed_value(rng, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    edges = [0, 1, -1, 2, -2, 3, 15, 16, 17, -15, -16, -17, low, high, low + 1, high - 1]
    pick = rng.random()
    if pick < 0.4:
        return rng.choice(edges)
    if pick < 0.8:
        return rng.randint(-40, 40)
    return rng.randint(low, high)


def position(rng, geometry, window):
    if rng.random() < 0.08:
        x = rng.randint(geometry.width, 2047) if geometry.width < 2048 else rng.randint(0, 2047)
        y = rng.randint(geometry.height, 1023) if geometry.height < 1024 else rng.randint(0, 1023)
        return (x, rng.randint(0, geometry.height - 1)) if rng.random() < 0.5 else (rng.randint(0, geometry.width - 1), y)
    x0, y0 = window
    x = min(geometry.width - 1, max(0, x0 + rng.randint(-6, 40)))
    y = min(geometry.height - 1, max(0, y0 + rng.randint(-3, 40)))
    if rng.random() < 0.15:
        x = rng.choice([0, geometry.width - 1])
    if rng.random() < 0.15:
        y = rng.choice([0, geometry.height - 1])
    return x, y


class Raster:
    """CU positions in raster order, with sizes mostly small as in typical content."""

    SIZES = [0, 0, 1, 1, 1, 2, 2, 3, 4, 5, 7]

    def __init__(self, rng, geometry):
        self.rng = rng
        self.geometry = geometry
        self.x = 0
        self.y = 0
        self.row_height = 2

    def next(self):
        size = self.rng.choice(self.SIZES)
        units = 2 << min(size, 4)
        if self.x >= self.geometry.width:
            self.x = 0
            self.y = (self.y + self.row_height) % self.geometry.height
            self.row_height = 2
        x = self.x & ~(units - 1)
        self.x = x + units
        self.row_height = max(self.row_height, units)
        return x, self.y, size


def element(rng, kinds, geometry, window, noise, raster):
    kind = rng.choice(kinds)
    if kind >= 9:
        word = (kind << 28) | rng.getrandbits(28)
        return word
    if kind in (SPLIT, CU) and raster:
        x, y, size = raster.next()
        word = pack_slot(kind, x=x, y=y, size=size, value=rng.getrandbits(1), skip=rng.getrandbits(1))
    elif kind in (SPLIT, CU):
        x, y = position(rng, geometry, window)
        size = rng.randint(0, 7)
        word = pack_slot(kind, x=x, y=y, size=size, value=rng.getrandbits(1), skip=rng.getrandbits(1))
    elif kind == PRED:
        word = pack_slot(PRED, value=rng.randint(0, 7))
    elif kind == MVD:
        word = pack_slot(MVD, comp=rng.getrandbits(1), value=signed_value(rng, 13))
    elif kind == CBF:
        word = pack_slot(CBF, comp=rng.randint(0, 3), value=rng.getrandbits(1))
    elif kind == COEF:
        word = pack_slot(COEF, cls=rng.randint(0, 31), level=signed_value(rng, 16))
    elif kind == RAW:
        word = pack_slot(RAW, count=rng.randint(0, 15), bits=rng.getrandbits(16))
    else:
        word = pack_slot(TERM)
    if noise:
        used = {SPLIT: 0x1FFFFFF, CU: 0x1FFFFFF, PRED: 0x7, MVD: 0x3FFF, CBF: 0xD,
                COEF: 0x1FFFFF, RAW: 0xFFFFF, TERM: 0}[kind]
        word |= rng.getrandbits(28) & ~used & 0x0FFFFFFF
    return word


def split_beats(rng, elements, per_beat, empty_rate):
    beats = []
    rest = list(elements)
    while True:
        count = min(len(rest), rng.randint(*per_beat))
        taken, rest = rest[:count], rest[count:]
        slots = [0] * 8
        places = sorted(rng.sample(range(8), count)) if empty_rate else list(range(count))
        for place, word in zip(places, taken):
            slots[place] = word
        for i in range(8):
            if slots[i] == 0 and rng.random() < empty_rate:
                slots[i] = rng.getrandbits(28)
        beats.append(slots)
        if not rest:
            return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patches", type=int, default=20)
    parser.add_argument("--elements", type=int, nargs=2, default=[0, 40])
    parser.add_argument("--per-beat", type=int, nargs=2, default=[0, 8])
    parser.add_argument("--kinds", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--empty", type=float, default=0.3)
    parser.add_argument("--small", action="store_true", help="small geometry, near the edges")
    parser.add_argument("--noise", action="store_true", help="random bits in ignored slot fields")
    parser.add_argument("--raster", action="store_true", help="SPLIT and CU positions in raster order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = [int(k) for k in args.kinds.split(",")]
    with open(args.out + ".beats", "w") as beats_file, \
            open(args.out + ".bins", "w") as bins_file, \
            open(args.out + ".patches", "w") as patches_file:
        for patch in range(args.patches):
            if args.small:
                geometry = Geometry(rng.randint(1, 80), rng.randint(1, 60), rng.getrandbits(1))
            else:
                geometry = Geometry(rng.choice([2048, rng.randint(1, 2048)]),
                                    rng.choice([1024, rng.randint(1, 1024)]), rng.getrandbits(1))
            window = (rng.randint(0, geometry.width - 1), rng.randint(0, geometry.height - 1))
            count = rng.randint(*args.elements)
            raster = Raster(rng, geometry) if args.raster else None
            elements = [element(rng, kinds, geometry, window, args.noise, raster) for _ in range(count)]
            tag = rng.getrandbits(8)

            beats = split_beats(rng, elements, args.per_beat, args.empty)
            for i, slots in enumerate(beats):
                data = 0
                for j, word in enumerate(slots):
                    data |= word << (32 * j)
                beats_file.write("%d %d %02x %03x %03x %d %064x\n" % (
                    patch, int(i == len(beats) - 1), tag, geometry.width,
                    geometry.height, geometry.ctu, data))

            state = NeighborState(geometry)
            bad = 0
            outside = 0
            measured = 0
            total = 0
            for word in elements:
                bins, errors = element_bins(word, state)
                if not is_valid_kind(slot_kind(word)):
                    bad += 1
                    continue
                measured += 1
                if errors:
                    outside += 1
                for k, item in enumerate(bins):
                    bins_file.write("%d %d %d %d %d\n" % (
                        patch, item.value, TYPE_CODE[item.type],
                        item.ctx if item.type == REGULAR else 0, int(k == 0)))
                    total += 1
            bins_file.write("%d 1 2 0 0\n" % patch)
            patches_file.write("%d %d %d %d %d\n" % (patch, total + 1, bad, outside, measured))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write bin streams and the expected words for the engine back-end unit bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.aec_model import encode_bins, pack_words  # noqa: E402
from model.binarize import BYPASS, REGULAR, TERMINATE, Bin  # noqa: E402
from model.coder import Encoder  # noqa: E402

KIND = {REGULAR: 0, BYPASS: 1, TERMINATE: 2}
CONTEXTS = [c for c in list(range(64)) + list(range(128, 224)) if c not in (15, 19, 31)]


class Item:
    """One bin as the front presents it, with the idle cycles before it."""

    def __init__(self, kind, value, ctx=0, nbr=0, gap=0, measure=False):
        self.kind = kind
        self.value = value
        self.ctx = ctx
        self.nbr = nbr
        self.gap = gap
        self.measure = measure

    def model_bin(self):
        return Bin(self.kind, self.ctx + self.nbr if self.kind == REGULAR else None, self.value)


def regular(rng, ctx, value=None, gap=0):
    base = max(0, ctx - rng.randint(0, 2))
    if value is None:
        value = int(rng.random() < 0.7)
    return Item(REGULAR, value, base, ctx - base, gap)


def hazard_patch(rng):
    """Context c, then fillers, then c^1 or c, at distances 1 to 8, in both banks."""
    items = []
    for bank in (0, 1):
        for distance in range(1, 9):
            for partner in (True, False):
                c = rng.choice([c for c in CONTEXTS if c >> 7 == bank])
                items.append(regular(rng, c))
                for _ in range(distance - 1):
                    pick = rng.random()
                    if pick < 0.3:
                        items.append(Item(BYPASS, rng.randint(0, 1)))
                    elif pick < 0.5:
                        items.append(regular(rng, c ^ 1))
                    else:
                        items.append(regular(rng, rng.choice(CONTEXTS)))
                items.append(regular(rng, c ^ 1 if partner else c))
                items.append(regular(rng, c))
    return items


def random_patch(rng, length, contexts):
    items = []
    for _ in range(length):
        gap = rng.choice([0] * 12 + [1, 2, 5])
        if rng.random() < 0.2:
            items.append(Item(BYPASS, rng.randint(0, 1), gap=gap))
        elif rng.random() < 0.02:
            items.append(Item(TERMINATE, 0, gap=gap))
        else:
            item = regular(rng, rng.choice(contexts), int(rng.random() < 0.85))
            item.gap = gap
            items.append(item)
    return items


def ones_patch(length):
    """Bypass ones: a long run of 0xff bytes held for a carry."""
    return [Item(BYPASS, 1) for _ in range(length)]


def straddle_patch(rng, length):
    """Bypass bins chosen to keep the interval across one half, so that the
    outstanding bits pile up, then resolved one way or the other."""
    items = []
    coder = Encoder()
    for _ in range(length):
        best = None
        for b in (0, 1):
            trial = Encoder()
            trial.__dict__.update({k: (list(v) if isinstance(v, list) else v) for k, v in coder.__dict__.items()})
            trial.encode_bypass(b)
            score = trial.outstanding
            if best is None or score > best[0]:
                best = (score, b)
        b = best[1] if rng.random() < 0.98 else rng.randint(0, 1)
        coder.encode_bypass(b)
        items.append(Item(BYPASS, b))
    return items


def skewed_patch(rng, length):
    """A few contexts driven to extreme estimates, then hit by the LPS: long
    renormalizations and carries."""
    items = []
    for i in range(length):
        ctx = rng.choice([5, 6, 200, 201])
        value = 1 if (i % 97) else 0
        if rng.random() < 0.05:
            value ^= 1
        items.append(regular(rng, ctx, value))
    return items


def close(items):
    return items + [Item(TERMINATE, 1)]


def cut_patch(name):
    """Bins of a patch that the bench cuts off with a reset, so that ones are
    left in the packer's bit buffer."""
    if name == "reset":
        return ones_patch(20)
    return []


def scenario(name, rng):
    patches = []
    if name == "hazard":
        for _ in range(6):
            patches.append(close(hazard_patch(rng)))
    elif name == "random":
        for _ in range(40):
            contexts = rng.sample(CONTEXTS, rng.randint(1, 8))
            contexts += [c ^ 1 for c in contexts[:2] if c ^ 1 in CONTEXTS]
            patches.append(close(random_patch(rng, rng.randint(0, 300), contexts)))
    elif name == "boundary":
        shared = [10, 11, 140, 141]
        for _ in range(200):
            length = rng.choice([0, 0, 1, 1, 2, 3, 4, 5, 6])
            patches.append(close([regular(rng, rng.choice(shared)) for _ in range(length)]))
    elif name == "ones":
        patches.append(close(ones_patch(3000)))
        patches.append(close(random_patch(rng, 50, [3, 4])))
        patches.append(close([Item(BYPASS, 0)] + ones_patch(700) + [Item(BYPASS, 0)] + ones_patch(300)))
        patches.append(close(ones_patch(1200)))
        patches.append(close([Item(BYPASS, rng.randint(0, 1)) for _ in range(600)]))
    elif name == "dense":
        for _ in range(8):
            patches.append(close([Item(BYPASS, rng.randint(0, 1)) for _ in range(300)]))
            patches.extend(close([]) for _ in range(rng.randint(1, 12)))
            trained = [regular(rng, 50, 1) for _ in range(150)] + [regular(rng, 50, 0) for _ in range(40)]
            patches.append(close(trained + ones_patch(400)))
    elif name == "straddle":
        for length in (40, 400, 2000):
            patches.append(close(straddle_patch(rng, length)))
            patches.append(close(random_patch(rng, 20, [7, 8])))
    elif name == "skewed":
        for _ in range(4):
            patches.append(close(skewed_patch(rng, 1500)))
    elif name == "reset":
        patches.append(close([Item(BYPASS, 0) for _ in range(12)] + random_patch(rng, 40, [9, 10])))
        patches.append(close(straddle_patch(rng, 300)))
        patches.append(close(random_patch(rng, 200, [20, 21, 150])))
    elif name == "latency":
        for _ in range(20):
            items = close(random_patch(rng, rng.randint(0, 10), [12, 13]))
            items[0].gap = 20
            for item in items:
                item.measure = rng.random() < 0.5
            patches.append(items)
    else:
        raise SystemExit(f"unknown scenario {name}")
    return patches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    bins_lines = []
    word_lines = []
    cut = cut_patch(args.name)
    patches = ([cut] if cut else []) + scenario(args.name, rng)
    for number, items in enumerate(patches):
        tag = (number * 37 + 5) & 255
        cut_off = number == 0 and bool(cut)
        if not cut_off:
            data, _ = encode_bins([item.model_bin() for item in items])
            for word in pack_words(tag, data):
                word_lines.append(f"{word.tag:02x}{word.last:01x}{word.count:02x}{word.data:032x}")
        for index, item in enumerate(items):
            fields = (item.value
                      | KIND[item.kind] << 1
                      | item.ctx << 3
                      | item.nbr << 11
                      | int(index == 0 or item.measure) << 13
                      | int(index == 0) << 14
                      | int(index == len(items) - 1 and not cut_off) << 15
                      | tag << 16
                      | (number & 3) << 24
                      | int(item.measure) << 26
                      | min(item.gap, 255) << 27)
            bins_lines.append(f"{fields:09x}")

    with open(os.path.join(args.out, "bins.hex"), "w") as handle:
        handle.write("\n".join(bins_lines) + "\n")
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        handle.write("\n".join(word_lines) + "\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(bins_lines)} {len(word_lines)} {len(cut)}\n")


if __name__ == "__main__":
    main()

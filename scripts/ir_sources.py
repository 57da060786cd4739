#!/usr/bin/env python3
"""Prints the [power] feed points for signoff/aec.toml from a DEF's M9 straps.

The chip's bumps sit on a 50 um pitch per rail, VDD and VSS interleaved 25 um apart along each row, in rows
50 um apart that alternate the order. Each bump lands on a 16 um pad, which feeds every M9 strap of its rail
under it at four points along the pad's height.
"""

import re
import sys

PITCH = 50.0
PAD = 16.0


def straps(text, net, layer):
    start = text.index("SPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    match = re.search(r"^\s*- " + net + r"\b(.*?);\s*$", section, re.M | re.S)
    if not match:
        sys.exit(f"ir_sources: no special net {net}")
    found = set()
    for width, x0, y0, x1 in re.findall(
            layer + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) ", match.group(1)):
        if x1 == "*" or x1 == x0:
            found.add(int(x0))
    return sorted(found)


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = die[2] - die[0]
    height = die[3] - die[1]
    rows = max(1, int(height // PITCH) + 1)
    first_row = (height - (rows - 1) * PITCH) / 2
    print("[power]")
    for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        xs = [x / units for x in straps(text, net, "M9")]
        points = []
        for row in range(rows):
            y = first_row + row * PITCH
            shift = offset if row % 2 == 0 else PITCH / 2 - offset
            x = PITCH / 2 + shift
            while x < width:
                under = [strap for strap in xs if abs(strap - x) <= PAD / 2]
                if not under:
                    under = [min(xs, key=lambda strap: abs(strap - x))]
                for strap in under:
                    for step in (-3, -1, 1, 3):
                        points.append(f'["M9", {strap:.2f}, {y + step * PAD / 8:.2f}]')
                x += PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main(sys.argv[1])

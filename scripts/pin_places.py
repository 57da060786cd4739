#!/usr/bin/env python3
"""Writes the signal pins of a DEF as place_pin commands, to hold a later floorplan to the same pins."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header line")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit("pin_places: FAIL no UNITS or PINS section in %s" % args.def_file)
    dbu = int(units.group(1))

    pin = re.compile(
        r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE (\w+)\s*\n"
        r"\s*\+ PORT\s*\n"
        r"\s*\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\n"
        r"\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;")
    lines = []
    for entry in section.group(2).split("\n    - ")[1:]:
        entry = "- " + entry.rstrip() + "\n"
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        match = pin.match(entry.strip())
        if not match:
            sys.exit("pin_places: FAIL cannot read the pin entry: %s" % entry.splitlines()[0])
        name, _, _, layer, x0, y0, x1, y1, x, y = match.groups()
        x0, y0, x1, y1, x, y = (int(v) for v in (x0, y0, x1, y1, x, y))
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}"
                     % (name, layer, (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu,
                        (x1 - x0) / dbu, (y1 - y0) / dbu))
    declared = int(section.group(1))
    supplies = len(re.findall(r"\+ USE (POWER|GROUND)", section.group(2)))
    if len(lines) + supplies != declared:
        sys.exit("pin_places: FAIL %d signal and %d supply pins read, the DEF declares %d"
                 % (len(lines), supplies, declared))
    print("# Signal pins of %s, written by scripts/pin_places.py; do not edit" % args.source)
    print("\n".join(lines))


if __name__ == "__main__":
    main()

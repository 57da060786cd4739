#!/usr/bin/env python3
"""Writes the mask comparison's bad inputs from a final GDS: one logic cell moved by a site, one M6 shape added."""

import argparse
import re
import sys

import klayout.db as db

SITE = 0.054
LOGIC_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL)")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP).*")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--moved", required=True, help="copy with one cell moved by a site in x")
    parser.add_argument("--added", required=True, help="copy with one shape added on M6")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"probe_masks: no cell {args.top} in {args.gds}", file=sys.stderr)
        return 1
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False

    # Lowest, then leftmost, logic cell
    candidates = [inst for inst in top.each_inst()
                  if LOGIC_CELL.fullmatch(inst.cell.name) and not PHYSICAL_CELL.fullmatch(inst.cell.name)
                  and not inst.is_regular_array()]
    if not candidates:
        print("probe_masks: no logic cell placed in the top cell", file=sys.stderr)
        return 1
    inst = min(candidates, key=lambda item: (item.dtrans.disp.y, item.dtrans.disp.x))
    before = inst.dtrans
    inst.dtrans = db.DTrans(SITE, 0) * before
    layout.write(args.moved, save)
    print(f"probe_masks: {args.moved}, {inst.cell.name} at {before.disp} moved by {SITE} um in x")
    inst.dtrans = before

    # The added shape must land where M6 is empty, or the comparison would see no difference.
    m6 = layout.layer(60, 0)
    box = db.DBox(0, 0, 2.0, 0.144).moved(top.dbbox().center()).to_itype(layout.dbu)
    while not db.Region(top.begin_shapes_rec_overlapping(m6, box)).is_empty():
        box = box.moved(0, box.height() * 2)
        if not top.bbox().contains(box.p2):
            print("probe_masks: no free spot on M6 above the die centre", file=sys.stderr)
            return 1
    top.shapes(m6).insert(box)
    layout.write(args.added, save)
    print(f"probe_masks: {args.added}, M6 box {box.to_dtype(layout.dbu)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Streams the final DEF to GDS with the kit's cell layouts merged in (KLayout)."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with its LEF views, on the kit's layer map
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that the LEF views define; the reader's via cells stay as they are
    masters = set()
    for path in args.lef:
        with open(path) as view:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", view.read(), re.M))

    # Cell layouts by name
    sources = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            sources.setdefault(cell.name, (library, cell))

    # Each cell that the DEF places takes the kit's layout in place of its LEF abstract. Memory macros
    # without a layout stay empty, as black boxes.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = cell.name
        if name not in masters:
            continue
        cell.clear()
        if name in sources:
            library, source = sources[name]
            cell.copy_tree(source)
        elif allowed and allowed.fullmatch(name):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        print(f"merge_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # GDS headers carry the date of writing, which would make every build differ.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, top {top.name}, {len(list(top.each_child_cell()))} cells,"
          f" empty: {', '.join(sorted(empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares two releases' GDS layer by layer and fails when a base or held layer differs."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp"
ROUTING = re.compile(r"[MV]\d+")


class CompareError(Exception):
    pass


def read_names(path):
    """Layer names of the kit in the file's order, as (name, purpose, layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {path}: {error}")
    entries = []
    for properties in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", properties.findtext("name") or "")
        if source and label:
            entries.append((label[1], label[2].strip(), int(source[1]), int(source[2])))
    if not entries:
        raise CompareError(f"no named layers in {path}")
    return entries


def select(entries, name):
    """Layer numbers and (layer, datatype) pairs that a name stands for: M6, M4.pin or 235/0."""
    numbers = re.fullmatch(r"(\d+)/(\d+)", name)
    if numbers:
        return set(), {(int(numbers[1]), int(numbers[2]))}
    base, _, purpose = name.partition(".")
    matches = [entry for entry in entries if entry[0].lower() == base.lower()
               and (not purpose or entry[1].lower() == purpose.lower())]
    if not matches:
        raise CompareError(f"layer {name} is not in the kit's layer properties")
    if purpose:
        return set(), {(layer, datatype) for _, _, layer, datatype in matches}
    return {layer for _, _, layer, _ in matches}, set()


def routing_from(entries, name):
    """Layer numbers of the routing stack from a metal or via upward, in the kit's order."""
    starts = [index for index, entry in enumerate(entries) if entry[0].lower() == name.lower()]
    if not starts or not ROUTING.fullmatch(entries[starts[0]][0]):
        raise CompareError(f"--base-below takes a metal or via layer of the kit, not {name}")
    stack = set()
    for entry in entries[starts[0]:]:
        if not ROUTING.fullmatch(entry[0]):
            break
        stack.add(entry[2])
    return stack


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"no cell {top_name} in {path}")
    return layout, top


def text_keys(top, index):
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def compare(args):
    entries = read_names(args.layer_properties)
    names = {}
    for name, purpose, layer, datatype in entries:
        names.setdefault((layer, datatype), f"{name} {purpose}".strip())

    # Classes: base before held, the rest free
    classes = {"base": (set(), set()), "held": (set(), set())}
    for kind, selected in (("base", args.base), ("held", args.held)):
        for name in selected:
            layers, pairs = select(entries, name)
            classes[kind][0].update(layers)
            classes[kind][1].update(pairs)
    upper_stack = routing_from(entries, args.base_below) if args.base_below else None

    def layer_class(layer, datatype):
        if upper_stack is not None and layer not in upper_stack:
            return "base"
        for kind in ("base", "held"):
            if layer in classes[kind][0] or (layer, datatype) in classes[kind][1]:
                return kind
        return "free"

    first, first_top = read_gds(args.first, args.top)
    second, second_top = read_gds(args.second, args.top)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CompareError(f"database units differ: {first.dbu} and {second.dbu} um")
    present = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.setdefault((info.layer, info.datatype), set()).add(side)
    keys = sorted(present)

    # XOR of every layer, tile by tile, so that memory stays bounded and four threads share the work
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    differences = {}
    script = []
    for number, key in enumerate(keys):
        info = db.LayerInfo(*key)
        processor.input(f"a{number}", first, first_top.cell_index(), first.layer(info))
        processor.input(f"b{number}", second, second_top.cell_index(), second.layer(info))
        differences[key] = db.Region()
        processor.output(f"x{number}", differences[key])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")
    processor.queue(";".join(script))
    try:
        processor.execute("compare masks")
    except RuntimeError as error:
        raise CompareError(f"XOR failed: {error}")

    # Table
    rows = []
    for key in keys:
        difference = differences[key]
        difference.merge()
        info = db.LayerInfo(*key)
        texts = len(text_keys(first_top, first.layer(info)) ^ text_keys(second_top, second.layer(info)))
        kind = layer_class(*key)
        differs = not difference.is_empty() or texts > 0 or len(present[key]) == 1
        verdict = "same"
        if differs:
            verdict = "FAIL" if kind != "free" else "differs"
        if len(present[key]) == 1:
            verdict += ", only in " + ("first" if 0 in present[key] else "second")
        rows.append((names.get(key, f"{key[0]}/{key[1]}"), f"{key[0]}/{key[1]}", kind,
                     f"{difference.area() * first.dbu ** 2:.6f}", str(difference.count()), str(texts), verdict))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the earlier release")
    parser.add_argument("second", help="GDS of the later release")
    parser.add_argument("top", help="top cell")
    parser.add_argument("--base", action="append", default=[], help="layer that must never differ")
    parser.add_argument("--base-below", help="every layer below this metal or via is base")
    parser.add_argument("--held", action="append", default=[], help="layer that the change must keep")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES)
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    below = [f"every layer below {args.base_below} in the kit's order"] if args.base_below else []
    lines = [f"Masks of {args.first} (first) against {args.second} (second), top cell {args.top}",
             f"Base: {', '.join(below + args.base) or 'none'}",
             f"Held: {' '.join(args.held) or 'none'}",
             "Shapes are flattened and XORed on merged polygons; texts are compared by string and position.",
             ""]
    try:
        rows = compare(args)
    except (CompareError, RuntimeError) as error:
        lines.append(f"compare masks: FAIL, {error}")
        status = 1
    else:
        header = ("layer", "GDS", "class", "area um2", "shapes", "texts", "verdict")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append("")
        differ = [row for row in rows if row[6] != "same"]
        count = "1 layer differs" if len(differ) == 1 else f"{len(differ)} layers differ"
        failed = []
        for kind in ("base", "held"):
            layers = [f"{row[0]} ({row[1]})" for row in differ if row[2] == kind]
            if layers:
                failed.append(f"{kind}: {', '.join(layers)}")
        if failed:
            lines.append(f"compare masks: FAIL, {count}, {'; '.join(failed)}")
        else:
            lines.append(f"compare masks: PASS, {count}, none base or held")
        status = 1 if failed else 0

    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(report)
    sys.stdout.write(report)
    return status


if __name__ == "__main__":
    sys.exit(main())

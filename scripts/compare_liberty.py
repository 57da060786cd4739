#!/usr/bin/env python3
"""Compares the port timing arcs of the block's Liberty view with another release's."""

import argparse
import re
import sys

# Arc kinds and the table whose first entry stands for the arc, for a rising data edge
KINDS = {
    "rising_edge": ("clock to output", "cell_rise"),
    "setup_rising": ("setup", "rise_constraint"),
    "hold_rising": ("hold", "rise_constraint"),
}

GROUPS = ("syn", "bs", "axi", "scan")

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


class LibertyError(Exception):
    pass


def tokens(path):
    """Yields (line number, token), with comments and line continuations removed."""
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    if "/*" in text:
        raise LibertyError(f"{path}: comment without its end")
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:]
            if rest.strip():
                line += rest[:len(rest) - len(rest.lstrip())].count("\n")
                raise LibertyError(f"{path}:{line}: unreadable text")
            return
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        position = match.end()
        quoted, mark, word = match.groups()
        yield line, quoted if quoted is not None else (mark or word)


def parse(path):
    """Returns the file's top group as (name, arguments, attributes, subgroups)."""
    stream = list(tokens(path))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{path}: file ends inside a group")
        index += 1
        return stream[index - 1]

    def expect(mark):
        line, token = take()
        if token != mark:
            raise LibertyError(f"{path}:{line}: '{mark}' expected, found '{token}'")

    def arguments():
        values = []
        while True:
            line, token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def group(name, args):
        attributes = {}
        subgroups = []
        while True:
            line, token = take()
            if token == "}":
                return (name, args, attributes, subgroups)
            if token in "{}();:,":
                raise LibertyError(f"{path}:{line}: unreadable at '{token}'")
            _, mark = take()
            if mark == ":":
                _, value = take()
                attributes[token] = value.strip('"')
                expect(";")
            elif mark == "(":
                values = arguments()
                line, after = take()
                if after == "{":
                    subgroups.append(group(token, values))
                elif after == ";":
                    attributes[token] = values
                else:
                    raise LibertyError(f"{path}:{line}: ';' or '{{' expected after {token}(...)")
            else:
                raise LibertyError(f"{path}:{line}: ':' or '(' expected after {token}")

    line, keyword = take()
    if keyword != "library":
        raise LibertyError(f"{path}:{line}: no library group")
    expect("(")
    name = arguments()
    expect("{")
    top = group("library", name)
    if index != len(stream):
        raise LibertyError(f"{path}:{stream[index][0]}: text after the library group")
    return top


def first_entry(path, table):
    values = table[2].get("values")
    if not values:
        raise LibertyError(f"{path}: table {table[0]} without values")
    try:
        return float(values[0].split(",")[0])
    except ValueError:
        raise LibertyError(f"{path}: not a number in table {table[0]}: {values[0]}")


def arcs(path):
    """Returns {(pin, related pin, kind, early or late): first entry in ps} for the cell's port arcs."""
    library = parse(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(member for member in group[3] if member[0] == "pin")
    found = {}
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            if kind not in KINDS:
                continue
            table = [group for group in timing[3] if group[0] == KINDS[kind][1]]
            if len(table) != 1:
                raise LibertyError(f"{path}: pin {pin[1][0]} {kind} has no single {KINDS[kind][1]} table")
            when = "early" if "sdf_cond" in timing[2] else "late"
            key = (pin[1][0], timing[2].get("related_pin", ""), kind, when)
            found[key] = first_entry(path, table[0])
    if not found:
        raise LibertyError(f"{path}: no port arcs")
    return found


def group_of(pin):
    prefix = pin.split("_", 1)[0]
    return prefix if prefix in GROUPS else "other"


def describe(key):
    pin, related, kind, when = key
    if kind == "rising_edge":
        return f"{related} to {pin}, {when}"
    return f"{pin} {KINDS[kind][0]} to {related}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="Liberty view of this release")
    parser.add_argument("reference", help="Liberty view of the other release, same corner")
    parser.add_argument("--show", action="append", default=[], help="pin whose arcs are listed in full")
    args = parser.parse_args()

    try:
        this = arcs(args.liberty)
        other = arcs(args.reference)
    except (LibertyError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"Liberty arcs, first entry of each rising table (ps): {args.liberty} against {args.reference}")
    print()
    print(f"{'Ports':6} {'Arc':24} {'Arcs':>5} {'Largest':>8} {'Reference':>9} {'Most later':>10}  "
          f"{'Pin':18} {'Most earlier':>12}  Pin")
    for group in GROUPS + ("other",):
        for kind, when in (("rising_edge", "late"), ("rising_edge", "early"), ("setup_rising", "late"),
                           ("hold_rising", "late")):
            keys = [key for key in this if group_of(key[0]) == group and key[2:] == (kind, when)]
            if not keys:
                continue
            label = KINDS[kind][0] + (f", {when}" if kind == "rising_edge" else "")
            largest = max(this[key] for key in keys)
            reference = [other[key] for key in other if group_of(key[0]) == group and key[2:] == (kind, when)]
            shared = [key for key in keys if key in other]
            changes = sorted(shared, key=lambda key: this[key] - other[key])
            row = f"{group + '_*':6} {label:24} {len(keys):5} {largest:8.1f} "
            row += f"{max(reference):9.1f} " if reference else f"{'-':>9} "
            if changes:
                up, down = changes[-1], changes[0]
                row += f"{this[up] - other[up]:+10.1f}  {up[0]:18} {this[down] - other[down]:+12.1f}  {down[0]}"
            print(row)

    missing = sorted(set(other) - set(this))
    added = sorted(set(this) - set(other))
    print()
    print(f"{len(this)} arcs, {len(missing)} only in the reference, {len(added)} only in this release")
    for key in missing:
        print(f"only in the reference: {describe(key)}")
    for key in added:
        print(f"only in this release: {describe(key)}")

    for pin in args.show:
        keys = sorted(key for key in this if key[0] == pin)
        if not keys:
            print(f"FAIL no arcs of pin {pin}")
            return 1
        print()
        for key in keys:
            before = f"{other[key]:8.1f}" if key in other else f"{'-':>8}"
            print(f"{describe(key):40} {this[key]:8.1f} {before}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

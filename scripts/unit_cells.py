#!/usr/bin/env python3
"""Cell count of each unit of a flat synthesized netlist of aec, as a reStructuredText table."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<string>\"[^\"\n]*\")"
    r"|(?P<symbol>[()\[\]{},;.:#=+\-])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Engine units by their instance path below engine[i].core, the deepest match wins
ENGINE_UNITS = [
    ("", "engine top level"),
    ("u_front", "front end top level"),
    ("u_front.u_unpack", "unpack"),
    ("u_front.u_binarizer", "binarizer"),
    ("u_front.u_neighbor", "neighbor state and line buffer"),
    ("u_ctx_store", "context store and banks"),
    ("u_ctx_update", "context update"),
    ("u_range_coder", "range coder"),
    ("u_packer", "packer and output FIFO"),
    ("u_engine_gate", "engine clock gate"),
]
SHARED_UNITS = [
    ("intake", "intake"),
    ("merge", "merge"),
    ("csr", "CSR"),
    ("monitor", "monitor"),
    ("core_reset_sync", "reset synchronizer, clk"),
    ("cfg_reset_sync", "reset synchronizer, cfg_clk"),
]
TOP_LEVEL = "top level, no unit prefix"

# Planned cells of the specification, macros excluded
ENGINE_ESTIMATE = 10500
SHARED_ESTIMATE = 6000
ENGINE = re.compile(r"^engine\[(\d+)\]\.core(?:\.|$)")


class ParseError(Exception):
    pass


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def skip_group(stream, opening, closing, line):
    depth = 1
    for kind, value, line in stream:
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return
    raise ParseError(f"line {line}: the netlist ends inside '{opening}'")


def skip_statement(stream, line):
    for kind, value, line in stream:
        if value == ";":
            return
    raise ParseError(f"line {line}: the netlist ends inside a statement")


def read_instances(path):
    """Returns the module name and a list of (cell type, instance name) pairs."""
    stream = tokens(path.read_text(errors="replace"))
    instances = []
    modules = []
    inside = False
    line = 0
    for kind, value, line in stream:
        if not inside:
            if value != "module":
                raise ParseError(f"line {line}: expected 'module', found {value!r}")
            kind, name, line = next(stream, (None, None, line))
            if kind not in ("name", "escaped"):
                raise ParseError(f"line {line}: module without a name")
            modules.append(name)
            skip_statement(stream, line)
            inside = True
            continue

        if value == "endmodule":
            inside = False
            continue
        if value in DECLARATIONS:
            skip_statement(stream, line)
            continue
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: unexpected {value!r}")

        # Instance: type, optional parameters, name, optional range, connections
        cell = value
        kind, value, line = next(stream, (None, None, line))
        if value == "#":
            kind, value, line = next(stream, (None, None, line))
            if value != "(":
                raise ParseError(f"line {line}: parameters of {cell} without '('")
            skip_group(stream, "(", ")", line)
            kind, value, line = next(stream, (None, None, line))
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: instance of {cell} without a name")
        name = value[1:] if kind == "escaped" else value
        kind, value, line = next(stream, (None, None, line))
        if value == "[":
            skip_group(stream, "[", "]", line)
            kind, value, line = next(stream, (None, None, line))
        if value != "(":
            raise ParseError(f"line {line}: instance {name} without connections")
        skip_group(stream, "(", ")", line)
        kind, value, line = next(stream, (None, None, line))
        if value != ";":
            raise ParseError(f"line {line}: instance {name} not closed by ';'")
        instances.append((cell, name))

    if inside:
        raise ParseError(f"line {line}: the netlist ends inside module {modules[-1]}")
    if len(modules) != 1:
        raise ParseError(f"expected one flat module, found {len(modules)}")
    return modules[0], instances


def kind_of(cell):
    if not STANDARD.search(cell):
        return "macro"
    if REGISTER.match(cell):
        return "register"
    return "combinational"


def unit_of(name):
    """Returns (engine index or None, unit path) for an instance name."""
    path = name.rsplit(".", 1)[0] if "." in name else ""
    engine = ENGINE.match(name)
    if engine:
        below = path[engine.end():] if len(path) >= engine.end() else ""
        below = re.sub(r"\.?g_\w+\[\d+\]", "", below)
        unit = ""
        for prefix, _ in ENGINE_UNITS:
            if prefix and (below == prefix or below.startswith(prefix + ".")) and len(prefix) > len(unit):
                unit = prefix
        return int(engine.group(1)), unit
    first = path.split(".", 1)[0] if path else ""
    return None, first


def count(instances):
    counts = defaultdict(Counter)
    for cell, name in instances:
        engine, unit = unit_of(name)
        counts[(engine, unit)][kind_of(cell)] += 1
    return counts


def row(label, tally, estimate=""):
    cells = tally["register"] + tally["combinational"]
    return [label, f"{cells:,}", f"{tally['register']:,}", f"{tally['combinational']:,}",
            f"{tally['macro']}" if tally["macro"] else "", estimate]


def table(rows):
    header = ["Unit", "Cells", "Registers", "Comb.", "Macros", "Estimate"]
    widths = [max(len(str(line[i])) for line in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for line in rows:
        lines.append(" ".join(str(line[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def scaled(tally, factor):
    return Counter({kind: value * factor for kind, value in tally.items()})


def report(path, expected):
    module, instances = read_instances(path)
    counts = count(instances)
    engines = sorted({engine for engine, _ in counts if engine is not None})
    engine_names = dict(ENGINE_UNITS)
    rows = []
    listed = Counter()

    # Engine units, once when the engines are identical
    def units_of(engine):
        return {unit: tally for (index, unit), tally in counts.items() if index == engine}

    identical = all(units_of(engine) == units_of(engines[0]) for engine in engines)
    shown = engines[:1] if identical else engines
    for engine in shown:
        units = units_of(engine)
        total = Counter()
        order = [unit for unit, _ in ENGINE_UNITS] + sorted(set(units) - set(engine_names))
        for unit in order:
            tally = units.get(unit, Counter())
            label = engine_names.get(unit, f"other ({unit})")
            rows.append(row(label if identical else f"{engine}: {label}", tally))
            total += tally
        if identical:
            rows.append(row("**one engine**", total, f"{ENGINE_ESTIMATE:,}"))
            total = scaled(total, len(engines))
            rows.append(row(f"**{len(engines)} engines**", total, f"{ENGINE_ESTIMATE * len(engines):,}"))
        else:
            rows.append(row(f"**engine {engine}**", total, f"{ENGINE_ESTIMATE:,}"))
        listed += total

    # Shared units, then the cells of the top module itself
    shared = Counter()
    names = dict(SHARED_UNITS)
    order = [unit for unit, _ in SHARED_UNITS]
    order += sorted(unit for index, unit in counts if index is None and unit and unit not in names)
    for unit in order:
        tally = counts.get((None, unit), Counter())
        rows.append(row(names.get(unit, f"other ({unit})"), tally))
        shared += tally
    top = counts.get((None, ""), Counter())
    rows.append(row(TOP_LEVEL, top))
    shared += top
    rows.append(row("**shared**", shared, f"{SHARED_ESTIMATE:,}"))
    listed += shared
    rows.append(row("**total**", listed, f"{ENGINE_ESTIMATE * len(engines) + SHARED_ESTIMATE:,}"))

    netlist = Counter(kind_of(cell) for cell, _ in instances)
    print(f"Module {module} in {path}: {len(instances):,} instances, "
          f"{netlist['register'] + netlist['combinational']:,} standard cells and {netlist['macro']} macros.")
    if identical:
        print(f"The {len(engines)} engines are identical, so the engine units are given once.")
    print()
    print(table(rows))

    # The table must account for every instance of the netlist
    failed = False
    if listed != netlist:
        print(f"FAIL the table holds {sum(listed.values()):,} instances, the netlist {len(instances):,}",
              file=sys.stderr)
        failed = True
    if expected is not None and expected != len(instances):
        print(f"FAIL the netlist holds {len(instances):,} instances, {expected:,} were expected", file=sys.stderr)
        failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", type=int, help="instance count that synthesis reported, macros included")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"FAIL {arguments.netlist}: missing", file=sys.stderr)
        return 1
    try:
        return report(arguments.netlist, arguments.cells)
    except ParseError as error:
        print(f"FAIL {arguments.netlist}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Output inverters of the flops of a flat netlist of aec, by what each one drives, as reStructuredText tables.

The flops have only an inverted output (QN), so a register that is stored upright is read through an inverter
wherever its true value is needed. An output inverter is one that cell_kinds.py counts as such. Its loads are
followed through buffers and sorted into these classes: the D pin of another flop (a copy register), the cell
in front of its own flop's D (feedback), other logic, an output port, a clock gate's enable and a macro pin.
An inverter whose loads fall into more than one class is mixed. Flops with no output inverter are sorted the
same way by what their QN drives.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_kinds import BUFFER, CELL_OUTPUTS, CLOCK_GATE, FLOP, INVERTER, base, classify, pin_net, read_netlist
from unit_cells import STANDARD, ParseError, tokens

CLASSES = [
    ("copy", "D pin of another flop only (copy register)"),
    ("feedback", "feedback cell of its own flop only"),
    ("logic", "logic only"),
    ("port", "output port only"),
    ("gate", "clock gate enable only"),
    ("macro", "macro pin only"),
    ("mixed", "mixed"),
    ("unread", "nothing"),
]
LABELS = dict(CLASSES)
REGISTER_TAG = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"\[\d+\]$")
ENGINE = re.compile(r"^engine\[\d+\]")


def output_ports(path):
    """Returns the bit names of the output ports, read from the declarations."""
    stream = tokens(path.read_text(errors="replace"))
    ports = []
    for kind, value, line in stream:
        if value != "output":
            continue
        declaration = []
        for kind, value, line in stream:
            if value == ";":
                break
            declaration.append((kind, value))
        else:
            raise ParseError(f"line {line}: the netlist ends inside an output declaration")
        width = None
        if declaration and declaration[0][1] == "[":
            if len(declaration) < 5 or declaration[2][1] != ":" or declaration[4][1] != "]":
                raise ParseError(f"line {line}: an output range that is not [msb:lsb]")
            msb, lsb = int(declaration[1][1]), int(declaration[3][1])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            declaration = declaration[5:]
        for kind, value in declaration:
            if value == ",":
                continue
            if kind not in ("name", "escaped"):
                raise ParseError(f"line {line}: an output declaration holds {value!r}")
            name = value[1:] if kind == "escaped" else value
            ports.extend([f"{name}[{bit}]" for bit in width] if width else [name])
    return ports


def group(name):
    """Register name without its bit index and cell tag, with the four engines as one."""
    name = REGISTER_TAG.sub("", name)
    name = BIT.sub("", name)
    return ENGINE.sub("engine[*]", name)


def table(header, rows):
    widths = [max(len(str(line[i])) for line in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for line in rows:
        lines.append(" ".join(str(line[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(path, groups):
    netlist = read_netlist(path)
    kinds, _, _, _, _ = classify(netlist)
    ports = {netlist.net(port) for port in output_ports(path)}
    types = [base(cell) for cell in netlist.cells]
    standard = [bool(STANDARD.search(cell)) for cell in netlist.cells]

    def fits(index, pattern):
        return standard[index] and bool(pattern.match(types[index]))

    def spread(net):
        """Nets that carry the value of net through buffers, and the loads on them that are not buffers."""
        nets = [net]
        loads = []
        for net in nets:
            for index, pin in netlist.loads.get(net, []):
                if fits(index, BUFFER) and kinds[index] != "clock_tree":
                    output = pin_net(netlist, index, "Y")
                    if output and output not in nets:
                        nets.append(output)
                    continue
                loads.append((index, pin))
        return nets, loads

    # The cell in front of each flop's D, through buffers
    front = {}
    flops = [index for index in range(len(types)) if fits(index, FLOP)]
    for flop in flops:
        net = pin_net(netlist, flop, "D")
        driver = netlist.drivers.get(net) if net else None
        while driver and fits(driver[0], BUFFER):
            net = pin_net(netlist, driver[0], "A")
            driver = netlist.drivers.get(net) if net else None
        if driver and not fits(driver[0], FLOP):
            front[flop] = driver[0]

    def sort_loads(flop, nets, loads):
        classes = set()
        for index, pin in loads:
            if not standard[index]:
                classes.add("macro")
            elif fits(index, CLOCK_GATE):
                classes.add("gate" if pin == "ENA" else "logic")
            elif fits(index, FLOP) and pin == "D":
                classes.add("feedback" if index == flop else "copy")
            elif front.get(flop) == index:
                classes.add("feedback")
            else:
                classes.add("logic")
        if any(net in ports for net in nets):
            classes.add("port")
        if not classes:
            return "unread", classes
        return (classes.pop() if len(classes) == 1 else "mixed"), classes

    # Output inverters, each with its flop
    owner = {}
    quiet_loads = {}
    for flop in flops:
        quiet = pin_net(netlist, flop, "QN")
        nets, loads = spread(quiet) if quiet else ([], [])
        quiet_loads[flop] = (nets, loads)
        for index, pin in loads:
            if kinds[index] == "output_inverter":
                if index in owner and owner[index] != flop:
                    raise ParseError(f"output inverter {netlist.names[index]} sits on two flops")
                owner[index] = flop

    tally = Counter()
    mixes = Counter()
    fanout = defaultdict(Counter)
    both = Counter()
    by_group = defaultdict(Counter)
    copy_pairs = Counter()
    readers = Counter()
    strengths = Counter()
    for inverter, flop in owner.items():
        nets, loads = spread(pin_net(netlist, inverter, "Y"))
        kind, classes = sort_loads(flop, nets, loads)
        tally[kind] += 1
        if kind == "mixed":
            mixes[" + ".join(sorted(classes))] += 1
        driven = len(loads) + sum(1 for net in nets if net in ports)
        fanout[kind]["one" if driven == 1 and len(nets) == 1 else "more"] += 1
        if any(index != inverter for index, _ in quiet_loads[flop][1]):
            both[kind] += 1
        name = group(netlist.names[flop])
        by_group[kind][f"{name} ({', '.join(sorted(classes))})" if kind == "mixed" else name] += 1
        strengths[types[inverter]] += 1
        if kind == "copy":
            for index, pin in loads:
                copy_pairs[(group(netlist.names[flop]), group(netlist.names[index]))] += 1
        if kind == "logic":
            for index, pin in loads:
                readers[re.sub(r"x[0-9p]+_ASAP7.*$|_ASAP7.*$", "", types[index])] += 1

    # Flops without an output inverter, by what their QN drives
    plain = Counter()
    plain_groups = defaultdict(Counter)
    plain_readers = Counter()
    with_inverter = set(owner.values())
    for flop in flops:
        if flop in with_inverter:
            continue
        nets, loads = quiet_loads[flop]
        kind, _ = sort_loads(flop, nets, loads)
        plain[kind] += 1
        plain_groups[kind][group(netlist.names[flop])] += 1
        for index, pin in loads:
            plain_readers[re.sub(r"x[0-9p]+_ASAP7.*$|_ASAP7.*$", "", types[index])] += 1

    counted = sum(1 for kind in kinds if kind == "output_inverter")
    print(f"Module {netlist.module} in {path}: {len(flops):,} flops, {counted:,} output inverters, "
          f"{len(with_inverter):,} flops with one or more.")
    print()
    rows = []
    for kind, label in CLASSES:
        if tally[kind] or kind != "unread":
            rows.append([label, f"{tally[kind]:,}", f"{fanout[kind]['one']:,}", f"{both[kind]:,}"])
    rows.append(["**output inverters**", f"{sum(tally.values()):,}",
                 f"{sum(counter['one'] for counter in fanout.values()):,}", f"{sum(both.values()):,}"])
    print(table(["Output inverter drives", "Inverters", "One load", "QN also read"], rows))
    print()
    if mixes:
        print(table(["Mixed loads", "Inverters"], [[name, f"{count:,}"] for name, count in mixes.most_common()]))
        print()
    rows = [[LABELS[kind], f"{plain[kind]:,}"] for kind, _ in CLASSES if plain[kind]]
    rows.append(["**flops without an output inverter**", f"{sum(plain.values()):,}"])
    print(table(["QN drives", "Flops"], rows))
    print()
    print(table(["Inverter cell", "Inverters"], [[name, f"{count:,}"] for name, count in strengths.most_common()]))
    print()

    # Largest register groups of each class
    for kind, label in CLASSES:
        if not by_group[kind]:
            continue
        rows = [[name, f"{count:,}"] for name, count in by_group[kind].most_common(groups)]
        print(table([f"Registers, {label}", "Inverters"], rows))
        print()
    rows = [[source, destination, f"{count:,}"] for (source, destination), count in copy_pairs.most_common(groups)]
    if rows:
        print(table(["Copied register", "Copy register", "Inverters"], rows))
        print()
    rows = [[name, f"{count:,}"] for name, count in readers.most_common(groups)]
    if rows:
        print(table(["Logic reader", "Pins"], rows))
        print()
    rows = [[name, f"{count:,}"] for name, count in plain_readers.most_common(groups)]
    if rows:
        print(table(["Reader of a QN without an inverter", "Pins"], rows))
        print()
    for kind, label in CLASSES:
        if not plain_groups[kind]:
            continue
        rows = [[name, f"{count:,}"] for name, count in plain_groups[kind].most_common(groups)]
        print(table([f"Registers without one, QN to {label}", "Flops"], rows))
        print()

    # The rows must hold every output inverter and every flop
    failed = False
    if sum(tally.values()) != counted or len(owner) != counted:
        print(f"FAIL the rows hold {sum(tally.values()):,} output inverters, the netlist {counted:,}", file=sys.stderr)
        failed = True
    if len(with_inverter) + sum(plain.values()) != len(flops):
        print(f"FAIL the rows hold {len(with_inverter) + sum(plain.values()):,} flops, the netlist {len(flops):,}",
              file=sys.stderr)
        failed = True
    if not flops:
        print("FAIL the netlist holds no flop", file=sys.stderr)
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--groups", type=int, default=8, help="register groups listed for each class")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"FAIL {arguments.netlist}: missing", file=sys.stderr)
        return 1
    try:
        failed = report(arguments.netlist, arguments.groups)
    except ParseError as error:
        print(f"FAIL {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

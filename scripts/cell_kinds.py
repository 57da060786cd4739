#!/usr/bin/env python3
"""Standard cells of a flat netlist of aec by kind, as a reStructuredText table.

Each instance is counted under the first kind that it fits, in this order: physical-only cell (TAP, DECAP,
FILLER), macro, flop (DFF, SDF), clock gate (ICG), hold buffer (name starting with hold), clock tree buffer or
inverter, feedback cell, output inverter, other logic (tie cells included).
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from unit_cells import STANDARD, ParseError, skip_statement, tokens

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
CLOCK_PORTS = ("clk", "cfg_clk")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}

# Pins of the kit's cells, any other pin stops the count
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL_INPUTS = re.compile(r"^([A-E][0-9]?|CI|CLK|ENA|SE|SI|S|SET|RESET)$")

PHYSICAL = re.compile(r"^(TAP|DECAP|FILLER)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

KINDS = [
    ("flop", "Flops"),
    ("clock_gate", "Clock gates"),
    ("hold", "Hold buffers"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("feedback", "Feedback cells"),
    ("output_inverter", "Output inverters"),
    ("other", "Other logic, tie cells included"),
]


class Netlist:
    def __init__(self):
        self.module = None
        self.cells = []
        self.names = []
        self.pins = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def take(stream, line):
    token = next(stream, None)
    if token is None:
        raise ParseError(f"line {line}: the netlist ends inside a statement")
    return token


def reference(stream, line, first=None):
    """Reads a net reference or a constant and returns the net name (None for a constant) and the next token."""
    kind, value, line = first or take(stream, line)
    if kind == "number":
        return None, take(stream, line)
    if kind not in ("name", "escaped"):
        raise ParseError(f"line {line}: expected a net, found {value!r}")
    name = value
    token = take(stream, line)
    if token[1] == "[":
        kind, index, line = take(stream, line)
        closing = take(stream, line)
        if kind != "number" or closing[1] != "]":
            raise ParseError(f"line {line}: a bit select of {name} that is not one bit")
        name = f"{name}[{index}]"
        token = take(stream, line)
    return name, token


def connection(stream, line):
    """Reads the expression inside .PIN( ... ) with its closing ')' and returns a list of net names."""
    kind, value, line = take(stream, line)
    if value == ")":
        return []
    if value == "{":
        nets = []
        while True:
            net, token = reference(stream, line)
            nets.append(net)
            if token[1] == "}":
                break
            if token[1] != ",":
                raise ParseError(f"line {token[2]}: expected ',' or '}}' in a concatenation, found {token[1]!r}")
        closing = take(stream, line)
        if closing[1] != ")":
            raise ParseError(f"line {line}: a concatenation not closed by ')'")
        return nets

    net, token = reference(stream, line, (kind, value, line))
    if token[1] != ")":
        raise ParseError(f"line {token[2]}: expected ')' after a net, found {token[1]!r}")
    return [net]


def read_netlist(path):
    stream = tokens(path.read_text(errors="replace"))
    netlist = Netlist()
    modules = 0
    inside = False
    line = 0
    for kind, value, line in stream:
        if not inside:
            if value != "module":
                raise ParseError(f"line {line}: expected 'module', found {value!r}")
            kind, name, line = take(stream, line)
            if kind not in ("name", "escaped"):
                raise ParseError(f"line {line}: module without a name")
            netlist.module = name
            modules += 1
            skip_statement(stream, line)
            inside = True
            continue

        if value == "endmodule":
            inside = False
            continue
        if value in DECLARATIONS:
            skip_statement(stream, line)
            continue
        if value == "assign":
            left, token = reference(stream, line)
            if token[1] != "=" or left is None:
                raise ParseError(f"line {line}: an assignment that is not one net to another")
            right, token = reference(stream, line)
            if token[1] != ";":
                raise ParseError(f"line {line}: an assignment not closed by ';'")
            if right is not None:
                netlist.aliases[left] = right
            continue
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: unexpected {value!r}")

        # Instance: type, name, named connections
        cell = value
        kind, value, line = take(stream, line)
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: instance of {cell} without a name")
        name = value[1:] if kind == "escaped" else value
        kind, value, line = take(stream, line)
        if value != "(":
            raise ParseError(f"line {line}: instance {name} without connections")
        standard = bool(STANDARD.search(cell))
        pins = {}
        kind, value, line = take(stream, line)
        while value != ")":
            if value != ".":
                raise ParseError(f"line {line}: instance {name} has a connection that is not by name")
            kind, pin, line = take(stream, line)
            opening = take(stream, line)
            if kind != "name" or opening[1] != "(":
                raise ParseError(f"line {line}: instance {name} has an unreadable pin")
            nets = connection(stream, line)
            if standard and pin not in CELL_OUTPUTS and not CELL_INPUTS.match(pin):
                raise ParseError(f"line {line}: pin {pin} of {cell} is not a known input or output")
            if standard and len(nets) > 1:
                raise ParseError(f"line {line}: pin {pin} of {name} takes {len(nets)} bits")
            pins[pin] = nets
            kind, value, line = take(stream, line)
            if value == ",":
                kind, value, line = take(stream, line)
        kind, value, line = take(stream, line)
        if value != ";":
            raise ParseError(f"line {line}: instance {name} not closed by ';'")
        netlist.cells.append(cell)
        netlist.names.append(name)
        netlist.pins.append(pins)

    if inside:
        raise ParseError(f"line {line}: the netlist ends inside module {netlist.module}")
    if modules != 1:
        raise ParseError(f"expected one flat module, found {modules}")

    # Drivers and loads of each net, assignments resolved
    for index, (cell, pins) in enumerate(zip(netlist.cells, netlist.pins)):
        standard = bool(STANDARD.search(cell))
        for pin, nets in pins.items():
            output = pin in CELL_OUTPUTS if standard else pin.endswith("_out")
            for net in nets:
                if net is None:
                    continue
                net = netlist.net(net)
                if output:
                    if net in netlist.drivers:
                        raise ParseError(f"net {net} has two drivers")
                    netlist.drivers[net] = (index, pin)
                else:
                    netlist.loads[net].append((index, pin))
    return netlist


def base(cell):
    return STANDARD.sub("", cell)


def pin_net(netlist, index, pin):
    nets = netlist.pins[index].get(pin, [])
    return netlist.net(nets[0]) if nets and nets[0] is not None else None


def classify(netlist):
    """Returns each instance's kind, the set of flops behind a clock gate, the flops that no clock port reaches
    and the count of cells that fit more than one kind."""
    types = [base(cell) for cell in netlist.cells]
    standard = [bool(STANDARD.search(cell)) for cell in netlist.cells]

    def fits(index, pattern):
        return standard[index] and bool(pattern.match(types[index]))

    # Clock network from the clock ports through buffers, inverters and clock gates
    clock_tree = set()
    clocked = {}
    macro_clocked = set()
    pending = [(netlist.net(port), False) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in netlist.loads.get(net, []):
            if fits(index, BUFFER) or fits(index, INVERTER):
                clock_tree.add(index)
                output = pin_net(netlist, index, "Y")
                if output:
                    pending.append((output, gated))
            elif fits(index, CLOCK_GATE) and pin == "CLK":
                output = pin_net(netlist, index, "GCLK")
                if output:
                    pending.append((output, True))
            elif fits(index, FLOP) and pin == "CLK":
                clocked[index] = gated
            elif not standard[index] and pin in MACRO_CLOCK_PINS:
                macro_clocked.add(index)

    # Copies of a net through buffers, and with inverters too through the inverter pairs that timing repair
    # inserts as buffers
    def copies(net, inverters):
        nets = [net]
        for net in nets:
            for index, pin in netlist.loads.get(net, []):
                if index in clock_tree or not (fits(index, BUFFER) or inverters and fits(index, INVERTER)):
                    continue
                output = pin_net(netlist, index, "Y")
                if output and output not in nets:
                    nets.append(output)
        return nets

    feedback = set()
    output_inverters = set()
    flops = [index for index in range(len(types)) if fits(index, FLOP)]
    for flop in flops:
        own = set()
        quiet = pin_net(netlist, flop, "QN")
        if quiet:
            own.update(copies(quiet, True))
            for net in copies(quiet, False):
                for index, pin in netlist.loads.get(net, []):
                    if fits(index, INVERTER) and index not in clock_tree:
                        output_inverters.add(index)

        # Driver of D, through any buffers and inverter pairs
        net = pin_net(netlist, flop, "D")
        driver = netlist.drivers.get(net) if net else None
        while driver:
            if fits(driver[0], BUFFER):
                net = pin_net(netlist, driver[0], "A")
                driver = netlist.drivers.get(net) if net else None
                continue
            if not fits(driver[0], INVERTER):
                break
            inner = pin_net(netlist, driver[0], "A")
            pair = netlist.drivers.get(inner) if inner else None
            if not pair or not fits(pair[0], INVERTER):
                break
            net = pin_net(netlist, pair[0], "A")
            driver = netlist.drivers.get(net) if net else None
        if not driver or fits(driver[0], FLOP):
            continue
        inputs = {pin_net(netlist, driver[0], pin) for pin in netlist.pins[driver[0]]
                  if pin not in CELL_OUTPUTS}
        if inputs & own:
            feedback.add(driver[0])

    kinds = []
    multiple = 0
    for index in range(len(types)):
        matches = []
        if fits(index, PHYSICAL):
            matches.append("physical")
        if not standard[index]:
            matches.append("macro")
        if fits(index, FLOP):
            matches.append("flop")
        if fits(index, CLOCK_GATE):
            matches.append("clock_gate")
        if standard[index] and netlist.names[index].startswith("hold"):
            matches.append("hold")
        if index in clock_tree:
            matches.append("clock_tree")
        if index in feedback:
            matches.append("feedback")
        if index in output_inverters:
            matches.append("output_inverter")
        matches.append("other")
        kinds.append(matches[0])
        if len(matches) > 2:
            multiple += 1

    gated = {index for index, behind_gate in clocked.items() if behind_gate}
    unclocked = [index for index in flops if index not in clocked]
    unclocked_macros = [index for index in range(len(types)) if not standard[index] and index not in macro_clocked]
    return kinds, gated, unclocked, unclocked_macros, multiple


def table(rows):
    header = ["Kind", "Cells", "Share"]
    widths = [max(len(str(line[i])) for line in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for line in rows:
        lines.append(" ".join(str(line[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def share(part, whole):
    if not whole:
        return ""
    percent = 100.0 * part / whole
    return f"{percent:.2f}%" if 0 < percent < 1 else f"{percent:.1f}%"


def report(path):
    netlist = read_netlist(path)
    kinds, gated, unclocked, unclocked_macros, multiple = classify(netlist)
    tally = Counter(kinds)
    cells = sum(tally[kind] for kind, _ in KINDS)

    rows = []
    for kind, label in KINDS:
        rows.append([label, f"{tally[kind]:,}", share(tally[kind], cells)])
        if kind == "flop":
            rows.append(["Flops behind a clock gate", f"{len(gated):,}", f"{share(len(gated), tally['flop'])} of flops"])
    rows.append(["**standard cells**", f"{cells:,}", share(cells, cells)])
    rows.append(["Macros", f"{tally['macro']:,}", ""])
    if tally["physical"]:
        rows.append(["Physical-only cells (tap, decap, filler)", f"{tally['physical']:,}", ""])
    total = cells + tally["macro"] + tally["physical"]
    rows.append(["**instances**", f"{total:,}", ""])

    print(f"Module {netlist.module} in {path}: {len(kinds):,} instances.")
    print(f"{multiple:,} cells fit more than one kind and are counted under the first.")
    print()
    print(table(rows))
    print()

    # The rows must account for every instance, and every flop and macro must be clocked from a port
    failed = False
    if total != len(kinds) or set(tally) - {kind for kind, _ in KINDS} - {"macro", "physical"}:
        print(f"FAIL the rows hold {total:,} instances, the netlist {len(kinds):,}", file=sys.stderr)
        failed = True
    if unclocked:
        print(f"FAIL {len(unclocked):,} flops have a clock pin that no clock port reaches, "
              f"{netlist.names[unclocked[0]]} first", file=sys.stderr)
        failed = True
    if unclocked_macros:
        print(f"FAIL {len(unclocked_macros)} macros have no clock pin that a clock port reaches, "
              f"{netlist.names[unclocked_macros[0]]} first", file=sys.stderr)
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", type=Path, nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.netlists:
        if not path.is_file():
            print(f"FAIL {path}: missing", file=sys.stderr)
            failed = True
            continue
        try:
            failed |= report(path)
        except ParseError as error:
            print(f"FAIL {path}: {error}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

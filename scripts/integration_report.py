#!/usr/bin/env python3
"""Gathers the figures of the integration notes from the per-corner sessions into one text report."""

import argparse
import re
import sys
import textwrap

CLOCK_ROW = re.compile(
    r"clock report: (\S+)\s+(\S+)\s+(registers|led|macros)\s+(\d+) pins\s+insertion\s+([-\d.]+) to\s+([-\d.]+) ps,"
    r" mean\s+([-\d.]+), skew\s+([-\d.]+) ps$")
CLOCK_OTHER = re.compile(r"clock report: (\S+\s+\S+\s+\S+\s+[-\d.]+ ps at \S+|\S+\s+\S+\s+macros ahead of .*|done)$")
HOLD = re.compile(r"figure: hold (\S+) (\S+) (input|output) (?:none|([-\d.]+) (\S+) (\S+))$")
DIE = re.compile(r"figure: die ([\d.]+) ([\d.]+)$")
SUPPLY = re.compile(r"figure: supply (\S+) (POWER|GROUND) (\d+)$")
PIN = re.compile(r"figure: pin (\S+) (\S+) (input|output|inout) (\S+)$")
CHAIN = re.compile(r"figure: chain (\d+) (\d+) (\d+) (\S+) (\S+)$")

INTERFACES = ["syn", "bs", "axi", "scan"]


def fail(message):
    print(f"integration report: {message}", file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def bus_names(names):
    """syn_data[0] ... syn_data[255] become syn_data[255:0]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    words = []
    for base in sorted(buses):
        bits = buses[base]
        words.append(f"{base}[{max(bits)}:{min(bits)}]" if bits else base)
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", required=True, help="corners in order, such as 'SS TT FF'")
    parser.add_argument("logs", nargs="+", help="one session log a corner")
    args = parser.parse_args()
    corners = args.corners.split()

    clocks = {}
    holds = {}
    die = None
    supplies = {}
    pins = {}
    chains = {}
    for path in args.logs:
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if not line.startswith(("clock report:", "figure:")):
                    continue
                if match := CLOCK_ROW.match(line):
                    corner, clock, kind, count, low, high, mean, skew = match.groups()
                    clocks[(clock, corner, kind)] = (int(count), float(low), float(mean), float(high), float(skew))
                elif CLOCK_OTHER.match(line):
                    pass
                elif match := HOLD.match(line):
                    corner, interface, direction, slack, start, end = match.groups()
                    holds[(interface, direction, corner)] = None if slack is None else (float(slack), start, end)
                elif match := DIE.match(line):
                    die = (float(match.group(1)), float(match.group(2)))
                elif match := SUPPLY.match(line):
                    supplies[match.group(1)] = int(match.group(3))
                elif match := PIN.match(line):
                    edge, layer, direction, name = match.groups()
                    pins.setdefault(edge, []).append((layer, direction, name))
                elif match := CHAIN.match(line):
                    chain, flops, inversions, clock, end = match.groups()
                    chains[int(chain)] = (int(flops), int(inversions), clock, end)
                else:
                    fail(f"{path}: unparsed line: {line}")

    # Every figure must be there
    clock_names = sorted({clock for clock, _, _ in clocks}, key=lambda name: (name != "clk", name))
    for clock in clock_names or ["clk"]:
        for corner in corners:
            if (clock, corner, "registers") not in clocks:
                fail(f"no register clock pins of {clock} at {corner}")
    for interface in INTERFACES:
        for direction in ["input", "output"]:
            for corner in corners:
                if (interface, direction, corner) not in holds:
                    fail(f"no hold figure for {interface} {direction}s at {corner}")
    if die is None or not pins or not chains or not supplies:
        fail("no die, pins, supply or scan chain figures")
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains {sorted(chains)} are not numbered from 0 without gaps")

    out = []
    out.append("Hilltop-AEC integration figures")
    out.append("")
    out.append(f"Layout: {args.def_file}")
    out.append(f"Corners: {', '.join(corners)}, each timed in a session of its own on the parasitics of its view,")
    out.append("in functional mode. A clock arrival is taken midway between early and late.")

    out.append("")
    out.append("Clock insertion delay at the register clock pins (ps)")
    out.append("")
    rows = []
    for clock in clock_names:
        for corner in corners:
            count, low, mean, high, skew = clocks[(clock, corner, "registers")]
            rows.append([clock, corner, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}"])
    out.append(table(["Clock", "Corner", "Pins", "Min", "Mean", "Max", "Skew"], rows))

    rows = []
    for clock in clock_names:
        for corner in corners:
            if (clock, corner, "led") not in clocks:
                continue
            count, low, mean, high, _ = clocks[(clock, corner, "led")]
            registers = clocks[(clock, corner, "registers")][2]
            rows.append([clock, corner, count, f"{low - registers:+.1f}", f"{mean - registers:+.1f}",
                         f"{high - registers:+.1f}"])
    if rows:
        out.append("")
        out.append("Registers of the early-tapped clock gates against the mean of the other registers (ps)")
        out.append("")
        out.append(table(["Clock", "Corner", "Pins", "Min", "Mean", "Max"], rows))

    out.append("")
    out.append("Macro clock pins against the mean of their clock's registers (ps, negative is earlier)")
    out.append("")
    rows = []
    for clock in clock_names:
        for corner in corners:
            if (clock, corner, "macros") not in clocks:
                continue
            count, low, mean, high, _ = clocks[(clock, corner, "macros")]
            registers = clocks[(clock, corner, "registers")][2]
            rows.append([clock, corner, count, f"{low - registers:+.1f}", f"{mean - registers:+.1f}",
                         f"{high - registers:+.1f}"])
    if not rows:
        fail("no macro clock pins")
    out.append(table(["Clock", "Corner", "Pins", "Min", "Mean", "Max"], rows))

    out.append("")
    out.append("Worst hold slack at the ports, functional mode (ps)")
    out.append("")
    out.append("The minimum input and output delays are 0 from the mean register arrival, and the slack includes")
    out.append("the 8 ps hold uncertainty and the 5% on-chip variation.")
    out.append("")
    rows = []
    last = corners[-1]
    for interface in INTERFACES:
        for direction in ["input", "output"]:
            row = [f"{interface}_*", direction]
            for corner in corners:
                figure = holds[(interface, direction, corner)]
                row.append("none" if figure is None else f"{figure[0]:.1f}")
            figure = holds[(interface, direction, last)]
            row.append("" if figure is None else f"{figure[1]} to {figure[2]}")
            rows.append(row)
    out.append(table(["Ports", "Direction"] + corners + [f"Worst path at {last}"], rows))

    out.append("")
    out.append("Scan chains (SDFH has only QN, so every flop inverts)")
    out.append("")
    rows = []
    for chain in sorted(chains):
        flops, inversions, clock, end = chains[chain]
        rows.append([f"scan_in[{chain}]", end, clock, flops, inversions,
                     "inverted" if inversions % 2 else "as shifted in"])
    out.append(table(["From", "To", "Clock", "Flops", "Inverting stages", "Data at scan_out"], rows))
    out.append(f"{sum(chain[0] for chain in chains.values())} flops in {len(chains)} chains")

    out.append("")
    out.append("Die and pins")
    out.append("")
    out.append(f"Die {die[0]:.3f} x {die[1]:.3f} um, {die[0] * die[1]:,.0f} um2")
    out.append("")
    rows = []
    for edge in ["north", "south", "west", "east", "inside"]:
        if edge not in pins:
            continue
        entries = pins[edge]
        layers = ", ".join(sorted({layer for layer, _, _ in entries}))
        inputs = sum(1 for _, direction, _ in entries if direction == "input")
        outputs = sum(1 for _, direction, _ in entries if direction == "output")
        rows.append([edge, layers, inputs, outputs, len(entries)])
    rows.append(["total", "", sum(row[2] for row in rows), sum(row[3] for row in rows), sum(row[4] for row in rows)])
    out.append(table(["Edge", "Layer", "Inputs", "Outputs", "Pins"], rows))
    for edge in ["north", "south", "west", "east", "inside"]:
        if edge in pins:
            out.append("")
            out.extend(textwrap.wrap(f"{edge}: {bus_names(name for _, _, name in pins[edge])}", 100,
                                     subsequent_indent="    "))
    out.append("")
    out.append("Supply pins: " + ", ".join(f"{name} {count} shapes" for name, count in sorted(supplies.items())))

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the capacitance of named nets in two SPEF files, neighbour by neighbour.

Usage: coupling_diff.py [--min FF] BEFORE.spef AFTER.spef NET [NET ...]

For each net it prints the total capacitance in both files (fF) and every coupled neighbour whose coupling
capacitance differs by at least FF (default 0.005 fF), so that a change in a net's load can be traced to a wire that was laid, removed or moved
near it. A net that is missing from either file stops the script with an error. Net names are given as in the
SPEF, with its escapes (for example csr\\._0492_).
"""
import sys


def read_nets(path, wanted):
    names = {}
    found = {}
    scale = None
    with open(path) as handle:
        lines = iter(handle)
        in_map = False
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                in_map = False
            if not line.startswith("*D_NET "):
                continue
            if scale is None:
                sys.exit(f"coupling diff: {path} has no *C_UNIT ahead of its nets")
            fields = line.split()
            net_id = fields[1]
            name = names.get(net_id, net_id)
            if name not in wanted:
                continue
            total = float(fields[2]) * scale
            coupled = {}
            section = None
            for body in lines:
                if body.startswith("*END"):
                    break
                if body.startswith("*"):
                    section = body.split()[0]
                    continue
                parts = body.split()
                if section == "*CAP" and len(parts) == 4:
                    nodes = [parts[1].split(":")[0], parts[2].split(":")[0]]
                    other = nodes[1] if nodes[0] == net_id else nodes[0]
                    other = names.get(other, other)
                    coupled[other] = coupled.get(other, 0.0) + float(parts[3]) * scale
            found[name] = (total, coupled)
    return found


def main():
    args = sys.argv[1:]
    least = 0.005
    if args[:1] == ["--min"]:
        least = float(args[1])
        args = args[2:]
    if len(args) < 3:
        sys.exit(__doc__)
    before_path, after_path, nets = args[0], args[1], args[2:]
    before = read_nets(before_path, set(nets))
    after = read_nets(after_path, set(nets))
    missing = [f"{net} in {path}" for net in nets for path, found in ((before_path, before), (after_path, after))
               if net not in found]
    if missing:
        sys.exit("coupling diff: not found: " + ", ".join(missing))
    for net in nets:
        total_a, coupled_a = before[net]
        total_b, coupled_b = after[net]
        print(f"{net}: total {total_a:.3f} fF -> {total_b:.3f} fF ({total_b - total_a:+.3f})")
        for other in sorted(set(coupled_a) | set(coupled_b)):
            value_a, value_b = coupled_a.get(other, 0.0), coupled_b.get(other, 0.0)
            if abs(value_b - value_a) >= least:
                print(f"    coupling to {other}: {value_a:.3f} fF -> {value_b:.3f} fF")


if __name__ == "__main__":
    main()

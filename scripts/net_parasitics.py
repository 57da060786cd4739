#!/usr/bin/env python3
"""Total capacitance, coupling capacitance and summed resistance of named nets in a SPEF file, beside a second
SPEF of another release where the net exists there too."""
import argparse
import sys


def read_spef(path, wanted):
    names, nets, unit_c, unit_r = {}, {}, 1.0, 1.0
    current = section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == '*C_UNIT':
                unit_c = float(words[1]) * {'PF': 1e3, 'FF': 1.0}[words[2].upper()]
            elif words[0] == '*R_UNIT':
                unit_r = float(words[1]) * {'OHM': 1.0, 'KOHM': 1e3}[words[2].upper()]
            elif words[0] == '*NAME_MAP':
                section = 'map'
            elif section == 'map' and words[0].startswith('*') and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace('\\', '')
            elif words[0] == '*D_NET':
                section = 'net'
                name = names.get(words[1], words[1].replace('\\', ''))
                current = name if name in wanted else None
                if current:
                    nets[current] = {'total': float(words[2]) * unit_c, 'coupling': 0.0, 'resistance': 0.0,
                                     'resistors': 0}
                part = None
            elif current and words[0] in ('*CAP', '*RES', '*CONN', '*END'):
                part = words[0]
            elif current and part == '*CAP' and len(words) == 4:
                nets[current]['coupling'] += float(words[3]) * unit_c
            elif current and part == '*RES' and len(words) == 4:
                nets[current]['resistance'] += float(words[3]) * unit_r
                nets[current]['resistors'] += 1
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spef')
    parser.add_argument('--reference', help='SPEF of the earlier release')
    parser.add_argument('nets', nargs='+')
    args = parser.parse_args()
    wanted = set(args.nets)
    nets = read_spef(args.spef, wanted)
    reference = read_spef(args.reference, wanted) if args.reference else {}
    print(f'net parasitics: {args.spef}' + (f' against {args.reference}' if args.reference else ''))
    print(f"{'net':28s} {'total fF':>9s} {'coupling fF':>12s} {'R ohm':>8s} {'resistors':>10s} {'before fF':>10s}")
    missing = [net for net in args.nets if net not in nets]
    for net in args.nets:
        if net in nets:
            entry = nets[net]
            before = f"{reference[net]['total']:.3f}" if net in reference else 'new'
            print(f"{net:28s} {entry['total']:9.3f} {entry['coupling']:12.3f} {entry['resistance']:8.1f} "
                  f"{entry['resistors']:10d} {before:>10s}")
    for net in missing:
        print(f'FAIL net {net} is not in {args.spef}')
    print(f"net parasitics: {'FAIL' if missing else 'PASS'}")
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Port hold slacks of the flow's timing against the sign-off's, end by end.

The sign-off's timing table (timing/func/FF/sta.tsv of its run) lists the hold slack of every end with its start
point, in ns. The flow's table (scripts/port_hold_paths.tcl) lists the ends that input ports reach, in ps. The
COUNT worst ends of the sign-off whose start is an input port are looked up in the flow's table; the comparison
passes when each is there and differs by at most TOLERANCE ps. A line that can't be read, an end missing from the
flow's table, or fewer port ends than COUNT fails.
"""
import argparse
import sys


def read_signoff(path):
    ends = {}
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                if len(fields) != 4:
                    sys.exit(f"FAIL {path}:{number}: unread reference line")
                references[fields[1]] = fields[2]
            if fields[0] != "slack" or fields[2] != "hold":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL {path}:{number}: unread slack line")
            end, start = fields[5], fields[6]
            if "/" in start:
                continue
            try:
                ends[end] = (start, float(fields[4]) * 1000.0)
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: slack is not a number")
    return ends, references


def read_flow(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: unread line")
            try:
                ends[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: slack is not a number")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's sta.tsv at FF")
    parser.add_argument("--flow", required=True, help="the flow's table of port ends")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    signoff, references = read_signoff(args.signoff)
    flow = read_flow(args.flow)
    for clock, pin in sorted(references.items()):
        print(f"sign-off reference of {clock}: {pin}")
    worst = sorted(signoff.items(), key=lambda item: item[1][1])[: args.count]
    if len(worst) < args.count:
        print(f"FAIL the sign-off's table has {len(worst)} port ends, fewer than {args.count}")
        return 1
    failures = 0
    largest = 0.0
    print(f"{'end':58s} {'start':16s} {'sign-off':>9s} {'flow':>9s} {'diff':>6s}")
    for end, (start, slack) in worst:
        if end not in flow:
            print(f"FAIL {end} (from {start}) is not in the flow's table")
            failures += 1
            continue
        difference = flow[end][1] - slack
        largest = max(largest, abs(difference))
        mark = "" if abs(difference) <= args.tolerance else "  over"
        failures += bool(mark)
        print(f"{end:58s} {start:16s} {slack:9.2f} {flow[end][1]:9.2f} {difference:+6.2f}{mark}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"port hold compare: {verdict}, {args.count} worst port ends, largest difference {largest:.2f} ps "
          f"(tolerance {args.tolerance} ps), {failures} over")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

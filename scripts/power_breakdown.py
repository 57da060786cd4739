#!/usr/bin/env python3
"""Standard cells' power on the workload, by kind, from a sign-off run's own tables.

Reads OUT/power/instances.tsv (each instance's internal, switching and leakage power, in W) and the GROUP lines of
OUT/power/clocks.log (the sign-off's sequential and clock groups) of one or more sign-off runs (--run LABEL=OUT),
and sorts each standard cell into one kind: flops (the sequential group), clock network (the clock group: tree
buffers, clock gates, the trunk, delay buffers), hold buffers (instances named hold*, the flow's hold repair),
spares and tie cells (spare_*), and logic (the rest). Macros, decap and filler cells are left out; decap and
filler have no power in the table. The sum of the kinds must match the run's report.json (power_mw less
macro_power_mw) within 0.01 mW, or the run fails. Figures in mW; the leakage column is also summed on its own.
"""
import argparse
import json
import os
import sys

KINDS = ["flops", "clock network", "logic", "hold buffers", "spares and ties"]


def read_run(out):
    groups = {}
    with open(os.path.join(out, "power", "clocks.log")) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"FAIL {out}/power/clocks.log: unread line {line.strip()}")
                groups.setdefault(fields[2], fields[1])
    if not groups:
        sys.exit(f"FAIL {out}/power/clocks.log has no GROUP lines")
    sums = {kind: [0.0, 0.0, 0.0] for kind in KINDS}
    counts = {kind: 0 for kind in KINDS}
    macros = 0.0
    path = os.path.join(out, "power", "instances.tsv")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {path}:{number}: unread line")
            name, cell = fields[0].replace("\\", ""), fields[1]
            try:
                internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: not a number")
            if cell.startswith("fake"):
                macros += internal + switching + leakage
                continue
            if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
                if internal + switching + leakage:
                    kind = "logic"
                else:
                    continue
            group = groups.get(name)
            if group == "sequential" and not name.startswith("spare_"):
                kind = "flops"
            elif group == "clock":
                kind = "clock network"
            elif name.startswith("spare_"):
                kind = "spares and ties"
            elif name.startswith("hold"):
                kind = "hold buffers"
            else:
                kind = "logic"
            for index, value in enumerate((internal, switching, leakage)):
                sums[kind][index] += value
            counts[kind] += 1
    with open(os.path.join(out, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    expected = figures["power_mw"] - figures["macro_power_mw"]
    found = sum(sum(values) for values in sums.values())
    if abs(found - expected) > 0.01:
        sys.exit(f"FAIL {out}: the kinds add up to {found:.3f} mW, the run reports {expected:.3f} mW")
    return sums, counts, expected, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="LABEL=sign-off output folder")
    args = parser.parse_args()
    runs = []
    for item in args.run:
        label, _, out = item.partition("=")
        if not out:
            sys.exit(f"FAIL --run {item}: give LABEL=FOLDER")
        runs.append((label, *read_run(out)))
    width = 14
    print(f"{'kind (mW, cells)':22s}" + "".join(f"{label:>{width + 8}s}" for label, *_ in runs))
    for kind in KINDS:
        row = f"{kind:22s}"
        for label, sums, counts, *_ in runs:
            row += f"{sum(sums[kind]):{width}.3f} {counts[kind]:7d}"
        print(row)
    for index, column in enumerate(["internal", "switching", "leakage"]):
        row = f"{'  of which ' + column:22s}"
        for label, sums, *_ in runs:
            row += f"{sum(values[index] for values in sums.values()):{width}.3f}        "
        print(row)
    row = f"{'standard cells':22s}"
    for label, sums, counts, expected, figures in runs:
        row += f"{expected:{width}.3f} {sum(counts.values()):7d}"
    print(row)
    row = f"{'leakage, macros too':22s}"
    for label, sums, counts, expected, figures in runs:
        row += f"{figures['leakage_power_mw']:{width}.3f}        "
    print(row)
    print("power breakdown: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

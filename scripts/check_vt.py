#!/usr/bin/env python3
"""Fails when SLVT cells exceed their share of a netlist's instances, or clock a register."""

import re
import sys
from pathlib import Path

LIMIT = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+(\\\S+|\w+)\s*\(", re.M)


def main(paths):
    if not paths:
        sys.exit("usage: check_vt.py NETLIST.v ...")
    failed = False
    for name in paths:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed = True
            continue
        cells = 0
        slvt = 0
        sequential = []
        for cell, instance in INSTANCE.findall(path.read_text()):
            if PHYSICAL.match(cell):
                continue
            cells += 1
            if cell.endswith("_SL"):
                slvt += 1
                if re.match(r"^(DFF|SDF|ICG|DHL|DLL)", cell):
                    sequential.append(instance)
        share = slvt / cells if cells else 1.0
        verdict = "ok  " if share <= LIMIT and not sequential else "FAIL"
        print(f"{verdict} {name}: SLVT {slvt} of {cells} instances, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%),"
              f" {len(sequential)} SLVT registers or clock gates")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

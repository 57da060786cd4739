#!/usr/bin/env python3
"""Cell models for the scan shift test of a netlist, and the count of its scan flops.

The kit ships behavioral models for its RVT cells only. The netlist uses LVT and SLVT cells of the same
function, so each model is written again under those names. Primitives that several model files define are
kept once, and cells without a model that have no ports (taps, fillers) get an empty module.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-prefix", help="flops whose instance name starts with this are left out of the count")
    args = parser.parse_args()

    units = {}
    for path in sorted(Path(args.models).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end(module|primitive)\b", text, re.M | re.S):
            units.setdefault(match.group(2), match.group(0))

    out = ["`timescale 1ns/1ps"]
    defined = set()
    for name, body in units.items():
        if name.endswith("_ASAP7_75t_R"):
            stem = name[: -len("R")]
            for flavor in ("L", "SL"):
                out.append(body.replace(name, stem + flavor, 1))
                defined.add(stem + flavor)
        else:
            out.append(body)
            defined.add(name)

    # Cells of the netlist that no model covers
    netlist = Path(args.netlist).read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
    flops = 0
    missing = set()
    skipped = 0
    for cell, instance in INSTANCE.findall(netlist):
        if cell in ("module", "input", "output", "wire", "assign") or cell in modules:
            continue
        if cell.startswith("SDFH"):
            if args.skip_prefix and instance.removeprefix("\\").startswith(args.skip_prefix):
                skipped += 1
            else:
                flops += 1
        if cell not in defined and not cell.startswith("fake"):
            missing.add(cell)
    for cell in sorted(missing):
        if not re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            sys.exit(f"scan_models: no model for {cell}")
        out.append(f"module {cell} ();\nendmodule")

    Path(args.out).write_text("\n\n".join(out) + "\n")
    if args.skip_prefix:
        print(f"scan_models: {skipped} flops named {args.skip_prefix}* left out of the count", file=sys.stderr)
    print(flops)


if __name__ == "__main__":
    main()

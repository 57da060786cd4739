#!/usr/bin/env python3
"""Copies a flat netlist with one output port of the top turned into a wire, for eqcheck.

drop_port.py PORT IN.v OUT.v
"""

import re
import sys


def main(port, source, target):
    text = open(source).read()
    header = re.search(r"\bmodule\s+aec\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module aec in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name.lstrip("\\").split()[0] != port]
    if len(kept) == len(ports):
        sys.exit(f"drop_port: aec has no port {port}")
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])

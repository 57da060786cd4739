#!/usr/bin/env python3
"""Fails when a netlist or a GDS names a memory macro that the release withdraws."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def withdrawn_names():
    setup = (ROOT / "flow" / "setup.tcl").read_text()
    match = re.search(r"^set withdrawn_macros \{([^}]*)\}", setup, re.M)
    if not match or not match.group(1).split():
        sys.exit("check_macros: no withdrawn_macros list in flow/setup.tcl")
    return match.group(1).split()


def netlist_names(path, withdrawn):
    # Any mention outside comments counts: a cell, a module or an escaped name.
    text = path.read_text(errors="replace")
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return {name for name in withdrawn if re.search(r"(?<![\w$])" + re.escape(name) + r"(?![\w$])", text)}


def gds_names(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return {cell.name for cell in layout.each_cell()}


def main(paths):
    if not paths:
        sys.exit("usage: check_macros.py NETLIST.v|LAYOUT.gds ...")
    withdrawn = set(withdrawn_names())
    failed = False
    for name in paths:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed = True
            continue
        found = gds_names(path) if path.suffix.lower() in (".gds", ".gds2") else netlist_names(path, withdrawn)
        named = sorted(withdrawn & found)
        if named:
            print(f"FAIL {name}: names withdrawn macro {', '.join(named)}")
            failed = True
        else:
            print(f"ok   {name}: none of {', '.join(sorted(withdrawn))}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Checks that every hand-off view exists, is not empty and names no file outside the views folder."""

import argparse
import os
import re
import sys

# Absolute paths, paths through the flow's or the kit's variables, the build folder and parent folders. A match
# counts only where no name character stands before it, so that a pin path such as u_ram/CLK is no path.
OUTSIDE = [
    (re.compile(rb"/[A-Za-z_][\w.+-]*/"), "absolute path"),
    (re.compile(rb"\$\{?(?:FLOW_HOME|PDK_ROOT|PLATFORM_DIR)\b|\$(?:::)?env\("), "environment variable"),
    (re.compile(rb"build/"), "build folder"),
    (re.compile(rb"\.\./"), "parent folder"),
]
NAME_CHARACTERS = frozenset(b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_.[]$/\\-")

# Commands that read another file, by the view's format
INCLUDES = {
    ".sdc": re.compile(rb"^\s*(source|read_\w+)\s+(?:-\S+\s+)*\{?([^\s}]+)", re.M),
    ".lib": re.compile(rb"\binclude_file\s*\(\s*\"?([^\s\")]+)", re.M),
    ".v": re.compile(rb"^\s*`include\s+\"([^\"]+)\"", re.M),
}

# File names that a text view may name only if they are views themselves
FILE_NAME = re.compile(rb"(?<![\w.-])[\w.-]+\.(?:lib|lib\.gz|lef|gds|tcl|sdc|spef|odb|def|v)\b")


def line_of(data, offset):
    start = data.rfind(b"\n", 0, offset) + 1
    end = data.find(b"\n", offset)
    end = len(data) if end < 0 else end
    number = data.count(b"\n", 0, offset) + 1
    return number, data[start:end][:160].decode("ascii", "replace").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="views folder")
    parser.add_argument("views", nargs="+", help="file names of the views in the folder")
    args = parser.parse_args()

    faults = []
    for name in args.views:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            faults.append(f"{name}: missing")
            continue
        with open(path, "rb") as view:
            data = view.read()
        if not data.strip():
            faults.append(f"{name}: empty")
            continue

        found = []
        for pattern, kind in OUTSIDE:
            for match in pattern.finditer(data):
                if match.start() == 0 or data[match.start() - 1] not in NAME_CHARACTERS:
                    found.append((match.start(), kind))
        suffix = os.path.splitext(name)[1]
        if suffix in INCLUDES:
            for match in INCLUDES[suffix].finditer(data):
                target = match.group(match.lastindex).decode("ascii", "replace")
                if not os.path.isfile(os.path.join(args.dir, target)) or "/" in target:
                    found.append((match.start(), "reads a file outside the folder"))
        if suffix in (".sdc", ".lib", ".lef"):
            for match in FILE_NAME.finditer(data):
                if match.group().decode() not in args.views:
                    found.append((match.start(), "names a file"))

        # One fault a line, with every kind of reference on it
        lines = {}
        for offset, kind in sorted(found):
            number, text = line_of(data, offset)
            if suffix == ".gds":
                number, text = offset, text.encode("ascii", "replace")[:80].decode()
            lines.setdefault(number, [text, []])
            if kind not in lines[number][1]:
                lines[number][1].append(kind)
        for number, (text, kinds) in list(lines.items())[:5]:
            faults.append(f"{name}:{number}: {', '.join(kinds)}: {text}")
        if len(lines) > 5:
            faults.append(f"{name}: {len(lines) - 5} more lines")
        print(f"check views: {name} {len(data)} bytes, {len(lines)} lines with references outside")

    for fault in faults:
        print(f"check views: FAIL {fault}")
    if faults:
        return 1
    print(f"check views: PASS, {len(args.views)} views in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares the pins and the size of the block in two abstract LEF files."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

# Statements that carry nothing the comparison needs, by the section they stand in
IGNORED = {
    "library": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "units": {"DATABASE"},
    "macro": {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"},
    "pin": {"SHAPE"},
    "obs": {"LAYER", "RECT", "POLYGON"},
}


class LefError(Exception):
    pass


def statements(path):
    """Yields (line number, words) for every statement, one statement a line."""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[-1] == ";":
                words = words[:-1]
            elif words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
            elif words[0] not in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END"):
                raise LefError(f"{path}:{number}: statement without ';': {text}")
            yield number, words


def coordinates(path, number, words):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{path}:{number}: not a number in: {' '.join(words)}")


def read_lef(path):
    """Returns the one macro of the file as (name, size, pins), where pins maps a pin name to its direction, use
    and ports, and each port is a sorted tuple of (layer, kind, coordinates)."""
    macros = []
    section = ["library"]
    macro = pin = port = layer = None
    for number, words in statements(path):
        if not section:
            raise LefError(f"{path}:{number}: statement after END LIBRARY: {' '.join(words)}")
        keyword = words[0]
        where = section[-1]

        def unreadable():
            raise LefError(f"{path}:{number}: unreadable in {where}: {' '.join(words)}")

        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if where == "library" and name == "LIBRARY":
                section.pop()
            elif where == "units" and name == "UNITS":
                section.pop()
            elif where == "macro" and name == macro["name"]:
                macros.append(macro)
                section.pop()
            elif where == "pin" and name == pin["name"]:
                section.pop()
            elif where in ("port", "obs") and name is None:
                if where == "port":
                    pin["ports"].append(tuple(sorted(port)))
                section.pop()
            else:
                unreadable()
            continue

        if where == "library" and keyword == "UNITS":
            section.append("units")
        elif where == "library" and keyword == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "size": None, "pins": {}}
            section.append("macro")
        elif where == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = coordinates(path, number, [words[1], words[3]])
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"{path}:{number}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": None, "use": None, "ports": []}
            macro["pins"][words[1]] = pin
            section.append("pin")
        elif where == "macro" and keyword == "OBS" and len(words) == 1:
            section.append("obs")
        elif where == "pin" and keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = " ".join(words[1:])
        elif where == "pin" and keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif where == "pin" and keyword == "PORT" and len(words) == 1:
            port = []
            layer = None
            section.append("port")
        elif where == "port" and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif where == "port" and keyword in ("RECT", "POLYGON") and layer is not None:
            values = coordinates(path, number, words[1:])
            if (keyword == "RECT" and len(values) != 4) or (keyword == "POLYGON" and len(values) % 2):
                unreadable()
            port.append((layer, keyword, values))
        elif keyword in IGNORED.get(where, ()):
            pass
        else:
            unreadable()

    # END LIBRARY is optional from LEF 5.6 on
    if section not in ([], ["library"]):
        raise LefError(f"{path}: ends inside {section[-1]}")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    for pin in macro["pins"].values():
        if pin["direction"] is None or not pin["ports"]:
            raise LefError(f"{path}: pin {pin['name']} has no direction or no port")
    return macro


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare(checked, reference):
    differences = []
    if checked["name"] != reference["name"]:
        differences.append(f"macro {checked['name']} against {reference['name']}")
    if checked["size"] != reference["size"]:
        differences.append("SIZE {} BY {} against {} BY {}".format(*checked["size"], *reference["size"]))

    for name in sorted(set(reference["pins"]) - set(checked["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(checked["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} not in the reference")

    for name in sorted(set(checked["pins"]) & set(reference["pins"])):
        pin = checked["pins"][name]
        other = reference["pins"][name]
        for field in ("direction", "use"):
            if pin[field] != other[field]:
                differences.append(f"pin {name} {field} {pin[field]} against {other[field]}")
        if sorted(pin["ports"]) != sorted(other["ports"]):
            shapes = {shape for port in pin["ports"] for shape in port}
            other_shapes = {shape for port in other["ports"] for shape in port}
            for shape in sorted(shapes - other_shapes):
                differences.append(f"pin {name} shape {shape_text(shape)} not in the reference")
            for shape in sorted(other_shapes - shapes):
                differences.append(f"pin {name} shape {shape_text(shape)} missing")
            if shapes == other_shapes:
                differences.append(f"pin {name} shapes grouped into other ports")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="LEF to check")
    parser.add_argument("reference", help="LEF whose pins and size it must equal")
    args = parser.parse_args()

    try:
        checked = read_lef(args.lef)
        reference = read_lef(args.reference)
    except (LefError, OSError) as error:
        print(f"compare lef pins: FAIL {error}")
        return 1

    differences = compare(checked, reference)
    for difference in differences:
        print(f"compare lef pins: differs {difference}")
    if differences:
        print(f"compare lef pins: FAIL, {len(differences)} differences between {args.lef} and {args.reference}")
        return 1

    shapes = sum(len(port) for pin in checked["pins"].values() for port in pin["ports"])
    print("compare lef pins: PASS, {} pins with {} shapes and SIZE {} BY {} equal in {} and {}".format(
        len(checked["pins"]), shapes, *checked["size"], args.lef, args.reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())

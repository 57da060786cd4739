#!/usr/bin/env python3
"""Compares the outline, the macro places and the pins of two DEF files."""

import argparse
import re
import sys
from collections import deque
from fnmatch import translate

# Sections whose contents the comparison does not need, skipped line by line up to their END
SKIPPED_SECTIONS = {
    "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
    "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS",
}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}

# Options that are read past up to the next '+', by the section they stand in
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "WEIGHT", "REGION", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY"}
PIN_OPTIONS = {
    "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}


class DefError(Exception):
    pass


class Reader:
    """Hands out the statements of a DEF file, each as the line it starts on and its words without the ';'."""

    def __init__(self, path, handle):
        self.path = path
        self.handle = handle
        self.number = 0
        self.words = deque()

    def error(self, number, message):
        return DefError(f"{self.path}:{number}: {message}")

    def next_line(self):
        line = self.handle.readline()
        if not line:
            return None
        self.number += 1
        return line

    def statement(self):
        words = []
        start = None
        while True:
            while not self.words:
                line = self.next_line()
                if line is None:
                    if words:
                        raise self.error(start, f"file ends inside the statement {' '.join(words[:4])} ...")
                    return None, None
                if not line.lstrip().startswith("#"):
                    self.words.extend(line.split())
            if start is None:
                start = self.number
            word = self.words.popleft()
            if word == ";":
                return start, words
            words.append(word)

            # END lines and PROPERTYDEFINITIONS carry no ';'
            if words[0] == "END" and len(words) == 2:
                return start, words
            if words == ["PROPERTYDEFINITIONS"]:
                return start, words

    def skip_section(self, name):
        if self.words:
            raise self.error(self.number, f"text after the {name} header: {' '.join(self.words)}")
        while True:
            line = self.next_line()
            if line is None:
                raise self.error(self.number, f"file ends inside {name}")
            if "END" in line and line.split() == ["END", name]:
                return


def excerpt(words):
    text = " ".join(words[:12])
    return text + " ..." if len(words) > 12 else text


def point(reader, number, words, index):
    """Reads '( x y )' at words[index] and returns it with the index after it."""
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except (IndexError, ValueError):
        raise reader.error(number, f"no point at word {index + 1} of: {excerpt(words)}")


def placement(reader, number, words, index):
    """Reads 'STATUS ( x y ) ORIENT' at words[index]."""
    status = words[index]
    location, index = point(reader, number, words, index + 1)
    if index >= len(words) or words[index] not in ORIENTATIONS:
        raise reader.error(number, f"no orientation after {status} in: {excerpt(words)}")
    return (status, location, words[index]), index + 1


def next_option(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def read_components(reader, header, count, macro_pattern):
    macros = {}
    names = set()
    while True:
        number, words = reader.statement()
        if words is None:
            raise reader.error(reader.number, "file ends inside COMPONENTS")
        if words == ["END", "COMPONENTS"]:
            break
        if len(words) < 3 or words[0] != "-" or words[2] == "+":
            raise reader.error(number, f"unreadable component: {excerpt(words)}")
        name, master = words[1], words[2]
        if name in names:
            raise reader.error(number, f"component {name} given twice")
        names.add(name)
        if not macro_pattern.match(master):
            continue

        macro = {"master": master, "placement": ("UNPLACED", None, None)}
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise reader.error(number, f"unreadable component option at word {index + 1}: {excerpt(words)}")
            keyword = words[index + 1]
            if keyword in PLACEMENTS:
                macro["placement"], index = placement(reader, number, words, index + 1)
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in COMPONENT_OPTIONS:
                index = next_option(words, index + 2)
            else:
                raise reader.error(number, f"unknown component option {keyword}: {excerpt(words)}")
        macros[name] = macro

    if len(names) != count:
        raise reader.error(header, f"COMPONENTS gives {count} components, the section holds {len(names)}")
    return macros


def read_pin(reader, number, words):
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise reader.error(number, f"unreadable pin option at word {index + 1}: {excerpt(words)}")
        keyword = words[index + 1]
        index += 2

        if keyword in ("NET", "DIRECTION", "USE"):
            if index >= len(words) or words[index] == "+":
                raise reader.error(number, f"{keyword} without a value: {excerpt(words)}")
            pin[keyword.lower()] = words[index]
            index += 1
            continue
        if keyword == "SPECIAL":
            pin["special"] = True
            continue
        if keyword in PIN_OPTIONS:
            index = next_option(words, index)
            continue
        if keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
            continue

        # Shapes and placement before any PORT belong to the one port of the pin
        if port is None:
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        if keyword in ("LAYER", "POLYGON", "VIA"):
            if index >= len(words):
                raise reader.error(number, f"{keyword} without a name: {excerpt(words)}")
            shape = [keyword, words[index]]
            index += 1
            while index + 1 < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += words[index:index + 2]
                index += 2
            points = []
            while index < len(words) and words[index] == "(":
                location, index = point(reader, number, words, index)
                points.append(location)
            if len(points) != {"LAYER": 2, "VIA": 1}.get(keyword, max(len(points), 3)):
                raise reader.error(number, f"{keyword} {shape[1]} with {len(points)} points: {excerpt(words)}")
            port["shapes"].append((" ".join(shape), tuple(points)))
        elif keyword in PLACEMENTS:
            if port["placement"] is not None:
                raise reader.error(number, f"port placed twice: {excerpt(words)}")
            port["placement"], index = placement(reader, number, words, index - 1)
        else:
            raise reader.error(number, f"unknown pin option {keyword}: {excerpt(words)}")

    if pin["net"] is None:
        raise reader.error(number, f"pin {words[1]} without NET")
    for port in pin["ports"]:
        port["shapes"].sort()
    pin["ports"].sort(key=lambda port: (placement_text(port["placement"]), port["shapes"]))
    return pin


def read_pins(reader, header, count):
    pins = {}
    while True:
        number, words = reader.statement()
        if words is None:
            raise reader.error(reader.number, "file ends inside PINS")
        if words == ["END", "PINS"]:
            break
        if len(words) < 2 or words[0] != "-":
            raise reader.error(number, f"unreadable pin: {excerpt(words)}")
        if words[1] in pins:
            raise reader.error(number, f"pin {words[1]} given twice")
        pins[words[1]] = read_pin(reader, number, words)

    if len(pins) != count:
        raise reader.error(header, f"PINS gives {count} pins, the section holds {len(pins)}")
    return pins


def section_count(reader, number, words):
    if len(words) != 2 or not words[1].isdigit():
        raise reader.error(number, f"unreadable section header: {excerpt(words)}")
    return int(words[1])


def read_def(path, macro_pattern):
    design = {"DESIGN": None, "UNITS": None, "DIEAREA": None, "COMPONENTS": None, "PINS": None}
    ended = False
    with open(path, encoding="ascii") as handle:
        reader = Reader(path, handle)
        while not ended:
            number, words = reader.statement()
            if words is None:
                break
            if not words:
                raise reader.error(number, "empty statement")
            keyword = words[0]

            if keyword in ("COMPONENTS", "PINS", "DESIGN", "UNITS", "DIEAREA") and design[keyword] is not None:
                raise reader.error(number, f"second {keyword}")
            if keyword == "DESIGN" and len(words) == 2:
                design["DESIGN"] = words[1]
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                    raise reader.error(number, f"unreadable UNITS: {excerpt(words)}")
                design["UNITS"] = int(words[3])
            elif keyword == "DIEAREA":
                points = []
                index = 1
                while index < len(words):
                    location, index = point(reader, number, words, index)
                    points.append(location)
                if len(points) < 2:
                    raise reader.error(number, f"DIEAREA with {len(points)} points")
                design["DIEAREA"] = tuple(points)
            elif keyword == "COMPONENTS":
                count = section_count(reader, number, words)
                design["COMPONENTS"] = read_components(reader, number, count, macro_pattern)
            elif keyword == "PINS":
                count = section_count(reader, number, words)
                design["PINS"] = read_pins(reader, number, count)
            elif keyword in SKIPPED_SECTIONS:
                reader.skip_section(keyword)
            elif words == ["END", "DESIGN"]:
                ended = True
            elif keyword == "END":
                raise reader.error(number, f"{excerpt(words)} outside its section")

    missing = [name for name, value in design.items() if value is None]
    if not ended:
        missing.append("END DESIGN")
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)}")
    if not design["COMPONENTS"]:
        raise DefError(f"{path}: no component whose master matches the macro pattern")
    if not design["PINS"]:
        raise DefError(f"{path}: no pins")
    return design


def points_text(points):
    return " ".join(f"( {x} {y} )" for x, y in points)


def placement_text(place):
    if place is None:
        return "no placement"
    status, location, orientation = place
    if location is None:
        return status
    return f"{status} {points_text([location])} {orientation}"


def compare_outline(checked, reference):
    differences = []
    for keyword in ("DESIGN", "UNITS"):
        if checked[keyword] != reference[keyword]:
            differences.append(f"{keyword} {checked[keyword]} against {reference[keyword]}")
    if checked["DIEAREA"] != reference["DIEAREA"]:
        differences.append(f"DIEAREA {points_text(checked['DIEAREA'])} against {points_text(reference['DIEAREA'])}")
    return differences


def compare_names(kind, checked, reference):
    differences = []
    for name in sorted(set(reference) - set(checked)):
        differences.append(f"{kind} {name} missing")
    for name in sorted(set(checked) - set(reference)):
        differences.append(f"{kind} {name} not in the reference")
    return differences


def compare_macros(checked, reference):
    differences = compare_names("macro", checked, reference)
    equal = 0
    for name in sorted(set(checked) & set(reference)):
        macro, other = checked[name], reference[name]
        found = []
        if macro["master"] != other["master"]:
            found.append(f"macro {name} master {macro['master']} against {other['master']}")
        status, location, orientation = macro["placement"]
        other_status, other_location, other_orientation = other["placement"]
        if status != other_status:
            found.append(f"macro {name} status {status} against {other_status}")
        if location != other_location:
            found.append(f"macro {name} location {points_text([location] if location else [])} against "
                         f"{points_text([other_location] if other_location else [])}")
        if orientation != other_orientation:
            found.append(f"macro {name} orientation {orientation} against {other_orientation}")
        differences += found
        equal += not found
    return differences, equal


def compare_pins(checked, reference):
    differences = compare_names("pin", checked, reference)
    equal = 0
    for name in sorted(set(checked) & set(reference)):
        pin, other = checked[name], reference[name]
        found = []
        for field in ("net", "special", "direction", "use"):
            if pin[field] != other[field]:
                found.append(f"pin {name} {field} {pin[field]} against {other[field]}")
        if len(pin["ports"]) != len(other["ports"]):
            found.append(f"pin {name} has {len(pin['ports'])} ports against {len(other['ports'])}")
        else:
            for port, other_port in zip(pin["ports"], other["ports"]):
                if port["placement"] != other_port["placement"]:
                    found.append(f"pin {name} placement {placement_text(port['placement'])} against "
                                 f"{placement_text(other_port['placement'])}")
                shapes, other_shapes = set(port["shapes"]), set(other_port["shapes"])
                for layer, points in sorted(shapes - other_shapes):
                    found.append(f"pin {name} shape {layer} {points_text(points)} not in the reference")
                for layer, points in sorted(other_shapes - shapes):
                    found.append(f"pin {name} shape {layer} {points_text(points)} missing")
                if shapes == other_shapes and len(port["shapes"]) != len(other_port["shapes"]):
                    found.append(f"pin {name} repeats shapes: {len(port['shapes'])} against "
                                 f"{len(other_port['shapes'])}")
        differences += found
        equal += not found
    return differences, equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="def", help="DEF to check")
    parser.add_argument("reference", help="DEF whose outline, macros and pins it must equal")
    parser.add_argument("--macro-pattern", default="fake*",
                        help="shell pattern of the masters that are macros (default: %(default)s)")
    args = parser.parse_args()
    macro_pattern = re.compile(translate(args.macro_pattern))
    prefix = "compare macros:"

    try:
        checked = read_def(args.def_file, macro_pattern)
        reference = read_def(args.reference, macro_pattern)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"{prefix} FAIL {error}")
        return 1

    differences = compare_outline(checked, reference)
    print("{} outline: DESIGN {}, {} units per micron, DIEAREA {}, {}".format(
        prefix, checked["DESIGN"], checked["UNITS"], points_text(checked["DIEAREA"]),
        "differs" if differences else "equal"))
    for difference in differences:
        print(f"{prefix} differs {difference}")
    total = len(differences)

    differences, equal = compare_macros(checked["COMPONENTS"], reference["COMPONENTS"])
    print(f"{prefix} macros ({args.macro_pattern}): {len(checked['COMPONENTS'])} checked, "
          f"{len(reference['COMPONENTS'])} in the reference, {equal} equal")
    for difference in differences:
        print(f"{prefix} differs {difference}")
    total += len(differences)

    differences, equal = compare_pins(checked["PINS"], reference["PINS"])
    shapes = sum(len(port["shapes"]) for pin in checked["PINS"].values() for port in pin["ports"])
    print(f"{prefix} pins: {len(checked['PINS'])} checked with {shapes} shapes, "
          f"{len(reference['PINS'])} in the reference, {equal} equal")
    for difference in differences:
        print(f"{prefix} differs {difference}")
    total += len(differences)

    if total:
        plural = "s" if total > 1 else ""
        print(f"{prefix} FAIL, {total} difference{plural} between {args.def_file} and {args.reference}")
        return 1
    print(f"{prefix} PASS, outline, {len(checked['COMPONENTS'])} macros and {len(checked['PINS'])} pins equal in "
          f"{args.def_file} and {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

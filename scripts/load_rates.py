#!/usr/bin/env python3
"""Load rate, size and feedback cost of every load-enabled register group, from a flat synthesized netlist of aec
and a value dump of a testbench run."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ENGINES = 4
DUT = "aec_activity_tb.bench.dut"

# Groups with a named load condition. Names are relative to the group's module (the group name without its
# register), an engine group's per engine, and a condition may use !, &, |, == and parentheses. Every group listed
# here must be in the netlist and every signal in the dump. Other groups with load-enabled flops are measured by
# their value changes.
UNPACK = "engine[*].core.u_front.u_unpack."
NEIGHBOR = "engine[*].core.u_front.u_neighbor."
BINARIZER = "engine[*].core.u_front.u_binarizer."
STORE = "engine[*].core.u_ctx_store."
UPDATE = "engine[*].core.u_ctx_update."
CODER = "engine[*].core.u_range_coder."
PACKER = "engine[*].core.u_packer."
CORE = "engine[*].core."

HEAD_LOAD = "head_load_skid | head_load_port"
CONDITIONS = {}

for register in ("data[0]", "tag[0]", "last[0]", "width[0]", "height[0]", "ctu[0]", "stamp[0]"):
    CONDITIONS[UNPACK + register] = "load_shift_0 | load_arrival_0"
for register in ("data[1]", "tag[1]", "last[1]", "width[1]", "height[1]", "ctu[1]", "stamp[1]", "remain[1]"):
    CONDITIONS[UNPACK + register] = "load_arrival_1"

for register in ("data", "tag", "first", "last", "enable", "width", "height", "ctu", "stamp"):
    CONDITIONS[f"intake.head_{register}"] = HEAD_LOAD
    CONDITIONS[f"intake.skid_{register}"] = "skid_load"
CONDITIONS["intake.head_engine"] = "head_stays & !head_decided"
for register in ("beat_data_q", "beat_last_q", "beat_tag_q", "beat_stamp_q", "beat_measure_q"):
    CONDITIONS[f"intake.{register}"] = "send_to[{e}]"
for register in ("engine_width_q", "engine_height_q", "engine_ctu_q"):
    CONDITIONS[f"intake.{register}"] = "send_to[{e}] & head_first"
CONDITIONS["intake.busy_q"] = "bind_now | tag_done_valid"
CONDITIONS["intake.bound_tag_q"] = "bind_now & !head_last & decide_engine == {e}"
CONDITIONS["intake.discard_tag_q"] = "head_drop & drop_disabled & slot_found & slot_index == {e}"

CONDITIONS[NEIGHBOR + "word_address"] = "issue_head | issue_next"
CONDITIONS[NEIGHBOR + "word_valid"] = "patch_clear | write_enable"
CONDITIONS[NEIGHBOR + "write_index"] = "patch_clear | write_done | write_enable"
for register in ("write_base[*]", "write_span[*]", "write_data[*]"):
    CONDITIONS[NEIGHBOR + register] = "cu_write | write_done"
CONDITIONS[NEIGHBOR + "left[*]"] = "patch_clear | cu_write"

for register in ("slot", "in_patch", "close", "tag", "ctu"):
    CONDITIONS[BINARIZER + register] = "elem_take"
for register in ("first_bin", "index", "magnitude"):
    CONDITIONS[BINARIZER + register] = "elem_take | step"
CONDITIONS[BINARIZER + "phase"] = "elem_take | to_close | step"
CONDITIONS[BINARIZER + "valid"] = "elem_take | head_free"
CONDITIONS[BINARIZER + "patch_number"] = "closing_bin"
CONDITIONS[BINARIZER + "start_pending"] = "closing_bin | bin_out"
for register in ("value", "kind", "ctx", "nbr", "elem_first", "patch_start", "tag", "pnum", "measure", "stamp"):
    CONDITIONS[BINARIZER + f"bin_{register}"] = "bin_out"

CONDITIONS[STORE + "valid_pnum"] = "patch_clear"
CONDITIONS[STORE + "word_valid"] = "patch_clear | s6_write"
CONDITIONS[STORE + "recent_live[*]"] = "patch_clear | s6_write"
for register in ("recent_word[*]", "recent_address[*]", "recent_pnum[*]"):
    CONDITIONS[STORE + register] = "s6_write"

for register in ("fast", "slow", "partner"):
    CONDITIONS[UPDATE + register] = "s5_valid & s5_kind == 0"
CONDITIONS[CODER + "range_q"] = "s7_valid"
CONDITIONS[CODER + "low_q"] = "pending"

for register in ("queue_bits[*]", "queue_count[*]", "queue_carry[*]", "queue_end[*]", "queue_tag[*]",
                 "queue_write"):
    CONDITIONS[PACKER + register] = "in_valid"
CONDITIONS[PACKER + "queue_read"] = "consume"
for register in ("bit_buffer", "bit_level"):
    CONDITIONS[PACKER + register] = "consume | byte_take"
for register in ("bit_tag", "bit_first"):
    CONDITIONS[PACKER + register] = "consume"
for register in ("next_byte", "next_carry", "next_last", "byte_tag"):
    CONDITIONS[PACKER + register] = "byte_take & resolve"
for register in ("word_data", "word_fill"):
    CONDITIONS[PACKER + register] = "segment_fire"
CONDITIONS[PACKER + "fifo_write_slot"] = "fifo_write"
CONDITIONS[PACKER + "fifo_read_slot"] = "fifo_pop"

CONDITIONS[CORE + "mon_bins"] = "mon_clear | ev_bin"
CONDITIONS[CORE + "mon_window_bins"] = "mon_clear | window_bin"
CONDITIONS[CORE + "mon_lat_last"] = "mon_clear | lat_event"

for register in ("data", "tag", "last", "bytes"):
    CONDITIONS[f"merge.output_{register}"] = "output_free & (skid_valid | take)"
    CONDITIONS[f"merge.skid_{register}"] = "!output_free & take"
CONDITIONS["merge.pointer_q"] = "found & !skid_valid_d"

CONDITIONS["csr.write_word_q"] = "aw_take"
for register in ("write_data_q", "write_strobe_q"):
    CONDITIONS[f"csr.{register}"] = "w_take"
CONDITIONS["csr.read_word_q"] = "ar_take"

# Beat storage of the intake (head, skid and the engine input registers) and of each engine's beat queue
BEAT_STORAGE = re.compile(r"^intake\.(head|skid|beat)_(?!engine)|^engine\[\*\]\.core\.u_front\.u_unpack\.")

# Registers on cfg_clk count cfg_clk cycles
CFG_CLOCKED = re.compile(r"^csr\.")
ENGINE_GATE = "engine[{e}].core.u_engine_gate.enable"

FLOP = re.compile(r"^(?P<register>.+?)(?:\[(?P<bit>\d+)\])?\$_(?P<kind>S?DFFE?)_(?P<polarity>[PN01]+)_$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


class InputError(Exception):
    pass


# Netlist

NET = r"\\\S+(?=\s|$)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+"
HEADER = re.compile(r"^module (\w+) ?\(")
DECLARATION = re.compile(r"^  (input|output|inout|wire)( \[\d+:\d+\])? (\\\S+ |[\w$]+);$")
INSTANCE = re.compile(r"^  (\w+) (\\\S+ |[\w$]+) \($")
CONNECTION = re.compile(r"^    \.(\w+)\((.*)\)(,?)$")
NET_LIST = re.compile(rf"\s*({NET})\s*(,|$)")


def split_nets(text, line_number):
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    position = 0
    while position < len(text):
        match = NET_LIST.match(text, position)
        if not match:
            raise InputError(f"netlist line {line_number}: cannot read connection {text[position:position + 40]!r}")
        nets.append(match.group(1).strip())
        position = match.end()
    return nets


def read_netlist(path):
    """Returns a list of (cell, instance name, {pin: [nets]})."""
    instances = []
    state = "outside"
    current = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if state == "outside":
                if line.startswith("/*") and line.endswith("*/") or line.strip() == "":
                    continue
                if HEADER.match(line):
                    state = "header"
                    if line.endswith(");"):
                        state = "body"
                    continue
            elif state == "header":
                if line.endswith(");"):
                    state = "body"
                continue
            elif state == "body":
                if DECLARATION.match(line):
                    continue
                match = INSTANCE.match(line)
                if match:
                    name = match.group(2).strip()
                    current = (match.group(1), name[1:] if name.startswith("\\") else name, {})
                    state = "instance"
                    continue
                if line == "endmodule":
                    state = "done"
                    continue
            elif state == "instance":
                match = CONNECTION.match(line)
                if match:
                    current[2][match.group(1)] = split_nets(match.group(2), number)
                    continue
                if line == "  );":
                    instances.append(current)
                    state = "body"
                    continue
            elif state == "done" and line.strip() == "":
                continue
            raise InputError(f"netlist line {number}: cannot read {line[:80]!r}")
    if state != "done":
        raise InputError(f"netlist ends before endmodule ({state})")
    return instances


def group_of(register):
    """Group name and engine index of an RTL register name."""
    engine = None
    match = re.match(r"^engine\[(\d+)\]\.", register)
    if match:
        engine = int(match.group(1))
        register = "engine[*]." + register[match.end():]
    return register, engine


def rolled_up(group, bit, known):
    """Array entries share a row unless the entry is a group of its own. The flops of an array of single bits are
    named by the entry alone, as bits of the array."""
    for name in (f"{group}[{bit}]", group):
        if name in known:
            return name
        general = re.sub(r"\[\d+\]", "[*]", name)
        if general in known:
            return general
    return re.sub(r"\[\d+\]", "[*]", group)


def inputs_of(instance):
    return {net for pin, nets in instance[2].items() if pin not in OUTPUT_PINS for net in nets}


def flop_groups(instances, known):
    """Flops by group, with their kind, engine, bit, D net and own output nets."""
    inverted = defaultdict(list)
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (cell, name, pins)
        if cell.startswith("INV") and "A" in pins and "Y" in pins:
            inverted[pins["A"][0]].append(pins["Y"][0])

    groups = defaultdict(list)
    for cell, name, pins in instances:
        if not cell.startswith("DFF"):
            continue
        match = FLOP.match(name)
        if not match:
            raise InputError(f"netlist: flop {name} does not carry a register name and type")
        for pin in ("D", "QN"):
            if pin not in pins or len(pins[pin]) != 1:
                raise InputError(f"netlist: flop {name} has no single {pin} net")
        register, engine = group_of(match.group("register"))
        bit = int(match.group("bit")) if match.group("bit") is not None else 0
        own = {pins["QN"][0], *inverted.get(pins["QN"][0], [])}
        feedback = None
        through_inverter = False
        driver = drivers.get(pins["D"][0])
        if driver and driver[0].startswith("INV") and not inputs_of(driver) & own:
            inner = drivers.get(driver[2]["A"][0])
            if inner and not inner[0].startswith("DFF") and inputs_of(inner) & own:
                driver = inner
                through_inverter = True
        if driver and not driver[0].startswith("DFF") and inputs_of(driver) & own:
            feedback = re.sub(r"_ASAP7_75t_\w+$", "", driver[0])
        kind = match.group("kind")
        groups[rolled_up(register, bit, known)].append({
            "engine": engine, "bit": bit, "enable": kind.endswith("E"), "reset": kind.startswith("S"),
            "register": register, "feedback": feedback, "through_inverter": through_inverter})
    return groups


# Conditions

TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*(?:\[\d+\])?)|(?P<number>\d+)|(?P<operator>==|[!&|()]))")


def compile_condition(text, scope, engine):
    """Returns the dump paths that a condition reads and a function of their values."""
    text = text.replace("{e}", str(engine))
    parts = []
    paths = []
    position = 0
    while position < len(text.rstrip()):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"condition {text!r}: cannot read {text[position:]!r}")
        position = match.end()
        if match.group("name"):
            name = match.group("name")
            bit = None
            index = re.match(r"^(\w+)\[(\d+)\]$", name)
            if index:
                name, bit = index.group(1), int(index.group(2))
            paths.append(f"{scope}.{name}")
            parts.append(f"value({len(paths) - 1}, {bit})")
        elif match.group("number"):
            parts.append(match.group("number"))
        else:
            parts.append({"!": " not ", "&": " and ", "|": " or "}.get(match.group("operator"),
                                                                         match.group("operator")))
    source = "".join(parts)
    try:
        function = eval(f"lambda value: bool({source})")
    except SyntaxError as error:
        raise InputError(f"condition {text!r}: {error}")
    return paths, function


# Dump

def dump_names(path):
    """Signals of a dump with the index of their least significant bit."""
    names = {}
    scopes = []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and len(words) >= 6:
                lsb = re.fullmatch(r"\[-?\d+:(-?\d+)\]", words[5])
                name = ".".join(scopes + [words[4]]).replace("(", "[").replace(")", "]")
                names[name] = int(lsb.group(1)) if lsb else 0
            elif words[:1] == ["$enddefinitions"]:
                break
    return names


def read_dump(path, wanted):
    """Yields (clock path, values before the edge, changed paths) at every rising edge of a clock in `wanted`.
    Values are the VCD strings of the paths in `wanted`."""
    identifiers = defaultdict(list)
    scopes = []
    names = {}
    with open(path, errors="replace") as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if len(words) < 6 or words[-1] != "$end":
                    raise InputError(f"dump line {number}: cannot read {line.strip()[:80]!r}")
                name = ".".join(scopes + [words[4]])
                name = name.replace("(", "[").replace(")", "]")
                names[name] = (words[3], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
            elif words[0] in ("$timescale", "$date", "$version", "$comment") or words[0] == "$end" \
                    or words[0].isdigit() or words[0] in ("1ps", "1ns", "1fs"):
                continue
            else:
                raise InputError(f"dump line {number}: cannot read {line.strip()[:80]!r}")
        else:
            raise InputError("dump ends inside its header")

        width = {}
        for wanted_path in wanted:
            if wanted_path not in names:
                raise InputError(f"dump holds no signal {wanted_path}")
            code, bits = names[wanted_path]
            identifiers[code].append(wanted_path)
            width[wanted_path] = bits
        clocks = {path for path in wanted if wanted[path] == "clock"}

        values = {path: "x" for path in wanted}
        block = {}
        time = None

        def flush():
            rising = [path for path in clocks if path in block and block[path] == "1" and values[path] == "0"]
            changed = {path: value for path, value in block.items() if values[path] != value}
            for clock in rising:
                yield clock, values, changed
            values.update(block)

        for line in stream:
            number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                if not line[1:].isdigit():
                    raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
                yield from flush()
                block = {}
                time = int(line[1:])
            elif head in "01xzXZ":
                if len(line) < 2:
                    raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
                for path in identifiers.get(line[1:], ()):
                    block[path] = head.lower()
            elif head in "bB":
                fields = line.split()
                if len(fields) != 2 or not re.fullmatch(r"[01xzXZ]+", fields[0][1:]):
                    raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
                for path in identifiers.get(fields[1], ()):
                    block[path] = fields[0][1:].lower().rjust(width[path], "0")
            elif head in "rR":
                fields = line.split()
                if len(fields) != 2:
                    raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
                try:
                    float(fields[0][1:])
                except ValueError:
                    raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
            elif line.startswith("$"):
                if line not in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff"):
                    raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
            else:
                raise InputError(f"dump line {number}: cannot read {line[:80]!r}")
        yield from flush()
        yield None, time, None


# Rates

# Engine slices of the intake's per-engine registers, in bits
INTAKE_ENTRY = {"beat_data_q": 256, "beat_last_q": 1, "beat_tag_q": 8, "beat_stamp_q": 8, "beat_measure_q": 1,
                "engine_width_q": 12, "engine_height_q": 11, "engine_ctu_q": 1, "bound_tag_q": 8,
                "discard_tag_q": 8}


def parts_of(group, flops):
    """Splits a group into the parts that share one load condition: engines, intake slices or the whole."""
    parts = defaultdict(list)
    register = group.rsplit(".", 1)[-1]
    for flop in flops:
        if flop["engine"] is not None:
            parts[flop["engine"]].append(flop)
        elif group.startswith("intake.") and register in INTAKE_ENTRY and "{e}" in CONDITIONS.get(group, ""):
            parts[flop["bit"] // INTAKE_ENTRY[register]].append(flop)
        else:
            parts[None].append(flop)
    return parts


def scope_of(group, engine):
    scope = group.rsplit(".", 1)[0] if "." in group else ""
    if engine is not None:
        scope = scope.replace("engine[*]", f"engine[{engine}]")
    return f"{DUT}.{scope}" if scope else DUT


def measure(groups, dump_path, end_ps):
    """Counts load cycles of every part of every group, and the cycles with each engine's clock gate open."""
    wanted = {f"{DUT}.clk": "clock", f"{DUT}.cfg_clk": "clock", f"{DUT}.rst_n": "value",
              f"{DUT}.cfg_rst_n": "value"}
    for engine in range(ENGINES):
        wanted[f"{DUT}.{ENGINE_GATE.format(e=engine)}"] = "value"

    names = dump_names(dump_path)
    probes = []
    for group, flops in groups.items():
        clock = "cfg_clk" if CFG_CLOCKED.match(group) else "clk"
        for part, members in parts_of(group, flops).items():
            scope = scope_of(group, part if members[0]["engine"] is not None else None)
            if group in CONDITIONS:
                paths, function = compile_condition(CONDITIONS[group], scope, part)
            else:
                bits = set()
                for flop in members:
                    path = f"{DUT}.{flop['register']}".replace("engine[*]", f"engine[{flop['engine']}]")
                    if path in names:
                        bits.add((path, flop["bit"] - names[path]))
                    else:
                        bits.add((f"{path}[{flop['bit']}]", None))
                bits = sorted(bits, key=str)
                paths = sorted({path for path, _ in bits})
                function = None
            for path in paths:
                wanted.setdefault(path, "value")
            probes.append({"group": group, "part": part, "clock": f"{DUT}.{clock}", "paths": paths,
                           "bits": bits if function is None else None, "function": function, "loads": 0,
                           "open_loads": 0, "unknown": 0})

    cycles = Counter()
    gate_open = Counter()
    by_clock = defaultdict(list)
    for probe in probes:
        by_clock[probe["clock"]].append(probe)
    resets = {f"{DUT}.clk": f"{DUT}.rst_n", f"{DUT}.cfg_clk": f"{DUT}.cfg_rst_n"}
    started = set()
    last_time = None

    for clock, values, changed in read_dump(dump_path, wanted):
        if clock is None:
            last_time = values
            break
        if values[resets[clock]] != "1" and clock not in started:
            continue
        started.add(clock)
        cycles[clock] += 1
        gates = {}
        if clock == f"{DUT}.clk":
            for engine in range(ENGINES):
                gates[engine] = values[f"{DUT}.{ENGINE_GATE.format(e=engine)}"] == "1"
                gate_open[engine] += gates[engine]
        for probe in by_clock[clock]:
            if probe["function"] is None:
                load = any(path in changed and (bit is None or values[path][-1 - bit] != changed[path][-1 - bit])
                           for path, bit in probe["bits"])
            else:
                unknown = []

                def value(index, bit, paths=probe["paths"]):
                    text = values[paths[index]]
                    if bit is not None:
                        text = text[-1 - bit] if bit < len(text) else "0"
                    if not re.fullmatch(r"[01]+", text):
                        unknown.append(paths[index])
                        return 0
                    return int(text, 2)

                load = probe["function"](value)
                probe["unknown"] += bool(unknown)
            probe["loads"] += load
            if probe["part"] is not None and probe["group"].startswith("engine[*]"):
                probe["open_loads"] += load and gates[probe["part"]]

    if end_ps is not None and (last_time is None or last_time < end_ps - 1250):
        raise InputError(f"dump ends at {last_time} ps, the run at {end_ps} ps")
    return probes, cycles, gate_open, last_time


# Table

COLUMNS = ["group", "beat storage", "clock", "flops", "per engine", "with enable", "with reset", "feedback cells",
           "feedback cell types", "feedback behind an inverter", "load rate", "condition rate", "measured", "condition",
           "gate open", "load rate when open", "idle flops"]


def rows_of(groups, probes, cycles, gate_open):
    by_group = defaultdict(list)
    for probe in probes:
        by_group[probe["group"]].append(probe)
    rows = []
    for group, flops in groups.items():
        clock = "cfg_clk" if CFG_CLOCKED.match(group) else "clk"
        total = cycles[f"{DUT}.{clock}"]
        parts = parts_of(group, flops)
        weighted = 0.0
        weighted_open = 0.0
        open_share = 0.0
        engine_group = group.startswith("engine[*]")
        condition = 0.0
        for probe in by_group[group]:
            bits = len(parts[probe["part"]])
            condition += bits * probe["loads"] / total
            if engine_group:
                opened = gate_open[probe["part"]]
                weighted += bits * probe["open_loads"] / total
                weighted_open += bits * (probe["open_loads"] / opened if opened else 0.0)
                open_share += bits * opened / total
            else:
                weighted += bits * probe["loads"] / total
        count = len(flops)
        rate = weighted / count
        feedback = Counter(flop["feedback"] for flop in flops if flop["feedback"] and not flop["through_inverter"])
        inverted = Counter(flop["feedback"] for flop in flops if flop["feedback"] and flop["through_inverter"])
        rows.append({
            "group": group,
            "beat storage": "yes" if BEAT_STORAGE.match(group) else "",
            "clock": clock,
            "flops": count,
            "per engine": count // ENGINES if engine_group or len(parts) == ENGINES else "",
            "with enable": sum(flop["enable"] for flop in flops),
            "with reset": sum(flop["reset"] for flop in flops),
            "feedback cells": sum(feedback.values()),
            "feedback cell types": " ".join(f"{cell}:{number}" for cell, number in feedback.most_common()),
            "feedback behind an inverter": sum(inverted.values()),
            "load rate": f"{rate:.4f}",
            "condition rate": f"{condition / count:.4f}",
            "measured": "condition" if group in CONDITIONS else "changes, lower bound",
            "condition": CONDITIONS.get(group, ""),
            "gate open": f"{open_share / count:.4f}" if engine_group else "",
            "load rate when open": f"{weighted_open / count:.4f}" if engine_group else "",
            "idle flops": f"{count * (1 - rate):.1f}",
        })
    rows.sort(key=lambda row: (-float(row["idle flops"]), row["group"]))
    return rows


def write_rst(rows, stream):
    header = ["Group", "Flops", "Per engine", "Enable", "Reset", "Feedback", "Behind inv.", "Load rate", "Gate open",
              "Idle flops"]
    lines = []
    for row in rows:
        rate = row["load rate"] if row["measured"] == "condition" else ">= " + row["load rate"]
        name = row["group"] + (" (beat)" if row["beat storage"] else "")
        lines.append([name, str(row["flops"]), str(row["per engine"]), str(row["with enable"]), str(row["with reset"]),
                      str(row["feedback cells"]), str(row["feedback behind an inverter"]), rate, row["gate open"],
                      row["idle flops"]])
    widths = [max(len(line[i]) for line in lines + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    stream.write(rule + "\n" + " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip() + "\n")
    stream.write(rule + "\n")
    for line in lines:
        stream.write(" ".join(line[i].ljust(widths[i]) for i in range(len(header))).rstrip() + "\n")
    stream.write(rule + "\n")


def end_of_run(log):
    """End time of the run in ps, from the wrapper's line in the run log."""
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"^dump end at (\d+) ps$", line.strip())
        if match:
            return int(match.group(1))
    raise InputError(f"{log}: no line 'dump end at ... ps'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--dump", type=Path, required=True)
    parser.add_argument("--log", type=Path, help="run log with the end time of the dump")
    parser.add_argument("--csv", type=Path, help="full table as CSV")
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.dump, arguments.log):
            if path is not None and not path.is_file():
                raise InputError(f"{path}: missing")
        groups = flop_groups(read_netlist(arguments.netlist), set(CONDITIONS))
        missing = sorted(set(CONDITIONS) - set(groups))
        if missing:
            raise InputError(f"netlist has no flops of {', '.join(missing)}")
        groups = {group: flops for group, flops in groups.items()
                  if group in CONDITIONS or any(flop["enable"] for flop in flops)}
        end_ps = end_of_run(arguments.log) if arguments.log else None
        probes, cycles, gate_open, last_time = measure(groups, arguments.dump, end_ps)
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    if cycles[f"{DUT}.clk"] == 0:
        print("FAIL the dump holds no clk cycle after reset", file=sys.stderr)
        return 1
    rows = rows_of(groups, probes, cycles, gate_open)
    unknown = [probe for probe in probes if probe["unknown"]]
    for probe in unknown:
        print(f"NOTE {probe['group']} part {probe['part']}: condition unknown in {probe['unknown']} cycles, "
              f"counted as no load", file=sys.stderr)

    clk = cycles[f"{DUT}.clk"]
    print(f"Dump {arguments.dump}: {clk} clk cycles and {cycles[f'{DUT}.cfg_clk']} cfg_clk cycles after reset, "
          f"to {last_time} ps.")
    print("Engine clock gate open: " + ", ".join(
        f"engine {engine} {gate_open[engine]} cycles ({gate_open[engine] / clk:.4f})" for engine in range(ENGINES)))
    print(f"{len(rows)} groups, {sum(row['flops'] for row in rows)} flops, "
          f"{sum(row['with enable'] for row in rows)} with enable, "
          f"{sum(row['feedback cells'] for row in rows)} feedback cells.")
    print()
    write_rst(rows, sys.stdout)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())

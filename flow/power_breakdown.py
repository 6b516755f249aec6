#!/usr/bin/env python3
# Power breakdown of a signed-off build

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
UNIT_NAME = re.compile(r"u_[A-Za-z0-9_]+(\[\d+\])?")
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|clkload|delaybuf_)")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
DELAY_CELL = re.compile(r"sg13g2_dlygate")
PHYSICAL_CLASS = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
SRAM_PIN = re.compile(r"([AB])_(ADDR|DIN|WEN|MEN|REN|BM)(\[\d+\])?")
SRAM_GROUPS = {"ADDR": "address", "DIN": "data in", "WEN": "write enable", "MEN": "memory enable",
               "REN": "read enable", "BM": "bit mask"}
MACRO_CLOCK_PINS = ("A_CLK", "B_CLK")


class InputError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def require(path):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the report's power figures
def read_report(path):
    try:
        figures = json.loads(path.read_text())["figures"]
        found = {key: float(figures[key]) for key in
                 ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
        found["clock_power_mw"] = float(figures.get("clock_power_mw", "nan"))
        return found
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})") from None


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


# Read the instance power table
def read_instances(path):
    power = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}:1: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        where = f"{path}:{number}"
        internal, switching, leakage, total = (to_float(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            raise InputError(f"{where}: total {total} is not the sum of its parts")
        if fields[0] in power:
            raise InputError(f"{where}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def check_total(label, internal, switching, leakage, report):
    total = internal + switching + leakage
    if not close(total, report["power_mw"]):
        raise InputError(f"{label}: {total:.3f} mW does not match the report's total of "
                         f"{report['power_mw']:.3f} mW within {TOLERANCE:.1%}")
    for value, key in ((internal, "internal_power_mw"), (switching, "switching_power_mw")):
        if not close(value, report[key]):
            raise InputError(f"{label}: {key} {value:.3f} does not match the report's {report[key]:.3f}")


# Read cell areas and pin directions
def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(require(path).read_text().splitlines(), start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"area": None, "class": "", "pins": {}}
                cells[words[1]] = macro
                name, pin, supplies = words[1], None, set()
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE")
                macro["area"] = to_float(words[1], path) * to_float(words[3], path)
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    for supply in supplies:
                        macro["pins"].pop(supply, None)
                    macro = pin = None
    return cells


# Parse the flat netlist
def read_netlist(path, cells):
    text = require(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise InputError(f"{path}: no module")
    body = text[header.end():end]

    declaration = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);", re.S)
    assignment = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\s*\.([A-Za-z_]\w*)\s*\(\s*(\{.*?\}|\\\S+|[^\s(){},]*)\s*\)\s*(,|$)", re.S)
    blank = re.compile(r"\s*\Z")

    def net_name(expression):
        expression = expression.strip()
        if not expression or re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", expression):
            return None
        return expression[1:] if expression.startswith("\\") else expression

    ports = {}
    aliases = {}
    instances = {}
    position = 0
    while not blank.match(body, position):
        match = declaration.match(body, position)
        if match:
            kind, high, low, names = match.groups()
            if kind != "wire":
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports[f"{name}[{bit}]"] = kind
            position = match.end()
            continue
        match = assignment.match(body, position)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            position = match.end()
            continue
        match = instance.match(body, position)
        if not match:
            line = body.count("\n", 0, position) + text.count("\n", 0, header.end()) + 1
            raise InputError(f"{path}:{line}: unparsed statement {body[position:position + 60].strip()!r}")
        cell, name, pin_list = match.group(1), net_name(match.group(2)), match.group(3)
        if cell not in cells:
            raise InputError(f"{path}: cell {cell} of {name} has no LEF view")
        lef_pins = cells[cell]["pins"]
        pins = {}
        inner = 0
        while not blank.match(pin_list, inner):
            link = connection.match(pin_list, inner)
            if not link:
                raise InputError(f"{path}: unparsed connection of {name}: {pin_list[inner:inner + 60].strip()!r}")
            pin, expression = link.group(1), link.group(2)
            if expression.startswith("{"):
                parts = [part for part in expression[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
            else:
                pins[pin] = net_name(expression)
            inner = link.end()
        for pin in pins:
            if pin not in lef_pins:
                raise InputError(f"{path}: pin {pin} of {name} ({cell}) is not in its LEF view")
        instances[name] = (cell, {pin: net for pin, net in pins.items() if net is not None})
        position = match.end()

    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net, seen = aliases[net], seen + 1
        return net

    drivers = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[resolve(port)] = (None, port)
        else:
            loads[resolve(port)].append((None, port))
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"]
        for pin, net in list(pins.items()):
            net = resolve(net)
            pins[pin] = net
            if directions[pin] == "output":
                if net in drivers:
                    raise InputError(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, ports, drivers, loads


# Read the switching activity
def read_activity(path):
    activity = {}
    setter = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    depth = 0
    for number, line in enumerate(require(path).read_text().splitlines(), start=1):
        if depth > 0 or (line.startswith("foreach") and "{" in line):
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = setter.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
        where = f"{path}:{number}"
        activity[unescape(match.group(1))] = (to_float(match.group(2), where), to_float(match.group(3), where))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Read the wire capacitance of chosen nets
def read_spef_capacitance(path, wanted):
    names = {}
    capacitance = {}
    in_map = False
    with open(require(path)) as spef:
        for number, line in enumerate(spef, start=1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    words = line.split()
                    if len(words) == 2 and words[0][1:].isdigit():
                        name = unescape(words[1])
                        if name in wanted:
                            names[words[0]] = name
                        continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed D_NET line")
                name = names.get(words[1], unescape(words[1]))
                if name in wanted:
                    capacitance[name] = to_float(words[2], f"{path}:{number}")
    return capacitance


# Sum the routed length of chosen nets
def read_def_lengths(path, wanted):
    lengths = {}
    scale = None
    section = False
    current = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(require(path)) as layout:
        for number, line in enumerate(layout, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = to_float(words[3], f"{path}:{number}")
            elif words[0] == "NETS":
                section = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            elif not section:
                continue
            elif words[0] == "-":
                current = unescape(words[1])
                if current in wanted:
                    lengths.setdefault(current, 0.0)
                else:
                    current = None
            elif current is not None and (words[0] == "NEW" or "ROUTED" in words or "FIXED" in words):
                text = re.sub(r"RECT\s*\([^)]*\)", "", line)
                text = re.sub(r"VIRTUAL\s*\([^)]*\)", "", text)
                previous = None
                for match in point.finditer(text):
                    x, y = match.groups()
                    if previous is None:
                        previous = (to_float(x, path), to_float(y, path))
                        continue
                    here = (previous[0] if x == "*" else to_float(x, path),
                            previous[1] if y == "*" else to_float(y, path))
                    lengths[current] += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                    previous = here
    if not section or scale is None:
        raise InputError(f"{path}: no NETS section or no UNITS line")
    return {name: length / scale for name, length in lengths.items()}


# Print an aligned table
def print_table(title, headers, rows, notes=()):
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(cell))
    numeric = [all(re.fullmatch(r"[-+0-9.,%() ]*", row[index]) for row in rows if row[index])
               for index in range(len(headers))]

    def line(cells):
        parts = [cell.rjust(widths[index]) if numeric[index] else cell.ljust(widths[index])
                 for index, cell in enumerate(cells)]
        return "  ".join(parts).rstrip()

    print(title)
    print()
    print(line(headers))
    print(line(["-" * width for width in widths]))
    for row in rows:
        print(line(row) if row[0] != "-" else line(["-" * width for width in widths]))
    for note in notes:
        print(note)
    print()
    print()


def mw(value):
    return f"{abs(value) * 1e3:.3f}" if abs(value) < 5e-7 else f"{value * 1e3:.3f}"


def um2(value):
    return f"{value:,.0f}"


def breakdown(arguments):
    signoff = Path(arguments.signoff)
    flow = Path(arguments.flow)
    inputs = {
        "report": signoff / "report.json",
        "instances": signoff / "power" / "instances.tsv",
        "activity": signoff / "activity" / "activity.tcl",
        "spef": signoff / "parasitics" / f"{arguments.corner}.spef",
        "netlist": flow / "final.v",
        "def": flow / "final.def",
        "stdcell_lef": Path(arguments.stdcell_lef),
    }
    # Check that every input exists
    for path in inputs.values():
        require(path)
    sram_lef_dir = Path(arguments.sram_lef_dir)
    if not sram_lef_dir.is_dir():
        raise InputError(f"missing SRAM LEF folder {sram_lef_dir}")

    # Check the instance table against the report
    progress(f"reading {inputs['report']} and {inputs['instances']}")
    report = read_report(inputs["report"])
    power = read_instances(inputs["instances"])
    sums = [sum(entry[index] for entry in power.values()) * 1e3 for index in (1, 2, 3)]
    check_total("instances.tsv", *sums, report)

    # Read cell views, connectivity and activity
    macro_lefs = sorted({entry[0] for entry in power.values() if entry[0].startswith("RM_")})
    lef_paths = [inputs["stdcell_lef"]] + [sram_lef_dir / f"{cell}.lef" for cell in macro_lefs]
    progress(f"reading {len(lef_paths)} LEF files")
    cells = read_lef(lef_paths)
    progress(f"reading {inputs['netlist']}")
    instances, ports, drivers, loads = read_netlist(inputs["netlist"], cells)
    progress(f"reading {inputs['activity']}")
    activity = read_activity(inputs["activity"])

    # Match the netlist with the power table
    for name, entry in power.items():
        cell = entry[0]
        if cell not in cells:
            raise InputError(f"cell {cell} of {name} has no LEF view")
        if name not in instances and not is_physical(cells[cell], cell):
            raise InputError(f"instance {name} of instances.tsv is not in {inputs['netlist']}")
    for name, (cell, _) in instances.items():
        if name not in power:
            raise InputError(f"instance {name} of {inputs['netlist']} is not in instances.tsv")

    # Classify cells by view
    def kind(cell):
        view = cells[cell]
        if view["class"].startswith("BLOCK"):
            return "sram"
        if is_physical(view, cell):
            return "physical"
        if "GCLK" in view["pins"]:
            return "gate"
        if "CLK" in view["pins"]:
            return "flop"
        input_pins = [pin for pin, direction in view["pins"].items() if direction == "input"]
        output_pins = [pin for pin, direction in view["pins"].items() if direction == "output"]
        if BUFFER_CELL.match(cell) and len(input_pins) == 1 and len(output_pins) == 1:
            return "buffer"
        return "logic"

    kinds = {cell: kind(cell) for cell in cells}

    def output_nets(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if cells[cell]["pins"][pin] == "output"]

    # Trace the clock trees
    progress("tracing the clock trees")
    roots = [root for root in arguments.clocks.split(",") if root]
    branches = {}
    net_branch = {}
    tree_buffers = {}
    for root in roots:
        if ports.get(root) != "input":
            raise InputError(f"clock {root} is not an input port of {inputs['netlist']}")
        if root not in activity:
            raise InputError(f"clock {root} has no activity in {inputs['activity']}")

    def new_branch(root, gate, offset):
        return {"root": root, "gate": gate, "offset": offset, "source_net": None, "nets": [], "buffers": [],
                "dummies": [], "flops": [], "macros": set(), "gates": [], "others": [], "depth": Counter()}

    queue = []
    for root in roots:
        branches[root] = new_branch(root, None, 0)
        branches[root]["source_net"] = root
        queue.append((root, root, 0))
    while queue:
        net, branch, depth = queue.pop()
        if net in net_branch:
            continue
        net_branch[net] = branch
        record = branches[branch]
        record["nets"].append(net)
        for name, pin in loads.get(net, []):
            if name is None:
                record["others"].append(pin)
                continue
            cell = instances[name][0]
            cell_kind = kinds[cell]
            if cell_kind == "buffer":
                tree_buffers[name] = branch
                record["buffers"].append(name)
                outputs = [out for out in output_nets(name) if loads.get(out)]
                if not outputs:
                    record["dummies"].append(name)
                for out in outputs:
                    queue.append((out, branch, depth + 1))
            elif cell_kind == "gate" and pin == "CLK":
                record["gates"].append(name)
                record["depth"]["gate"] = max(record["depth"]["gate"], depth)
                branches[name] = new_branch(record["root"], name, record["offset"] + depth + 1)
                for out in output_nets(name):
                    branches[name]["source_net"] = out
                    queue.append((out, name, 0))
            elif cell_kind == "flop" and pin == "CLK":
                record["flops"].append(name)
                record["depth"]["flop"] = max(record["depth"]["flop"], depth)
            elif cell_kind == "sram" and pin in MACRO_CLOCK_PINS:
                record["macros"].add(name)
                record["depth"]["macro"] = max(record["depth"]["macro"], depth)
            elif cell_kind != "physical":
                record["others"].append(f"{name}/{pin}")
    reached = sum(len(record["flops"]) for record in branches.values())
    all_flops = sum(1 for cell, _ in instances.values() if kinds[cell] == "flop")
    all_gates = sum(1 for cell, _ in instances.values() if kinds[cell] == "gate")

    # Group every instance
    def group_of(name, cell):
        cell_kind = kinds[cell]
        if cell_kind == "sram":
            return "SRAMs"
        if cell_kind == "gate":
            return "clock gates"
        if cell_kind == "flop":
            return "flops"
        if name in tree_buffers or CLOCK_TREE_NAME.match(name):
            return "clock-tree buffers"
        if DELAY_CELL.match(cell) or name.startswith("hold"):
            return "delay and hold cells"
        if cell_kind == "physical":
            return "fill and antenna cells"
        return "other combinational"

    groups = {name: group_of(name, entry[0]) for name, entry in power.items()}

    def area(name):
        return cells[power[name][0]]["area"] or 0.0

    # Sum power by group
    order = ["clock-tree buffers", "clock gates", "flops", "delay and hold cells", "other combinational",
             "SRAMs", "fill and antenna cells"]
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in order}
    for name, (cell, internal, switching, leakage, total) in power.items():
        row = totals[groups[name]]
        row[0] += 1
        row[1] += area(name)
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += total
    grand = [sum(totals[group][index] for group in order) for index in range(6)]
    check_total("power by group", grand[2] * 1e3, grand[3] * 1e3, grand[4] * 1e3, report)
    rows = []
    for group in order:
        count, cell_area, internal, switching, leakage, total = totals[group]
        rows.append([group, f"{count:,}", um2(cell_area), mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100 * total / grand[5]:.1f}"])
    rows.append(["-"] * 8)
    rows.append(["total", f"{grand[0]:,}", um2(grand[1]), mw(grand[2]), mw(grand[3]), mw(grand[4]), mw(grand[5]),
                 "100.0"])
    tree_off_net = sum(1 for name in tree_buffers if not CLOCK_TREE_NAME.match(name))
    clock_share = (totals["clock-tree buffers"][5] + totals["clock gates"][5]) * 1e3
    print(f"Power breakdown of {signoff} and {flow}: {report['power_mw']:.2f} mW on the workload at the typical "
          f"corner, from a zero-delay activity run, so glitch power is left out")
    print()
    print()
    print_table("Table 1. Power by group (mW, area in um2)",
                ["group", "cells", "area", "internal", "switching", "leakage", "total", "share %"], rows,
                [f"Switching power is booked on the driver, so the clock-tree buffers carry the clock wire and "
                 f"clock pin load.",
                 f"Clock-tree buffers are found from {', '.join(roots)} through buffers and inverters "
                 f"({len(tree_buffers):,} cells, {tree_off_net} of them not named as tree cells).",
                 f"Clock-tree buffers and clock gates together: {clock_share:.3f} mW; the report's clock group: "
                 f"{report['clock_power_mw']:.3f} mW."])

    # Assign cells to units
    # A cell without a hierarchical name takes the unit of the cells it drives, else that of its drivers, so the
    # repeaters of a net between two units are charged to the receiving unit.
    progress("assigning cells to units")

    def named_unit(name):
        first = name.split(".", 1)[0]
        return first if UNIT_NAME.fullmatch(first) else None


    def unit_sets(direction):
        memo = {}

        def neighbours(name):
            cell, pins = instances[name]
            found = []
            for pin, net in pins.items():
                is_output = cells[cell]["pins"][pin] == "output"
                if direction == "forward" and is_output:
                    found.extend(load for load, _ in loads.get(net, []))
                elif direction == "backward" and not is_output:
                    found.append(drivers.get(net, (None, None))[0])
            return found

        def solve(start):
            stack = [(start, iter(neighbours(start)))]
            memo[start] = None
            partial = {start: set()}
            while stack:
                name, pending = stack[-1]
                advanced = False
                for other in pending:
                    if other is None or kinds[instances[other][0]] == "physical":
                        continue
                    unit = named_unit(other)
                    if unit is not None:
                        partial[name].add(unit)
                    elif other in tree_buffers:
                        continue
                    elif other in memo:
                        if memo[other] is not None:
                            partial[name] |= memo[other]
                    else:
                        memo[other] = None
                        partial[other] = set()
                        stack.append((other, iter(neighbours(other))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    memo[name] = frozenset(partial.pop(name))
                    if stack:
                        partial[stack[-1][0]] |= memo[name]
            return memo[start]

        return lambda name: memo[name] if memo.get(name) is not None else solve(name)

    forward = unit_sets("forward")
    backward = unit_sets("backward")

    sink_memo = {}

    def sink_units(net):
        if net in sink_memo:
            return sink_memo[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                if name is None:
                    continue
                if name in tree_buffers:
                    stack.extend(output_nets(name))
                elif kinds[instances[name][0]] in ("flop", "sram", "gate"):
                    unit = named_unit(name)
                    if unit is not None:
                        found.add(unit)
        sink_memo[net] = frozenset(found)
        return sink_memo[net]

    units = {}
    methods = {}
    for name in power:
        unit, method = named_unit(name), "name"
        if groups[name] == "fill and antenna cells":
            unit, method = "fill and antenna cells", "physical"
        elif unit is not None:
            pass
        elif groups[name] == "clock-tree buffers":
            found = set()
            for net in output_nets(name):
                found |= sink_units(net)
            if not found:
                for pin, net in instances[name][1].items():
                    if cells[instances[name][0]]["pins"][pin] == "input":
                        found |= sink_units(net)
            unit, method = (next(iter(found)), "clock sinks") if len(found) == 1 else ("clock trunk", "clock trunk")
        else:
            ahead = forward(name)
            behind = backward(name) if len(ahead) != 1 else frozenset()
            if len(ahead) == 1:
                unit, method = next(iter(ahead)), "loads"
            elif len(behind) == 1:
                unit, method = next(iter(behind)), "drivers"
            elif ahead or behind:
                unit, method = "several units", "several"
            else:
                unit, method = "unassigned", "none"
        units[name], methods[name] = unit, method
    how = Counter(methods.values())

    # List every cell on request
    if arguments.cells:
        with open(arguments.cells, "w") as listing:
            listing.write("instance\tcell\tgroup\tunit\tassigned_by\ttotal_w\n")
            for name in sorted(power):
                listing.write(f"{name}\t{power[name][0]}\t{groups[name]}\t{units[name]}\t{methods[name]}\t"
                              f"{power[name][4]:.6g}\n")
        progress(f"wrote {arguments.cells}")

    # Sum power by unit
    per_unit = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        row = per_unit[units[name]]
        row[0] += 1
        if named_unit(name) is None and units[name] not in ("fill and antenna cells",):
            row[1] += 1
        if groups[name] == "flops":
            row[2] += 1
        row[3] += area(name)
        row[4] += internal
        row[5] += switching
        row[6] += total
    special = ["clock trunk", "several units", "unassigned", "fill and antenna cells"]
    named = sorted((unit for unit in per_unit if unit not in special), key=lambda unit: -per_unit[unit][6])
    rows = []
    unit_total = [0.0, 0.0, 0.0]
    for unit in named + [unit for unit in special if unit in per_unit]:
        count, by_connection, flops, cell_area, internal, switching, total = per_unit[unit]
        unit_total = [unit_total[0] + internal, unit_total[1] + switching, unit_total[2] + total]
        rows.append([unit, f"{count:,}", f"{by_connection:,}", f"{flops:,}", um2(cell_area), mw(internal),
                     mw(switching), mw(total), f"{100 * total / grand[5]:.1f}"])
    rows.append(["-"] * 9)
    rows.append(["total", f"{grand[0]:,}", "", f"{totals['flops'][0]:,}", um2(grand[1]), mw(unit_total[0]),
                 mw(unit_total[1]), mw(unit_total[2]), "100.0"])
    check_total("power by unit", unit_total[0] * 1e3, unit_total[1] * 1e3,
                (unit_total[2] - unit_total[0] - unit_total[1]) * 1e3, report)
    connected = how["loads"] + how["drivers"]
    print_table("Table 2. Power by unit (mW, area in um2)",
                ["unit", "cells", "not by name", "flops", "area", "internal", "switching", "total", "share %"], rows,
                [f"{how['name']:,} cells are assigned by their hierarchical name. Of the cells without one, "
                 f"{connected:,} are assigned by connectivity ({how['loads']:,} by the unit of the cells they drive, "
                 f"{how['drivers']:,} by the unit of their drivers),",
                 f"{how['clock sinks']:,} clock-tree buffers by the unit of their sinks and {how['clock trunk']:,} "
                 f"to the clock trunk; {how['several']:,} cells drive and are driven by several units and "
                 f"{how['none']:,} reach no unit (unassigned).",
                 "The column 'not by name' counts the cells that a row holds by connectivity."])

    # Report each clock gate and root
    def pin_activity(name, pin):
        key = f"{name}.{pin}" if name is not None else pin
        if key not in activity:
            raise InputError(f"no activity for {key} in {inputs['activity']}")
        return activity[key]

    def branch_power(record):
        buffers = sum(power[name][4] for name in record["buffers"])
        flops = sum(power[name][4] for name in record["flops"])
        return buffers, flops

    ordered = sorted(branches.items(), key=lambda item: (item[1]["gate"] is not None, item[0]))
    rows = []
    sums = Counter()
    for branch, record in ordered:
        root_rate = pin_activity(None, record["root"])[0]
        buffers, flops = branch_power(record)
        if record["gate"] is None:
            label, unit, duty, gate_power = f"{branch} (port, ungated)", "-", "-", "-"
            rate = root_rate
        else:
            label, unit = branch, named_unit(branch) or "-"
            duty = f"{pin_activity(branch, 'GATE')[1]:.4f}"
            rate = pin_activity(branch, "GCLK")[0]
            gate_power = mw(power[branch][4])
            sums["gate"] += power[branch][4]
        sums.update({"flops": len(record["flops"]), "macros": len(record["macros"]),
                     "cells": len(record["buffers"]), "tree": buffers, "flop power": flops})
        rows.append([label, unit, duty, f"{rate / 1e6:.1f}", f"{rate / root_rate:.4f}", f"{len(record['flops']):,}",
                     f"{len(record['macros'])}", f"{len(record['buffers'])}", gate_power, mw(buffers), mw(flops),
                     mw(buffers + flops)])
    rows.append(["-"] * 12)
    rows.append(["total", "", "", "", "", f"{sums['flops']:,}", f"{sums['macros']}", f"{sums['cells']:,}",
                 mw(sums["gate"]), mw(sums["tree"]), mw(sums["flop power"]), mw(sums["tree"] + sums["flop power"])])
    notes = ["Enable duty is the GATE pin duty of the workload. Fraction is the gated clock's toggle rate over the "
             "free-running rate of its root port.",
             "Subtree power is the clock-tree buffers plus the flops directly behind the gate or root, without the "
             "macros and the gates behind it.",
             "A root's tree buffers include the trunk that feeds the gates."]
    if reached != all_flops:
        notes.append(f"{all_flops - reached} of {all_flops} flops are reached from no clock root through buffers "
                     f"and gates, so they are in no row.")
    if len(branches) - len(roots) != all_gates:
        notes.append(f"{all_gates - len(branches) + len(roots)} of {all_gates} clock gates are reached from no clock "
                     f"root, so they are in no row.")
    print_table("Table 3. Clock gates and ungated roots (mW)",
                ["gate or root", "unit", "enable duty", "clock Mtog/s", "fraction", "flops", "macros", "tree cells",
                 "gate mW", "tree mW", "flops mW", "subtree mW"], rows, notes)

    # Report each clock branch
    progress("reading routed lengths and wire capacitance of the clock nets")
    clock_nets = set(net_branch)
    wanted = {net for net in clock_nets if loads.get(net)}
    lengths = read_def_lengths(inputs["def"], wanted)
    capacitance = read_spef_capacitance(inputs["spef"], wanted)
    for net in sorted(wanted):
        if net not in lengths:
            raise InputError(f"clock net {net} is not in {inputs['def']}")
        if net not in capacitance:
            raise InputError(f"clock net {net} is not in {inputs['spef']}")
    rows = []
    sums = Counter()
    for branch, record in ordered:
        buffers, _ = branch_power(record)
        first_net = mw(power[branch][2]) if record["gate"] else "-"
        types = Counter(instances[name][0].replace("sg13g2_", "") for name in record["buffers"])
        mix = " ".join(f"{cell}:{count}" for cell, count in sorted(types.items(), key=lambda item: (-item[1], item[0])))
        length = sum(lengths.get(net, 0.0) for net in record["nets"])
        wire = sum(capacitance.get(net, 0.0) for net in record["nets"])
        levels = f"{record['depth']['flop']} ({record['offset'] + record['depth']['flop']})" if record["flops"] else "-"
        macro_levels = f"{record['offset'] + record['depth']['macro']}" if record["macros"] else "-"
        sinks = len(record["flops"]) + len(record["macros"]) + len(record["gates"])
        total = buffers + (power[branch][2] if record["gate"] else 0.0)
        sums.update({"buffers": len(record["buffers"]) - len(record["dummies"]), "dummies": len(record["dummies"]),
                     "sinks": sinks, "length": length, "wire": wire, "tree": buffers, "total": total})
        rows.append([record["source_net"] if record["gate"] else f"{branch} (port)", record["root"],
                     f"{len(record['buffers']) - len(record['dummies'])}", f"{len(record['dummies'])}", levels,
                     macro_levels, f"{sinks:,}", f"{length:,.0f}", f"{wire:.3f}", mw(buffers), first_net, mw(total),
                     mix])
    rows.append(["-"] * 13)
    rows.append(["total", "", f"{sums['buffers']:,}", f"{sums['dummies']:,}", "", "", f"{sums['sinks']:,}",
                 f"{sums['length']:,.0f}", f"{sums['wire']:.3f}", mw(sums["tree"]), mw(sums["total"] - sums["tree"]),
                 mw(sums["total"]), ""])
    others = sum(len(record["others"]) for record in branches.values())
    print_table("Table 4. Clock tree by branch (mW, wire in um and pF)",
                ["branch net", "root", "buffers", "dummy loads", "flop levels", "macro levels", "sinks", "wire um",
                 "wire pF", "tree mW", "first net mW", "total mW", "cells"], rows,
                ["Flop levels count the buffers and inverters from the branch's source net to its deepest flop, and in "
                 "parentheses from the root port, with each gate as one level.",
                 "Macro levels count them from the root port to the deepest SRAM clock pin. Sinks are flop and macro "
                 "clock pins and clock gates.",
                 "Dummy loads are tree cells with an unconnected output (clkload); they are in the cell mix and the "
                 "tree power.",
                 f"Wire length is the routed length in the DEF. Wire pF is the SPEF total of the branch's nets at "
                 f"{arguments.corner}, without pin capacitance.",
                 "First net mW is the gate's switching power, which drives the branch's first net. The port's own "
                 "net is booked on no cell.",
                 f"{others} clock net loads are neither buffers nor clock pins."])

    # Count delay cells in front of the SRAM pins
    progress("walking back from the SRAM input pins")

    def walk_back(net):
        chain = []
        seen = set()
        while net not in seen:
            seen.add(net)
            name = drivers.get(net, (None, None))[0]
            if name is None or kinds[instances[name][0]] != "buffer" or name in tree_buffers:
                break
            if instances[name][0].startswith("sg13g2_inv"):
                break
            chain.append(name)
            net = next(net for pin, net in instances[name][1].items()
                       if cells[instances[name][0]]["pins"][pin] == "input")
        return chain

    rows = []
    macros = sorted(name for name, (cell, _) in instances.items() if kinds[cell] == "sram")
    owners = defaultdict(set)

    def split(chosen):
        delay = [name for name in chosen if DELAY_CELL.match(instances[name][0])]
        hold = [name for name in chosen if name.startswith("hold") and not DELAY_CELL.match(instances[name][0])]
        return delay, hold, len(chosen) - len(delay) - len(hold), sum(area(name) for name in delay + hold)

    paths = {}
    for macro in macros:
        by_group = defaultdict(lambda: {"pins": 0, "cells": set(), "depth": 0})
        for pin, net in instances[macro][1].items():
            match = SRAM_PIN.fullmatch(pin)
            if not match:
                continue
            entry = by_group[(match.group(1), match.group(2))]
            entry["pins"] += 1
            chain = walk_back(net)
            entry["cells"].update(chain)
            entry["depth"] = max(entry["depth"], len(chain))
            for name in chain:
                owners[name].add(macro)
        paths[macro] = by_group

    for macro in macros:
        by_group = paths[macro]
        unique = set()
        for port, group in sorted(by_group, key=lambda key: (key[0], list(SRAM_GROUPS).index(key[1]))):
            entry = by_group[(port, group)]
            unique |= entry["cells"]
            delay, hold, other, cell_area = split(entry["cells"])
            shared = sum(1 for name in delay + hold if len(owners[name]) > 1)
            rows.append([macro, f"{port} {SRAM_GROUPS[group]}", f"{entry['pins']}", f"{len(delay)}", f"{len(hold)}",
                         f"{shared}", f"{other}", f"{entry['depth']}", f"{cell_area:,.1f}"])
        delay, hold, other, cell_area = split(unique)
        shared = sum(1 for name in delay + hold if len(owners[name]) > 1)
        rows.append([macro, "all groups", "", f"{len(delay)}", f"{len(hold)}", f"{shared}", f"{other}", "",
                     f"{cell_area:,.1f}"])
        rows.append(["-"] * 9)
    delay, hold, other, cell_area = split(set(owners))
    shared = sum(1 for name in delay + hold if len(owners[name]) > 1)
    rows.append(["all SRAMs", "all groups", "", f"{len(delay)}", f"{len(hold)}", f"{shared}", f"{other}", "",
                 f"{cell_area:,.1f}"])
    total_delay = [name for name in power if groups[name] == "delay and hold cells"]
    total_area = sum(area(name) for name in total_delay)
    print_table("Table 5. Delay and hold cells in front of the SRAM input pins (area in um2)",
                ["macro", "pin group", "pins", "delay cells", "hold buffers", "shared", "other buffers", "longest",
                 "area"], rows,
                ["Each pin is walked back through buffers and delay cells to the first register, logic cell, tie cell "
                 "or port. Delay cells are dlygate cells, and hold buffers are the other buffers named hold*.",
                 "Shared counts the delay cells and hold buffers that also lie on paths into another macro (the ring "
                 "banks share their write data), so a shared cell appears under each of its macros.",
                 "Longest is the most cells on one pin's path. Area is that of the delay cells and hold buffers. "
                 "A cell that serves two groups of one macro is counted in both, and once in 'all groups'.",
                 f"The design holds {len(total_delay):,} delay and hold cells ({total_area:,.0f} um2), "
                 f"{len(delay) + len(hold):,} of them in front of SRAM pins."])


def is_physical(view, cell):
    return any(word in view["class"] for word in PHYSICAL_CLASS) or re.search(r"fill|decap|antenna", cell) is not None


# Show that bad inputs stop the breakdown
def selftest(arguments):
    signoff = Path(arguments.signoff).resolve()
    table = require(signoff / "power" / "instances.tsv")
    lines = table.read_text().splitlines()
    work = Path(arguments.work or tempfile.mkdtemp(prefix="power_selftest_"))
    cases = []

    def make_case(case, instances_text, drop=None):
        folder = work / case / "signoff"
        (folder / "power").mkdir(parents=True, exist_ok=True)
        for item in ("report.json", "activity", "parasitics"):
            link = folder / item
            if link.is_symlink() or link.exists():
                link.unlink()
            if item != drop:
                link.symlink_to(signoff / item)
        (folder / "power" / "instances.tsv").write_text(instances_text)
        return folder

    # Cut the table inside a line
    half = len(lines) // 2
    truncated = "\n".join(lines[:half]) + "\n" + lines[half][:len(lines[half]) // 2] + "\n"
    cases.append(("truncated", make_case("truncated", truncated), "unparsed line"))

    # Raise one instance by 1 mW with consistent parts
    fields = lines[1].split("\t")
    internal = float(fields[2]) + 1e-3
    total = internal + float(fields[3]) + float(fields[4])
    raised = "\t".join(fields[:2] + [repr(internal), fields[3], fields[4], repr(total)])
    cases.append(("total", make_case("total", "\n".join([lines[0], raised] + lines[2:]) + "\n"),
                  "does not match the report"))

    # Leave out the activity
    cases.append(("activity", make_case("activity", "\n".join(lines) + "\n", drop="activity"), "missing input"))

    failed = 0
    for case, folder, expected in cases:
        command = [sys.executable, __file__, "--signoff", str(folder), "--flow", arguments.flow,
                   "--stdcell-lef", arguments.stdcell_lef, "--sram-lef-dir", arguments.sram_lef_dir]
        result = subprocess.run(command, capture_output=True, text=True)
        message = (result.stderr.strip().splitlines() or [""])[-1]
        if result.returncode != 0 and expected in message:
            print(f"PASS selftest {case}: the breakdown fails with '{message}'")
        else:
            print(f"FAIL selftest {case}: exit {result.returncode}, expected '{expected}', got '{message}'")
            failed += 1
    if failed:
        print(f"power breakdown selftest: {failed} of {len(cases)} cases failed")
        return 1
    print(f"power breakdown selftest: all {len(cases)} cases fail as they should")
    return 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Power by group, unit, clock gate, clock branch and SRAM pin group")
    parser.add_argument("--signoff", default="build/signoff/ftrg")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--corner", default="typ_1p20V_25C", help="corner of the power run, for its SPEF")
    parser.add_argument("--stdcell-lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    parser.add_argument("--sram-lef-dir", default=f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--work", default=None)
    parser.add_argument("--cells", default=None, help="write the group and unit of every cell to this file")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments)
    start = time.time()
    try:
        breakdown(arguments)
    except InputError as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        return 1
    progress(f"done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

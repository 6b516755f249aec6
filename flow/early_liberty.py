#!/usr/bin/env python3
# Timing model arcs and early view

import argparse
import math
import os
import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

# Largest gap between a table at the pin's own load and the arrival that it was built from (ns)
# The pin capacitance is printed to 0.1 fF, so a fraction of a picosecond is normal.
ANCHOR_TOLERANCE_NS = 0.002


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {start}")


def pins(text):
    found = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        end = group_end(text, match.end() - 1)
        found[match.group(1)] = (match.start(), end)
    return found


def timings(text, start, end):
    found = []
    for match in re.finditer(r"\btiming\(\)\s*\{", text[start:end]):
        first = start + match.start()
        last = group_end(text, start + match.end() - 1)
        body = text[first:last]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', body)
        found.append({"start": first, "end": last, "type": kind.group(1) if kind else "combinational",
                      "related": related.group(1) if related else "", "body": body})
    return found


def direction(text, span):
    match = re.search(r"direction\s*:\s*(\w+)\s*;", text[span[0]:span[1]])
    return match.group(1) if match else ""


def replace_spans(text, changes):
    for start, end, new in sorted(changes, reverse=True):
        text = text[:start] + new + text[end:]
    return text


# Clock tree paths: one scalar per clock and side
# They are written to 1 fs, finer than the delays, because every port budget counts from them.
def set_trees(text, trees):
    spans = pins(text)
    changes = []
    for clock, (early, late) in trees.items():
        if clock not in spans:
            raise ValueError(f"no pin {clock}")
        written = set()
        for timing in timings(text, *spans[clock]):
            if timing["type"] not in TREE_TYPES:
                continue
            value = early if timing["type"] == "min_clock_tree_path" else late
            body = re.sub(r'values\("[^"]*"\)', f'values("{value:.6f}")', timing["body"])
            changes.append((timing["start"], timing["end"], body))
            written.add(timing["type"])
        if written != set(TREE_TYPES):
            raise ValueError(f"pin {clock} has no min and max clock tree path")
    return replace_spans(text, changes)


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: cannot read {line.strip()!r}")
            port, clock, edge, side, arrival, load = fields
            arrivals[(port, clock, edge, side)] = (float(arrival), float(load))
    if not arrivals:
        raise ValueError(f"{path} holds no arrivals")
    return arrivals


def interpolate(axis, values, load):
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and load > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


# Clock to output tables through the recorded arrival at the SDC load
# Each table keeps the load slope of the output's driver, derated like the rest of the path, and passes
# through the arrival at the pin's printed capacitance plus the SDC load, which is the load that a
# user of the view sees at sign-off conditions. Early values are rounded down and late ones up.
def anchor_edges(text, arrivals, side, derate, shifts):
    rounding = math.floor if side == "min" else math.ceil
    changes = []
    anchored = set()
    for name, span in pins(text).items():
        if direction(text, span) != "output":
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", text[span[0]:span[1]])
        if not capacitance:
            raise ValueError(f"pin {name} has no capacitance")
        for timing in timings(text, *span):
            if timing["type"] not in EDGE_TYPES:
                continue
            body = timing["body"]
            tables = list(re.finditer(r'(cell_rise|cell_fall)\((\w+)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?'
                                      r'values\("([^"]*)"\)', body))
            if {table.group(1) for table in tables} != {"cell_rise", "cell_fall"}:
                raise ValueError(f"pin {name}: the {timing['type']} arc from {timing['related']} lacks a delay table")
            pieces = []
            last = 0
            for table in tables:
                edge = "rise" if table.group(1) == "cell_rise" else "fall"
                key = (name, timing["related"], edge, side)
                if key not in arrivals:
                    raise ValueError(f"pin {name}: no {side} arrival of a {edge} edge from {timing['related']}")
                arrival, load = arrivals[key]
                arrival += shifts.get(timing["related"], 0.0)
                latest, _ = arrivals[(name, timing["related"], edge, "max")]
                values = [float(value) for value in table.group(4).split(",")]
                axis = [float(value) for value in table.group(3).split(",")] if table.group(3) else [0.0]
                if len(axis) != len(values):
                    raise ValueError(f"pin {name}: {table.group(1)} has {len(values)} values on {len(axis)} loads")
                own = float(capacitance.group(1))
                if abs(interpolate(axis, values, own) - latest) > ANCHOR_TOLERANCE_NS:
                    raise ValueError(f"pin {name}: {table.group(1)} gives {interpolate(axis, values, own):.5f} ns at "
                                     f"its own load, the latest arrival is {latest:.5f} ns")
                reference = interpolate(axis, values, own + load)
                shifted = [arrival + derate * (value - reference) for value in values]
                text_values = ",".join(f"{rounding(value * 1e5) / 1e5:.5f}" for value in shifted)
                start, end = table.span(4)
                pieces.append(body[last:start])
                pieces.append(text_values)
                last = end
                anchored.add(key)
            pieces.append(body[last:])
            changes.append((timing["start"], timing["end"], "".join(pieces)))
    missing = sorted({key for key in arrivals if key[3] == side} - anchored)
    if missing:
        raise ValueError(f"{len(missing)} recorded arrivals have no arc, first {missing[0]}")
    return replace_spans(text, changes), len(changes)


def read_ports(path):
    delays = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}: cannot read {line.strip()!r}")
            port, load, edge = fields[:3]
            delays.setdefault((port, edge), []).append(tuple(float(value) for value in fields[3:]))
    if not delays:
        raise ValueError(f"{path} holds no port nets")
    return delays


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


# Delay of the port driver into a lumped load, less its delay into no load, at an ideal input ramp
# That is how OpenSTA times a driving cell on a net without parasitics, which is what the user of the
# view has at each pin.
def driver_delays(path, cell, pin):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not found:
        raise ValueError(f"{path} has no cell {cell}")
    body = text[found.start():group_end(text, found.end() - 1)]
    found = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', body)
    if not found:
        raise ValueError(f"{cell} has no pin {pin}")
    body = body[found.start():group_end(body, found.end() - 1)]
    tables = {}
    for edge, kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
        found = re.search(rf"\b{kind}\s*\(\s*(\w+)\s*\)\s*\{{", body)
        if not found:
            raise ValueError(f"{cell} pin {pin} has no {kind} table")
        table = body[found.start():group_end(body, found.end() - 1)]
        template = re.search(rf"lu_table_template\s*\(\s*{found.group(1)}\s*\)\s*\{{([^}}]*)\}}", text)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", template.group(1)) if template else []
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise ValueError(f"{cell} {kind}: table template {found.group(1)} is not by slew and load")
        slews = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', table).group(1))
        loads = numbers(re.search(r'index_2\s*\(\s*"([^"]*)"', table).group(1))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table[table.index("values"):])]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise ValueError(f"{cell} {kind}: table size does not match its indexes")
        tables[edge] = (slews, loads, rows)

    def delay(edge, load):
        slews, loads, rows = tables[edge]
        def at(capacitance):
            return interpolate(slews, [interpolate(loads, row, capacitance) for row in rows], 0.0)
        return at(load) - at(0.0)
    return delay


# Lateness of the user's arrival at each input against sign-off's, per data edge, early and late
# The user times the port driver into the pin's lumped capacitance and adds the view's own wire delay,
# while sign-off times the same driver into the routed net.
def port_differences(ports, delay, capacitances, early_derate, late_derate):
    differences = {}
    for (port, edge), loads in ports.items():
        if port not in capacitances:
            raise ValueError(f"the model has no input pin {port}")
        driven = delay(edge, capacitances[port])
        early = max(driven + view_min - sign_off_min for sign_off_min, _, view_min, _ in loads)
        late = min(driven + view_max - sign_off_max for _, sign_off_max, _, view_max in loads)
        differences[(port, edge)] = (early * early_derate, late * late_derate)
    return differences


def input_capacitances(text):
    found = {}
    for name, span in pins(text).items():
        if direction(text, span) != "input":
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", text[span[0]:span[1]])
        if not capacitance:
            raise ValueError(f"pin {name} has no capacitance")
        found[name] = float(capacitance.group(1))
    return found


# Setup and hold arcs of the inputs, moved by the driver difference where it would be optimistic
# The view cannot describe the routed net behind a pin, so this is the one offset in the model. It is
# taken per port and data edge from the sign-off timing of the port net.
def pad_checks(text, differences):
    changes = []
    largest = {"hold": (0.0, ""), "setup": (0.0, "")}
    for name, span in pins(text).items():
        for timing in timings(text, *span):
            if timing["type"] not in ("hold_rising", "setup_rising"):
                continue
            check = timing["type"].split("_")[0]
            tables = list(re.finditer(r'(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\)', timing["body"]))
            if len(tables) != timing["body"].count("_constraint("):
                raise ValueError(f"pin {name}: the {timing['type']} arc has a constraint that is no scalar")
            pieces = []
            last = 0
            for table in tables:
                key = (name, table.group(1))
                if key not in differences:
                    raise ValueError(f"pin {name}: no port net delays for a {table.group(1)} edge")
                early, late = differences[key]
                pad = max(0.0, early) if check == "hold" else max(0.0, -late)
                if pad <= 0.0:
                    continue
                largest[check] = max(largest[check], (pad, f"{name} {table.group(1)}"))
                value = math.ceil((float(table.group(2)) + pad) * 1e5 - 1e-6) / 1e5
                start, end = table.span(2)
                pieces.append(timing["body"][last:start])
                pieces.append(f"{value:.5f}")
                last = end
            if pieces:
                pieces.append(timing["body"][last:])
                changes.append((timing["start"], timing["end"], "".join(pieces)))
    return replace_spans(text, changes), len(changes), largest


def library_name(text):
    match = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not match:
        raise ValueError("no library line")
    return match.group(1), match.span()


def main():
    parser = argparse.ArgumentParser(description="Set the clock tree paths, clock to output arcs and port driver "
                                                 "offsets of a timing model and write its early view.")
    parser.add_argument("--main", required=True, help="model with late delays, rewritten in place")
    parser.add_argument("--arrivals", required=True,
                        help="earliest and latest clock to output arrival of each output, with its SDC load")
    parser.add_argument("--ports", required=True,
                        help="delay of each input port net with the sign-off driver and without it")
    parser.add_argument("--driver", nargs=3, required=True, metavar=("LIBERTY", "CELL", "PIN"),
                        help="sign-off port driver")
    parser.add_argument("--derates", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--output", required=True, help="early view")
    parser.add_argument("--tree", nargs=3, action="append", default=[], metavar=("CLOCK", "EARLY", "LATE"),
                        help="clock tree path of a clock pin (ns)")
    arguments = parser.parse_args()
    trees = {clock: (float(early), float(late)) for clock, early, late in arguments.tree}
    early_derate, late_derate = arguments.derates

    with open(arguments.main) as handle:
        model = handle.read()
    arrivals = read_arrivals(arguments.arrivals)
    differences = port_differences(read_ports(arguments.ports), driver_delays(*arguments.driver),
                                   input_capacitances(model), early_derate, late_derate)
    main_name = os.path.basename(arguments.main)

    # Write the clock tree paths and the input offsets into the model
    model = set_trees(model, trees)
    for clock, (early, late) in sorted(trees.items()):
        print(f"{main_name}: {clock} clock tree path {early:.4f} ns early, {late:.4f} ns late")
    model, count, largest = pad_checks(model, differences)
    print(f"{main_name}: {count} input check arcs moved by the port driver difference, at most "
          f"{largest['hold'][0] * 1000:.2f} ps of hold ({largest['hold'][1] or 'none'}) and "
          f"{largest['setup'][0] * 1000:.2f} ps of setup ({largest['setup'][1] or 'none'})")

    # Write the late clock to output arcs into the main model
    # A clock pin whose driver arrives later for the user than in sign-off gets its early clock to output
    # arcs earlier by that much, and one that arrives earlier gets its late arcs later.
    early_shifts = {clock: -max(0.0, differences[(clock, "rise")][0]) for clock in trees}
    late_shifts = {clock: max(0.0, -differences[(clock, "rise")][1]) for clock in trees}
    main_text, count = anchor_edges(model, arrivals, "max", late_derate, late_shifts)
    temporary = arguments.main + ".new"
    with open(temporary, "w") as handle:
        handle.write(main_text)
    os.replace(temporary, arguments.main)
    print(f"{main_name}: {count} clock to output arcs at the latest arrival, clock pin offsets "
          + ", ".join(f"{clock} {shift * 1000:+.2f} ps" for clock, shift in sorted(late_shifts.items())))

    # Copy the main model with the early clock to output arcs under its own library name
    early_view, count = anchor_edges(model, arrivals, "min", early_derate, early_shifts)
    name, span = library_name(early_view)
    name = f"{name}_early"
    early_view = early_view[:span[0]] + f"library ({name})" + early_view[span[1]:]
    with open(arguments.output, "w") as handle:
        handle.write(early_view)
    print(f"{os.path.basename(arguments.output)}: {count} clock to output arcs at the earliest arrival, clock pin "
          f"offsets " + ", ".join(f"{clock} {shift * 1000:+.2f} ps" for clock, shift in sorted(early_shifts.items()))
          + f", library {name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"early_liberty.py: {error}", file=sys.stderr)
        sys.exit(1)

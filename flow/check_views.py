#!/usr/bin/env python3
# Hand-off view check

import argparse
import csv
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VIEW_FILES = ["ftrg_top.gds", "ftrg_top.lef", "ftrg_top.v", "ftrg_top_slow.lib", "ftrg_top_slow_early.lib",
              "ftrg_top_fast.lib", "ftrg_top_fast_early.lib", "ftrg_top_slow.spef", "ftrg_top_fast.spef",
              "ftrg_top_func.sdc", "ftrg_top_shift.sdc"]
CORNERS = ["slow", "fast"]
EDGE_TYPES = ("rising_edge", "falling_edge")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
SRAM_PREFIX = "RM_IHPSG13_"

# Port slack agreement, model against sign-off (ns)
# A view may show less slack than sign-off, by up to 20 ps, but never more, for setup as for hold, since
# more slack hides a violation from the chip. A driver or a clock latency counted twice moves every arc
# of a clock by 0.1 ns or more. The views give their delays to 10 fs, so each difference is rounded to
# that step before it is judged.
PESSIMISTIC_NS = 0.020
OPTIMISTIC_NS = 0.0
STEP_NS = 0.00001
PORT_CLASSES = [("input", "max", "input setup"), ("input", "min", "input hold"),
                ("output", "max", "output setup"), ("output", "min", "output hold")]


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = []

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name:<24} {detail}", flush=True)
        if not ok:
            self.failures.append(name)

    def fail(self, name, detail):
        self.item(False, name, detail)


def progress(text):
    print(f"-- {text}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


# Project settings

def tcl_list(text, name):
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
    if not match:
        match = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"flow/settings.tcl sets no {name}")
    return match.group(1).split()


def read_settings():
    text = read_text(os.path.join(ROOT, "flow/settings.tcl"))
    edges = {}
    for edge, name in [("west", "west_pins"), ("east", "east_pins"), ("north", "north_west_pins"),
                       ("north", "north_east_pins")]:
        for base in tcl_list(text, name):
            edges[base] = edge
    side_layer = tcl_list(text, "side_pin_layer")
    north_layers = tcl_list(text, "north_pin_layers")
    layers = {"west": side_layer, "east": side_layer, "north": north_layers}
    return edges, layers


def read_limits():
    limits = tomllib.loads(read_text(os.path.join(ROOT, "signoff/ftrg.limits.toml")))
    spec = read_text(os.path.join(ROOT, "doc/spec.rst"))
    match = re.search(r"^die\s+([\d,.]+) um by ([\d,.]+) um", spec, re.M)
    if not match:
        raise CheckError("doc/spec.rst gives no frozen die size")
    die = tuple(float(value.replace(",", "")) for value in match.groups())
    return limits, die


def read_func_sdc():
    text = read_text(os.path.join(ROOT, "flow/ftrg_func.sdc"))
    derates = {}
    for side, kind, value in re.findall(r"^set_timing_derate -(early|late) -(cell|net)_delay ([\d.]+)", text, re.M):
        derates[(side, kind)] = float(value)
    if len(derates) != 4:
        raise CheckError("flow/ftrg_func.sdc does not set early and late derates on cells and nets")
    held = []
    for value, ports in re.findall(r"^set_case_analysis (\d) \[get_ports \{?([^\]}]+)\}?\]", text, re.M):
        held += ports.split()
    periods = {}
    for name, variable in [("clk", "core_period"), ("pclk", "apb_period")]:
        match = re.search(rf"^set {variable} ([\d.]+)", text, re.M)
        if not match:
            raise CheckError(f"flow/ftrg_func.sdc sets no {variable}")
        periods[name] = float(match.group(1))
    return derates, held, periods


# Netlist

def read_netlist(path):
    text = read_text(path)
    match = re.search(r"module ftrg_top\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise CheckError(f"{path} has no module ftrg_top")
    names = [name.strip() for name in match.group(1).split(",")]
    body = match.group(2)
    ports = {}
    order = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        order.append((direction, width, name))
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {name for _, _, name in order}
    if set(names) != declared:
        raise CheckError(f"{path}: port list and declarations differ")
    connections = set(re.findall(r"\.\w+\(\s*([\w\[\]]+)\s*\)", body))
    unread = {port for port, direction in ports.items() if direction == "input" and port not in connections}
    masters = {}
    for master, instance in re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", body, re.M):
        if master.startswith(SRAM_PREFIX):
            masters[master] = masters.get(master, 0) + 1
    return ports, order, unread, masters


# LEF

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO ftrg_top\s*$(.*?)^END ftrg_top", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no MACRO ftrg_top")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE line")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", pin):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        if not direction or not shapes:
            raise CheckError(f"{path}: pin {name} has no direction or no shape")
        pins[name.replace("\\", "")] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                                        "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if block:
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", block.group(1)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", rects):
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in rect))
    layers = set(re.findall(r"LAYER (\S+) ;", body))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, layers


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    touching = []
    if abs(left) < 1e-3:
        touching.append("west")
    if abs(right - width) < 1e-3:
        touching.append("east")
    if abs(top - height) < 1e-3:
        touching.append("north")
    if abs(bottom) < 1e-3:
        touching.append("south")
    return touching


def check_lef(results, views, ports, edges, layers, die, limits):
    progress("reading the LEF abstract")
    (width, height), pins, obstructions, lef_layers = read_lef(os.path.join(views, "ftrg_top.lef"))

    results.item(abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3, "lef outline",
                 f"SIZE {width} x {height} um, frozen die {die[0]} x {die[1]} um")
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            results.item(width * height <= goal["max"], "lef die area",
                         f"{width * height:.0f} um2 (at most {goal['max']})")

    # Compare every netlist port with its pin
    wrong = []
    for port, direction in sorted(ports.items()):
        base = port.split("[")[0]
        pin = pins.get(port)
        if pin is None:
            wrong.append(f"{port} has no pin")
            continue
        if pin["direction"] != direction.upper():
            wrong.append(f"{port} is {pin['direction']}, netlist {direction}")
        edge = edges.get(base)
        if edge is None:
            wrong.append(f"{port} has no edge in flow/settings.tcl")
            continue
        for layer, rect in pin["shapes"]:
            if layer not in layers[edge]:
                wrong.append(f"{port} on {layer}, expected {' or '.join(layers[edge])}")
            if edge not in edge_of(rect, width, height):
                wrong.append(f"{port} at ({rect[0]}, {rect[1]}) is off the {edge} edge")
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    wrong += [f"{name} is not a netlist port" for name in extra]
    results.item(not wrong, "lef pins", f"{len(ports)} ports checked" if not wrong else
                 f"{len(wrong)} faults: " + "; ".join(wrong[:8]))

    # Supply pins on the strap layer only
    faults = []
    for net, use in [("VDD", "POWER"), ("VSS", "GROUND")]:
        pin = pins.get(net)
        if pin is None:
            faults.append(f"no {net} pin")
            continue
        if pin["use"] != use:
            faults.append(f"{net} is USE {pin['use']}")
        off = {layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER}
        if off:
            faults.append(f"{net} on {' '.join(sorted(off))}")
    results.item(not faults, "lef supply", "VDD and VSS on TopMetal1" if not faults else "; ".join(faults))

    # Obstructions on every layer the block uses
    missing = [layer for layer in SIGNAL_LAYERS + [SUPPLY_LAYER] if layer not in obstructions]
    results.item(not missing, "lef obstructions",
                 "on " + " ".join(sorted(obstructions)) if not missing else "none on " + " ".join(missing))

    # Nothing on the chip's layers
    used = sorted(lef_layers & set(CHIP_LAYERS))
    results.item(not used, "lef chip layers", "nothing on TopMetal2 or TopVia2" if not used else
                 "drawn on " + " ".join(used))
    return obstructions, pins


# Liberty

def liberty_groups(text, kind):
    groups = {}
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]+)"?\s*\)\s*\{{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise CheckError(f"unbalanced braces after {kind}({match.group(1)})")
        groups[match.group(1)] = text[match.end():index - 1]
    return groups


def read_liberty(path):
    text = read_text(path)
    cells = liberty_groups(text, "cell")
    if "ftrg_top" not in cells:
        raise CheckError(f"{path} has no cell ftrg_top")
    pins = {}
    for name, body in liberty_groups(cells["ftrg_top"], "pin").items():
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no direction")
        arcs = []
        trees = []
        for timing in liberty_groups_anonymous(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', timing)
            kind = kind.group(1) if kind else "combinational"
            if kind.endswith("clock_tree_path"):
                rise = re.search(r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.]+)"', timing)
                if not rise:
                    raise CheckError(f"{path}: cannot read the {kind} of {name}")
                trees.append((kind, float(rise.group(1))))
                continue
            arcs.append((kind, related.group(1) if related else ""))
        pins[name] = {"direction": direction.group(1), "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
                      "arcs": arcs, "trees": trees}
    return pins


def liberty_groups_anonymous(text, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append(text[match.end():index - 1])
    return found


def read_view_sdc_clocks(path):
    text = read_text(path)
    clocks = {}
    for command, clock, ports in re.findall(
            r"^set_(input|output)_delay [-\d.]+ -clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]", text, re.M):
        for port in ports.split():
            clocks.setdefault(port, set()).add(clock)
    if not clocks:
        raise CheckError(f"{path} sets no port delays")
    return clocks


def check_liberty(results, views, corner, view, ports, unread, held, port_clocks):
    progress(f"reading the {corner} {view} Liberty view")
    pins = read_liberty(os.path.join(views, f"ftrg_top_{corner}{'_early' if view == 'early' else ''}.lib"))
    name = f"lib {corner}{' early' if view == 'early' else ''}"

    missing = [port for port in ports if port not in pins]
    wrong = [port for port in ports if port in pins and pins[port]["direction"] != ports[port]]
    results.item(not missing and not wrong, f"{name} ports",
                 f"{len(ports)} ports" if not missing and not wrong else
                 f"missing {' '.join(missing[:6])} wrong direction {' '.join(wrong[:6])}")

    clocks = [clock for clock in ("clk", "pclk") if pins.get(clock, {}).get("clock")]
    untreed = [clock for clock in clocks
               if {kind for kind, _ in pins[clock]["trees"]} != {"min_clock_tree_path", "max_clock_tree_path"}]
    results.item(len(clocks) == 2 and not untreed, f"{name} clocks",
                 "clk and pclk are clocks with early and late clock tree paths" if len(clocks) == 2 and not untreed
                 else f"clocks found: {' '.join(clocks) or 'none'}, without both tree paths: {' '.join(untreed) or 'none'}")

    # Every data input a setup and a hold arc to its clock
    faults = []
    inputs = outputs = 0
    for port, direction in sorted(ports.items()):
        if port in ("clk", "pclk") or port not in pins:
            continue
        arcs = pins[port]["arcs"]
        expected = port_clocks.get(port, set())
        if direction == "input":
            if port in held or port in unread:
                if arcs:
                    faults.append(f"{port} is held or unread but has arcs")
                continue
            inputs += 1
            for kind in ("setup_rising", "hold_rising"):
                related = {clock for arc, clock in arcs if arc == kind}
                if not related:
                    faults.append(f"{port} has no {kind}")
                elif related != expected:
                    faults.append(f"{port} {kind} to {' '.join(sorted(related))}, constraints give "
                                  f"{' '.join(sorted(expected)) or 'none'}")
        else:
            outputs += 1
            related = {clock for arc, clock in arcs if arc == "rising_edge"}
            if not related:
                faults.append(f"{port} has no rising_edge arc")
            elif related != expected:
                faults.append(f"{port} rising_edge from {' '.join(sorted(related))}, constraints give "
                              f"{' '.join(sorted(expected)) or 'none'}")
    results.item(not faults, f"{name} arcs",
                 f"setup and hold on {inputs} inputs, clock to output on {outputs} outputs" if not faults else
                 f"{len(faults)} faults: " + "; ".join(faults[:6]))
    return pins


# Early view against the main view

# A view without its clock to output groups, and their delay tables by pin, kind and clock
def split_edge_arcs(text):
    arcs = {}
    cuts = []
    for pin in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        end = pin.end()
        depth = 1
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body_start = pin.end()
        for timing in re.finditer(r"\btiming\(\)\s*\{", text[body_start:end]):
            start = body_start + timing.start()
            stop = body_start + timing.end()
            depth = 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[stop], 0)
                stop += 1
            body = text[start:stop]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if not kind or kind.group(1) not in EDGE_TYPES:
                continue
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
            tables = {}
            for table, values in re.findall(r'(cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?values\("([^"]*)"\)', body):
                tables[table] = [float(value) for value in values.split(",")]
            arcs[(pin.group(1), kind.group(1), related.group(1) if related else "")] = tables
            cuts.append((start, stop))
    kept = []
    last = 0
    for start, stop in cuts:
        kept.append(text[last:start])
        last = stop
    kept.append(text[last:])
    rest = re.sub(r"^library\s*\(\s*\"?[\w.]+\"?\s*\)", "library ()", "".join(kept), count=1, flags=re.M)
    return rest, arcs


def check_early(results, views, corner):
    progress(f"comparing the {corner} early view with the main view")
    name = f"lib {corner} early view"
    main_rest, main_arcs = split_edge_arcs(read_text(os.path.join(views, f"ftrg_top_{corner}.lib")))
    early_text = read_text(os.path.join(views, f"ftrg_top_{corner}_early.lib"))
    library = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", early_text, re.M)
    early_rest, early_arcs = split_edge_arcs(early_text)

    faults = []
    if not library or library.group(1) != f"ftrg_top_{corner}_early":
        faults.append(f"library is named {library.group(1) if library else 'nothing'}, not ftrg_top_{corner}_early")
    if main_rest != early_rest:
        faults.append("differs from the main view outside the clock to output arcs")
    if set(main_arcs) != set(early_arcs):
        faults.append(f"{len(set(main_arcs) ^ set(early_arcs))} clock to output arcs are not in both views")
    ratios = []
    for key in sorted(set(main_arcs) & set(early_arcs)):
        for table in ("cell_rise", "cell_fall"):
            late = main_arcs[key].get(table, [])
            early = early_arcs[key].get(table, [])
            if not late or len(late) != len(early):
                faults.append(f"{key[0]} {key[1]} {table} tables differ in size")
                continue
            if any(value_early >= value_late for value_early, value_late in zip(early, late)):
                faults.append(f"{key[0]} {key[1]} {table} is not earlier than the main view's")
            ratios += [value_early / value_late for value_early, value_late in zip(early, late) if value_late > 0]
    detail = (f"equals the main view apart from {len(main_arcs)} clock to output arcs, each at "
              f"{min(ratios):.3f} to {max(ratios):.3f} of the late delay" if ratios else "no clock to output arcs")
    results.item(not faults and bool(ratios), name, detail if not faults else
                 f"{len(faults)} faults: " + "; ".join(faults[:4]))


# Port timing against sign-off

def first_entry(entries, port, mode):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in names):
            return entry
    return None


def port_entry(limits, port, key):
    for entry in limits["timing"]["port"]:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and "func" not in entry["modes"]:
            continue
        if key in entry and any(fnmatch.fnmatchcase(port.split("[")[0], pattern) or
                                fnmatch.fnmatchcase(port, pattern) for pattern in names):
            return entry[key]
    return None


def signoff_corner(signoff, corner):
    folder = os.path.join(signoff, "timing", "func")
    if not os.path.isdir(folder):
        raise CheckError(f"{folder} is missing: run signoff on this layout first")
    found = [name for name in os.listdir(folder) if name.startswith(corner + "_")]
    if len(found) != 1:
        raise CheckError(f"{folder} has no single {corner} corner")
    return os.path.join(folder, found[0])


def read_signoff_ports(path, ports):
    reference = {}
    arrivals = {}
    sinks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "reference":
                arrivals[row[1]] = float(row[3])
            if row and row[0] == "sink":
                sinks.setdefault(row[1], []).append(float(row[3]))
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                raise CheckError(f"{path}: short slack line {row}")
            side, _, at_port, slack, end, start = row[1:7]
            port = end if at_port == "1" else start
            if port not in ports:
                continue
            key = (side, port)
            reference[key] = min(reference.get(key, float("inf")), float(slack))
    if set(arrivals) != {"clk", "pclk"}:
        raise CheckError(f"{path} gives no reference arrival for clk and pclk")
    if set(sinks) != {"clk", "pclk"}:
        raise CheckError(f"{path} gives no register latencies for clk and pclk")
    means = {clock: sum(values) / len(values) for clock, values in sinks.items()}
    return reference, arrivals, means


def write_top(path, order):
    lines = [f"module views_top ({', '.join(name for _, _, name in order)});"]
    for direction, width, name in order:
        lines.append(f"  {direction} {width} {name};".replace("  ", " ").replace(" ", "  ", 1))
    lines.append(f"  ftrg_top u_block ({', '.join(f'.{name}({name})' for _, _, name in order)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_top_sdc(path, limits, derates, held, periods, offsets, insertions, lib_pins, ports):
    clocks = {}
    for clock in ("clk", "pclk"):
        entry = first_entry(limits["timing"]["clock"], clock, "func")
        if entry is None:
            raise CheckError(f"the limits give no func entry for {clock}")
        if abs(entry["period_ns"] - periods[clock]) > 1e-6:
            raise CheckError(f"{clock}: limits give {entry['period_ns']} ns, flow/ftrg_func.sdc {periods[clock]} ns")
        clocks[clock] = entry
    driver = port_entry(limits, "any", "driver")
    load = port_entry(limits, "any", "load_ff")
    if driver is None or load is None:
        raise CheckError("the limits give no port driver or load")

    lines = []
    for clock, entry in clocks.items():
        hold, setup = entry["uncertainty_ns"]
        lines += [f"create_clock -name {clock} -period {entry['period_ns']} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]"]
    lines.append("set_propagated_clock [all_clocks]")

    # The block's arcs already hold its derates, so only the drivers outside are derated
    for (side, kind), value in sorted(derates.items()):
        lines.append(f"set_timing_derate -{side} -{kind}_delay {value}")
    lines.append("set_timing_derate -early -cell_delay 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -late -cell_delay 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -early -cell_check 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -late -cell_check 1.0 [get_cells u_block]")

    for port in held:
        lines.append(f"set_case_analysis 0 [get_ports {{{port}}}]")
    lines.append(f"set_driving_cell -lib_cell {driver} -pin X [all_inputs]")
    lines.append(f"set_load {load / 1000.0} [all_outputs]")

    # Budgets count from the mean clock arrival at the block's registers
    # That is the arrival at the block's clock pin plus the view's mean insertion, early or late. Sign-off
    # counts from the register nearest the mean, so its offset from the mean is added, derated alike.
    late = derates[("late", "cell")]
    early = derates[("early", "cell")]
    compared = {}
    for port, direction in sorted(ports.items()):
        arcs = lib_pins.get(port, {}).get("arcs", [])
        related = sorted({clock for _, clock in arcs if clock})
        if port in ("clk", "pclk") or not related:
            continue
        clock = related[0]
        key = "input_pct" if direction == "input" else "output_pct"
        budget = port_entry(limits, port, key)
        if budget is None:
            compared[port] = None
            continue
        period = clocks[clock]["period_ns"]
        minimum, maximum = (value / 100.0 * period for value in budget)
        earliest, latest = insertions[clock]
        reference_late = latest + offsets[clock] * late
        reference_early = earliest + offsets[clock] * early
        pin = f"-reference_pin [get_pins u_block/{clock}]"
        if direction == "input":
            lines.append(f"set_input_delay -clock {clock} {pin} -max {maximum + reference_late:.6f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {clock} {pin} -min {minimum + reference_early:.6f} -add_delay "
                         f"[get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock {clock} {pin} -max {maximum - reference_late:.6f} [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock {clock} {pin} -min {minimum - reference_early:.6f} -add_delay "
                         f"[get_ports {{{port}}}]")
        compared[port] = clock
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return compared


def check_timing(results, views, signoff, work, corner, limits, derates, held, periods, order, ports, lib_pins):
    name = f"timing {corner}"
    progress(f"timing the ports through the {corner} view")
    if not shutil.which("sta"):
        raise CheckError("sta is not on PATH")
    reference, arrivals, means = read_signoff_ports(os.path.join(signoff_corner(signoff, corner), "sta.tsv"), ports)

    # Compare the view's mean insertion with sign-off's
    # The view gives the mean register latency from its clock pin, early and late, as its clock tree
    # paths. Sign-off counts from its port driver, so its mean is longer by that driver's delay. An equal
    # mean would count the driver in every arc, while the chip's own tree drives the pin.
    late = derates[("late", "cell")]
    early = derates[("early", "cell")]
    insertions = {}
    offsets = {}
    counted = []
    for clock in ("clk", "pclk"):
        trees = dict(lib_pins[clock]["trees"])
        if "min_clock_tree_path" not in trees or "max_clock_tree_path" not in trees:
            raise CheckError(f"the {corner} view gives no clock tree paths on {clock}")
        insertions[clock] = (trees["min_clock_tree_path"], trees["max_clock_tree_path"])
        nominal = trees["max_clock_tree_path"] / late
        if abs(trees["min_clock_tree_path"] / early - nominal) > 0.001:
            raise CheckError(f"the {corner} view's clock tree paths on {clock} are no derated mean")
        offsets[clock] = arrivals[clock] - means[clock]
        print(f"   {clock}: mean register latency {means[clock]:.3f} ns in sign-off, {nominal:.3f} ns from the "
              f"view's pin; sign-off reference {offsets[clock] * 1000:+.1f} ps from the mean", flush=True)
        if abs(means[clock] - nominal) < 0.005:
            counted.append(clock)
    results.item(not counted, f"{name} clock driver", "the view leaves the clock port drivers out" if not counted
                 else f"the view's insertion on {' and '.join(counted)} includes the sign-off port driver")
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    top = os.path.join(folder, "views_top.v")
    sdc = os.path.join(folder, "views_top.sdc")
    slacks = os.path.join(folder, "slacks.tsv")
    if os.path.exists(slacks):
        os.remove(slacks)
    write_top(top, order)
    compared = write_top_sdc(sdc, limits, derates, held, periods, offsets, insertions, lib_pins, ports)

    cell_lib = cell_library(corner)
    environment = dict(os.environ, CHECK_VIEWS_CELLS=cell_lib,
                       CHECK_VIEWS_LATE=os.path.join(views, f"ftrg_top_{corner}.lib"),
                       CHECK_VIEWS_EARLY=os.path.join(views, f"ftrg_top_{corner}_early.lib"),
                       CHECK_VIEWS_TOP=top, CHECK_VIEWS_SDC=sdc, CHECK_VIEWS_SLACKS=slacks)
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "flow/check_views_timing.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=folder).returncode
    text = read_text(log)
    if status or not os.path.isfile(slacks) or re.search(r"^Error", text, re.M):
        raise CheckError(f"sta failed on the {corner} view, see {log}")
    print(f"   sign-off reference arrival clk {arrivals['clk']:.3f} ns, pclk {arrivals['pclk']:.3f} ns", flush=True)

    timed = {}
    with open(slacks) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 4:
                raise CheckError(f"{slacks}: cannot read {row}")
            side, pin, slack, start = row
            port = pin[len("u_block/"):] if pin.startswith("u_block/") else pin
            if port not in ports:
                continue
            timed[(side, port)] = float(slack)

    # Compare port by port, in classes of direction, side and clock
    unbudgeted = sorted(port for port, clock in compared.items() if clock is None)
    if unbudgeted:
        print(f"   no port budget in func mode, not compared: {' '.join(unbudgeted)}", flush=True)
    # A positive difference is slack that the view shows and sign-off does not
    highest = {}
    lowest = {}
    classes = {}
    lost = []
    only_model = 0
    for side in ("max", "min"):
        for port, clock in sorted(compared.items()):
            if clock is None:
                continue
            key = (side, port)
            if key not in timed:
                lost.append(f"{side} {port}")
                continue
            if key not in reference:
                only_model += 1
                continue
            difference = round((timed[key] - reference[key]) / STEP_NS) * STEP_NS
            group = (side, port.split("[")[0])
            if group not in highest or difference > highest[group][0]:
                highest[group] = (difference, port, timed[key], reference[key])
            if group not in lowest or difference < lowest[group]:
                lowest[group] = difference
            entry = classes.setdefault((ports[port], side, clock), {"count": 0, "over": 0, "highest": None,
                                                                    "lowest": None})
            entry["count"] += 1
            if not -PESSIMISTIC_NS <= difference <= OPTIMISTIC_NS:
                entry["over"] += 1
            if entry["highest"] is None or difference > entry["highest"][0]:
                entry["highest"] = (difference, port)
            if entry["lowest"] is None or difference < entry["lowest"][0]:
                entry["lowest"] = (difference, port)
    for (side, base), (difference, port, model, signed) in sorted(highest.items()):
        print(f"   {'setup' if side == 'max' else 'hold':<5} {base:<11} highest {port:<16} model {model:8.3f} "
              f"sign-off {signed:8.3f} difference {difference * 1000:+8.2f} ps, lowest "
              f"{lowest[(side, base)] * 1000:+8.2f} ps", flush=True)
    if only_model:
        print(f"   {only_model} port paths are not in the sign-off report, which keeps the worst path of "
              f"each endpoint only, so they are not compared", flush=True)
    results.item(not lost, f"{name} paths", f"every budgeted port is timed" if not lost else
                 f"{len(lost)} port paths not timed: " + " ".join(lost[:6]))
    for direction, side, label in PORT_CLASSES:
        for clock in ("clk", "pclk"):
            entry = classes.get((direction, side, clock))
            if entry is None:
                results.fail(f"{name} {label} {clock}", "no port of this class compared")
                continue
            high, high_port = entry["highest"]
            low, low_port = entry["lowest"]
            results.item(not entry["over"], f"{name} {label} {clock}",
                         f"{entry['count'] - entry['over']} of {entry['count']} ports within "
                         f"{-PESSIMISTIC_NS * 1000:.0f} to {OPTIMISTIC_NS * 1000:+.0f} ps, {low * 1000:+.2f} ps "
                         f"({low_port}) to {high * 1000:+.2f} ps ({high_port})")


def cell_library(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib")
    text = read_text(os.path.join(ROOT, "flow/settings.tcl"))
    match = re.search(rf"^set cell_lib\({corner}\) \$platform_dir/lib/(\S+)", text, re.M)
    if not match:
        raise CheckError(f"flow/settings.tcl gives no cell library for {corner}")
    path = os.path.join(platform, match.group(1))
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing (FLOW_HOME)")
    return path


# GDS

def kit_layers(name):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    text = read_text(path)
    found = set()
    for layer, datatype in re.findall(rf"<name>{name}\.\w+</name>\s*<source>(\d+)/(\d+)</source>", text):
        found.add((int(layer), int(datatype)))
    if not found:
        raise CheckError(f"{path} names no {name} layer")
    return found


def check_gds(results, views, masters, obstructions, pins):
    progress("reading the GDS")
    try:
        import klayout.db as db
    except ImportError:
        try:
            import pya as db
        except ImportError:
            raise CheckError("no klayout module: run with $PYTHON_EXE")
    path = os.path.join(views, "ftrg_top.gds")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("ftrg_top")
    if top is None:
        raise CheckError(f"{path} has no cell ftrg_top")

    # No shape on the chip's top metal or the via below it
    chip = set()
    for name in CHIP_LAYERS:
        chip |= kit_layers(name)
    drawn = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in chip or info.layer in {layer for layer, _ in chip}:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                drawn.append(f"{count} on {info.layer}/{info.datatype} at {top.dbbox_per_layer(index)}")
    results.item(not drawn, "gds chip layers", "no TopMetal2 or TopVia2 shape" if not drawn else "; ".join(drawn))

    # Every SRAM merged with its layout
    faults = []
    activ = kit_layers("Activ")
    activ_indexes = [layout.find_layer(layer, datatype) for layer, datatype in activ]
    activ_indexes = [index for index in activ_indexes if index is not None]
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(SRAM_PREFIX):
            placed[name] = placed.get(name, 0) + 1
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            faults.append(f"{master} missing")
            continue
        if placed.get(master, 0) != count:
            faults.append(f"{master} placed {placed.get(master, 0)} times, netlist {count}")
        if not any(not cell.dbbox_per_layer(index).empty() for index in activ_indexes):
            faults.append(f"{master} has no Activ shape (abstract only)")
    results.item(bool(masters) and not faults, "gds macros",
                 f"{sum(masters.values())} SRAMs of {len(masters)} masters with their layouts" if masters and not faults
                 else "; ".join(faults) or "no SRAM in the netlist")

    # Every drawn layer of the block under its obstruction
    faults = []
    for name in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        numbers = {(layer, datatype) for layer, datatype in kit_layers(name)
                   if datatype in (0,)}
        box = db.DBox()
        for layer, datatype in numbers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            continue
        covered = db.Region()
        scale = 1.0 / layout.dbu
        for rect in obstructions.get(name, []):
            covered.insert(db.Box(*(round(value * scale) for value in rect)))
        for pin in pins.values():
            for layer, rect in pin["shapes"]:
                if layer == name:
                    covered.insert(db.Box(*(round(value * scale) for value in rect)))
        outside = db.Region(box.to_itype(layout.dbu)) - covered
        if not outside.is_empty():
            faults.append(f"{name} drawn outside its obstruction, {outside.bbox().to_dtype(layout.dbu)}")
    results.item(not faults, "gds under obstructions",
                 "every drawn layer lies under its LEF obstruction" if not faults else "; ".join(faults))


# Run every check on one views folder

def check(views, signoff, work):
    results = Results()
    print(f"checking the views in {views}", flush=True)

    for name in VIEW_FILES:
        if not os.path.isfile(os.path.join(views, name)):
            results.fail("files", f"{name} is missing")
    if not results.failures:
        results.item(True, "files", f"{len(VIEW_FILES)} views present")

    try:
        edges, layers = read_settings()
        limits, die = read_limits()
        derates, held, periods = read_func_sdc()
    except CheckError as error:
        results.fail("settings", str(error))
        return results

    try:
        progress("reading the netlist")
        ports, order, unread, masters = read_netlist(os.path.join(views, "ftrg_top.v"))
        print(f"   {len(ports)} port bits, unread inputs {' '.join(sorted(unread)) or 'none'}, "
              f"held by case analysis {' '.join(held)}", flush=True)
    except CheckError as error:
        results.fail("netlist", str(error))
        return results

    obstructions, pins = {}, {}
    try:
        obstructions, pins = check_lef(results, views, ports, edges, layers, die, limits)
    except CheckError as error:
        results.fail("lef", str(error))

    try:
        port_clocks = read_view_sdc_clocks(os.path.join(views, "ftrg_top_func.sdc"))
    except CheckError as error:
        results.fail("sdc", str(error))
        port_clocks = {}

    for corner in CORNERS:
        try:
            lib_pins = check_liberty(results, views, corner, "main", ports, unread, held, port_clocks)
            check_liberty(results, views, corner, "early", ports, unread, held, port_clocks)
            check_early(results, views, corner)
        except CheckError as error:
            results.fail(f"lib {corner}", str(error))
            continue
        try:
            check_timing(results, views, signoff, work, corner, limits, derates, held, periods, order, ports,
                         lib_pins)
        except CheckError as error:
            results.fail(f"timing {corner}", str(error))

    try:
        check_gds(results, views, masters, obstructions, pins)
    except CheckError as error:
        results.fail("gds", str(error))

    return results


# Broken copies, each of which must fail

def selftest(views, signoff, work):
    import klayout.db as db

    cases = []

    def copy_views(name):
        folder = os.path.join(work, "selftest", name)
        os.makedirs(folder, exist_ok=True)
        for view in VIEW_FILES:
            target = os.path.join(folder, view)
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.join(views, view), target)
        return folder

    def rewrite(folder, view, change):
        target = os.path.join(folder, view)
        text = read_text(target)
        os.remove(target)
        changed = change(text)
        if changed == text:
            raise CheckError(f"selftest {view}: the change did not apply")
        with open(target, "w") as handle:
            handle.write(changed)

    # Move eb_valid to the west edge
    folder = copy_views("lef_pin_west")
    rewrite(folder, "ftrg_top.lef", lambda text: re.sub(
        r"(PIN eb_valid\b.*?RECT\s+)1284\.92 ([\d.]+) 1285\.92 ([\d.]+)", r"\g<1>0 \2 1 \3", text, count=1, flags=re.S))
    cases.append(("lef_pin_west", folder, "lef pins"))

    # Drop the TopMetal1 obstruction
    folder = copy_views("lef_no_obstruction")
    rewrite(folder, "ftrg_top.lef", lambda text: re.sub(r"\n    LAYER TopMetal1 ;\n     RECT [^;]*;", "", text))
    cases.append(("lef_no_obstruction", folder, "lef obstructions"))

    # Remove the setup arc of smp_strobe
    folder = copy_views("lib_no_setup")
    def drop_setup(text):
        start = text.index('pin("smp_strobe")')
        arc = re.compile(r"\n      timing\(\) \{\n        related_pin : \"clk\";\n        timing_type : setup_rising;"
                         r".*?\n      \}", re.S)
        match = arc.search(text, start)
        return text[:match.start()] + text[match.end():]
    rewrite(folder, "ftrg_top_slow.lib", drop_setup)
    cases.append(("lib_no_setup", folder, "lib slow arcs"))

    # Shift every clock to output arc of the fast view by 100 ps
    folder = copy_views("lib_late_outputs")
    def delay_outputs(text):
        def shift(match):
            values = ",".join(f"{float(value) + 0.1:.5f}" for value in match.group(2).split(","))
            return f'{match.group(1)}values("{values}")'
        return re.sub(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                      shift, text)
    rewrite(folder, "ftrg_top_fast.lib", delay_outputs)
    cases.append(("lib_late_outputs", folder, "timing fast output setup clk"))

    # Shift one arc of one view by 100 ps
    def shift_arc(pin, kind, delta):
        def change(text):
            start = text.index(f'pin("{pin}")')
            arc = re.compile(r"timing\(\) \{[^{}]*timing_type : " + kind + r";.*?\n      \}", re.S)
            match = arc.search(text, start)
            shifted = re.sub(r'values\("([^"]*)"\)', lambda values: 'values("' + ",".join(
                f"{float(value) + delta:.5f}" for value in values.group(1).split(",")) + '")', match.group(0))
            return text[:match.start()] + shifted + text[match.end():]
        return change

    for name, view, pin, kind, delta, expected in [
            ("arc_input_setup", "ftrg_top_slow.lib", "smp_strobe", "setup_rising", 0.1, "timing slow input setup clk"),
            ("arc_input_hold", "ftrg_top_slow_early.lib", "pwrite", "hold_rising", 0.1,
             "timing slow input hold pclk"),
            ("arc_main_hold", "ftrg_top_slow.lib", "pwrite", "hold_rising", 0.1, "lib slow early view"),
            ("arc_output_setup", "ftrg_top_slow.lib", "prdata[3]", "rising_edge", 0.1,
             "timing slow output setup pclk"),
            ("arc_output_hold", "ftrg_top_fast_early.lib", "eb_valid", "rising_edge", -0.1,
             "timing fast output hold clk")]:
        folder = copy_views(name)
        rewrite(folder, view, shift_arc(pin, kind, delta))
        cases.append((name, folder, expected))

    # Make the early clock to output of eb_valid 15 ps late, which shows more output hold slack than sign-off
    folder = copy_views("early_output_late")
    def delay_early_output(text):
        start = text.index('pin("eb_valid")')
        arc = re.compile(r"timing\(\) \{[^{}]*timing_type : rising_edge;.*?\n      \}", re.S)
        match = arc.search(text, start)
        shifted = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                         lambda table: table.group(1) + 'values("' + ",".join(
                             f"{float(value) + 0.015:.5f}" for value in table.group(2).split(",")) + '")',
                         match.group(0))
        return text[:match.start()] + shifted + text[match.end():]
    rewrite(folder, "ftrg_top_slow_early.lib", delay_early_output)
    cases.append(("early_output_late", folder, "timing slow output hold clk"))

    # Add one TopMetal2 box
    folder = copy_views("gds_topmetal2")
    target = os.path.join(folder, "ftrg_top.gds")
    os.remove(target)
    layout = db.Layout()
    layout.read(os.path.join(views, "ftrg_top.gds"))
    top = layout.cell("ftrg_top")
    top.shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 160))
    layout.write(target)
    cases.append(("gds_topmetal2", folder, "gds chip layers"))

    # Leave out one SRAM layout
    folder = copy_views("gds_abstract_sram")
    target = os.path.join(folder, "ftrg_top.gds")
    os.remove(target)
    layout.clear()
    layout.read(os.path.join(views, "ftrg_top.gds"))
    layout.cell("RM_IHPSG13_1P_64x64_c2_bm_bist").prune_subcells()
    layout.write(target)
    cases.append(("gds_abstract_sram", folder, "gds macros"))

    passed = True
    for name, folder, expected in cases:
        print(f"\n== selftest {name}: expecting FAIL {expected}", flush=True)
        results = check(folder, signoff, os.path.join(folder, "work"))
        if expected in results.failures:
            print(f"== selftest {name}: failed as expected", flush=True)
        else:
            print(f"== selftest {name}: did not fail on {expected}", flush=True)
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as the chip would read them.")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/flow/views"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build/signoff/ftrg"),
                        help="the signoff report folder of the same layout")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/views_check"))
    parser.add_argument("--selftest", action="store_true", help="run on broken copies, each of which must fail")
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    signoff = os.path.abspath(arguments.signoff)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    if arguments.selftest:
        passed = selftest(views, signoff, work)
        print("SELFTEST PASS" if passed else "SELFTEST FAIL", flush=True)
        return 0 if passed else 1

    results = check(views, signoff, work)
    if results.failures:
        print(f"VIEWS FAIL: {' '.join(results.failures)}", flush=True)
        return 1
    print("VIEWS PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Early Liberty view

import argparse
import os
import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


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
            body = re.sub(r'values\("[^"]*"\)', f'values("{value:.5f}")', timing["body"])
            changes.append((timing["start"], timing["end"], body))
            written.add(timing["type"])
        if written != set(TREE_TYPES):
            raise ValueError(f"pin {clock} has no min and max clock tree path")
    return replace_spans(text, changes)


# Clock to output arcs of the early model in place of the main model's
def take_early_edges(main, early):
    main_pins = pins(main)
    early_pins = pins(early)
    if set(main_pins) != set(early_pins):
        raise ValueError("the main and early models have different pins")
    changes = []
    for name, span in main_pins.items():
        if direction(main, span) != "output":
            continue
        early_arcs = {(timing["type"], timing["related"]): timing["body"]
                      for timing in timings(early, *early_pins[name]) if timing["type"] in EDGE_TYPES}
        for timing in timings(main, *span):
            if timing["type"] not in EDGE_TYPES:
                continue
            key = (timing["type"], timing["related"])
            if key not in early_arcs:
                raise ValueError(f"pin {name}: the early model has no {key[0]} arc from {key[1]}")
            changes.append((timing["start"], timing["end"], early_arcs.pop(key)))
        if early_arcs:
            raise ValueError(f"pin {name}: the main model lacks arcs {sorted(early_arcs)}")
    return replace_spans(main, changes), len(changes)


def library_name(text):
    match = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not match:
        raise ValueError("no library line")
    return match.group(1), match.span()


def main():
    parser = argparse.ArgumentParser(description="Set the clock tree paths of a timing model and write its early view.")
    parser.add_argument("--main", required=True, help="model with late delays, rewritten in place")
    parser.add_argument("--early-model", required=True, help="model written with early delays")
    parser.add_argument("--output", required=True, help="early view")
    parser.add_argument("--tree", nargs=3, action="append", default=[], metavar=("CLOCK", "EARLY", "LATE"),
                        help="clock tree path of a clock pin (ns)")
    arguments = parser.parse_args()
    trees = {clock: (float(early), float(late)) for clock, early, late in arguments.tree}

    with open(arguments.main) as handle:
        main_text = handle.read()
    with open(arguments.early_model) as handle:
        early_text = handle.read()

    # Write the clock tree paths into the main model
    main_text = set_trees(main_text, trees)
    temporary = arguments.main + ".new"
    with open(temporary, "w") as handle:
        handle.write(main_text)
    os.replace(temporary, arguments.main)
    for clock, (early, late) in sorted(trees.items()):
        print(f"{os.path.basename(arguments.main)}: {clock} clock tree path {early:.4f} ns early, {late:.4f} ns late")

    # Copy the main model with the early clock to output arcs and the early model's library name
    early_view, count = take_early_edges(main_text, early_text)
    name, _ = library_name(early_text)
    _, span = library_name(early_view)
    early_view = early_view[:span[0]] + f"library ({name})" + early_view[span[1]:]
    with open(arguments.output, "w") as handle:
        handle.write(early_view)
    print(f"{os.path.basename(arguments.output)}: {count} clock to output arcs from the early model, "
          f"library {name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"early_liberty.py: {error}", file=sys.stderr)
        sys.exit(1)

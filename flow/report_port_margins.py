#!/usr/bin/env python3
# Port margins by interface from the sign-off timing tables

import re
import sys
from pathlib import Path

INTERFACES = [
    ("sample stream", re.compile(r"^smp_")),
    ("event builder", re.compile(r"^eb_")),
    ("APB", re.compile(r"^(p[a-z]+|presetn)(\[|$)")),
    ("scan", re.compile(r"^(scan_|test_mode)")),
    ("reset", re.compile(r"^rst_n$")),
]


def interface_of(port):
    for label, pattern in INTERFACES:
        if pattern.search(port):
            return label
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_port_margins.py SIGNOFF_FOLDER")
    timing = Path(sys.argv[1]) / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"FAIL no sta.tsv under {timing}")
    print(f"{'mode':6s} {'corner':16s} {'interface':14s} {'in setup':>9s} {'in hold':>9s} {'out setup':>9s} {'out hold':>9s}")
    for table in tables:
        mode, corner = table.parts[-3], table.parts[-2]
        worst = {}
        rows = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"FAIL {table}: unparsed line {line!r}")
            kind, value, endpoint = fields[2], float(fields[4]), fields[5]
            start = fields[6] if len(fields) > 6 else ""
            if kind in ("output setup", "output hold"):
                port, column = endpoint, "out " + kind.split()[1]
            elif kind in ("setup", "hold") and start and "/" not in start:
                port, column = start, "in " + kind
            else:
                continue
            label = interface_of(port)
            if label is None:
                continue
            key = (label, column)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, port)
            rows += 1
        if not rows:
            sys.exit(f"FAIL {table}: no port slack found")
        for label, _ in INTERFACES:
            cells = []
            for column in ("in setup", "in hold", "out setup", "out hold"):
                cells.append(f"{worst[(label, column)][0]:9.3f}" if (label, column) in worst else f"{'-':>9s}")
            if any(cell.strip() != "-" for cell in cells):
                print(f"{mode:6s} {corner:16s} {label:14s} {' '.join(cells)}")


if __name__ == "__main__":
    main()

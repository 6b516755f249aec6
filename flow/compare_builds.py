#!/usr/bin/env python3
# Stage-by-stage comparison of two builds

import hashlib
import re
import sys
from pathlib import Path

STAGES = [
    ("synth", ["1_synth.v"]),
    ("floorplan", ["2_floorplan.odb"]),
    ("pdn", ["3_pdn.odb"]),
    ("scan", ["4_scan.odb"]),
    ("global_place", ["5_global_place.odb"]),
    ("repair", ["6_repair.odb"]),
    ("repair_shift", ["6_repair_shift.odb"]),
    ("detail_place", ["7_detail_place.odb"]),
    ("scan_stitch", ["8_scan_stitch.odb"]),
    ("cts", ["9_cts.odb"]),
    ("cts_shift", ["9_cts_shift.odb"]),
    ("global_route", ["10_global_route.odb"]),
    ("detail_route", ["11_detail_route.odb"]),
    ("eco", ["12_eco.odb"]),
    ("fix", ["13_fix.odb"]),
    ("finish", ["final.odb", "final.def", "final.v"]),
]

PATTERNS = {
    "slow_setup": (r"^\s+slow\s+setup WNS\s+(\S+) ns\s+TNS\s+(\S+) ns\s+hold WNS\s+(\S+) ns", "last"),
    "area": (r"^Design area (\d+) um\^2", "last"),
    "overflow": (r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)", "last"),
    "drc": (r"Number of violations = (\d+)", "last"),
    "wire_um": (r"^Total wire length = (\d+) um", "last"),
    "gr_wire_um": (r"GRT-0018\] Total wirelength: (\d+) um", "last"),
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def figures(log):
    found = {}
    text = log.read_text(errors="replace").splitlines()
    for name, (pattern, _) in PATTERNS.items():
        matches = [re.search(pattern, line) for line in text]
        matches = [match for match in matches if match]
        if matches:
            found[name] = " ".join(matches[-1].groups())
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_builds.py FLOW_DIR_A FLOW_DIR_B")
    builds = [Path(argument) for argument in sys.argv[1:]]
    for build in builds:
        if not build.is_dir():
            sys.exit(f"FAIL {build} is not a build folder")
    compared = 0
    differing = []
    for stage, outputs in STAGES:
        present = [all((build / output).is_file() for output in outputs) for build in builds]
        if not any(present):
            continue
        if not all(present):
            print(f"FAIL {stage:14s} built in one folder only")
            differing.append(stage)
            continue
        logs = [build / "logs" / f"{stage}.log" for build in builds]
        for log in logs:
            if not log.is_file():
                print(f"FAIL {stage:14s} no log {log}")
                differing.append(stage)
                break
        else:
            compared += 1
            sums = [[digest(build / output) for output in outputs] for build in builds]
            values = [figures(log) for log in logs]
            same = sums[0] == sums[1] and values[0] == values[1]
            detail = "  ".join(f"{name} {value}" for name, value in values[0].items())
            print(f"{'PASS' if same else 'FAIL'} {stage:14s} sha256 {' '.join(sums[0])}  {detail}")
            if not same:
                differing.append(stage)
                print(f"     {'':14s} other  {' '.join(sums[1])}  "
                      + "  ".join(f"{name} {value}" for name, value in values[1].items()))
    if not compared:
        print("FAIL no stage built in both folders")
        sys.exit(1)
    if differing:
        print(f"builds differ from {differing[0]} on ({len(differing)} of {compared} stages)")
        sys.exit(1)
    print(f"builds equal at all {compared} stages compared")


if __name__ == "__main__":
    main()

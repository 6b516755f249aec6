#!/usr/bin/env python3
# Stage-by-stage comparison of two builds
#
# Each stage's outputs are compared by SHA-256 and its log by the figures below. The hand-off
# views are compared file by file; a SPEF's *DATE line and a GDS's BGNLIB and BGNSTR dates (the
# times that they were written) are set aside. --through STAGE fails unless every stage up to STAGE
# was built in both folders, and --figures compares the figures of two signoff report.json files,
# run times set aside.

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

VIEWS = [
    "views/ftrg_top.gds", "views/ftrg_top.lef", "views/ftrg_top.v",
    "views/ftrg_top_slow.lib", "views/ftrg_top_slow_early.lib", "views/ftrg_top_slow.spef",
    "views/ftrg_top_fast.lib", "views/ftrg_top_fast_early.lib", "views/ftrg_top_fast.spef",
    "views/ftrg_top_func.sdc", "views/ftrg_top_shift.sdc",
]

# stage, outputs, logs whose figures are compared
STAGES = [
    ("synth", ["1_synth.v"], ["synth"]),
    ("floorplan", ["2_floorplan.odb"], ["floorplan"]),
    ("pdn", ["3_pdn.odb"], ["pdn"]),
    ("scan", ["4_scan.odb"], ["scan"]),
    ("global_place", ["5_global_place.odb"], ["global_place"]),
    ("repair", ["6_repair.odb"], ["repair"]),
    ("repair_shift", ["6_repair_shift.odb"], ["repair_shift"]),
    ("detail_place", ["7_detail_place.odb"], ["detail_place"]),
    ("scan_stitch", ["8_scan_stitch.odb"], ["scan_stitch"]),
    ("cts", ["9_cts.odb"], ["cts"]),
    ("cts_shift", ["9_cts_shift.odb"], ["cts_shift"]),
    ("global_route", ["10_global_route.odb"], ["global_route"]),
    ("detail_route", ["11_detail_route.odb"], ["detail_route"]),
    ("eco", ["12_eco.odb"], ["eco"]),
    ("fix", ["13_fix.odb"], ["fix"]),
    ("refix", ["14_refix.odb"], ["refix"]),
    ("finish", ["final.odb", "final.def", "final.v"], ["finish"]),
    ("gds", ["final.gds"], ["gds"]),
    ("views", VIEWS, ["views_slow", "views_fast", "sdc_func", "sdc_shift"]),
]
STAGE_NAMES = [stage for stage, _, _ in STAGES]

PATTERNS = {
    "slow_setup": r"^\s+slow\s+setup WNS\s+(\S+) ns\s+TNS\s+(\S+) ns\s+hold WNS\s+(\S+) ns",
    "area": r"^Design area (\d+) um\^2",
    "overflow": r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)",
    "drc": r"Number of violations = (\d+)",
    "wire_um": r"^Total wire length = (\d+) um",
    "gr_wire_um": r"GRT-0018\] Total wirelength: (\d+) um",
}

# A SPEF header line that holds the time of writing
DATE_LINE = re.compile(rb"^\*DATE ")
# GDS records whose 24 data bytes are the times of writing: BGNLIB and BGNSTR
GDS_TIMED = (0x01, 0x05)


def gds_digest(path, hasher):
    # Hash every record, with the times of writing of the library and of each structure set to zero
    data = bytearray(path.read_bytes())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            if length == 0 and not any(data[offset:]):
                break  # padding after ENDLIB
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if data[offset + 2] in GDS_TIMED and length == 28:
            data[offset + 4:offset + 28] = bytes(24)
        if data[offset + 2] == 0x04:  # ENDLIB
            offset += length
            break
        offset += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB")
    hasher.update(bytes(data))


def digest(path):
    hasher = hashlib.sha256()
    if path.suffix == ".gds":
        gds_digest(path, hasher)
    elif path.suffix == ".spef":
        with open(path, "rb") as handle:
            for line in handle:
                if not DATE_LINE.match(line):
                    hasher.update(line)
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()[:16]


def figures(log):
    found = {}
    text = log.read_text(errors="replace").splitlines()
    for name, pattern in PATTERNS.items():
        matches = [re.search(pattern, line) for line in text]
        matches = [match for match in matches if match]
        if matches:
            found[name] = " ".join(matches[-1].groups())
    return found


def compare_stages(builds, through):
    compared = []
    differing = []
    missing = []
    for stage, outputs, log_names in STAGES:
        present = [all((build / output).is_file() for output in outputs) for build in builds]
        if not any(present):
            missing.append(stage)
            continue
        if not all(present):
            print(f"FAIL {stage:14s} built in one folder only")
            differing.append(stage)
            continue
        logs = [[build / "logs" / f"{name}.log" for name in log_names] for build in builds]
        absent = [log for pair in logs for log in pair if not log.is_file()]
        if absent:
            print(f"FAIL {stage:14s} no log {absent[0]}")
            differing.append(stage)
            continue
        try:
            sums = [[digest(build / output) for output in outputs] for build in builds]
        except ValueError as error:
            print(f"FAIL {stage:14s} {error}")
            differing.append(stage)
            continue
        compared.append(stage)
        values = [{f"{log.stem}.{key}" if len(log_names) > 1 else key: value
                   for log in pair for key, value in figures(log).items()} for pair in logs]
        same = sums[0] == sums[1] and values[0] == values[1]
        detail = "  ".join(f"{name} {value}" for name, value in values[0].items())
        print(f"{'PASS' if same else 'FAIL'} {stage:14s} sha256 {' '.join(sums[0])}  {detail}".rstrip())
        if not same:
            differing.append(stage)
            for output, first, second in zip(outputs, sums[0], sums[1]):
                if first != second:
                    print(f"     {'':14s} {output} differs: {first} against {second}")
            if values[0] != values[1]:
                print(f"     {'':14s} other  "
                      + "  ".join(f"{name} {value}" for name, value in values[1].items()))
    if through:
        wanted = STAGE_NAMES[:STAGE_NAMES.index(through) + 1]
        for stage in wanted:
            if stage in missing:
                print(f"FAIL {stage:14s} built in neither folder, and --through {through} asks for it")
                differing.append(stage)
    return compared, differing


def compare_figures(reports):
    loaded = []
    for report in reports:
        try:
            loaded.append(json.loads(Path(report).read_text())["figures"])
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL figures       cannot read {report}: {error}")
            return False
    keys = sorted(set(loaded[0]) | set(loaded[1]))
    # run times differ between runs of the same layout
    timed = [key for key in keys if key.endswith("_s")]
    keys = [key for key in keys if key not in timed]
    if not keys:
        print("FAIL figures       no figures in the reports")
        return False
    differ = [key for key in keys if loaded[0].get(key) != loaded[1].get(key)]
    for key in differ:
        print(f"FAIL figure {key}: {loaded[0].get(key)} against {loaded[1].get(key)}")
    if differ:
        return False
    print(f"PASS figures       {len(keys)} sign-off figures equal (run times set aside: {', '.join(timed) or 'none'})")
    return True


def gds_record(kind, data_type, payload=b""):
    return (len(payload) + 4).to_bytes(2, "big") + bytes([kind, data_type]) + payload


def small_gds(stamp, structure="ftrg_top"):
    # A library with one empty structure; stamp sets the times of writing
    times = b"".join(value.to_bytes(2, "big") for value in [2026, 12, 27, 6, stamp % 60, stamp % 59] * 2)
    name = structure.encode()
    name += b"\0" * (len(name) % 2)
    return b"".join([
        gds_record(0x00, 0x02, (600).to_bytes(2, "big")),
        gds_record(0x01, 0x02, times),
        gds_record(0x02, 0x06, b"LIB\0"),
        gds_record(0x03, 0x05, bytes(16)),
        gds_record(0x05, 0x02, times),
        gds_record(0x06, 0x06, name),
        gds_record(0x07, 0x00),
        gds_record(0x04, 0x00),
    ])


def selftest():
    # Two small synthetic builds: equal, then broken one way at a time; every broken case must fail
    script = Path(__file__).resolve()
    work = Path(tempfile.mkdtemp(prefix="compare_builds_"))
    try:
        def make(folder):
            folder.mkdir()
            (folder / "logs").mkdir()
            (folder / "views").mkdir()
            for stage, outputs, log_names in STAGES:
                for output in outputs:
                    path = folder / output
                    if path.suffix == ".spef":
                        path.write_text(f'*SPEF "ieee 1481-1999"\n*DATE "{folder.name}"\n*D_NET n1 0.1\n')
                    elif path.suffix == ".gds":
                        path.write_bytes(small_gds(len(folder.name)))
                    else:
                        path.write_text(f"{output}\n")
                for name in log_names:
                    (folder / "logs" / f"{name}.log").write_text("Total wire length = 100 um\n")
            report = folder / "report.json"
            report.write_text(json.dumps({"figures": {"power_mw": 73.5, "rtl_simulation_s": len(folder.name)}}))

        def run(first, second, *extra):
            result = subprocess.run([sys.executable, str(script), str(first), str(second), *extra],
                                    capture_output=True, text=True)
            return result.returncode

        cases = []
        base_a, base_b = work / "a", work / "bb"
        make(base_a)
        make(base_b)
        cases.append(("equal builds, SPEF and GDS dates differ", run(base_a, base_b, "--through", "views",
                      "--figures", str(base_a / "report.json"), str(base_b / "report.json")) == 0))

        def broken(label, change, *extra):
            other = work / label.replace(" ", "_")
            shutil.copytree(base_b, other)
            change(other)
            code = run(base_a, other, *extra)
            cases.append((label, code != 0))

        broken("a Liberty view differs", lambda f: (f / "views/ftrg_top_fast_early.lib").write_text("x\n"),
               "--through", "views")
        broken("a SPEF differs below its date", lambda f: (f / "views/ftrg_top_slow.spef").write_text(
            '*SPEF "ieee 1481-1999"\n*DATE "x"\n*D_NET n1 0.2\n'), "--through", "views")
        broken("the GDS differs", lambda f: (f / "final.gds").write_bytes(small_gds(2, "ftrg_tap")),
               "--through", "views")
        broken("a view's GDS is cut short", lambda f: (f / "views/ftrg_top.gds").write_bytes(small_gds(2)[:-2]),
               "--through", "views")
        broken("final.odb differs", lambda f: (f / "final.odb").write_text("y\n"), "--through", "views")
        broken("a view is missing in one build", lambda f: (f / "views/ftrg_top.lef").unlink(), "--through", "views")
        broken("a log figure differs", lambda f: (f / "logs/refix.log").write_text("Total wire length = 101 um\n"),
               "--through", "views")

        for output in VIEWS:
            (base_a / output).unlink()
        shutil.copytree(base_a, work / "a_no_views")
        cases.append(("--through views with views in neither build",
                      run(base_a, work / "a_no_views", "--through", "views") != 0))
        make(work / "c")
        broken_report = work / "c" / "report.json"
        broken_report.write_text(json.dumps({"figures": {"power_mw": 73.6, "rtl_simulation_s": 1}}))
        cases.append(("a sign-off figure differs",
                      run(work / "c", work / "c", "--figures", str(base_b / "report.json"), str(broken_report)) != 0))
        (work / "d.json").write_text("{}")
        cases.append(("a report without figures",
                      run(work / "c", work / "c", "--figures", str(work / "d.json"), str(broken_report)) != 0))
        failed = [label for label, good in cases if not good]
        for label, good in cases:
            print(f"{'PASS' if good else 'FAIL'} selftest: {label}")
        if failed:
            sys.exit(f"compare_builds selftest: {len(failed)} of {len(cases)} cases wrong")
        print(f"compare_builds selftest: all {len(cases)} cases as expected")
    finally:
        shutil.rmtree(work, ignore_errors=True)


def main():
    parser = argparse.ArgumentParser(description="compare two build folders stage by stage")
    parser.add_argument("builds", nargs="*", help="FLOW_DIR_A FLOW_DIR_B")
    parser.add_argument("--through", choices=STAGE_NAMES, help="fail unless every stage up to this one is in both")
    parser.add_argument("--figures", nargs=2, metavar="REPORT_JSON", help="signoff report.json of each build")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if len(args.builds) != 2:
        parser.error("give two build folders")
    builds = [Path(argument) for argument in args.builds]
    for build in builds:
        if not build.is_dir():
            sys.exit(f"FAIL {build} is not a build folder")
    compared, differing = compare_stages(builds, args.through)
    good = True
    if args.figures:
        good = compare_figures(args.figures)
    if not compared:
        print("FAIL no stage built in both folders")
        sys.exit(1)
    if differing:
        print(f"builds differ from {differing[0]} on ({len(differing)} stages; {len(compared)} compared)")
        sys.exit(1)
    if not good:
        print("builds differ in their sign-off figures")
        sys.exit(1)
    print(f"builds equal at all {len(compared)} stages compared"
          + (f", every stage through {args.through}" if args.through else "")
          + (", and in their sign-off figures" if args.figures else ""))


if __name__ == "__main__":
    main()

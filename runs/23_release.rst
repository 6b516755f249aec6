Run 23: release 1.1 build, --release, two builds compared
=========================================================

Run 23 is the build of release 1.1: one uninterrupted ``make signoff`` from a fresh clone
of ``d1c04a2`` into an empty build folder (build A), at 8 threads a stage, then ``signoff
run signoff/ftrg.toml --release -j 8`` on that build from a fresh clone of ``8cfe766``
with its own ``--out``. Beside build A, a second fresh clone of ``d1c04a2`` ran ``make
views`` into its own empty folder (build B), so that two builds of one commit could be
compared through the final database, the GDS and the hand-off views. The commits after
``c02d9df`` (run 22's stage inputs) change only ``runs/``, ``doc/``, the README, the
Makefile's comparison target and ``flow/compare_builds.py``, which no stage reads.

The builds
----------

Build A's ``make signoff`` started at 03:52:04; its flow reached the views at 06:33:50
(2 h 42 min, with build B running beside it on the same 15 cores). Stage times (s)::

    synth 41  floorplan 8  pdn 7  scan 15  global_place 50  repair 98  repair_shift 21
    detail_place 107  scan_stitch 13  cts 253  cts_shift 74  global_route 293
    detail_route 2077  eco 2705  eco_extract 35  fix 2620  fix_extract 24  refix 679
    refix_extract 29  fix_report 123 (four sessions)  finish 98  gds 15  views 235

Build B (``make views``, 03:53:57 to 06:33:53, 2 h 40 min) took the long stages
(detailed route, ECO, fix, refix) within 1% of those times and the short ones within 20%.

Repeatability
-------------

``python3 flow/compare_builds.py A B --through views`` (``runs/23_compare.txt``)::

    PASS cts            sha256 4bfb818abf36a427  slow_setup 0.850 0.000 0.187  area 1320196
    PASS global_route   sha256 79338cfe65f267bc  slow_setup -0.623 -0.623 -0.480  area 1333886  overflow 0 0 0  gr_wire_um 4371422
    PASS detail_route   sha256 7ce89458c8303ce7  drc 0  wire_um 3376607
    PASS eco            sha256 ec33d4e5e357ea43  slow_setup -0.171 -0.171 -0.073  overflow 0 0 0  drc 0  wire_um 3381368  gr_wire_um 4383950
    PASS fix            sha256 a06ede2edde580e1  slow_setup 0.174 0.000 0.163  drc 0  wire_um 3381875
    PASS refix          sha256 d2d0e105931cd5ca  slow_setup 0.176 0.000 0.163  drc 0  wire_um 3381875
    PASS finish         sha256 d2d0e105931cd5ca 7abaf52b7a62f049 c7fb55c94b2156b3  slow_setup 0.176 0.000 0.163  area 1341713
    PASS gds            sha256 b4ed60e8a4bb8447
    PASS views          sha256 b4ed60e8a4bb8447 4b339add00f07226 c7fb55c94b2156b3 c12e313ffb9038d7 ... (11 files)
    builds equal at all 19 stages compared, every stage through views

Every stage from synthesis to the views is equal: the databases, ``final.odb`` (the
refix database, d2d0e105931cd5ca), ``final.def``, ``final.v``, the GDS, the LEF, the four
Liberty views, the two SPEFs and the two SDCs, and the figures in each stage log. The
same comparison of build A with run 22's build (made at the stage inputs of ``c02d9df``
from its own empty folder) also gives equality at all 19 stages, so three builds of the
release 1.1 stage inputs agree through the hand-off views.

Two kinds of bytes are set aside, both times of writing: the SPEF's ``*DATE`` line, and
the dates in the GDS library and structure headers (BGNLIB and BGNSTR). The first run of
the comparison, before the GDS dates were set aside, found ``final.gds`` of A and B
differing in 1,556 bytes, every one of them in those dates; KLayout writes the time of
the stream into them. A plain checksum of the GDS therefore differs between two builds,
and so does one of the SPEFs; the self-test (``make compare-builds-selftest``) shows the
comparison failing on a changed view, SPEF body, GDS structure, cut GDS, ``final.odb``,
log figure and sign-off figure, on a view missing in one build and on views missing in
both under ``--through views``.

The release run's sign-off figures equal those of run 22's record run, all 96 of them in
``report.json`` (the simulation's run time set aside), with ``--figures``.

Sign-off in make signoff
------------------------

``make signoff``'s own ``signoff run signoff/ftrg.toml -j 8`` (``build/signoff/ftrg/report.json``
of build A), an excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  slack        42 of 42 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 564 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  power        4 of 4 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  ir           2 of 2 items passed, 895 s
    PASS  lvs          12 of 12 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 2895 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every check passed

The ``record`` check compared the build's figures with run 22's, which ``runs/signoff.csv``
holds, and passed: a build of the release commit from an empty folder gives the recorded
figures (review row P3). ``make signoff`` ran from 03:52:04 to 07:24:59 (3 h 33 min),
its sign-off run 48 minutes of it (``drc`` the longest check, with the release run
beside it) and the own checks about 4 minutes.

The own checks, all passed:

- ``check-floorplan-routed``: ``floorplan check: all passed`` on ``final.odb``; side
  columns 52.5% and 52.8% dense; every read capture register within 35.84 um of its SRAM
  pin edge; 6,174 of 6,174 flops on 8 chains;
- ``check-scan-shift``: ``SCAN SHIFT PASS``;
- ``check-reset-domains``: 3 crossings from reset-cleared registers, each into a
  synchronizer;
- ``tb/run_reset_xcheck.sh``: ``reset check: PASS``;
- ``long-cases``: ``wrap24``, ``ageing23`` and ``stall_s5`` pass on the RTL (34 s);
- ``check-views``: ``VIEWS PASS``, 44 items; port slacks through the views within
  -0.58 ps (fast, output hold of ``prdata[11]``) and 0 ps of sign-off.

``make report-port-margins`` on this sign-off run gives the same port slacks as run 22
(README, targets section).

The release run
---------------

``signoff run signoff/ftrg.toml --release -j 8 --out /var/cache/ftrg/rel11_release``
from a fresh clone of ``8cfe766``, build folder linked to build A, ran from 06:34:52 to
06:53:05, beside ``make signoff``'s own sign-off run. An excerpt of its output::

    signoff 1.6d: ftrg (block, ihp-sg13g2); logs in /var/cache/ftrg/rel11_release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  slack        42 of 42 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 587 s
    PASS  power        4 of 4 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  lvs          12 of 12 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1087 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=8.2224e+05 wire_length_um=3.3819e+06 power_mw=73.511 period_ns=7.14 setup_slack_ns=0.18026 hold_slack_ns=0.033135 ...
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` has ``release`` true and nothing in ``not_run``. The ``goals`` check
holds the die-area goal and the power goal (``power_mw`` at most 80.0); the ``record``
check compared the figures with those of run 22 in ``runs/signoff.csv``.

Figures
-------

Run 23's sign-off figures are those of run 22 (``runs/22_candidate.rst``), all 96 of
them, and its ``final.odb`` is the same database, so the tables of run 22 (SRAM clock
leads, power by group, delay and hold cells) hold for run 23 without a new report:

=================================== =========================================
figure                              run 23
=================================== =========================================
power on the workload, typical      73.51 mW (goal at most 80.0 mW)
cell area, utilization              822,235 um2, 52.1%; 48,368 placed cells
wire                                3,381,875 um; 360,262 vias
setup, func, slow                   +0.180 ns (``scan_out[0]``)
setup, typical and fast             +1.374 ns, +1.684 ns
hold, slow, typical, fast           +0.163, +0.124, +0.033 ns (shift the same)
clock slew                          115.3 ps (limit 150)
static IR drop                      0.166% VDD, 0.283% VSS (limit 3%)
global route overflow               0 (and 0 in the ECO's global route)
DRC, LVS, antenna                   0 markers, clean (SRAMs as black boxes), 0 nets
=================================== =========================================

Picture: ``runs/23_routed.png`` (``python3 flow/picture.py`` on build A's
``final.odb``), byte-equal to ``runs/22_routed.png``.

Not run: the typical-corner view and a shift-mode timing model (neither is delivered);
the kit's extra DRC rules in the release run, which ``signoff`` leaves out on a release
of over 10,000 cells (``make signoff``'s own run, without ``--release``, ran them).

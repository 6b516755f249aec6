Run 20: release build, one make signoff from an empty folder
=============================================================

Run 20 is the build of release 1.0: one uninterrupted ``make signoff`` from a fresh clone of
``fcbe3e7`` into an empty build folder, at 8 threads a stage, followed on the same build
folder by ``signoff run signoff/ftrg.toml --record`` (which wrote ``runs/signoff.csv``,
committed as ``499f4f9``) and by ``signoff run signoff/ftrg.toml --release`` from a fresh
clone of ``499f4f9``. The commits after ``fcbe3e7`` change only ``runs/``, ``doc/`` and
the README, which no stage reads.

The build
---------

``make signoff`` ran from 14:27:14 to 18:03:58 (3 h 37 min). Stage times (s)::

    synth 29  floorplan 7  pdn 6  scan 12  global_place 45  repair 104  repair_shift 18
    detail_place 101  scan_stitch 15  cts 219  cts_shift 82  global_route 368
    detail_route 2539  eco 3576  eco_extract 25  fix 1663  fix_extract 24  refix 687
    refix_extract 22  fix_report 85 (four sessions)  finish 81  gds 12  views 220

then ``signoff run signoff/ftrg.toml -j 8`` (47 minutes, 37 of them in ``drc``, with the
record run below beside it) and the own checks (about 6 minutes).

Repeatability
-------------

``flow/compare_builds.py`` against build A of run 18 (stages to the detailed route at
``6a6a37a``, the ECO at ``64c2d01``)::

    PASS global_route   sha256 dbf683397a9a032d  slow_setup -0.098 -0.139 0.012  area 1368626  overflow 3 4 69  gr_wire_um 4606041
    PASS detail_route   sha256 b673424ae0eab427  drc 0  wire_um 3585577
    PASS eco            sha256 a6e30e3b4f26ab70  slow_setup -0.281 -16.058 -0.300  overflow 3 4 112  drc 0  wire_um 3597235  gr_wire_um 4659717
    FAIL fix            sha256 088ec0f67647f75e  slow_setup 0.234 0.000 0.087  drc 0  wire_um 3599965
                        other  3633ac63ebc3e43a  slow_setup 0.234 0.000 0.087  drc 0  wire_um 3599740
    builds differ from fix on (2 of 16 stages)

Every stage from synthesis to the ECO is equal to the byte to run 18's build A, so four
builds from empty folders (run 18's A, B and C and this one) agree to the detailed
route, and two of them to the ECO. The fix stage differs because it ran other scripts:
build A's first fix pass was made at ``8bf4f1c``, before the clock leaf buffer was
added, and its second pass at ``c12f447``; here both passes are those of ``fcbe3e7``. The
same three register clock pins got leaf buffers, now in the first pass, and the same 209
pins got hold cells in the first pass and 10 in the second. The detailed router's
violation counts after each iteration were 17,710, 4,301, 4,216, 200, 34, 26, 9, 9 and 0,
as in run 18.

The fix stage's own report (``reports/14_refix_timing_*.txt``)::

    14_refix fast  func  setup and recovery   1.640 ns  hold and removal   0.030 ns  0 failing endpoints
    14_refix fast  shift setup and recovery  17.884 ns  hold and removal   0.030 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.230 ns  hold and removal   0.163 ns  0 failing endpoints
    14_refix slow  shift setup and recovery  13.529 ns  hold and removal   0.163 ns  0 failing endpoints

Sign-off
--------

``make signoff``'s own ``signoff run`` (``build/signoff/ftrg/report.json``)::

    PASS  clocks       16 of 16 items passed, 607 s
    PASS  drc          3 of 3 items passed, 2826 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every check passed

The record check compared with run 18's figures, which ``runs/signoff.csv`` held then.
The ``--record`` run on the same build::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftrg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run (``signoff run signoff/ftrg.toml --release -j 8`` from a fresh clone of
``499f4f9``, build folder linked to this build), an excerpt of its output::

    signoff 1.6d: ftrg (block, ihp-sg13g2); logs in /var/cache/ftrg/rel1_release
    PASS  clocks       16 of 16 items passed, 424 s
    PASS  lvs          12 of 12 items passed, 744 s
    PASS  drc          3 of 3 items passed, 847 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran from 18:01:52 to 18:16:06. Its ``report.json`` has ``release`` true and nothing
in ``not_run``; every check that ran passed, and the record check compared its figures
with those of ``499f4f9``, written from the same build.

Figures of the build (``report.json`` of ``make signoff``):

=================================== =====================================================
figure                              run 20
=================================== =====================================================
setup, func, slow                   +0.230 ns (``scan_out[0]``), +0.271 ns at a register
                                    (``u_bank[0]`` read to ``u_lane[0].u_unit.capture[50]``)
setup, func, typical and fast       +1.337 ns, +1.640 ns
recovery, func, slow                +0.409 ns
hold, func, slow, typical, fast     +0.163, +0.126, +0.030 ns (shift: +0.163, +0.126, +0.030)
setup, shift                        +13.529 ns slow, +16.286 ns typical, +17.884 ns fast
clock slew                          95.0 ps (limit 150), ``u_out.eb_record[127]``, typical
port skew, ``clk`` func             0.183 ns slow (limit 0.5)
cells                               859,770 um2, 53.6% with the macros; 49,098 placed
wire                                3,600,012 um; 382,210 vias
IR drop                             0.204% VDD, 0.216% VSS (limit 3%)
power, workload, typical            88.93 mW (estimate)
DRC, LVS, antenna                   no marker in 862 rules; clean, SRAMs as black boxes; 0 nets
gate-level bench                    24 of 24 runs (12 on the synthesized, 12 on the final netlist)
=================================== =====================================================

Own checks
----------

All passed in ``make signoff``: the floorplan and scan target check on ``final.odb``
(53.6%, every capture register within 32.1 um of its pin edge and 7.3 um along it), the
scan shift through all 8 chains (6,174 flops), the reset-domain check, the four-state
reset simulation, the long cases (``wrap24``, ``ageing23`` and ``stall_s5`` pass on the
RTL in 35 s) and the view checks (44 items; port slacks through the views within 14.0 ps
of sign-off at the slow corner and 5.8 ps at the fast one).

``make report-sram-reads`` on the final routes: read slack from +0.271 ns
(``u_bank[0]``) to +0.992 ns (``u_bank[3]``), no repeater on any read, capture registers
30.9 to 34.8 um from their pins on average.

Picture: ``runs/20_routed.png`` (``python3 flow/picture.py build/flow/final.odb``).

Run 28: release 1.3 build, --record, --release, two builds compared
===================================================================

Run 28 is the build of release 1.3: one uninterrupted ``make signoff
SIGNOFF_RUN_ARGS=--record`` from a fresh clone of ``9912270`` into an empty build folder
(build A), at 8 threads a stage, which renewed ``runs/signoff.csv`` (committed as
``283c529``), then ``signoff run signoff/ftrg.toml --release -j 8`` on that build from a
fresh clone of ``283c529`` with its own ``--out``. ``9912270`` holds the RTL of the S2 queue
ageing mend (``793b218``, run 26), the clock port buffers of the clock-tree stage
(``f512432``, run 26) and the fix stage's rule for slow clock gates (run 27). Build B is
run 27b: run 27's build, a ``make signoff`` of ``f512432``, with its fix stage and every
later stage rebuilt by ``make views`` on ``9912270``.

The build
---------

``make signoff`` ran from 21:00 to 22:08 (1 h 8 min); its flow reached the views in about
47 minutes, with build B's rebuild and sign-off run beside it. Stage times (s)::

    synth 14  floorplan 3  pdn 3  scan 5  global_place 25  repair 36  repair_shift 9
    detail_place 44  scan_stitch 5  cts 114  cts_shift 34  global_route 117
    detail_route 651  eco 789  eco_extract 12  fix 473  fix_extract 12  refix 244
    refix_extract 13  fix_report 47 (four sessions)  finish 39  gds 6  views 106

The clock-tree stage buffered the clk port net at its pin and gave it three repeaters
toward ``clkbuf_0_clk`` (farthest load 1,330 um from the pin), and left pclk (150 um)
as it was. The fix stage's first pass upsized one buffer on a failing setup path and
seven leaf buffers, among them ``clkbuf_leaf_3_clk`` and ``clkbuf_leaf_2_clk`` in front
of the lane and search gates, gave six register and SRAM clock pins a leaf buffer of
their own and delayed 42 hold pins. The earlier lane and search clocks then left hold misses of up to 52 ps at the
fast corner, and the second pass delayed 52 hold pins. The refix report::

    14_refix fast  func  setup and recovery   1.745 ns  hold and removal   0.036 ns  0 failing endpoints
    14_refix fast  shift setup and recovery  18.139 ns  hold and removal   0.036 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.312 ns  hold and removal   0.182 ns  0 failing endpoints
    14_refix slow  shift setup and recovery  13.916 ns  hold and removal   0.182 ns  0 failing endpoints

Repeatability
-------------

``python3 flow/compare_builds.py A B --through views`` (``runs/28_compare.txt``) finds
the two builds equal at all 19 stages, from synthesis through ``final.odb``
(ac81730394f62bac), the GDS (8422b87f8bb98c41, with the header dates set aside) and the
11 hand-off views. Build B's stages up to the ECO came from run 27 (``f512432``), whose
stage inputs are the same there.

Sign-off in make signoff
------------------------

``signoff run signoff/ftrg.toml -j 8 --record`` (``build/signoff/ftrg/report.json`` of
build A), an excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 18 s
    PASS  slack        42 of 42 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  clocks       16 of 16 items passed, 205 s
    PASS  power        4 of 4 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 406 s
    PASS  lvs          12 of 12 items passed, 419 s
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8.2735e+05 wire_length_um=3.3152e+06 power_mw=73.651 period_ns=7.14 setup_slack_ns=0.31225 hold_slack_ns=0.036071 ...
    SIGNOFF PASS ftrg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clocks check gives the port skew of ``clk`` in ``func`` as 0.365 ns at the slow
corner (``u_lane[1].u_unit.capture[33]``, now early, against 0.557 ns late in run 27).
Its 97 figures equal build B's sign-off run apart from the simulation's run time. The
own checks, all passed:

- ``check-floorplan-routed``: ``floorplan check: all passed`` on ``final.odb``; side
  columns 52.2% and 52.6% dense; every read capture register within 32.06 um of its SRAM
  pin edge; 6,188 of 6,188 flops on 8 chains;
- ``check-scan-shift``: ``SCAN SHIFT PASS``;
- ``check-reset-domains``: 3 crossings from reset-cleared registers, each into a
  synchronizer;
- ``tb/run_reset_xcheck.sh``: ``reset check: PASS``;
- ``long-cases``: ``long cases: 0 of 10 cases failed on rtl, 44 s in all``;
- ``check-views``: ``VIEWS PASS``, 44 items; port slacks through the views within
  -0.63 ps (fast, output hold of ``prdata[12]``) and 0 ps of sign-off.

``make signoff: every check passed``.

The release run
---------------

``signoff run signoff/ftrg.toml --release -j 8 --out /var/cache/ftrg/rel13_release``
from a fresh clone of ``283c529``, build folder linked to build A, ran from 22:09 to
22:16. An excerpt of its output::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 15 s
    PASS  slack        42 of 42 items passed, 87 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 300 s
    PASS  drc          3 of 3 items passed, 392 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 433 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` has ``release`` true and nothing in ``not_run``. The ``record`` check
compared the build's figures with those that ``make signoff`` had just recorded, and the
``goals`` check holds the die-area and power goals.

Figures
-------

=================================== ========================= =========================
figure                              run 25 (release 1.2)      run 28
=================================== ========================= =========================
first synthesis                     34,956 cells, 6,184 flops 34,973 cells, 6,188 flops
power on the workload, typical      73.54 mW                  73.65 mW (goal 80.0)
clock network (tree and gates)      23.34 mW                  23.81 mW
cell area, utilization              824,661 um2, 52.2%        827,348 um2, 52.3%
wire length                         3,331,994 um              3,315,185 um
vias                                358,314                   351,282
setup, func, slow                   +0.325 ns (``u_regs``)    +0.312 ns (``u_out`` to
                                                              ``u_bank[2]``)
setup, typical and fast             +1.421 ns, +1.734 ns      +1.456 ns, +1.745 ns
hold, slow, typical, fast           +0.147, +0.101, +0.036 ns +0.182, +0.095, +0.036 ns
recovery, func, slow                +0.906 ns                 +0.615 ns
clock slew, typical                 96.9 ps                   96.4 ps (limit 150)
port skew, clk, func, slow          (not recorded)            0.365 ns (limit 0.5)
static IR drop, VDD and VSS         0.180%, 0.197%            0.179%, 0.211%
global route overflow               0                         0
DRC, LVS, antenna                   0 markers, clean, 0 nets  0 markers, clean, 0 nets
=================================== ========================= =========================

The setup figure of run 28 is ``u_out.lane_copy[0].ready_q`` to ``A_MEN`` of
``u_bank[2]``. The SRAMs lead the mean register clock by 0.42 to 0.75 ns at the slow
corner (``make report-sram-pins``). Picture: ``runs/28_routed.png`` (``python3
flow/picture.py`` on build A's ``final.odb``).

Not run: the typical-corner view and a shift-mode timing model (neither is delivered);
the kit's extra DRC rules in the release run, which ``signoff`` leaves out on a release
of over 10,000 cells (``make signoff``'s own run, without ``--release``, ran them).

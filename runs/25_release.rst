Run 25: release 1.2 build, --record, --release, two builds compared
===================================================================

Run 25 is the build of release 1.2: one uninterrupted ``make signoff
SIGNOFF_RUN_ARGS=--record`` from a fresh clone of ``15b7977`` into an empty build folder
(build A), at 8 threads a stage, which renewed ``runs/signoff.csv`` (committed as
``ebfa55b``), then ``signoff run signoff/ftrg.toml --release -j 8`` on that build from a
fresh clone of ``ebfa55b`` with its own ``--out``. ``15b7977`` holds the RTL of the
sample-path and ageing mends (``f628575``, run 24), the testbench with its new steps,
and the fix stage's leaf-net rule for clock slew. Build B is run 24's build A with its
fix stage and every later stage rebuilt by ``make views`` on ``15b7977``'s
``flow/fix.tcl``; its other stage inputs are those of ``15b7977``.

The build
---------

``make signoff`` ran from 15:52:08 to 17:06:30 (1 h 14 min); its flow reached the views
in 54 minutes, with the tests of ``58dbe3b`` and build B's rebuild beside it. Stage times
(s)::

    synth 16  floorplan 4  pdn 3  scan 6  global_place 30  repair 44  repair_shift 9
    detail_place 50  scan_stitch 6  cts 135  cts_shift 35  global_route 114
    detail_route 812  eco 948  eco_extract 14  fix 495  fix_extract 13  refix 259
    refix_extract 14  fix_report 51 (four sessions)  finish 42  gds 6  views 113

The fix stage's first pass upsized the three leaf buffers that its new rule found
(``clkbuf_leaf_56_u_input.strobe_clk``, ``clkbuf_leaf_25_u_input.strobe_clk`` and
``clkbuf_leaf_57_u_search.gated_clk``), gave nine register and SRAM clock pins on trunk
nets a leaf buffer of their own and delayed two hold pins; the second pass delayed one
hold pin and found nothing else. The refix report::

    14_refix fast  func  setup and recovery   1.734 ns  hold and removal   0.036 ns  0 failing endpoints
    14_refix fast  shift setup and recovery  18.228 ns  hold and removal   0.036 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.325 ns  hold and removal   0.147 ns  0 failing endpoints
    14_refix slow  shift setup and recovery  14.137 ns  hold and removal   0.147 ns  0 failing endpoints

Repeatability
-------------

``python3 flow/compare_builds.py A B --through views`` (``runs/25_compare.txt``) finds
the two builds equal at all 19 stages, from synthesis through ``final.odb``
(b31a074e5c4d5f69), the GDS (37963c7aa8298142, with the header dates set aside) and the
11 hand-off views. Build A's stages up to the ECO are
also equal to those of run 24's build B, a ``make signoff`` of ``84ec0cb`` stopped after
its fix stage.

Sign-off in make signoff
------------------------

``signoff run signoff/ftrg.toml -j 8 --record`` (``build/signoff/ftrg/report.json`` of
build A), an excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  slack        42 of 42 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  clocks       16 of 16 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  power        4 of 4 items passed, 278 s
    PASS  lvs          12 of 12 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 390 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8.2466e+05 wire_length_um=3.332e+06 power_mw=73.54 period_ns=7.14 setup_slack_ns=0.32532 hold_slack_ns=0.035591 ...
    SIGNOFF PASS ftrg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks, all passed:

- ``check-floorplan-routed``: ``floorplan check: all passed`` on ``final.odb``; side
  columns 52.7% and 52.6% dense; every read capture register within 32.06 um of its SRAM
  pin edge; 6,184 of 6,184 flops on 8 chains;
- ``check-scan-shift``: ``SCAN SHIFT PASS``;
- ``check-reset-domains``: 3 crossings from reset-cleared registers, each into a
  synchronizer;
- ``tb/run_reset_xcheck.sh``: ``reset check: PASS``;
- ``long-cases``: ``wrap24``, ``ageing23``, ``stall_s5`` and ``span23`` pass on the RTL
  (22 s);
- ``check-views``: ``VIEWS PASS``, 44 items; port slacks through the views within
  -0.78 ps (slow, output hold of ``prdata[0]``) and 0 ps of sign-off.

The release run
---------------

``signoff run signoff/ftrg.toml --release -j 8 --out /var/cache/ftrg/rel12_release``
from a fresh clone of ``ebfa55b``, build folder linked to build A, ran from 17:11:31 to
17:18:36. An excerpt of its output::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 12 s
    PASS  slack        42 of 42 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 259 s
    PASS  lvs          12 of 12 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 417 s
    PASS  drc          3 of 3 items passed, 422 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``report.json`` has ``release`` true and nothing in ``not_run``. The ``record`` check
compared the build's figures with those that ``make signoff`` had just recorded, and the
``goals`` check holds the die-area and power goals.

Figures
-------

=================================== ========================= =========================
figure                              run 23 (release 1.1)      run 25
=================================== ========================= =========================
first synthesis                     34,694 cells, 6,174 flops 34,956 cells, 6,184 flops
power on the workload, typical      73.51 mW                  73.54 mW (goal 80.0)
clock network (tree and gates)      23.15 mW                  23.34 mW
cell area, utilization              822,235 um2, 52.1%        824,661 um2, 52.2%
wire                                3,381,875 um              3,331,994 um; 358,314 vias
setup, func, slow                   +0.180 ns (``scan_out``)  +0.325 ns (``u_regs``)
setup, typical and fast             +1.374 ns, +1.684 ns      +1.421 ns, +1.734 ns
hold, slow, typical, fast           +0.163, +0.124, +0.033 ns +0.147, +0.101, +0.036 ns
recovery, func, slow                +1.070 ns                 +0.906 ns
clock slew, typical                 115.3 ps                  96.9 ps (limit 150)
static IR drop, VDD and VSS         0.166%, 0.283%            0.180%, 0.197%
global route overflow               0                         0
DRC, LVS, antenna                   0 markers, clean, 0 nets  0 markers, clean, 0 nets
=================================== ========================= =========================

The setup figure of run 25 is ``u_regs.read_address[10]`` to
``u_regs.register_read_data[4]``; ``scan_out[1]`` has +0.935 ns. Picture:
``runs/25_routed.png`` (``python3 flow/picture.py`` on build A's ``final.odb``).

After the run, four long cases of S1s that end on the toggling sample or one sample
before it (end23_on, end23_before and a variant of each one strobe later) were added to
``tb/long/``, the only change after ``779953a`` beside documents. On the RTL of this
build::

    long cases: 0 of 8 cases failed on rtl, 45 s in all

and on the ``no-ageing`` broken copy all eight fail. ``make signoff`` of run 25 ran the
first four only.

Not run: the typical-corner view and a shift-mode timing model (neither is delivered);
the kit's extra DRC rules in the release run, which ``signoff`` leaves out on a release
of over 10,000 cells (``make signoff``'s own run, without ``--release``, ran them).

Run 18: repeatable build with the capture registers at their pins
==================================================================

Run 18 is a set of builds from fresh clones and empty build folders, at 8 threads each.
Every stage up to the detailed route has the same inputs in all of them: between
``6a6a37a`` and ``4eaba73`` only the ECO, fix and final stages changed.

====== ============ ========================================================================
build  commit       what ran
====== ============ ========================================================================
A      ``6a6a37a``  ``make signoff``. The ECO stopped (EST-0104). Resumed in the same build
                    folder, the ECO ran at ``64c2d01`` and the fix stage at ``0460519`` and
                    ``8bf4f1c``.
A2     ``4eaba73``  a copy of A's build folder: ``make views -o fix`` (the stamps leave every
                    stage to the first fix pass as it was and run the refix, its timing and
                    the final stages), then ``make signoff-checks``. This is the layout that
                    the figures below and the README come from.
B      ``6a6a37a``  ``make detail_route``, the second build for repeatability.
C      ``0460519``  ``make signoff``, stopped at the ECO once the fix stage changed again.
====== ============ ========================================================================

No single ``make signoff`` from an empty build folder ran to its end at the final
commit: each one that started was overtaken by a fix to a later stage, and one more
takes about three and a half hours on this machine.

Repeatability
-------------

``flow/compare_builds.py`` on builds A and B::

    PASS synth          sha256 8c8ffc6bafff3b98
    PASS floorplan      sha256 fd1b749433916a11
    PASS pdn            sha256 e99be6966e27ceb9
    PASS scan           sha256 a29c6c7c3a3279ee
    PASS global_place   sha256 679b0c6920350ae7  slow_setup -216.517 -1281336.103 -0.740
    PASS repair         sha256 7f0a2fc0d053c6dc  slow_setup 0.932 0.000 0.087
    PASS repair_shift   sha256 7f0a2fc0d053c6dc  slow_setup 15.346 0.000 0.086
    PASS detail_place   sha256 3b5963fe17159c29  slow_setup 0.911 0.000 0.083  area 1269262
    PASS scan_stitch    sha256 1dc63321336c9887
    PASS cts            sha256 a4ca2243e99377bb  slow_setup 0.698 0.000 0.175  area 1354066
    PASS cts_shift      sha256 9be8b9897fef55da  slow_setup 14.885 0.000 0.175
    PASS global_route   sha256 dbf683397a9a032d  slow_setup -0.098 -0.139 0.012  area 1368626  overflow 3 4 69  gr_wire_um 4606041
    PASS detail_route   sha256 b673424ae0eab427  drc 0  wire_um 3585577
    builds equal at all 13 stages compared

Build C, from ``0460519``, equals both at all 13 stages too. Each stage's database is equal to the byte, and so are the detailed router's violation
counts after every iteration (17,710, 4,301, 4,216, 200, 34, 26, 9, 9 and 0 in both).
The figures are the slow-corner setup WNS, TNS and hold WNS (ns) of each stage's last
report, the design area (um2, macros included), the global-route overflow (horizontal,
vertical, total), the detailed router's last violation count and the wire length (um).
The repair stage's ``repair_shift`` adds nothing, so its database equals the repair
stage's.

Placement and global route
--------------------------

With each capture register across from its pin, setup WNS after detailed placement was
+0.911 ns and +0.698 ns after the clock trees (run 17: +0.265 and +0.021 ns). At global
route the slow corner read -0.098 ns setup on global-route parasitics after antenna
repair (run 17: -1.040 ns, run 10: -0.579 ns) and the fast corner -0.231 ns hold. The
global route left 69 overflows (3 horizontal and 4 vertical at most in one cell), 52 of
them congested cells in the west column around y 600 to 700 um and in the east column
beside the event-builder pins. The detailed route resolved them in nine iterations.

ECO
---

On the detailed routes of build A the ECO stopped before its repair::

    0 SRAM outputs buffered
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 301 EST-0104

Every earlier ECO had buffered a few SRAM outputs that reached far from their capture
registers, and that insertion renewed the estimate after the fill cells were removed.
With the registers at their pins nothing was inserted. A second estimate after the
removal stopped the same way (``0665c34``). In ``64c2d01`` the fill cells go right after
the hold-buffer recovery, before the incremental global route and the estimate, and the
ECO ran through. Its timing, both corners loaded (slow setup and hold, fast hold, ns)::

    routed, before the ECO          -2.688   +0.100   -0.158
    after the ECO repair            +0.345   +0.211   -0.050
    after the ECO's global route    -0.281   -0.300   -0.556   (global-route estimates)

The slow-corner miss on the detailed routes ran through ``u_input`` in the west column,
where ``sg13g2_xnor2_1`` and ``sg13g2_nand2_1`` cells drove 0.096 to 0.128 pF on nets
whose pins lie within 130 um: the router had detoured them around the congestion near
the sample pins. The ECO's repair inserted 577 buffers, recovered 279 hold buffers and
routed again in seven iterations (16,652 violations, then 4,516, 4,006, 206, 82, 82 and
0).

Fix stage
---------

On the ECO's extracted routes setup met (+0.234 ns) and hold at the fast corner did not
(-0.123 ns on 89 endpoints, most of them data and address pins of ``u_bank[0]``'s SRAM,
whose clock arrives after the ring's registers). The fix stage had only upsized buffers
on setup paths. It now also puts a delay cell in front of each load pin below a hold
margin of 0.03 ns, the smallest whose fast delay brings the pin to the margin while its
slow delay leaves 0.1 ns of setup slack (``0460519``, ``8bf4f1c``):

=========================================== ======================= =====================
fix stage                                   pins given a delay cell fast hold after (ns)
=========================================== ======================= =====================
failing pins only (``0460519``)             89                      -0.005 on 2 pins
every pin below 0.03 ns (``8bf4f1c``)       209                     -0.003 on 1 pin
=========================================== ======================= =====================

The pins that missed after the reroute had passed before it: ``A_REN`` of ``u_bank[0]``
by 0.4 ps, and then ``A_MEN``, which shares its net with ``A_REN``. A delay cell in front
of one load leaves the other loads of the net a lighter, faster net. The refix stage
(``4eaba73``) runs the same script again on the first pass's extracted routes.

The refix stage gave 11 more pins a cell (``A_MEN`` and ``A_DIN[57]`` of ``u_bank[0]``,
``A_WEN`` of the queue among them) and left no pin below zero. Its own report, one
corner and mode a session on routes extracted after its reroute::

    14_refix fast  func  setup and recovery   1.602 ns  hold and removal   0.031 ns  0 failing endpoints
    14_refix fast  shift setup and recovery  17.884 ns  hold and removal   0.031 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.230 ns  hold and removal   0.163 ns  0 failing endpoints
    14_refix slow  shift setup and recovery  13.529 ns  hold and removal   0.163 ns  0 failing endpoints

SRAM reads
----------

``make report-sram-reads`` on the final routes, slow corner (run 16's are in the record
of run 17)::

    macro                            registers  slack_ns mean_dist_um max_dist_um repeaters
    u_bank[0].u_sram.u_macro                60     0.271        34.8        40.4         0
    u_bank[1].u_sram.u_macro                60     0.818        33.1        35.0         0
    u_bank[2].u_sram.u_macro                60     0.978        34.4        36.2         0
    u_bank[3].u_sram.u_macro                60     0.992        33.3        35.1         0
    u_filter.u_wide_delay.u_macro           22     0.784        33.7        36.2         0
    u_s2_queue.u_ram.u_macro                61     0.477        30.9        36.1         0

The lane side of the capture registers passes too: the worst setup path at a register is
``u_bank[0]``'s read into ``u_lane[0].u_unit.capture[50]`` (+0.271 ns), so the RTL
needs no change.

Sign-off
--------

``make signoff-checks`` on build A2 (``signoff run signoff/ftrg.toml -j 6`` and the own
checks)::

    FAIL  clocks       14 of 16 items passed, 527 s
    PASS  slack        42 of 42 items passed, 223 s
    PASS  drc          3 of 3 items passed, 2364 s
    FAIL  record       18 of 20 items passed, 0 s
    SIGNOFF FAIL ftrg (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: failed: signoff

``lock`` was not applicable because the clone had no locked copy beside it;
``signoff lock`` passes in the repository. The misses:

* ``clocks``: ``slew/func/typ_1p20V_25C`` and ``slew/shift/typ_1p20V_25C``, 152.73 ps
  (at most 150) at ``u_input.pedestal[349]$_DFFE_PN0P_/CLK``, 1 of 6,174 pins. The flow
  sets no clock slew limit and measures none before sign-off.
* ``record``: setup slack 0.2298 ns against the recorded 0.0824 ns (band 0.143 ns) and
  wire length 3.5998e6 um against 3.3313e6 um (band 6.66e4 um). The figures come from
  run 16 and are renewed by a ``--record`` run of this layout.

Every other check passed: setup, hold, recovery and removal in both modes at the
three corners, antenna (0 nets), DRC (862 rules, no marker; density not checked), LVS
(133,782 instances, SRAMs as black boxes), IR drop (0.20% VDD, 0.22% VSS), power
(88.9 mW), the gate-level bench and the goals, the die-area goal among them. The own
checks passed: floorplan and scan targets (53.6% utilization, every capture register
in place), the scan shift through all eight chains, the reset domains, the four-state
reset, the long cases (27 s) and the view checks (44 items, port slacks within 20 ps).

================================ ================== ===================
figure                           run 16             run 18
================================ ================== ===================
setup WNS, slow (ns)             +0.082             +0.230
hold WNS, fast (ns)              +0.020             +0.031
cell area (um2)                  854,310            859,706
wire length (um)                 3,331,280          3,599,800
power, workload (mW)             87.3               88.9
IR drop VDD / VSS                0.23% / 0.48%      0.20% / 0.22%
SRAM read repeaters              129                0
================================ ================== ===================

``signoff run signoff/ftrg.toml -j 6 --record`` on the same layout, from a clone with the
locked copy beside it, renewed ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  clocks       14 of 16 items passed, 430 s
    SIGNOFF FAIL ftrg (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Not run: a single uninterrupted ``make signoff`` of ``4eaba73`` from an empty folder,
and ``signoff run --release``.

Run 27: clock port buffers, port skew missed behind a slow clock gate
=====================================================================

Run 27 is one ``make signoff SIGNOFF_RUN_ARGS=--record`` from a fresh clone of
``f512432`` into an empty folder, from 19:42 to 20:56, beside run 26b. ``f512432`` adds
the clock port buffers of the clock-tree stage (``runs/26_rtl_freeze.rst``) to the RTL
of ``793b218``. Its stage inputs are those of run 26b, and the two builds are equal at
all 19 stages through the hand-off views (``python3 flow/compare_builds.py`` with
``--through views``, ``runs/27_compare.txt``), so run 26b's sign-off run failed in the
same way.

Stage times (s)::

    synth 15  floorplan 3  pdn 3  scan 5  global_place 19  repair 35  repair_shift 7
    detail_place 42  scan_stitch 5  cts 108  cts_shift 32  global_route 115
    detail_route 675  eco 819  eco_extract 12  fix 504  fix_extract 12  refix 260
    refix_extract 13  fix_report 47 (four sessions)  finish 39  gds 6  views 106

Every own check passed: the floorplan check, scan shift, reset domains, four-state reset,
the ten long cases (``long cases: 0 of 10 cases failed on rtl, 43 s in all``) and
``VIEWS PASS``. ``signoff`` failed one item::

    FAIL  clocks       15 of 16 items passed, 205 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.55668 ns (at most 0.5), u_lane[0].u_unit.capture[119]$_DFF_PN0_/CLK at 3.394, mean 2.837; 2 of 664 port registers over
    SIGNOFF FAIL ftrg (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.167 ns, hold +0.032 ns, clock slew 96.4 ps and 73.64 mW.

The cause
---------

``u_lane[0].u_unit.capture[119]`` ends a scan chain, so it drives ``scan_out`` in
functional use and counts as a port register. Its clock path at the slow corner::

     3    0.27    0.43    0.59    2.15 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_4)
     1    0.02    0.14    0.55    2.70 ^ u_lane[0].u_unit.u_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree builder clusters clock gates with other sinks under ``sg13g2_buf_4`` leaf
buffers. ``clkbuf_leaf_3_clk`` drives 0.27 pF, the lane 0 gate's clock pin sees 0.53 ns
of slew, and the gate and every one of its 581 registers come about 0.5 ns late. The lane
1 and search gates share ``clknet_leaf_2_clk`` at 0.60 and 0.51 ns. Run 25's layout had
the same structure (0.39 to 0.44 ns at the lane gates) with the lane registers within the
limit. The fix stage's rule for slow clock pins covered register clock pins only, and
``signoff``'s clock slew check reads register clock pins only, so neither saw the gates.

The fix stage now also upsizes the leaf driver of a clock gate whose clock pin sees more
than 0.16 ns of slew at the slow corner to ``sg13g2_buf_16`` (``9912270``). On run 27's
final database that rule picks ``clkbuf_leaf_3_clk`` and ``clkbuf_leaf_2_clk``.

Run 27b
-------

Run 27's build with ``flow/fix.tcl`` of ``9912270``: ``make views`` reran the fix stage
and every later stage, then ``make signoff-checks``. Its results are in
``runs/28_release.rst`` beside the release build's.

Run 24: RTL freeze after the sample-path and ageing mends, clock slew missed
============================================================================

Run 24 is the first layout of the RTL of ``f628575``, which mends three defects of the
release 1.1 RTL. A build of its stage inputs (build A, a clone of ``a652b14`` with the
mended ``rtl/`` files) ran ``make views`` from 14:21 to 15:24, then ``signoff run
signoff/ftrg.toml -j 4`` on it. Beside it, ``make signoff SIGNOFF_RUN_ARGS=--record``
started at 14:58 from a fresh clone of ``84ec0cb`` into an empty folder (build B). Build
A's sign-off run missed the clock slew limit, so build B was stopped in its
``fix_extract`` stage, and the fix stage was changed (run 25).

The defects and the RTL
-----------------------

Each defect fails a new test on the release 1.1 RTL (``a652b14``) with ``LANES`` = 2 and
with ``LANES`` = 4 (the default changed in a scratch copy), and passes on ``f628575``:

- Cleared pipeline stages taken as samples after a core reset: the new step of
  core_reset (first strobes after the reset at ``s1_threshold`` -1) fails with
  ``record mismatch``, ``drift got 18 expected 10``.
- The region lost at a timestamp write among strobes: the new steps of filter and wrap
  (a ``TIMESTAMP`` write among one-sample regions) fail with ``record 6 after the write
  among strobes fits no outcome`` and ``record 8 after the write among strobes fits no
  outcome``.
- An S1 across a bit-23 toggle valid to the toggle after next: the long case span23
  fails with ``LONG FAIL span23`` (multiplicity 1, ``drift`` 5, ``s1_area`` 41,000, and a
  fill count of 1 against 0 after the next toggle).

The core reset clears every stage of the sum and filter path, and at a negative
``s1_threshold`` a cleared zero is S1-like, so eight stages that hold no sample reached
the S1 finder as samples -8 to -1. ``ftrg_filter`` now counts the strobes after the reset
and clears both flags until the cleared stages have left. At a ``TIMESTAMP`` write
``ftrg_peak`` cleared the open region but took the sample of the write's cycle into it,
so that sample ended no region and started none. It now starts afresh on that sample,
which the filter numbers ``V - 12``. ``ftrg_ring`` counted an S1 when it was written,
so an S1 whose region crossed a toggle counted after it and stayed valid to the toggle
after next, up to 2^24 + 41 samples old. Each region now counts the toggles after its
first sample and the ring counts an S1 by that figure, also while it waits in the
one-word buffer.

First synthesis: 34,956 logic cells and 6,184 registers (release 1.1: 34,694 and 6,174).

Build A
-------

Stage times (s), with build B and the test work beside it::

    synth 27  floorplan 6  pdn 5  scan 9  global_place 31  repair 59  repair_shift 13
    detail_place 60  scan_stitch 6  cts 167  cts_shift 50  global_route 169
    detail_route 945  eco 1018  eco_extract 15  fix 630  fix_extract 16  refix 255
    refix_extract 15  fix_report 56 (four sessions)  finish 41  gds 6  views 122

Global route ended with no overflow (slow setup +0.056 ns before repair). The refix
report::

    14_refix fast  func  setup and recovery   1.734 ns  hold and removal   0.036 ns  0 failing endpoints
    14_refix fast  shift setup and recovery  18.228 ns  hold and removal   0.036 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.325 ns  hold and removal   0.147 ns  0 failing endpoints
    14_refix slow  shift setup and recovery  14.138 ns  hold and removal   0.147 ns  0 failing endpoints

The sign-off run (``build/sig_spec``), an excerpt::

    PASS  slack        42 of 42 items passed, 274 s
    FAIL  clocks       14 of 16 items passed, 954 s
            fail slew/func/typ_1p20V_25C: 171.42 ps (at most 150), u_search.operand[1].area_min[22]$_DFFE_PN0P_/CLK; 8 of 6184 pins over
            fail slew/shift/typ_1p20V_25C: 171.42 ps (at most 150), u_search.operand[1].area_min[22]$_DFFE_PN0P_/CLK; 8 of 6184 pins over
    PASS  lvs          12 of 12 items passed, 960 s
    PASS  power        4 of 4 items passed, 978 s
    PASS  gatesim      24 of 24 items passed, 1405 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.32532, recorded as 0.18026 (within 0.143)
    figures: ... cell_area_um2=8.2457e+05 wire_length_um=3.3321e+06 power_mw=73.506 ... setup_slack_ns=0.32532 hold_slack_ns=0.035591 ...
    SIGNOFF FAIL ftrg (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, with the release 1.1 testbench of build A's clone, which
passes on the mended RTL. The ``record`` miss is the better setup slack
(+0.325 ns against run 23's +0.180 ns, outside the 2% band of 0.143 ns), which is why
``make signoff`` runs with ``--record`` after this RTL change.

The clock slew miss
-------------------

The eight registers hang on ``clknet_leaf_57_u_search.gated_clk``, a leaf net driven by
an ``sg13g2_buf_4`` whose loads are spread over 310 um (y 404 to 714 um). Its worst slew is
275 ps at the slow corner and 171 ps at the typical one. The fix stage's clock-slew rule
gives a leaf buffer only to register pins on nets that drive clock buffers, so it left
this net alone. With the driver resized on build A's ``final.odb`` (OpenROAD,
``replace_cell``, same parasitics), the worst slew is 162 ps slow and 109 ps typical with
``sg13g2_buf_8``, and 107 ps slow and 79 ps typical with ``sg13g2_buf_16``. Three leaf
nets were over the rule's 0.16 ns at the slow corner on that database (the other two,
of ``u_input.strobe_clk``, at 164 and 162 ps, under 150 ps typical).

Commit ``15b7977`` makes the fix stage give such a leaf net the drive-16 buffer as its
driver. The stages before the fix do not change.

Build B
-------

Build B ran to its ``fix`` stage (16 to 584 s a stage, detailed route 920 s, ECO 1136 s)
and was stopped in ``fix_extract``. ``flow/compare_builds.py`` finds builds A and B equal
at all 14 stages from synthesis through the ECO (``eco`` ``aa9147c3a1cd70fe``); the fix
stage was not compared, because build A's was being rebuilt with the new rule.

Not run: the own checks of ``make signoff`` on either build; the sign-off run of build B.

Run 19: clock slew at a trunk pin
=================================

Run 19 is build A2 of run 18 with the refix stage and the final stages rerun at
``c12f447`` (``make views -o fix``, which leaves the ECO and the first fix pass as they
were), then ``make signoff-checks`` at ``fc66848`` with the clock-slew row taken out of
``signoff/pending``.

Run 18 missed sign-off's clock slew limit at one pin::

    clocks slew/func/typ_1p20V_25C fail 152.73 ps (at most 150), u_input.pedestal[349]$_DFFE_PN0P_/CLK; 1 of 6174 pins over

The register hangs on ``clknet_6_5_0_clk_regs``, a level-6 net driven by an
``sg13g2_buf_16`` that also feeds five leaf buffers and a load inverter, and spans 378 um
(y 335 to 713 um). Its slow-corner slew was 178 ps. The fix stage now gives every
register clock pin on a net that drives clock buffers, with a slow slew over 0.16 ns, an
``sg13g2_buf_8`` of its own beside it. The refix pass found three such pins
(``u_input.pedestal[349]``, ``u_lane[1].u_unit.read_taken`` and
``u_lane[1].u_unit.two_banks.phase``) and 11 hold pins, as in run 18. The register of the
miss kept 3.3 ns of setup and 0.27 ns of hold slack for the added latency. The refix
report::

    14_refix fast  func  setup and recovery   1.605 ns  hold and removal   0.031 ns  0 failing endpoints
    14_refix fast  shift setup and recovery  17.884 ns  hold and removal   0.031 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.230 ns  hold and removal   0.163 ns  0 failing endpoints
    14_refix slow  shift setup and recovery  13.529 ns  hold and removal   0.163 ns  0 failing endpoints

A first sign-off run with the clock-slew row still in ``signoff/pending`` failed
``clocks`` only for that row (``nothing fails under the pending row ... remove the
row``), and was stopped.

The run with the row taken out (``make signoff-checks``, ``signoff run
signoff/ftrg.toml -j 8`` and the own checks)::

    PASS  clocks       16 of 16 items passed, 406 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ftrg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every check passed

The worst clock slew is now 102.5 ps at the typical corner. Against run 18 only the
three leaf buffers changed: setup +0.230 ns, hold +0.163 ns slow, +0.126 ns typical and
+0.031 ns fast, recovery +0.409 ns, 859,777 um2 of cells (53.6%), 3,599,807 um of wire,
88.9 mW, IR drop 0.20% and 0.22%, all within the 2% band of ``runs/signoff.csv``, which
holds run 18's figures. The own checks passed: floorplan and scan targets, scan shift,
reset domains, four-state reset, long cases and the view checks.

Not run: a single uninterrupted ``make signoff`` of ``c12f447`` from an empty folder, and
``signoff run --release``.


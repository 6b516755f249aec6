Run 22: release 1.1 candidate
=============================

Run 22 builds the clock-tree changes of run 21 through the whole flow and records the
result as the release 1.1 candidate. The build ran ``make views`` into an empty folder at
the stage inputs of ``c02d9df`` (8 threads a stage, 3 h 4 min from synthesis to the
views), and ``signoff run signoff/ftrg.toml --record -j 8`` then ran from a fresh clone of
``c02d9df`` on that build and wrote ``runs/signoff.csv``. The own checks ran on the same
build from the same clone.

Sign-off
--------

The record run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  power        4 of 4 items passed, 541 s
    PASS  clocks       16 of 16 items passed, 585 s
    PASS  lvs          12 of 12 items passed, 1179 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftrg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks all passed: floorplan and scan targets with the capture rule
(``check-floorplan-routed``), scan shift through the 8 chains, reset domains, the
four-state reset, the three long cases and the view checks with their new band
(``VIEWS PASS``, 44 items; every port slack through the views within
-0.58 ps and 0 ps of sign-off).

On the same views, ``make check-views-selftest`` failed each of its 12 broken copies as it
must (``SELFTEST PASS``), and ``make report-power-selftest`` failed its 3 bad inputs.
``signoff lock`` passes: ``tb/`` is that of release 1.0.

Release 1.0 against the candidate
---------------------------------

=================================== ========================= =========================
figure                              release 1.0 (run 20)      candidate (run 22)
=================================== ========================= =========================
power on the workload, typical      88.93 mW                  73.51 mW (goal 80.0)
clock network (tree and gates)      37.67 mW                  23.15 mW
flops                               37.76 mW                  37.43 mW
cell area                           859,770 um2               822,235 um2
utilization                         53.6%                     52.1%
``sg13g2_buf_16`` cells             1,371                     501
delay and hold cells                1,528 (23,520 um2)        1,048 (16,870 um2)
of them in front of SRAM pins       418 (6,519 um2)           110 (1,789 um2)
global route overflow               69                        0
wire length                         3,600,012 um              3,381,875 um
setup, func, slow                   +0.230 ns                 +0.180 ns (``scan_out[0]``)
setup at a register, slow           +0.271 ns                 +0.256 ns
setup, typical and fast             +1.337 ns, +1.640 ns      +1.374 ns, +1.684 ns
hold, slow, typical, fast           +0.163, +0.126, +0.030 ns +0.163, +0.124, +0.033 ns
recovery, func, slow                +0.409 ns                 +1.070 ns
SRAM read slack, slow               +0.271 to +0.992 ns       +1.498 to +2.199 ns
clock slew, typical                 95.0 ps                   115.3 ps (limit 150)
static IR drop, VDD and VSS         0.204%, 0.216%            0.166%, 0.283%
DRC, LVS, antenna                   0 markers, clean, 0 nets  0 markers, clean, 0 nets
=================================== ========================= =========================

The power breakdown of the candidate is in ``runs/22_power.txt``. The clock network fell
by 14.5 mW and the flops by 0.3 mW. The worst clock slew is at
``u_lane[1].u_unit.two_banks.phase``, on a trunk net, as in run 19.

The cell area fell by 37,500 um2: the leaf buffers are a third of the size, 38 balancing
buffers left the SRAM branches, and 480 fewer delay and hold cells were needed.
Utilization is 52.1%, inside the 52 to 54% band but near its bottom.

SRAM clocks
-----------

The clock-tree stage moved the SRAM clock pins up their branches by 9 to 11 buffers. On
the final database (``make report-sram-pins``), the pins arrive ahead of the mean register
clock by these amounts, with the worst slack of the address and data pins:

=============================== ============ ============ ============ ================= ===============
SRAM                            lead, slow   lead, typ    lead, fast   ADDR and DIN      ADDR and DIN
                                                                       setup, slow       hold, fast
=============================== ============ ============ ============ ================= ===============
``u_bank[0]``                   0.462 ns     0.232 ns     0.122 ns     +3.628 ns         +0.104 ns
``u_bank[1]``                   0.768 ns     0.547 ns     0.414 ns     +3.865 ns         +0.346 ns
``u_bank[2]``                   0.705 ns     0.492 ns     0.368 ns     +2.547 ns         +0.387 ns
``u_bank[3]``                   0.982 ns     0.629 ns     0.438 ns     +1.638 ns         +0.547 ns
``u_filter.u_wide_delay``       0.825 ns     0.483 ns     0.310 ns     +5.289 ns         +0.137 ns
``u_s2_queue.u_ram``            0.826 ns     0.484 ns     0.311 ns     +3.067 ns         +0.133 ns
=============================== ============ ============ ============ ================= ===============

In release 1.0 the same pins arrived 0.13 to 0.69 ns after the mean register clock at the
slow corner (``u_bank[0]`` last), and the worst address or data pin of each SRAM kept
+0.030 to +0.036 ns of hold at the fast corner behind 418 delay and hold cells.

The fix stage gave ``u_bank[0]``'s clock pin a leaf buffer of its own, because the pin
now hangs on a trunk net with a slow slew over 0.16 ns, so that bank leads by 0.46 ns at
the slow corner rather than 0.75 ns. ``u_bank[3]`` leads by 0.98 ns on the routed
parasitics, 0.08 ns more than planned. The write setup at the SRAM inputs keeps at least
1.64 ns at the slow corner. The read paths gained the same lead (``make
report-sram-reads``: +1.498 to +2.199 ns at the slow corner, against +0.271 to
+0.992 ns in release 1.0).

Global route and repeatability
------------------------------

Global route ends with no overflow, and so does the ECO's global route (69 and 112 in
release 1.0). ``make compare-builds`` against the release 1.0 build finds every stage up
to the scan stitch byte-equal, as it must, since only the clock-tree settings changed.
The clock-tree stage and the global route of this build are byte-equal to those of the
trial builds ``d1`` and ``g1`` of run 21 (``9_cts.odb`` 4bfb818abf36a427,
``10_global_route.odb`` 79338cfe65f267bc).

Not run: ``make signoff`` from a fresh clone into an empty folder, ``signoff run
--release``, and a second build of the same commit through the final database. They are
the release build of 1.1.

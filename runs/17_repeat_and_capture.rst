Run 17: repeatable builds and SRAM capture strips
=================================================

Run 17 is two builds of commit ``030bd2e``, each from a fresh clone and an empty build
folder, started together at 8 threads each: one ``make signoff``, one
``make detail_route``. Both were stopped in the detailed route, because the capture
strips of this commit did not hold the read registers at their pins.

Repeatability
-------------

Runs 08 and 09 had given 211 and 230 global-route overflows from the same stage inputs.
``flow/compare_builds.py`` holds two build folders side by side, stage by stage, and
compares the SHA-256 of each stage's database and the figures of its log. On those two
builds it fails, and names the first stage that differs::

    PASS repair_shift   sha256 c71f684110687075  slow_setup 15.303 0.000 0.084
    FAIL detail_place   sha256 627e2663fcf59be9  slow_setup 0.365 0.000 0.076  area 1268301
                        other  9022e5990ad34362  slow_setup 0.365 0.000 0.076  area 1268301
    ...
    FAIL global_route   ...  overflow 3 8 211  gr_wire_um 4594816
                        other ...  overflow 5 9 230  gr_wire_um 4595932
    builds differ from detail_place on (8 of 13 stages)

The two ``detail_place`` logs differ in one line, ``Mirrored 19240 instances`` against
``19241``. ``optimize_mirroring`` keeps its nets in a hash map keyed by address, so the
order in which it flips cells depends on where the allocator put them. Two runs of that
stage from one database at 4 threads gave two different results, with the address-space
layout held fixed too (``setarch -R``). With ``optimize_mirroring`` taken out of the
detailed placement and clock-tree stages, the same pair of runs gave byte-equal
databases. It had shortened the wire length by 1.3%. The flow already sets 8 threads in
``flow/settings.tcl`` for every OpenROAD stage, and the stage hash now includes any
thread count given for a trial run, so that such a run is never taken for a build.

The two builds of run 17 were equal at every stage that both finished::

    PASS detail_place   sha256 d560f595201945cb  slow_setup 0.265 0.000 0.083  area 1268524
    PASS scan_stitch    sha256 26bc39d4c827688b
    PASS cts            sha256 3beff6ce86d198be  slow_setup 0.021 0.000 0.134  area 1357760
    PASS cts_shift      sha256 1e71fc3818fb8b12  slow_setup 14.593 0.000 0.134
    PASS global_route   sha256 f7fb559dda86b1a7  slow_setup -1.040 -18.996 -0.639  area 1371763  overflow 3 1 17  gr_wire_um 4673923
    builds equal at all 12 stages compared

Capture strips
--------------

The plan puts the register that captures each SRAM's read data at the macro's pin edge.
In runs 15 and 16 the queue's ``s2_record`` registers lay up to 1,813 um from their
pins. ``flow/report_sram_reads.tcl`` gives the read paths of run 16 at the slow corner
(distance is Manhattan, pin to pin, summed over the repeaters)::

    macro                            registers  slack_ns mean_dist_um max_dist_um repeaters
    u_bank[0].u_sram.u_macro                60     0.084       191.8       756.2        33
    u_bank[1].u_sram.u_macro                60     0.286       120.8       293.5        10
    u_bank[2].u_sram.u_macro                60     0.362       149.0       643.6        13
    u_bank[3].u_sram.u_macro                60     0.649       172.2       383.2        33
    u_filter.u_wide_delay.u_macro           22     0.291       273.1       532.9        18
    u_s2_queue.u_ram.u_macro                61     0.082       190.1      1812.9        22

The floorplan now finds the capture registers by query (``capture_registers`` in
``flow/common.tcl``: every register whose D input an SRAM output reaches through buffers)
and holds them in a region of four rows beyond the halo on each SRAM's pin side. In
commit ``030bd2e`` the region spanned the macro's width through global placement and was
then released, since the detailed placer failed on a three-row group (DPL-0017: it
legalizes a group that does not fit at once from a corner of its region).

The registers stayed in their strips, but the placer drew them along the strip toward
their loads. At global route the worst setup path on placement parasitics was the
queue's read of ``A_DOUT[10]``, which still crossed four buffers to its register::

    5.493    8.387 ^ u_s2_queue.u_ram.u_macro/A_DOUT[10] (RM_IHPSG13_1P_64x64_c2_bm_bist)
    0.224    8.611 ^ wire12321/X (sg13g2_buf_4)
    0.274    8.885 ^ crossing_14711646/X (sg13g2_buf_4)
    0.274    9.158 ^ wire9699/X (sg13g2_buf_4)
    0.388    9.546 ^ crossing_74012239/X (sg13g2_buf_4)
             9.632 ^ u_s2_queue.s2_record[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -0.655   slack (VIOLATED)

Commit ``6a6a37a`` moves each register across from its read pin after global placement,
before the strips are released, and the floorplan and scan target check fails a register
that lies more than 38.9 um (halo, strip and one row) out from the pin edge or along it
from its pin. The check fails run 16 and run 17 and passes a placed trial of the fix:

================== ======================== ======================== ==============================
macro              run 16, routed           run 17, placed           trial of ``6a6a37a``, placed
================== ======================== ======================== ==============================
``u_bank[0]``      44 of 60; 262.6, 563.3   12 of 60; 28.3, 628.3    0 of 60; 28.3, 0.2
``u_bank[1]``      60 of 60; 253.7, 141.7   12 of 60; 30.7, 443.1    0 of 60; 26.9, 0.2
``u_bank[2]``      46 of 60; 122.7, 543.6   13 of 60; 28.2, 593.8    0 of 60; 28.2, 0.2
``u_bank[3]``      41 of 60; 269.0, 203.1   7 of 60; 30.8, 422.0     0 of 60; 27.0, 0.2
``u_wide_delay``   22 of 22; 114.7, 461.7   16 of 22; 35.3, 436.2    0 of 22; 27.8, 6.1
``u_s2_queue``     13 of 61; 160.6, 635.6   22 of 61; 32.1, 686.4    0 of 61; 28.3, 0.2
================== ======================== ======================== ==============================

Each cell gives the registers out of bounds, then the farthest out from the pin edge and the
farthest along it from its pin, in um.

Setup WNS after detailed placement rose from +0.265 ns (run 17) to +0.911 ns on the
trial, both at the slow corner on placement parasitics.

Not judged
----------

Run 17 reached the detailed route in both builds and was stopped there, so its detailed
routes, ECO and sign-off were not run. Its global route had 17 overflows (13 on Metal5).

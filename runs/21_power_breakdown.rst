Run 21: where release 1.0's power goes
======================================

Run 21 reads the sign-off results of run 20, the release 1.0 build of ``fcbe3e7``, with
``make report-power`` (``flow/power_breakdown.py``), and then tries clock-tree changes on
run 20's scan-stitched database at the clock-tree stage. The whole breakdown is in
``runs/21_power_rel1.txt``.

Breakdown of release 1.0
------------------------

Of the 88.93 mW on the workload at the typical corner, the clock-tree buffers take 37.6 mW
and the flops 37.8 mW. Of the 1,603 tree cells, 1,371 are ``sg13g2_buf_16``, among them
every leaf buffer, although a leaf drives at most eight flops.
Switching power is booked on the driver, so the tree row holds the clock wire and the
clock-pin load as well.

======================== ====== ========= ========== =========== ======== =======
group                    cells  area um2  internal   switching   total    share
======================== ====== ========= ========== =========== ======== =======
clock-tree buffers       1,603  64,718    24.80 mW   12.79 mW    37.60 mW 42.3%
clock gates              11     339       0.04 mW    0.03 mW     0.07 mW  0.1%
flops                    6,174  392,074   36.12 mW   1.64 mW     37.76 mW 42.5%
delay and hold cells     1,528  23,520    0.74 mW    0.23 mW     0.97 mW  1.1%
other combinational      39,544 377,823   2.88 mW    5.25 mW     8.13 mW  9.1%
SRAMs                    6      519,478   4.40 mW    0.01 mW     4.40 mW  5.0%
======================== ====== ========= ========== =========== ======== =======

The enable duty of each clock gate over the workload:

=================================== =========== ===== ==========================
gate                                enable duty flops subtree (tree and flops)
=================================== =========== ===== ==========================
five strobe gates                   0.652       1,593 17.0 mW
``u_lane[0]`` and ``u_lane[1]``     0.999       1,162 14.1 mW
``u_search``                        0.999       445   5.5 mW
``u_reduce``                        0.999       315   3.3 mW
two peak record gates               0.001       122   0.04 mW
ungated ``clk``                     1           2,449 35.1 mW (with the trunk)
=================================== =========== ===== ==========================

The strobe gates of ``u_input``, ``u_filter``, ``u_sum`` and the two peak finders follow
the sample strobe (100 MS/s on the 140 MHz clock). The lane,
search and reduction gates are the ``ready_q`` stall enables, and the workload holds
``eb_ready`` high, so they stay open although a search runs in about 23% of the cycles.

The SRAM clock pins sit behind chains of 7 to 14 delay buffers (``delaybuf_*``, each an
``sg13g2_buf_16``) with which the tree builder balances the macros to the registers.
``u_bank[0]`` still arrives 0.29 ns after the mean register clock. In front of the SRAM
input pins stand 387 delay cells and 31 hold buffers (6,519 um2), 130 of them on the ring
write data that all four banks share. The design holds 1,528 delay and hold cells in all.

Changes and their expected savings
----------------------------------

Each change was judged at the clock-tree stage with ``make estimate-power``
(``flow/estimate_power.tcl``), which times the stage database at the typical corner with
placement parasitics and the workload activity of run 20's sign-off. On run 20's final
database with its extracted parasitics it gives 88.92 mW, against 88.93 mW from
sign-off. The trials ran ``flow/cts.tcl`` on run 20's ``8_scan_stitch.odb`` at 4 threads.

=========== ================= ============ ======== ============ =========== ============ ================
trial       leaf buffer       SRAM advance power    tree buffers delay cells hold buffers cells and macros
=========== ================= ============ ======== ============ =========== ============ ================
release 1.0 buf_16            none         87.44 mW 36.86 mW     1,386       1,197        52.6%
D           buf_4             none         73.34 mW 23.34 mW     1,163       974          51.5%
C (taken)   buf_4             0.9 ns       72.36 mW 22.43 mW     988         799          51.3%
B           buf_8             0.9 ns       77.23 mW 27.11 mW     918         729          51.5%
A           buf_4, buf_8 tree 0.9 ns       69.16 mW 19.21 mW     1,044       855          51.0%
=========== ================= ============ ======== ============ =========== ============ ================

Hold buffers are those that the clock-tree stage's hold repair inserted. The last column
is OpenROAD's design area over the core at the end of the stage. Release 1.0 gained
25,200 um2 between this stage and the final database, so trial C is expected to end at
about 52.3%.

- The ``sg13g2_buf_4`` leaf buffer (``-sink_clustering_buffer``) saves 14.1 mW at this
  stage (trial D), almost all of it internal power of the leaf buffers. The cluster size
  stays at 8, the kit's fanout limit.
- Bringing each SRAM clock pin 0.9 ns ahead of the mean register clock at the slow corner
  saves another 1.0 mW, 38 tree buffers and 175 delay cells (trial C against D). The
  clock-tree stage moves each macro clock pin up its balancing chain
  (``advance_macro_clocks``) and removes the buffers that are left without a load.
  ``u_bank[0]`` now arrives 0.75 ns ahead, the other banks 0.79 to 0.88 ns and the
  delay-line and queue SRAMs 0.83 ns.
- Trial A saves 3.2 mW more with ``sg13g2_buf_8`` in the upper tree, but its utilization
  would end near 52.0%, at the bottom of the 52 to 54% band. Trial B keeps too little
  margin under the 80.0 mW goal.

Trial C was taken: an expected 73.9 mW at sign-off, 15.1 mW below release 1.0.

The next savings, not taken in 1.1:

- A "search running" enable on the lane, search and reduction gates would close them in
  about 77% of the cycles. Their subtrees (tree buffers and flops) take 22.9 mW at
  release 1.0's sizes and 18.2 mW in run 22, so up to about 14 mW could be saved. It needs new enables in four RTL
  units, where the reduction loads ``search_s2`` and ``record_valid`` after the search
  has ended, and a full rerun of the bench, long cases, reset check and mutant draws.
- The configuration and shadow registers of ``u_regs`` (about 540 flops) load only on a
  register-bus write or an apply. A gate of their own would save about 4 mW at release
  1.0's sizes, with the same RTL cost.

Global route
------------

On the new tree (build ``d1`` at the clock-tree settings of trial C), global route left 2
overflows, both on Metal5 in the east column at x 1,116 to 1,123 um and y 547 to 648 um,
against 69 on release 1.0 (21 on Metal2, 5 on Metal3, 35 on Metal4 and 8 on Metal5, in a
band of the west column at y 640 to 700 um and in the east column). The smaller leaf
buffers freed the west column. The two remaining cells lie under the TopMetal1 strap at
x 1,119.9 um. With Metal5's adjustment at 0.10 in place of 0.15, global route on the same
clock-tree database ended with no overflow::

    Metal2          231015        106603           46.15%             0 /  0 /  0
    Metal3          356796        149828           41.99%             0 /  0 /  0
    Metal4          502163        133413           26.57%             0 /  0 /  0
    Metal5          598736         72225           12.06%             0 /  0 /  0

Not judged here: timing after routing, the clock slew at sign-off and the power of the
routed design, which the candidate build of release 1.1 gives.

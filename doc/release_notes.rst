Filefish-TRG release 1.0
========================

Release 1.0 delivers ``ftrg_top``, the S1/S2 pairing trigger core, hardened flat on
IHP SG13G2 at 140 MHz with six kit SRAMs, inside the outline fixed at RTL freeze (die
1,285.92 um by 2,057.47 um). Every figure below comes from run 20: one ``make signoff``
from a fresh clone of ``fcbe3e7`` into an empty build folder, then ``signoff run
signoff/ftrg.toml --record`` and ``signoff run signoff/ftrg.toml --release`` on that build
(``runs/20_release.rst``). How to place, feed and time the block is given in the
integration notes (``doc/integration.rst``).

Delivered
---------

=============================== ============================================================
item                            content
=============================== ============================================================
RTL and testbench               ``rtl/`` (frozen at ``ddd22cf``, ``LANES`` = 2), ``tb/``, the
                                reference model and the generated cases
long-case bench                 ``tb/long/``: the 2^24 wrap, bit-23 ageing and a long builder stall
constraints                     ``flow/ftrg_func.sdc``, ``flow/ftrg_shift.sdc``
flow                            ``make`` from RTL to GDS and the hand-off views, at 8 threads a stage
views                           GDS, LEF, netlist, slow and fast Liberty (each with an early view),
                                slow and fast SPEF, SDC of both modes, all in ``build/flow/views``
own checks                      floorplan and scan targets, scan shift, reset domains, four-state
                                reset, long cases, views
documents                       specification, interface, integration notes, review table,
                                verification plan, these notes
=============================== ============================================================

The views are built, not committed: ``make views`` writes them from the committed files.

Results
-------

=================================== ===================================================
figure                              run 20
=================================== ===================================================
sign-off                            SIGNOFF PASS, 30 checks; SIGNOFF PASS with ``--release``
own checks                          all pass: floorplan and scan targets, scan shift,
                                    reset domains, four-state reset, long cases, views
setup, func, slow                   +0.230 ns (+0.271 ns at a register)
hold, fast                          +0.030 ns (slow +0.163 ns, typical +0.126 ns)
recovery, func, slow                +0.409 ns
clock slew                          95.0 ps (limit 150 ps)
die, utilization                    2.6457 mm2 (the frozen outline), 53.6%
static IR drop, VDD and VSS         0.204% and 0.216% (limit 3%)
power on the workload, typical      88.93 mW (estimate)
DRC markers, LVS, antenna           none in 862 rules, clean (SRAMs as black boxes), 0 nets
gate-level bench                    24 of 24 runs on the synthesized and final netlists
throughput                          1.0 sample set per strobe at 100.05 MS/s
full-ring search                    512 cycles with 2 lanes
=================================== ===================================================

The worst port slack of each interface, mode and corner is in the README's targets
section. Stages up to the ECO gave the same databases, byte for byte, as the builds of
run 18.

View checks
-----------

``make check-views`` reads the views as the chip does: LEF pins, edges, layers,
outline, supply pins and obstructions, the Liberty ports, clocks and arcs at both
corners, the port slacks through each Liberty view in a small top against the block's
own sign-off slacks (tolerance 20 ps), and the GDS for TopMetal2 shapes, merged SRAM
layouts and metal outside the obstructions. Its self-test shows each item failing on a
broken copy.

On run 20 all 44 items pass. Port slacks through the views agree with sign-off within
14.0 ps at the slow corner and 5.8 ps at the fast one; the models give the outputs that
much later than sign-off.

Known limitations
-----------------

- Global routing leaves 69 overflows in the west column near the sample pins and
  in the east column beside the event-builder pins. The detailed route resolves them
  with detours, which the timing ECO then repairs on the extracted routes.
- ``u_bank[0]``'s SRAM clock arrives after the ring's registers, so its data and address
  pins take delay cells for hold at the fast corner (part of the 209 hold cells of the
  first fix pass).
- Power is given at the typical corner only, and is an estimate: the SRAM power rests on
  the kit's typical view alone, and the activity comes from a run without cell delays.
- LVS treats the SRAMs as black boxes. DRC density was not checked, and the kit's extra
  rules are not run by ``signoff`` on a release of over 10,000 cells.
- The fast-corner SRAM views are characterized at -55 C against -40 C for the cells.
- No typical-corner view and no shift-mode timing model are delivered.
- The models give the outputs up to 14 ps later than sign-off, on early and late paths
  alike, so output hold read through them is that much optimistic.

Not met or not run
------------------

- The ``--seed 3`` mutant draw, an extra draw beside the default one that ``signoff`` judges
  (the ``--seed 2`` draw passes),
  catches 25 of 30 against the bar of 26 (``signoff/pending``). Its survivors, and why
  no port shows them, are listed in the verification plan.
- The fix and final stages were not compared between two builds of one commit: the ECO
  databases of run 20 and of run 18's build A are equal to the byte, and the fix stages
  of the two ran different scripts.

Release 1.1 candidate
---------------------

Release 1.1 recovers power and area at 140 MHz in the frozen outline, with the RTL, the
testbench and every target of 1.0. It is not released yet: its candidate is run 22,
built at ``c02d9df`` and recorded in ``runs/signoff.csv`` (``runs/22_candidate.rst``).
The release build is one ``make signoff`` of that commit from a fresh clone into an
empty folder, then ``signoff run signoff/ftrg.toml --release``.

What changed, and what it saved on the workload at the typical corner:

=============================================== ===================================
change                                          saving
=============================================== ===================================
clock-tree leaf buffers ``sg13g2_buf_4`` in     14.1 mW at the clock-tree stage
place of ``sg13g2_buf_16``
SRAM clock pins 0.9 ns ahead of the mean        1.0 mW, 38 tree buffers and 175
register clock (planned at the slow corner)     delay cells at the clock-tree stage
Metal5 global-route adjustment 0.10             2 overflows to none
view generation: clock to output anchored at    output hold through the views no
the sign-off arrival                            longer 13 ps optimistic
=============================================== ===================================

The candidate gives 73.51 mW against 88.93 mW (goal at most 80.0 mW), 822,235 um2 of
cells against 859,770 um2 (52.1% utilization), 1,048 delay and hold cells against 1,528,
no global-route overflow against 69, setup +0.180 ns and hold +0.033 ns, with SIGNOFF
PASS (29 checks) and every own check passing.

The next savings, not taken: a search-active enable on the lane, search and reduction
clock gates (up to about 14 mW, RTL changes in four units) and a gate of its own for the
configuration registers of ``u_regs`` (about 4 mW at 1.0's sizes).

Still open for 1.1: the release build and ``--release``, two builds of one commit
compared through the final database, GDS and views, and the ``--seed 3`` mutant draw
(25 of 30 against 26).

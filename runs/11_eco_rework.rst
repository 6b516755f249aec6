Runs 11 to 16: port budgets, hold recovery per corner, the ECO's route and a fix stage
=====================================================================================

Each run started from the detailed routes of run 10 (``11_detail_route.odb`` of the
clean clone of ``5ac08f3``; the later commits change no stage before the ECO), copied
into a build folder of its own, with eight threads. Runs 11 to 13 are ECO reruns, run 14
an ECO rerun with ``make views`` to the hand-off views, runs 15 and 16 the fix stage on
run 14's ECO database, each followed by ``make views``. Probes beside them (four threads)
read run 10's and run 13's databases; ``signoff`` judged runs 13 to 16.

Causes found in run 10
----------------------

- **Port budgets.** The SDC counts each port's budget from the register clock pin
  nearest the mean clock arrival (``at_mean_arrival`` of the sign-off command's SDC
  procedures) and picks that pin when it is read. The ECO read the SDC before the
  parasitics, so it picked ``u_filter.wide_4[5]/CLK``, whose early arrival at the fast
  corner on the sign-off parasitics is 1.118 ns against the 1.061 ns of the pin that
  sign-off picks (``u_input.data_captured[14]/CLK``). On run 10's layout and sign-off
  parasitics, the hold slack of ``smp_data[433]`` to ``u_input.data_captured[433]`` is
  +0.037 ns with the ECO's pin and -0.020 ns with sign-off's: this is the fast-corner hold
  miss of run 10. With the SDC read after the parasitics of both corners, the pin is
  ``u_input.data_captured[296]/CLK``, 0.009 ns from the mean at each corner. The ECO,
  the final report, the views and the hand-off SDC now read the constraints after the
  parasitics (``74f4126``).
- **Hold buffer recovery.** Run 10's test set the smallest hold slack over both corners
  against the largest delay over them, that is the fast corner's slack against the slow
  corner's delay, and kept 1,568 buffers. On run 10's layout with sign-off parasitics,
  ``hold10153`` in front of ``u_input.difference[408]`` had 0.558 ns of hold slack and
  0.235 ns of delay at the fast corner, 1.48 ns and 0.54 ns at the slow corner: ample at
  each corner, kept by the old test. The test now reads each corner's earliest
  arrivals at the buffer's pins and its hold slack from the timer's paths (``f7fe166``).
  On run 10's routed database it removes 1,416 buffers (run 10: 374), and hold WNS and
  TNS stay at -0.207 / -3.348 ns (slow) and -0.166 / -24.092 ns (fast), as before the
  removal.
- **Where the hold buffers were.** Chains of hold buffers in the ECO database of run 11,
  by start and end (2,480 buffers, 40,461 um2)::

      490 port smp_data[]            -> u_input.data_captured[]/D
      437 logic of u_input           -> u_input.difference[]/D
      266 u_input.data_captured[]    -> u_input.difference[]/D
      122 u_reduce.record[]          -> u_out.eb_record[]/D
      108 u_out.eb_record[]          -> port eb_record[]
      103 u_input.pedestal[]         -> u_input.difference[]/D

  At the fast corner on run 10's layout, ``u_input.difference`` is clocked at 1.096 ns
  on average (gated tree of ``u_input``), ``u_input.data_captured`` and
  ``u_input.pedestal`` at 1.177 and 1.179 ns (register tree): capture comes before
  launch, so these paths need no hold buffers once routed; the tree stage had inserted
  them on estimated clock arrivals.

Run 11: the ECO with the constraints after the parasitics
---------------------------------------------------------

Commit ``74f4126``. The ECO started from the same figures as run 10, with more hold TNS
at the fast corner (-24.092 against -16.104 ns) since the port budgets now count from the
mean, and its hold repair added 643 delay cells (the log's "Inserted 166 hold buffers"
counts insertion points). Its database before the route held 871,184 um2
of cells (54.0%). The run was stopped in the second pass of its detailed route for run 12.

Run 12: hold recovery per corner, incremental guides
----------------------------------------------------

Commit ``f7fe166``. ``hold buffers: 1416 removed, 269 kept on scan or port paths, 1 kept
unconstrained, 526 kept for hold``; 854,016 um2 of cells before the route (53.36%). The
detailed route from the incremental router's guides repeated run 10's stall::

    22568 9004 8127 1172 505 376

with 308 shorts after pass 5 (198 on Metal4, 91 on Metal2, 19 on Metal3), 188 of them
against the routing obstructions over the SRAMs. Setting the global-route stage's
layers and adjustments before incremental routing (``481e7a0``) had not changed it. The
incremental router's guides of the shorted nets wander along the bank's edge: the
guides of ``crossing_net_27412080`` were 18 boxes at the global-route stage and 47 in run
11's ECO, with Metal2 and Metal4 boxes on the column of u_bank[2]'s east edge. The run was
stopped after pass 5.

Run 13: a full global route before the ECO's detailed route
-----------------------------------------------------------

Commit ``0e95ec7``: the incremental routes serve only the repair's estimates; after the
repair every wire goes and the design is routed globally from scratch, as in the
global-route stage. Global route: 0 overflows in 1 min 43 s. Antenna repair on those
routes: 19 jumpers and 72 diodes, then 1 and 3, then 1. Detailed route::

    15162 4369 3845 109 0

ECO stage 2,213 s in all. ``check_antennas`` on the routes found 6 nets.

Sign-off, ``signoff run signoff/ftrg.toml -j 8 --record`` (full run; DRC ended 2,453 s in):
SIGNOFF FAIL, 26 checks pass; DRC, LVS, routing, IR drop, goals, power and every
electrical limit pass; failed: electrical only because its pending row no longer has a
miss; open: antenna and slack.

=============== ====================== =========================================
figure          run 09                 run 13
=============== ====================== =========================================
setup, slow     -0.223 ns, 8 ends      +0.020 ns (``clk``)
recovery, slow  met                    -0.203 ns, 8 ends (``u_core_reset`` to
                                       ``u_search.operand[1]`` reset pins)
hold, func      +0.110 / +0.036 ns     +0.091 ns slow, +0.033 ns fast
hold, shift     met                    -0.246 ns, 4 ends (``presetn`` to
                                       ``u_regs.acknowledge_toggle``)
electrical      2 slew, 4 load pins    every pin within its limits
antenna         175 nets               6 nets; of the three listed, ratios 204
                                       to 366 against 200
DRC, LVS        clean                  clean
power           88.8 mW                87.3 mW
cells           874,158 um2 (54.14%)   853,995 um2 (53.36%)
=============== ====================== =========================================

The own checks on run 13's final netlist and database all passed: floorplan and scan
targets (utilization 53.4%), the scan shift through all eight chains, the reset-domain
check and the four-state reset simulation.

The two timing misses:

- The recovery paths run from ``u_core_reset`` through 21 buffers across the die;
  the last three before the reset pins are ``sg13g2_buf_1`` cells with 5 to 8 loads
  each and output slews near 0.39 ns. The ECO's estimate had kept them within its
  0.10 ns margin; the full route moved them by 0.30 ns.
- In shift mode, ``presetn`` reaches ``u_regs.acknowledge_toggle`` directly. The
  functional-mode hold recovery cannot time that path, and it had removed the two
  buffers in front of ``presetn``'s input buffer. Buffers that an input port feeds
  through buffers now stay (``fcdfbd9``; 2 more buffers on run 10's database).

Run 14: the ECO that keeps port-fed hold buffers
------------------------------------------------

Commit ``fcdfbd9``. ``hold buffers: 1414 removed, 474 kept on scan or port paths, 0
kept unconstrained, 324 kept for hold``; 167 hold insertion points. Global route 0
overflows (1 min 52 s); detailed route::

    15147 4205 3885 72 12 12 0

ECO stage 2,161 s. A sign-off run on a copy of its final database (``-D flow=``), stopped
in DRC once run 15 was ready, gave: hold met in both modes (+0.093 ns slow, +0.025 ns
fast; the shift-mode miss of run 13 is gone); recovery -0.125 ns on the same 8 reset
pins of ``u_search.operand[1]``; setup -0.0047 ns on 1 endpoint,
``u_s2_queue.u_ram.u_macro/A_DOUT[4]`` to ``u_s2_queue.s2_record[4]``, through four
``sg13g2_buf_8`` repeaters, since the capture register lies far from the queue's SRAM;
12 antenna nets (the three listed at ratios 210 to 236); every electrical limit met; LVS, IR drop, routing
and power passed.

Views timed without wires
-------------------------

``extract_parasitics`` does not annotate the timer: a session sees the routes'
parasitics only once it reads a SPEF. ``flow/views.tcl`` and ``flow/finish.tcl``
extracted and reported without reading one back, so their reports, and the Liberty
views, were timed with ideal wires (run 13's "extracted" report: setup +0.452 ns, hold
-0.302 ns at an SRAM address pin, against sign-off's +0.020 and +0.091 ns). Both now read
their SPEFs back (``4ae5898``).

Run 15: the fix stage
---------------------

Commit ``4ae5898`` adds two stages after the ECO. ``eco_extract`` extracts the ECO's
routes in a session of its own and writes the scaled SPEFs: an extraction drops the
router's patches from the session's database, which had left the partly routed design of
run 08 with 584,127 violations. ``fix`` reads the ECO's database and those SPEFs, upsizes
every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` on a path that misses setup or recovery to
``sg13g2_buf_4``, legalizes the changed cells alone, reroutes the changed nets in place,
and repairs antennas on the detailed routes, then routes again.

Its timing before the fixes equalled sign-off's to the picosecond on run 13's layout
(recovery -0.203 ns, TNS -1.263 ns; hold +0.091 / +0.033 ns). The resizer could not
serve here, and the rule stands in for it:

============================================== ==========================================
try                                            stopped on
============================================== ==========================================
incremental global routing from the database's RSZ-0074, no route to a reset pin of
guides, ``repair_design`` and ``repair_timing`` ``u_search.operand[1]`` (net3440)
the same after a full global route              RSZ-0074 on the same net
placement estimates, no global router           signal 11 in
                                               ``grt::GlobalRouter::addDirtyNet`` at the
                                               first resize
fill cells removed after the estimate           EST-0104 (invalid parasitics)
============================================== ==========================================

On run 13's database (trial, four threads) it upsized ``fanout3603``, ``fanout3604``,
``fanout3605``, ``fanout3635`` and ``fanout3636``, unrouted 9 nets, and its route kept
every other wire::

    72 8 5 0

On run 14's ECO database (run 15, eight threads) it upsized the same five buffers and
rerouted 9 nets (``30 4 5 0``); ``check_antennas`` then found 12 nets, the repair
inserted 14 diodes, and the second route ended clean (``163 19 6 0``), with 0 antenna
nets. Fix stage 1,631 s. The final report, now on the SPEF, gave setup -0.007 ns and hold
+0.090 / +0.025 ns.

Sign-off (full run, stopped in DRC once run 16's timing had passed): every antenna and
electrical limit met (both items failed only on their pending rows, which had no miss left), hold met in both modes (+0.090 ns slow, +0.025 ns fast), recovery
+0.068 ns, LVS, IR drop, routing and power passed; setup -0.0072 ns on 1 endpoint,
``u_s2_queue.u_ram.u_macro/A_DOUT[4]`` to ``u_s2_queue.s2_record[4]`` through four
``sg13g2_buf_8`` repeaters. The own checks passed, with 53.4% utilization
(854,136 um2 of cells).

Run 16: drive-8 repeaters too
-----------------------------

Commit ``f8eaeb4``: on failing paths the fix stage also turns each ``sg13g2_buf_8``
repeater that no macro drives into ``sg13g2_buf_16`` (an SRAM output keeps its load,
since its delay grows with it). On run 14's ECO database it upsized 13 buffers (5 to
drive 4, 8 to drive 16; the queue's ``macro_out`` buffer stayed) and rerouted 20 nets::

    13 buffers to upsize on failing paths: fanout3603 sg13g2_buf_4 ... crossing_13712111 sg13g2_buf_16
    20 changed nets unrouted
    route:            135 13 10 0
    12 antenna nets, 14 diodes, route: 163 19 6 0, then 0 antenna nets

Fix stage 1,421 s. The final report on the SPEF: setup +0.082 ns, hold +0.094 ns slow
and +0.020 ns fast.

Sign-off, ``signoff run signoff/ftrg.toml -j 8 --record`` at ``67dd24d`` (the pending
list without the rows that run 15 closed):

=============== ===================== ============================================
figure          run 09                run 16
=============== ===================== ============================================
setup, slow     -0.223 ns, 8 ends     +0.082 ns (``u_s2_queue`` SRAM to
                                      ``u_s2_queue.s2_record[7]``)
recovery, slow  met                   +0.481 ns
hold            +0.110 / +0.036 ns    +0.094 ns slow, +0.083 ns typical, +0.020 ns
                                      fast, both modes
electrical      6 pins over           every pin within its limits
antenna         175 nets              0 nets
cells           874,158 um2 (54.14%)  854,310 um2 (53.4%)
DRC, LVS        clean                 clean (density not checked)
IR drop         0.23% / 0.19%         0.23% VDD, 0.48% VSS
power           88.8 mW               87.3 mW
=============== ===================== ============================================

``SIGNOFF PASS ftrg: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (DRC 2,552 s into the run). The hand-off views' own timing on their SPEFs agrees
with it: setup +0.082 ns and hold +0.094 ns at the slow corner, hold +0.020 ns at the fast
corner.

The own checks on run 16's final netlist and database passed: floorplan and scan targets
(utilization 53.4%), the scan shift through all eight chains (140 s), the reset-domain
check and the four-state reset simulation.

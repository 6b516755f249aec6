Run 08: routing around the SRAMs and the first ECO trials
=========================================================

Trials on commits ``eef5868`` to ``52e18da`` in scratch build folders, at four to eight
threads, to find the causes of the misses of run 07 and to try the fixes before a clean
run. None of them was judged by ``signoff``.

Causes in the routed design of run 07
-------------------------------------

The routing check's 28 shorts and the LVS short lie over ``u_bank[0]`` (x 895 to 975 um,
y 1,077 to 1,172 um). The SRAM view closes Metal1 and Metal3 but leaves gaps on Metal2
and Metal4 between its supply pins, and the detailed router ran five nets of the east
column through them onto the ``VDD!`` and ``VSS!`` pins::

    Short/Metal4: VDD and net6013 at 957.600 1172.830 um
    Short/Metal4: VSS and net7549 at 895.700 1099.890 um

The setup miss of -1.985 ns has two parts. Net ``_08074_`` in ``u_input`` has 90 um
between its pins but was routed over 700 um, out to the die edge and back, which puts
146 fF on an ``sg13g2_xnor2_1``. And the clock arrives 0.53 ns later at the launching
register than at the capturing one. Clock arrivals at the registers, slow corner:

=========================== =================== ===================
tree                        placed (run 06)     routed (run 07)
=========================== =================== ===================
``clk_regs`` (2,449 sinks)  2.51 to 2.92 ns     3.00 to 3.51 ns
gated trees                 2.57 to 2.99 ns     2.68 to 3.20 ns
=========================== =================== ===================

The register tree spans the die, and its trunk nets run around the macro column at up
to four times their estimated length (``delaynet_36_clk``: 1,583 um routed for 347 um
between pins). The gated trees are local. The routed tree is therefore late by about
0.5 ns against the gated trees. This costs setup on paths into gated registers and
hold on paths out of them, and placement-based repair cannot see it.

The recovery miss (-1.325 ns) is the reset distribution, which the flow did not time.
OpenROAD leaves recovery and removal checks off unless they are switched on.

Fixes tried
-----------

- Metal2 and Metal4 closed over each SRAM apart from a 1 um strip at its pin edge. On
  the clock-tree database of run 06, global routing then ended with 209 overflows (171
  before), and detailed routing took 27 minutes and ended with **0 violations** (20 in
  run 07).
- Timing repair inside incremental global routing, right after the first global route,
  was stopped. ``repair_design`` spent over 20 minutes in the maze router for the
  first nets and had repaired none.
- Antenna repair during global routing was stopped after 15 minutes in its congestion
  loop. Diodes now go in after detailed routing.
- ``set_global_routing_region_adjustment`` at 0.45 on Metal2 and 0.35 on Metal3 in the
  side columns raised the overflow to 7,177 and was dropped.

ECO stage on the routed database of run 07
------------------------------------------

The ECO stage extracts the routes with the kit's rules and scales the capacitance by
1.12 (slow) and 0.88 (fast). Its starting figures are the same as those of the sign-off
run::

    timing routed, before the ECO
      slow  setup WNS   -1.984 ns  TNS   -149.728 ns  hold WNS   -0.346 ns  TNS    -63.764 ns
      fast  setup WNS    1.482 ns  TNS      0.000 ns  hold WNS   -0.204 ns  TNS    -40.559 ns

====================================== ================ ================ =================
variant                                hold buffers     repair buffers   what went wrong
====================================== ================ ================ =================
extracted values only                  655              173              changed nets had no
                                                                         parasitics (EST-0027)
placement estimate for changed nets    none             none             EST-0104 with
                                                                         incremental routing
global-route estimate for changed      93               329              none
nets (kept)
====================================== ================ ================ =================

In the first try, legalization moved every cell (86,303 um in total) and 8,969 nets had
to be routed again. Cells that repair leaves unchanged are now locked during
legalization. The ECO route then stopped twice on non-orthogonal pin stubs
(DRT-1010), first on ``scan_out[0]`` and then on 43 nets at SRAM pins and ports.
Unrouting those nets let the route start.

A first clean run (commit ``b2c60e9``, advanced to ``52e18da`` during detailed routing,
build stopped at the ECO) then gave the starting point of the new flow. Its detailed
route ended with 0 violations in 2,051 s, and the ECO started from::

    timing routed, before the ECO
      slow  setup WNS   -1.069 ns  TNS    -84.656 ns  hold WNS   -0.379 ns  TNS    -78.915 ns
      fast  setup WNS    1.405 ns  TNS      0.000 ns  hold WNS   -0.284 ns  TNS    -73.116 ns

Repair inserted 269 buffers for slew and 68 hold buffers and resized 251 cells. The
detailed router, given the partly routed design, ended its first pass with::

    [INFO DRT-0199]   Number of violations = 584127.
    Short                0      3  12457      4 167403      6  74213    136 133665

The ECO now removes every wire after repair and routes the whole design again from its
global routes, as the detailed-route stage does. Antenna diodes are left out of this
round, so the antenna miss stays open.

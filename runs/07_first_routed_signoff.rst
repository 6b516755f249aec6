Run 07: first routed design and the first full sign-off run
===========================================================

The placed and clock-tree database of run 06 was routed again in a copy
(``build/flow_b``) without antenna repair, because the antenna reroute of the main
copy ran single-threaded for over ten minutes in its congestion loop. Detailed routing
took 32 minutes on eight threads and ended with 20 router violations::

    [INFO DRT-0199]   Number of violations = 16272.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 3159.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 19.        (iteration 8)
    [INFO DRT-0198] Complete detail routing.            (20 violations)

Finish, GDS stream and the hand-off views took 2 minutes 18 seconds. The floorplan
check on the routed database passes every item, with 53.5% utilization (856,781 um2
of cells and 519,478 um2 of macros over the 2,574,100 um2 core).

.. image:: 07_routed.png

``signoff run signoff/ftrg.toml -D flow=build/flow_b -j 12`` (commit ``4c76018``, RTL
of ``ddd22cf``) then judged the routed layout:

============ ======= ==============================================================
check        result  figure
============ ======= ==============================================================
lock, design pass
bench        pass    12 runs
gatesim      pass    24 of 24: every run on the synthesized and the final netlist
coverage     pass
mutants      pass    two survivors, both explained in ``doc/verification.rst``
size         pass    34,696 synthesized cells
equiv, rtl   pass    final netlist against the synthesized one and the RTL
structure    pass    ``paddr[1:0]`` listed as unread
crossings    pass    8 of 8
placement    pass
macros, grid pass
power        pass    88.1 mW on the workload (typical corner)
ir           pass    0.23% on VDD and 0.18% on VSS at the 170 feed points of each net
corners      pass
parasitics   pass
clocks       pass
sdc          pass
constrained  pass
exceptions   pass
antenna      fail    105 nets over the ratio (worst 304.7 against 200), antenna repair
                     was skipped in this copy
electrical   fail    16 slew, 11 capacitance and 2 fanout items at the slow corner: the
                     queue's write enable (0.945 ns against 0.595), ``u_s2_queue.s2_record``
                     bits driving 446 fF, two clock buffers with 16 sinks
slack        fail    setup -1.985 ns (14 endpoints, ``u_input`` capture to difference),
                     recovery -1.325 ns (283 endpoints, core reset tree), output setup
                     -0.160 ns (``scan_out[0]``), hold -0.346 ns slow, -0.204 ns fast
                     (475 and 571 endpoints, in both modes)
routing      fail    28 Metal4 shorts with the supply on five nets near x = 960 um
lvs          fail    one short: VDD, VSS and ``net7549`` at a tap beside ``u_search``
drc          pass    no marker from the kit's deck with its extra rules (33 minutes);
                     density was not checked
goals        pass    ``search_lane_cycles`` 1,024 and the bench figures
record       error   ``runs/signoff.csv`` had no row yet
============ ======= ==============================================================

Power on the workload at the typical corner is 88.1 mW: 36.8 mW in the clock network,
37.6 mW sequential, 9.2 mW combinational and 4.4 mW in the SRAMs. The run ended::

    SIGNOFF FAIL ftrg (not signed off): 24 passed; failed: routing, antenna, lvs, slack,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

Every miss stands in ``signoff/pending`` with its figure. The causes are for the next
round: antenna repair on the routed database; a proper reset buffer tree for the
recovery paths; hold repair that sees the scan data pins in functional mode; the
queue's record and write-enable nets, which cross the east column; and the Metal4
shorts where crossing buffers sit beside the macro straps.

The main figures were then recorded from the same routed copy with ``--only
bench,size,placement,routing,power,slack,goals --record`` into ``runs/signoff.csv``,
against which the ``record`` check of later runs is held. In that run the misses of
``slack`` and ``routing`` showed as open, with their pending rows.

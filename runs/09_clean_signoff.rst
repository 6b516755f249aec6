Run 09: make signoff from a clean checkout
==========================================

``make signoff`` in a fresh clone of commit ``5b03f30`` (RTL of ``ddd22cf``), with an
empty build folder and eight threads, ran through every stage to GDS and the hand-off
views in 1 hour 44 minutes, then ran ``signoff`` in full and the own checks
(``/var/cache`` logs of that clone). The stage times::

    synth 31 s, floorplan 6 s, pdn 4 s, scan 10 s, global_place 38 s, repair 65 s,
    repair_shift 21 s, detail_place 114 s, scan_stitch 15 s, cts 264 s, cts_shift 70 s,
    global_route 374 s, detail_route 2120 s, eco 2827 s, finish 73 s, gds 17 s,
    views 130 s

Routing
-------

Global routing ended with 230 overflows (211 in an earlier clean run of the same stage
inputs, so the flow does not repeat bit for bit from detailed placement on). With Metal2
and Metal4 closed over the SRAMs, the detailed route ended with 0 violations, and so
did the ECO's full route. The routing check passes (no short, no spacing error), so
the row of run 07 is removed from ``signoff/pending``.

ECO
---

The ECO started from the extracted routes and repaired slew, setup and hold::

    timing routed, before the ECO
      slow  setup WNS   -0.942 ns  TNS    -63.044 ns  hold WNS   -0.312 ns  TNS    -52.020 ns
      fast  setup WNS    1.464 ns  TNS      0.000 ns  hold WNS   -0.231 ns  TNS    -52.199 ns
    [INFO RSZ-0038] Inserted 273 buffers in 503 nets.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    timing after the ECO repair
      slow  setup WNS   -0.076 ns  TNS     -0.126 ns  hold WNS    0.130 ns  TNS      0.000 ns
      fast  setup WNS    1.453 ns  TNS      0.000 ns  hold WNS    0.050 ns  TNS      0.000 ns

It then routed the whole design again from its global routes. Without diodes, 175
nets break the antenna rule after that route.

Sign-off
--------

The figures below come from ``signoff run signoff/ftrg.toml --only
bench,size,placement,routing,power,slack,goals,electrical,antenna --record -D
flow=<clone>/build/flow``, run on the same build beside the full run, which also
wrote them to ``runs/signoff.csv``.

=============== ===================== ==================== ============================
figure          run 07                run 09               note
=============== ===================== ==================== ============================
setup, slow     -1.985 ns, 14 ends    -0.223 ns, 8 ends    ``u_input`` pedestal to
                                                           difference, func mode
recovery        -1.325 ns             met                  timed in the flow now
hold, slow      -0.346 ns             +0.110 ns
hold, fast      -0.204 ns             +0.036 ns
shift mode      hold missed           met
slew            16 pins               2 pins               ``u_bank[0]`` ``A_ADDR[2]``
                                                           0.635 ns (limit 0.595)
capacitance     11 pins               4 pins               SRAM ``DOUT`` pins, 77.5 fF
                                                           (limit 64 fF)
fanout          2 clock buffers       met                  root nets split to 8
routing         28 shorts             pass
antenna         105 nets              175 nets             no diodes in this flow
power           88.1 mW               88.8 mW              workload, typical corner
cells           856,781 um2           874,158 um2
utilization     53.5%                 54.14%               target 52 to 54%
=============== ===================== ==================== ============================

The remaining setup miss is inside ``u_input`` in the west column, where routes detour
around crowded Metal2 and Metal4. Repair on estimates for the changed nets ended at
-0.076 ns, and the reroute left -0.223 ns. The utilization is over its target because
the crossing buffers, the ECO's slew buffers and the resized cells added 30,000 um2
after the outline was fixed at 53.0%.

The full run in the clone ended::

    PASS  drc          3 of 3 items passed, 3531 s
    FAIL  record       12 of 16 items passed, 0 s
    SIGNOFF FAIL ftrg (not signed off): 24 passed; failed: routing, lvs, record; open:
    antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Routing and LVS passed every item of their own and failed only because the pending
rows of run 07 no longer matched a miss; those rows are removed. The record check
compared against the figures of run 07 and missed four figures that no run had
recorded; the figures were recorded from this build afterwards. IR drop is 0.23% on
VDD and 0.19% on VSS, and gate-level simulation passed 24 of 24 runs on both netlists.

Own checks on the same build: the scan shift simulation passed on all eight chains
(869 or 870 flops on chains 0 to 6, 88 on chain 7, 177 s), and the reset-domain check
and the four-state reset simulation passed. The floorplan and scan target check failed
on one item::

    FAIL utilization            54.1% (cells 874158 um2, macros 519478 um2)

which now stands in ``signoff/pending`` as ``routed_utilization``.

Run 26: RTL freeze after the S2 queue ageing mend, clock port net too long for the views
========================================================================================

Run 26 is the first layout of the RTL of ``793b218``, in which the S2 queue counts an S2
on the side of a bit-23 toggle that its first sample is on. Build A, a clone of
``8d3e942`` with the mended ``rtl/`` and ``doc/spec.rst``, ran ``make signoff
SIGNOFF_RUN_ARGS=--record`` into an empty folder from 18:24 to 19:30. ``signoff`` passed,
but the view check failed, and the clock-tree stage was changed (``f512432``). Build A
was then rebuilt from the clock-tree stage on (run 26b) to try the change, beside the
release build (run 27).

The defect and the RTL
----------------------

The long case queue23 fails on the release 1.2 RTL (``8d3e942``) with ``LANES`` = 2 and
with ``LANES`` = 4 (the default changed in a scratch copy), and passes on ``793b218``::

    [queue23]   drift         ** got 20 expected 0
    [queue23]   s1_area       ** got 40000 expected 0
    [queue23]   multiplicity  ** got 1 expected 0
    [queue23]   accept        ** got 1 expected 0
    [queue23] LONG FAIL queue23: 3 of 3 records, 1 differ from the model, 0 register reads differ

``ftrg_s2_queue`` counted an S2 as queued since the last toggle in the cycle of its queue
write. An S2 region that started before a toggle and ended after it therefore counted
after that toggle. Behind a builder stall of about 2^24 samples such an S2 was searched as
fresh once the age of its timestamp had wrapped below 2^23, and it paired with an S1 that
came 2^24 - 20 samples after it. ``u_s2_peak`` now counts the toggles after the region's
first sample, as ``u_s1_peak`` does, and the queue makes an S2 whose first sample lies
before the previous toggle stale at once, with every entry ahead of it. The broken copy
``queue-cycle`` of ``tb/long/run_long_cases.sh`` puts the old count back and fails
queue23 alone.

First synthesis: 34,973 logic cells and 6,188 registers (release 1.2: 34,956 and 6,184).
On the new RTL the signoff bench, coverage and the default mutant draw pass, the
``--seed 2`` and ``--seed 3`` draws meet their bars (30 and 27 of 30, 18 of 20 each), and
all ten long cases pass.

Build A
-------

Stage times (s)::

    synth 14  floorplan 3  pdn 2  scan 5  global_place 18  repair 32  repair_shift 8
    detail_place 42  scan_stitch 5  cts 106  cts_shift 31  global_route 116
    detail_route 627  eco 840  eco_extract 12  fix 480  fix_extract 12  refix 203
    refix_extract 12  fix_report 46 (four sessions)  finish 38  gds 6  views 67

``signoff run signoff/ftrg.toml -j 8 --record``::

    PASS  clocks       16 of 16 items passed, 201 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ftrg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.174 ns (slow, func), hold +0.032 ns (fast), clock slew 97.7 ps and
73.59 mW. Every own check passed, the eight long cases of that tree among them, except
``check-views``::

       clk: mean register latency 2.797 ns in sign-off, 2.566 ns from the view's pin; sign-off reference +0.0 ps from the mean
    FAIL timing slow input setup clk 3 of 521 ports within -20 to +0 ps, -10.29 ps (scan_in[2]) to +6.53 ps (eb_ready)
    FAIL timing slow output hold clk 0 of 136 ports within -20 to +0 ps, -50.11 ps (scan_out[0]) to -33.29 ps (eb_record[102])
    VIEWS FAIL: timing slow input setup clk timing slow input hold clk timing slow output setup clk timing slow output hold clk timing fast input setup clk timing fast input hold clk timing fast output setup clk timing fast output hold clk

The cause
---------

The view's clock insertion was 231 ps shorter than sign-off's mean, against 37 ps in
run 25, and every register's latency moved by the same 238 ps when the views replaced
the sign-off port driver by its slew. The clk port net had two loads, ``delaybuf_46_clk``
near the pin and ``clkbuf_0_clk`` at (590.88, 1028.16) um, 1.4 mm from the pin at
(253.34, 2056.47) um, with no repeater. In run 25 the tree builder's long-wire repair
had put a buffer 147 um from the pin (``Found 1 long wires``, ``Inserted 2 buffers in 1
nets``). In run 26 the farthest load lay 1,375 um away, under that repair's 1,471 um
limit, so it found none. The sign-off driver, an ``sg13g2_buf_4``, then took 238 ps into
the long net at the slow corner, and the views, which drive a lumped pin capacitance,
can't give that delay or its derated spread. ``signoff`` checks clock slew at register
clock pins only, and those stayed at 97.7 ps. With one ``sg13g2_buf_16`` at the pin the
far end of the 1.2 mm net would have had a slew of 0.44 ns.

The clock-tree stage now gives a clock port net whose loads reach beyond 200 um from the
pin an ``sg13g2_buf_16`` at the pin, and loads beyond 400 um from the last buffer a
further ``sg13g2_buf_16`` one step toward them (``f512432``). On build A's clock-tree
database that gave four buffers on clk, with slews of 0.05 to 0.12 ns at their inputs,
and left pclk (farthest load 148 um) as it was.

Run 26b
-------

Build A from the clock-tree stage on, with ``flow/cts.tcl`` of ``f512432``, then
``make signoff-checks``. The clock-tree stage put
``clkbuf_port_clk_09715`` 15 um from the pin and three repeaters toward
``clkbuf_0_clk``. The refix report::

    14_refix fast  func  setup and recovery   1.702 ns  hold and removal   0.032 ns  0 failing endpoints
    14_refix slow  func  setup and recovery   0.167 ns  hold and removal   0.136 ns  0 failing endpoints

Its sign-off run failed the clocks check on port skew, as run 27 did
(``runs/27_port_skew.rst``), and ``make check-views`` on it passed::

       clk: mean register latency 2.837 ns in sign-off, 2.814 ns from the view's pin; sign-off reference -0.2 ps from the mean
    PASS timing slow output hold clk 136 of 136 ports within -20 to +0 ps, -0.09 ps (eb_record[108]) to -0.07 ps (eb_record[87])
    VIEWS PASS

Run 27 is one ``make signoff`` of these stage inputs from a fresh clone.

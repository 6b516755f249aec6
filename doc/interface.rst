Filefish-TRG interface
======================

Filefish-TRG takes 32 partial-sum streams at up to one sample set per ``clk`` cycle,
sends one 128-bit trigger record for every S2 it has searched, and is configured over
APB3. This document gives what is seen at the ports and registers, fully enough to
verify the block from.

Ports
-----

================ ===== ====== ======= =====================================================
port             dir   width  clock   function
================ ===== ====== ======= =====================================================
clk              in    1              core clock, 140 MHz
rst_n            in    1              core reset, active low
smp_data         in    512    clk     stream ``i`` in bits ``16i+15:16i``, unsigned
smp_strobe       in    1      clk     one sample set in this cycle
eb_record        out   128    clk     trigger record, zero outside a transfer
eb_valid         out   1      clk     a record transfers in this cycle
eb_ready         in    1      clk     the builder's permission, two cycles ahead
pclk             in    1              APB clock, 40 MHz, asynchronous to ``clk``
presetn          in    1              APB reset, active low
psel             in    1      pclk    APB3
penable          in    1      pclk    APB3
pwrite           in    1      pclk    APB3
paddr            in    12     pclk    byte address; bits 1:0 are ignored
pwdata           in    32     pclk    APB3
prdata           out   32     pclk    read data, zero outside a completing read
pready           out   1      pclk    APB3
pslverr          out   1      pclk    access rejected (core in reset)
scan_en          in    1              scan shift enable, 0 in functional use
test_mode        in    1              scan test mode, 0 in functional use
scan_in          in    8              scan chain inputs
scan_out         out   8              scan chain outputs; in functional use each carries the last flop of its chain and must be ignored
================ ===== ====== ======= =====================================================

Sample stream
-------------

A sample set is taken in every cycle in which ``smp_strobe`` is high. The digitizer
runs at 100 MS/s, which is five strobes in seven ``clk`` cycles, but any pattern is
accepted, a strobe in every cycle included. Samples are ignored during the core
reset.

Event-builder flow control
--------------------------

Every cycle in which ``eb_valid`` is high transfers one record on ``eb_record``.
``eb_ready`` grants permission with a latency of two cycles: ``eb_valid`` is high in
cycle ``n`` only if ``eb_ready`` was high in cycle ``n - 2``. The builder must therefore
lower ``eb_ready`` while its skid buffer still has two free entries. ``eb_record`` is
zero in every cycle in which ``eb_valid`` is low.

::

    cycle        0   1   2   3   4   5   6   7   8   9
    eb_ready     1   1   1   0   0   0   1   1   1   1
    ready_q      1   1   1   1   0   0   0   1   1   1
    eb_valid     1   1   1   1   1   0   0   0   1   1
    eb_record    A   B   C   D   E   0   0   0   F   G

With a record waiting in every cycle, ``eb_ready`` falls in cycle 3, so cycle 4 is the
last that carries a record and cycles 5 to 7 carry none. ``eb_ready`` rises in cycle 6
and the next record goes in cycle 8.

Trigger record
--------------

========= ============== ==============================================================
bits      field          value
========= ============== ==============================================================
23:0      s2_ts          timestamp of the S2's first sample
47:24     s2_area        S2 area, clamped to 0 to 2^24 - 1
57:48     s2_width       S2 width in samples, saturated at 1,023
81:58     drift          ``(s2_ts - s1_ts) mod 2^24`` of the selected S1
105:82    s1_area        area of the selected S1
116:106   multiplicity   number of valid S1s (at most 1,024)
117       accept         multiplicity not zero, and no veto and not stale
118       mult_veto      multiplicity above ``mult_max``
119       pileup_veto    an earlier S2 within ``pileup_window`` samples
120       stale          the S2 was searched too late to trust (see the specification)
121       overflow       an S2 was dropped on a full queue since the last record
122       ring_full      the ring held 1,024 valid entries when the search started
123       s2_area_high   the S2's accumulator was above 2^24 - 1
124       s2_area_low    the S2's accumulator was below 0
125       s2_width_sat   the S2 was longer than 1,023 samples
126       s1_area_high   the selected S1's accumulator was above 2^24 - 1
127       s1_width_sat   the selected S1 was longer than 1,023 samples
========= ============== ==============================================================

``drift``, ``s1_area``, ``s1_area_high`` and ``s1_width_sat`` are zero when the
multiplicity is zero. A stale record has multiplicity zero.

APB
---

The slave follows APB3. An access starts in the first cycle of an access phase
(``psel`` and ``penable`` high) with no access pending, and ends in the cycle in which
``pready`` is high. ``pready``, ``pslverr`` and ``prdata`` are registered. Every register is
in the core domain, behind the bridge, so an access has six or seven wait states at
the rated clocks, and one while the core is in reset. ``prdata`` is zero except in the
cycle that completes a read without error. Unmapped addresses read zero and ignore
writes.

While the APB side sees the core in reset, an access completes after its one wait
state with ``pslverr`` high, no effect and ``prdata`` zero. An access pending when
``presetn`` falls can still complete at the first three ``pclk`` edges. After the third
edge until the release the outputs are low, and an access phase that is still held when the
reset ends is answered as a new access.

Register map
------------

All registers are 32 bits wide and live in the core domain. Unused bits read zero.
RW registers read back what was written, after the field is cut to its width.
Reset values are zero, so the filter widths reset to one sample.

======= ================ ==== ===============================================================
offset  name             type fields
======= ================ ==== ===============================================================
0x000   ID               RO   [31:16] 0x4654, [15:8] revision 0x01, [7:0] ``LANES``
0x004   CTRL             RW   [0] ``run_enable``
0x008   STATUS           RO   [10:0] ring fill count, [22:16] queue level (0 to 64)
0x00C   TIMESTAMP        RW   [23:0] write: renumber the stream (see below); read: the
                              timestamp of the next sample to be captured
0x010   NARROW_WIDTH     RW   [3:0] ``N - 1``; a write restarts both filters
0x014   WIDE_WIDTH       RW   [7:0] ``M - 1``; a write restarts both filters
0x018   RATIO            RW   [7:0] ``ratio``, an 8-bit fraction
0x01C   S1_THRESHOLD     RW   [25:0] ``s1_threshold``, signed
0x020   S2_THRESHOLD     RW   [29:0] ``s2_threshold``, signed
0x024   S2_AREA_MIN      RW   [23:0] ``s2_area_min``
0x028   CHANNEL_MASK     RW   [31:0] bit ``i`` set: stream ``i`` adds zero
0x040   DRIFT_MIN        RW   [23:0] ``drift_min`` (shadow)
0x044   DRIFT_MAX        RW   [22:0] ``drift_max`` (shadow)
0x048   S1_WIDTH         RW   [9:0] ``s1_width_min``, [25:16] ``s1_width_max`` (shadow)
0x04C   S1_AREA_MIN      RW   [23:0] ``s1_area_min`` (shadow)
0x050   S1_AREA_MAX      RW   [23:0] ``s1_area_max`` (shadow)
0x054   AREA_RATIO       RW   [7:0] ``ratio_lo``, [15:8] ``ratio_hi`` (shadow)
0x058   MULT_MAX         RW   [10:0] ``mult_max`` (shadow)
0x05C   PILEUP_WINDOW    RW   [23:0] ``pileup_window`` (shadow)
0x060   APPLY            WO   any write copies 0x040 to 0x05C into the active set; reads 0
0x080   SAMPLES          RO   strobes captured since the core reset (wraps)
0x084   S1_COUNT         RO   S1 records written to the ring (wraps)
0x088   S2_COUNT         RO   S2 records offered to the queue (wraps)
0x08C   S2_DROPPED       RO   S2 records dropped on a full queue (wraps)
0x090   RECORDS          RO   records sent on the event-builder port (wraps)
0x094   SEARCH_CYCLES    RO   [15:0] longest search since the core reset, in cycles,
                              saturating at 65,535
0x100   PEDESTAL[i]      RW   [15:0] pedestal of stream ``i``, at ``0x100 + 4i``, i = 0 to 31
======= ================ ==== ===============================================================

Shadow registers read back the shadow value. The active set resets to zero, like the
shadows. A search uses the active set applied before it started.

A timestamp write renumbers the stream, empties the S1 ring, discards open regions,
makes every queued S2 and a running search give stale records, and clears the previous
S2 of the pile-up veto. A write to either filter width restarts both filters at the
next strobe. ``run_enable`` at 0 keeps both peak finders idle, so no S1 is written and
no S2 queued, while the filters, the timestamp and ``SAMPLES`` keep running and queued
S2s are still searched.

Where requests meet
-------------------

================================================ ==================================================
requests                                         outcome
================================================ ==================================================
ring write and lane read on one bank, four lanes the write takes the port; that lane waits one cycle
ring write and lane read on one bank, two lanes  the write waits in a one-word buffer for the bank's
                                                 idle turn, at most one cycle; if a hold ends then,
                                                 the write takes the port and that lane waits
queue write and queue read                       the write takes the port; the read goes next cycle
queue full, S2 arrives, read pending             the S2 is dropped without a port access; the read
                                                 goes ahead
queue overflow and record assembly in one cycle  the drop is flagged on the following record
delay-line write (port A) and read (port B)      never one word in one cycle: B reads one access
                                                 ahead, and at ``M`` = 1 B is not used
configuration write during a search              the running search keeps the set it took at its start
lane-limit write without ``APPLY``                 no effect until ``APPLY``
width, threshold, ratio or mask write while the  takes effect at the next strobe or sample; a width
filters run                                      write restarts both filters at the next strobe
timestamp write during a search                  the running search and every queued S2 give stale
                                                 records
APB access during the core reset                 completes after one wait state with ``pslverr``,
                                                 no effect
APB access in the first cycles after the core    either completes with ``pslverr`` and no effect, or
reset (until the APB side sees the release,      is performed; never half
at most three ``pclk`` cycles)
APB access during ``presetn``                    completes if it is still pending at the first
                                                 three ``pclk`` edges after the fall, else is not
                                                 answered while ``pready`` stays low
APB access phase held when ``presetn`` ends        answered as a new access
core reset during a bridge transfer              the access completes with ``pslverr``; a write may
                                                 or may not have taken effect, whole or not at all
APB reset during a bridge transfer               the access is dropped without a response; a write
                                                 may or may not have taken effect, whole or not at
                                                 all, and is never repeated
================================================ ==================================================

Resets
------

Each reset must be held low for at least 100 ns with both clocks running. The core
reset clears configuration, counters, timestamp, ring, queue and output, and
``eb_valid`` stays low until ``run_enable`` is set again and a search ends. The APB
reset clears only the APB slave. After any use of ``test_mode`` both resets must be
asserted.

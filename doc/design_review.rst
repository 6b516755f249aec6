Design review
=============

The plan was reviewed before design work. Each finding below was shown with a
concrete failing case. The table keeps the case, its
severity, the fix in the specification and the test or run that covers it. Bench runs
are named as in ``design.json`` (``test=NAME``), and long cases as in
``tb/long/run_long_cases.sh``. Every bench run, long case and check named in the last
column passed in run 20, the release 1.0 build of ``fcbe3e7`` (``runs/20_release.rst``),
unless the row names another run. A second round worked five further cases through the
plan (S1 to S5 below).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A record valid held by the strobe copy stays high two cycles, so S1s are written
       twice; ``eb_valid`` held by ready_q repeats one record into the skid buffer.
     - serious
     - Every valid, write or pop leaving a held group is a one-cycle pulse loaded with
       (own enable AND event); ``eb_valid`` is loaded with (ready_q AND record waiting).
     - ``backpressure``: port rule assertion, scoreboard of ring writes, queue writes and
       records; ``workload`` with five strobes in seven cycles
   * - R2
     - A held read address keeps ``MEN`` high, so a row is read twice and another never;
       a held pop pops once per held cycle.
     - serious
     - ``MEN`` = request AND the enable of the capturing stage; requests are held until
       the port takes them.
     - ``backpressure``: holds at random rows and at the dequeue
   * - R3
     - An S1 at 0x000100 and an S2 2^24 + 5,000 samples later alias to a drift of 5,000.
     - serious
     - Fill count drops at every toggle of timestamp bit 23, with each S1 counted by its
       first sample; ``drift_max`` below 2^23; queued S2s age the same way, each counted
       by its first sample, and give stale records; writable timestamp.
     - ``wrap``: pairs across the wrap and stale S2s after a timestamp write; long cases
       ``wrap24`` (the literal case, multiplicity 0), ``ageing23`` (fill count at two
       toggles of bit 23), ``stall_s5`` (an S2 made stale by its age), ``span23`` (an
       S1 across a toggle) and ``queue23`` (an S2 across a toggle that waits in the
       queue past the next one)
   * - R4
     - Stalling the whole search for each ring write gives 1,028 port cycles.
     - serious
     - Only the written bank's lane waits; each bank gets 256 port cycles and the lane
       skips exactly the replaced rows.
     - ``workload`` and ``ring``: S1s written during searches, ``search_cycles`` 512
       with two lanes, the ``goals`` check
   * - R5
     - A quiet baseline (narrow = wide = 0) is S1-like in every sample.
     - serious
     - S1-like also needs ``narrow > s1_threshold``.
     - ``baseline``: 10,000 samples at pedestal, then one S1 and an S2
   * - R6
     - The west column at 180 um is 81% full with the APB and register units.
     - serious
     - West column about 250 um, east about 115 um, ``u_apb`` and ``u_regs`` at the north
       end of the east column.
     - density by region in the floorplan check, after global placement in
       ``make ci`` and on the routed design in ``make signoff`` (run 20: west column
       55.0%, east column 55.1%)
   * - R7
     - At ``M`` = 1 port B reads the word port A writes in the same cycle.
     - serious
     - At ``M`` = 1 the delay line is not read; the outgoing sample comes from a register.
     - ``filter``: wide widths 1, 2, 255 and 256; assertion in ``ftrg_sram_delay``
   * - R8
     - An asynchronous clear from the other domain's reset leaves mixed bits in a
       register, or moves an output between edges.
     - serious
     - No flop is cleared by the other domain's reset; each side sees the other's reset
       as a synchronized level; held data has no reset.
     - ``reset_sweep``: each reset in each cycle of a bridge transfer; the
       reset-domain check (``make check-reset-domains``) on the synthesized netlist
   * - R9
     - After a wrap, read order picks an old S1 on equal areas.
     - minor
     - Ties go to the younger entry by age.
     - ``saturation``
   * - R10
     - One lane with a 1,024-cycle search passes the product goal.
     - minor
     - Goals on ``search_lanes`` and ``search_cycles`` in the locked limits.
     - ``goals`` check on ``workload``
   * - R11
     - The planned size is locked at twice the estimate.
     - minor
     - No change: the locked value is a ceiling; the placed count is recorded.
     - ``size`` check (34,694 logic cells against a ceiling of 93,000); 49,098 placed
       cells in ``runs/20_release.rst``
   * - R12
     - A register write or a restart request in a cycle without a strobe is lost.
     - serious
     - Configuration registers are never gated; the restart request stays set until the
       next strobe performs it.
     - ``filter`` and ``apb``: writes in cycles without a strobe
   * - R13
     - Strobe-held registers keep power-up values and push them into the sums.
     - serious
     - Every register that can reach an output, a running sum or an SRAM write is
       cleared by the core reset.
     - ``gatesim``: every run on the synthesized and final netlists from three random
       starts and all ones; the four-state reset simulation (``tb/run_reset_xcheck.sh``)
   * - R14
     - A large S1 leaves a phantom S2 region behind it.
     - serious
     - S2 regions below ``s2_area_min`` are not queued.
     - ``baseline``: a large S1 alone gives no record, and an S1 followed by an S2 at
       short drift gives one
   * - R15
     - Two full descriptors and an 11-bit multiplicity need 130 bits.
     - minor
     - The record carries the S2, the selected S1's drift and area, an 11-bit
       multiplicity and 11 flags.
     - ``ring``: 1,024 matching S1s
   * - R16
     - A negative region sum is stored as a large area.
     - minor
     - Saturating signed accumulator, clamped to 0 to 2^24 - 1 with flags.
     - ``saturation``: negative regions
   * - R17
     - Masking the raw sample adds minus the pedestal for each masked stream.
     - minor
     - The mask zeroes the 17-bit difference.
     - ``workload``: masked streams with non-zero pedestals
   * - R18
     - A full queue can overwrite its head when a write and a dequeue meet.
     - minor
     - A slot is freed only when its read has taken the port; a drop does not use the
       port.
     - ``overflow``: 64 queued and 4 dropped, then 24 S2s while the queue drains. An
       arrival in the cycle in which a full queue is read is not aimed at.
   * - R19
     - Multi-register limits change one at a time; the core runs unconfigured.
     - minor
     - Shadow registers with ``APPLY``; ``run_enable`` resets to 0.
     - ``apb``: changes during traffic
   * - R20
     - Scan shifting pulses synchronized resets and the bridge toggles.
     - minor
     - Every reset synchronizer output and cross-domain level is behind a
       ``test_mode`` multiplexer.
     - scan shift simulation (``make check-scan-shift``) on the final netlist:
       ``RESET_B`` and ``SCE`` high at every scan flop through the shift
   * - R21
     - The limits accept a workload at 10 MS/s.
     - serious
     - The workload strobes five cycles in seven and prints ``sample_rate_msps``.
     - ``goals`` check on ``workload``
   * - R22
     - The placed count picks two lanes for reasons that are not function.
     - minor
     - ``LANES`` is set from the first synthesis's logic cells.
     - README size row (run 01, ``make count``); placed count in
       ``runs/20_release.rst``
   * - R23
     - One delay cell does not meet the SRAM input hold at realistic slews.
     - minor
     - About two delay cells per ``DIN`` and ``ADDR`` bit are budgeted.
     - about 1,270 delay cells on the SRAM ``DIN`` and ``ADDR`` pins after the tree
       (run 06); routed hold at every corner in ``signoff``
   * - R24
     - Floorplan figures incomplete (peak count, channel heights, north pins).
     - minor
     - Both peak instances counted; C1 370 um, C2 and C3 186 um; north pins over the
       side columns.
     - density by region and pin sides in the floorplan check
   * - R25
     - No locked utilization goal.
     - minor
     - No change: the project's own script measures utilization against the routed core.
     - utilization in the floorplan check on the routed design (53.6%)
   * - R26
     - A ready_q copy registered in ``u_search`` is 1.2 mm from the ``eb_ready`` pin.
     - minor
     - Every ready_q copy is registered in ``u_out`` beside the pin.
     - ``eb_ready`` input budget in ``signoff`` (+0.809 ns at the slow corner,
       ``make report-port-margins``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A pop or read request that is a one-cycle pulse is lost when ready_q falls in the
       cycle it is issued, so the search hangs or reads an old word; a write blocked by
       ready_q loses an S1 or S2.
     - serious
     - Read and pop requests are held until the port takes them; ring and queue writes
       never wait for ready_q and keep ``REN`` low, so ``DOUT`` keeps its word (the kit
       model updates ``DOUT`` only on a read).
     - ``backpressure``: one-cycle ready drops swept over 13 cycles around the dequeue,
       the first and the last bank read of 39 searches; S1s and S2s ending while ready is
       held low
   * - S2
     - An asynchronous core reset clears ``eb_record`` while ``eb_valid`` is still high, so
       the builder takes a zero record.
     - serious
     - Reset assertion is registered on ``clk``: the second synchronizer stage clears
       the output registers by a synchronous load, one edge before the third stage
       clears the rest.
     - ``core_reset``: ``rst_n`` falls 0.5, 3, 4 and 6.5 ns after an edge that carries a
       record, with the port sampled after each edge, mid-cycle and before the next edge
   * - S3
     - A reset of one domain alone clears its toggle, and the other side takes the
       change for a new request or acknowledge.
     - serious
     - Toggle synchronizers are one flop longer than the reset-level synchronizers; the
       core copies request to acknowledge while it sees the APB reset; the APB side ends
       accesses with ``pslverr`` while it sees the core reset.
     - ``apb_reset``: ``presetn`` alone after twelve timestamp writes, stepped through the
       cycles after each; ``reset_sweep``: ``rst_n`` 0 to 24 ns into twelve writes, which
       must end with ``pslverr``
   * - S4
     - A timestamp write leaves old S1s valid, so they pair with unrelated S2s.
     - serious
     - A timestamp write empties the ring, discards open regions and makes queued S2s and
       a running search stale.
     - ``wrap``: an S1 paired with an S2 behind a timestamp write gives multiplicity
       zero; twenty queued S2s give stale records
   * - S5
     - A long builder stall in mid-search lets S1s 2^23 samples newer than the S2 match.
     - serious
     - The active S2's age is checked in every cycle by a unit that ready_q does not
       hold; an age of 2^23 samples makes the record stale.
     - long case ``stall_s5``: ``eb_ready`` low for 16,796,942 samples in mid-search of a
       full ring gives a stale record with multiplicity 0

Release 1.1 plan
----------------

The plan for release 1.1 (power and area recovery in the frozen outline) was read
against the requirements and release 1.0 before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A reduction gated on "search active" drops the record, or repeats it when the gate
       closes one cycle late, because ``search_s2`` loads the cycle after ``search_end``
       and ``record_valid`` two cycles after it.
     - serious
     - Release 1.1 changes no enable: the gates keep their ``ready_q`` enables, and the
       RTL is that of release 1.0. A later enable must be true in every cycle in which a
       register behind its gate loads.
     - the locked bench's record checks on the unchanged RTL; a search-active gate is
       listed as the next saving in ``runs/21_power_breakdown.rst``
   * - P2
     - The tree builder cannot give an SRAM a planned clock skew, and a zero skew still
       leaves the macros' own input hold window to delay cells.
     - serious
     - The clock-tree stage moves each SRAM clock pin up its balancing chain until it
       arrives ``macro_clock_advance`` (0.9 ns) before the mean register clock at the
       slow corner.
     - the clock-tree log and ``runs/21_power_breakdown.rst``: arrival of each SRAM
       clock pin, delay and hold cells by SRAM before and after; write setup and read
       slack at every corner in ``signoff``
   * - P3
     - The ``record`` check holds the figures within 2% of ``runs/signoff.csv``, so a 10%
       power saving fails ``make signoff`` until the new figures are recorded.
     - minor
     - The candidate build is recorded with ``signoff run --record`` and
       ``runs/signoff.csv`` is committed first. The release build is then made from a
       fresh clone of that commit.
     - run 23: ``make signoff`` of the release commit passes the ``record`` check
       against run 22's recorded figures (``runs/23_release.rst``)
   * - P4
     - A one-sided view comparison lets a view ship that is pessimistic by a doubled
       latency, or optimistic on output hold by the view's own offset.
     - serious
     - ``make check-views`` allows 0 ps on the optimistic side of hold and 20 ps on the
       pessimistic side.
     - ``make check-views-selftest``: cases that move hold 0.1 ns to the safe side and one
       whose early view is 15 ps late must fail
   * - P5
     - A gate beside its sinks leaves the trunk toggling, and leaf clusters larger than
       eight break the kit's fanout limit on clock nets.
     - minor
     - The leaf cluster stays at eight sinks within 60 um; the leaf buffer is
       ``sg13g2_buf_4``.
     - the clock-tree table by branch in ``runs/21_power_breakdown.rst``; the
       ``electrical`` check on clock nets

Filefish-TRG verification
=========================

The testbench ``tb/ftrg_tb.sv`` drives ``ftrg_top`` at its ports only and compares what
comes out with the reference model ``model/ftrg_model.py``. The model and the bench are
written from the specification and the interface document, not from the RTL. The model
is exact at the level of samples and transactions: input, sum, both boxcars with their
restart, the ratio test, both peak finders, the ring with its ageing, the queue, the
lane tests, the reduction, the 128-bit record and the status registers. It has no cycle
timing, because the specification leaves it open.

``model/make_cases.py`` builds every run from a short script of pulses, waits, register
accesses and resets, runs the model on it and writes one case file per run to
``tests/cases``. A case file holds the stimulus, the expected records and the expected
register values. After a change to the model or a scenario you regenerate all of them:

::

    python3 model/make_cases.py

The generator prints a summary line for each run and exits with an error if a case
cannot be made timing-independent (see below). The case files are committed with the
generator and must not be edited by hand.

How a run works
---------------

The bench reads ``tests/cases/NAME.hex`` for ``+test=NAME``. ``+seed=N`` sets the
phase of ``pclk`` (25 ns) against ``clk`` and the data driven in cycles without a strobe,
and ``+period_ns`` sets the ``clk`` period. Three threads run against one count of
``clk`` cycles:

* The sample thread drives ``smp_strobe`` and ``smp_data``. It follows a strobe pattern
  (every cycle, five in seven, or random) and builds each sample set from an amplitude
  per sample, a baseline per stream, uniform noise from an xorshift32 generator and
  random words on masked streams. The model repeats this exactly, so the case file needs
  a few words per pulse rather than 512 bits per strobe.
* The ready thread drives ``eb_ready`` high, low, toggling in every cycle, or at random.
* The control thread makes APB accesses, asserts resets and reads registers at the
  cycles that the case gives. Every APB access must end within 64 ``clk`` cycles.

Every record is compared field by field with the next expected one, in order. The run
ends by waiting for the outstanding records and reading the status registers. Its last
line is ``BENCH PASS``, or ``BENCH FAIL`` with the first reason, after which the run stops.
The bench prints a line for every phase of the run.

These rules are asserted in every run:

* ``eb_valid`` is high in cycle n only if ``eb_ready`` was high in cycle n - 2.
* ``eb_record`` is zero in every cycle in which ``eb_valid`` is low.
* ``eb_valid`` is low from the fourth cycle of a core reset on.
* ``eb_valid`` and ``eb_record`` change only on a ``clk`` edge, and ``pready``,
  ``pslverr`` and ``prdata`` only on a ``pclk`` edge.
* ``prdata`` is zero except in the cycle that completes a read without error, and a read
  that ends with ``pslverr`` returns zero.
* ``pready`` and ``pslverr`` are low from the fourth ``pclk`` cycle of ``presetn`` on.
* No event-builder or APB output is unknown after the first reset.
* Every APB access ends within 64 ``clk`` cycles, and the run ends before the watchdog
  cycle given in the case file.

Timing independence
-------------------

Because the block's latencies are not specified, every expected value must hold for
any plausible timing. The generator assumes the bounds below and refuses a case whose
outcome could change inside them. Unheld cycles are those in which ``eb_ready`` was high
one and two cycles before.

======================================================= ==================================
quantity                                                bound assumed
======================================================= ==================================
strobe of a sample to its effect at the peak finders    32 samples, then 16 cycles
S2 in the queue to the start of its search, when idle   24 unheld cycles
one search                                              256 to 544 unheld cycles
end of a search to the record on the port               20 unheld cycles
one APB access, including the bridge                    64 cycles (the bench fails a longer one)
======================================================= ==================================

The checks are these:

* A write to a filter width, ``RATIO``, a threshold, ``S2_AREA_MIN`` or ``CTRL`` is made
  with the strobe stopped for 24 cycles on each side and with every stream at its
  pedestal for 300 samples before and 64 after. The model is run twice, with the write
  taking effect at the sample where the strobe stopped and 32 samples earlier, and both
  runs must give the same regions.
* A pedestal, mask or ``TIMESTAMP`` write is made with the strobe stopped, so it takes
  effect at the next captured strobe exactly. Such writes may fall inside a pulse.
* For each search the ring is evaluated at the earliest start without overwrites and at
  the latest start and end with every overwrite. The two sets of valid S1s must agree,
  ``ring_full`` must be the same over the whole window, and no S1 written inside the
  window may match the S2.
* An ``APPLY``, a timestamp write, a drop on a full queue or a bit-23 toggle may not fall
  where it could land on either side of a search start, a queue arrival or a record.
* A core reset ends a segment of expected records. The records of a segment may stop at
  any point after those that are certain to have left before the reset, and the model
  restarts from reset values after it.

Runs
----

All twelve runs are listed in the ``bench`` entry of ``design.json``. Times are wall
times on the RTL with four lanes (Verilator, one thread), and records is the number
checked. Together the runs take 5.0 s of simulation under ``signoff``.

============ ====== ======== ============= ==========================================================================
run          time   records  findings      what it covers
============ ====== ======== ============= ==========================================================================
workload     0.4 s  29       R4, R17, R21  30,000 samples at five strobes in seven cycles with noise, three masked
                                           streams with junk data and non-zero pedestals, 73 S1s and 70 S2 regions,
                                           pile-up and multiplicity vetoes, 19 searches with an S1 written inside.
                                           It prints the figures.
apb          0.3 s  10       R12, R19      Reset value and all-ones, pattern and zero write-back of every register,
                                           unmapped addresses, read-only registers and ``APPLY``, distinct values
                                           in every register read back together, junk on ``pwdata`` during
                                           reads. Pedestal and mask writes inside an S2, lane limits without
                                           ``APPLY``, ``APPLY`` while a search is held, nothing sent with
                                           ``run_enable`` at 0, width writes between strobes.
core_reset   0.3 s  12       R8, R13       ``rst_n`` in the middle of a search with strobes during it, accesses
                                           during it (``pslverr``, no effect), configuration and counters
                                           cleared, a write in the first cycle after a core reset.
apb_reset    0.2 s  8        R8            ``presetn`` in mid-traffic with no effect on the records, an access in
                                           the first cycle after it, an access phase held through it and answered
                                           afterwards.
reset_sweep  0.5 s  10       R8, R13       Both resets at 100 ns from a random state (random strobes and
                                           ``eb_ready``), alone and together. Each reset in each ``clk`` cycle of a
                                           bridge write over about 340 ns (48 offsets each), with the register read
                                           back whole old or whole new.
backpressure 0.2 s  12       R1, R2        ``eb_ready`` low for 1 to 300 cycles, toggled every cycle and random, at
                                           any row of a search and at the dequeue. Counts of S1s, S2s and records
                                           against the model.
overflow     0.3 s  89       R18           68 S2s with the builder held: 64 queued and 4 dropped, ``S2_DROPPED``,
                                           queue level 64 in ``STATUS``, the overflow flag on the first record
                                           only. Then 24 S2s that reach the queue while it drains, so that queue
                                           writes and reads meet.
ring         0.1 s  11       R4, R15       1,030 S1s, multiplicity 1,024 with ``ring_full`` and ``mult_veto``, then
                                           ten searches each with an S1 written in every second cycle, and
                                           ``SEARCH_CYCLES`` at the full-search length.
filter       0.4 s  19       R7, R12       N and M at 1 and 1, 16 and 256, 1 and 2, 16 and 255, 16 and 1, and 1 and
                                           256, each after noise left in the delay line, a rewrite of the same
                                           width, and S2s whose edges fall in heavy noise.
saturation   0.4 s  15       R9, R16       The tie of R9 (1,026 S1s, #3 and #1,020 saturated, the younger wins), S2
                                           width and area saturation, an S1 longer than 1,023 samples, S2s with
                                           negative area. S1 areas just above each power of two from 2^20 to
                                           2^31 after the ratio product, and S1 areas on and one off both
                                           area-ratio bounds of seven S2s, four of each so that every lane tests
                                           them.
wrap         0.1 s  6        R3            A timestamp write that makes three queued S2s stale, an S2 that pairs
                                           with S1s and takes the pile-up veto across the 2^24 wrap, an S1 at
                                           0x000100 and an S2 about 5,000 samples later behind a timestamp write.
baseline     0.1 s  2        R5, R14       10,000 samples at pedestal, then a pair with the S1 width pinned by the
                                           lane limits. A large S1 alone gives no record, and an S1 followed by an S2
                                           at short drift gives one record.
============ ====== ======== ============= ==========================================================================

The workload prints the figures that the locked goals read:

============================ ============================================= ========
figure                       meaning                                       RTL
============================ ============================================= ========
``sample_sets_per_strobe``   ``SAMPLES`` over the strobes driven           1.0
``sample_rate_msps``         ``SAMPLES`` over the time from first to last  100.05
                             strobe
``search_cycles``            ``SEARCH_CYCLES``                             256
``search_lanes``             ``ID[7:0]``                                   4
============================ ============================================= ========

The bench also reads ``SEARCH_CYCLES`` at the end of every run in which ``eb_ready`` stays
high and requires 1,024 / ``LANES`` or one less, which holds the R4 result in the ring and
workload runs.

Readings of the specification
-----------------------------

Where the documents leave a choice, the model takes the one below, and the cases avoid
the situations where another reading would give a different record.

* The ``high`` and ``low`` flags of a region are taken from its final accumulator, as
  the record table of the peak finders states, and not as sticky flags.
* At a toggle of timestamp bit 23 the fill count becomes the smaller of itself and the
  S1s written since the previous toggle. A timestamp write or a core reset restarts
  that count.
* An S2 queued before one bit-23 toggle and searched after it could be read as stale or
  not. No case has such an S2.
* ``ring_full`` of a stale record and the pile-up veto of a search that is running when
  the timestamp is written are not defined. No case depends on them.

Not covered
-----------

* The literal R3 case (an S2 2^24 + 5,000 samples after its S1) is not run. 2^24
  strobes took 84 s of wall time on the RTL, twice the budget of all runs together. The
  wrap run covers the ring clear of a timestamp write instead, and the ageing at bit-23
  toggles and stale by age (2^23 samples) are not reached by any run.
* An S2 that arrives in the cycle in which a full queue is read (R18) is not aimed at,
  because either outcome is allowed and the expected records would differ.
* An S1 written in the last cycle of a search (R4) is not aimed at from the ports. In
  the ring run S1s are written in every second cycle of ten searches with alternating
  phase, and ``SEARCH_CYCLES`` shows that no search grew.
* The two-lane configuration is not run, because the bench may not override ``LANES``.
  The timing bounds above allow for it.
* Scan shift and ``test_mode`` are not exercised: ``scan_en``, ``test_mode`` and
  ``scan_in`` are held low and ``scan_out`` is not checked.
* Partial register values from a reset between clock edges (R8) cannot show in
  zero-delay simulation. The sweep checks the outcome of the transfer only.
* ``SEARCH_CYCLES`` with held cycles is only checked to be non-zero.

Run 03: registered inter-unit paths and fast adders
===================================================

Changes from run 02 (commit ``21a08e6``, with the two-lane alternation of ``ddd22cf``):
every signal between units now leaves a flop and enters a flop or a gate or two; the
ring and each lane keep their own phase flop; bank select, row and write data are
registers at the bank pins; the lane's capture multiplexer has a stage of its own and
the ratio products are a carry-save tree checked by one subtract each; the register
bus is registered on arrival in ``u_input``; counter pulses are registered in
``u_regs``; the S2 operand goes to one register copy per channel. Synthesis skips the
generic quick ABC pass (``synth -run fine:check -noabc``), so adders keep their carry
trees through the delay-driven ABC mapping.

The flow ran from a scratch copy of the tree with six threads (``make place``)::

    logic_cells  34694    registers  6174    clock_gates  11
    timing after design repair
      slow  setup WNS    0.326 ns  TNS      0.000 ns  hold WNS   -0.577 ns
    timing after hold repair
      slow  setup WNS    0.326 ns  TNS      0.000 ns  hold WNS    0.096 ns
      fast  setup WNS    1.923 ns  TNS      0.000 ns  hold WNS    0.055 ns
    timing after detailed placement
      slow  setup WNS    0.210 ns  TNS      0.000 ns  hold WNS    0.080 ns
      fast  setup WNS    1.938 ns  TNS      0.000 ns  hold WNS    0.049 ns

========================= ========== ==========
figure                    run 02     run 03
========================= ========== ==========
slow WNS after repair     -0.800 ns  +0.326 ns
slow WNS, detailed place  n/a        +0.210 ns
logic cells at synthesis  30,199     34,694
placed cell area          n/a        745,383 um2
========================= ========== ==========

The placed design meets the placement bar (slow-corner WNS of -0.36 ns or better, with
scan flops, clock gates, 5% OCV and 3% setup uncertainty) with clocks still ideal.
The floorplan check passes every item but one: utilization is 55.2% against 54.0%
before routing, because the core is still sized for the plan's 690,000 um2 of cells
while 745,383 um2 are placed. The outline is resized when it is fixed at RTL freeze.

Density by region: west column 50.9%, east column 36.8%, C1 56.7%, C2 46.4%,
C3 40.1%. Every placement region keeps all its members inside.

.. image:: 03_placement.png

Macros are dark grey; cells are coloured by unit (blue the input and adder tree, green
the filter and peaks, orange the search and ring, red and purple the two lanes, teal
the reduction and output, grey the register bank and APB slave).

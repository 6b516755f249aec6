Run 06: clock trees and the first global routes
===============================================

``make signoff`` from a clean build on commit ``3165b07`` (RTL of ``ddd22cf``) with the
clock-tree and routing stages of ``0ffaeaa``. Clocks are propagated from the clock
tree on; parasitics are still estimated from placement.

After the tree, the SDC is read again so that the port budgets follow the tree, and
timing is repaired at both corners (``build/flow/logs/cts.log``)::

    timing after hold repair
      slow  setup WNS    0.046 ns  TNS      0.000 ns  hold WNS    0.109 ns
      fast  setup WNS    1.534 ns  TNS      0.000 ns  hold WNS    0.100 ns
    timing after the tree and repair
      slow  setup WNS    0.040 ns  TNS      0.000 ns  hold WNS    0.095 ns
      fast  setup WNS    1.540 ns  TNS      0.000 ns  hold WNS    0.080 ns
    Design area 1363361 um^2 53% utilization.

So 843,883 um2 of cells and 519,478 um2 of macros fill 53.0% of the 2,574,100 um2
core, which fixes the outline (``doc/spec.rst``). About 1,270 hold buffers went to the
SRAM ``DIN`` and ``ADDR`` pins, close to the review's estimate of two delay cells a bit.

Global routing first overflowed by about 10,800 on Metal4, all over the macro rows: the
SRAMs leave no vertical track on Metal2 to Metal4 and Metal5 runs horizontally, and the
buses from C1 to the lane channels (ring write data, bank ports, S2 operands) were
routed straight over the macros. Three changes brought it down: the ring, register bank
and operand registers moved to the east column; every SRAM tie cell placed beside its
pin; and a buffer in the nearer side column for each group of loads beyond a macro
(775 buffers). The last global route left 171 overflows, the most on Metal4::

    Metal2          190277         90815           47.73%             0 /  2 / 32
    Metal3          327346        146260           44.68%             2 /  0 / 16
    Metal4          469777        143825           30.62%             0 /  2 / 116
    Metal5          558446        100432           17.98%             3 /  0 /  7
    Total          1545846        481332           31.14%             5 /  4 / 171

Antenna repair then failed to legalize a diode inside a placement fence (DPL-0036);
the global route stage now removes the placement regions before routing. Detailed
routing had not started when this record was written.

Filefish-TRG integration
========================

Filefish-TRG is hardened as one flat block, ``ftrg_top``, on IHP SG13G2. It holds the whole
trigger function of the chip and six SRAM macros of the kit, runs its core at 140 MHz and
its APB slave at 40 MHz, and is placed as a hard macro at the top level. This note gives
what you need to place it, feed it and time it in the chip.

Outline and layers
------------------

================================ ==========================================
item                             value
================================ ==========================================
die                              1285.92 um wide, 2057.47 um tall
core                             1265.76 um wide, 2033.64 um tall, from (10.08, 11.34)
orientation                      west and east edges long, as drawn (R0)
signal routing                   Metal1 to Metal5
block supply straps              TopMetal1
TopMetal2                        free for the chip, nothing is drawn on it
================================ ==========================================

The SRAM macros block Metal1 to Metal4 over the middle of the block, so the chip must not
route through the block on those layers. Metal5 is used by the block's own signals and by
its SRAM straps, so treat the whole outline as blocked up to TopMetal1.

Pins
----

Every signal pin is on the die edge, on one of the layers below. The LEF abstract gives
the exact places.

=================================================== ====== ==============================
ports                                               edge   layer
=================================================== ====== ==============================
``smp_data[511:0]``, ``smp_strobe``                 west   Metal3, stream 0 at the south
``eb_record[127:0]``, ``eb_valid``, ``eb_ready``    east   Metal3, beside banks 1 and 2
``clk``, ``rst_n``, ``scan_en``, ``test_mode``,     north  Metal2 and Metal4, over the
``scan_in[7:0]``, ``scan_out[7:0]``                        west column
``pclk``, ``presetn`` and the APB3 ports            north  Metal2 and Metal4, over the
                                                           east column
``VDD``, ``VSS``                                    top    TopMetal1 straps
=================================================== ====== ==============================

Every data input drives one buffer inside the block and every output comes from one, so
the pin capacitance and drive in the timing models stay close to a single cell. Each clock
pin drives the root buffer of its tree.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Its grid is Metal1
rails under every row, TopMetal1 straps over the whole core and Metal5 straps over each
SRAM. The TopMetal1 straps are the block's supply pins:

====== ================= ============ ============== ===============
net    first strap at x  pitch        width          straps
====== ================= ============ ============== ===============
VSS    23.68 um          75.6 um      2.2 um         17
VDD    61.48 um          75.6 um      2.2 um         17
====== ================= ============ ============== ===============

You must feed the block from horizontal TopMetal2 straps of the chip's grid, with a
TopVia2 at every crossing with a TopMetal1 strap of the same net. The block's sign-off
configuration feeds its static IR drop analysis at exactly these crossings:

====== =========================================== ==========================
net    TopMetal2 strap centres (y, block origin)   feed points
====== =========================================== ==========================
VDD    100 um, then every 200 um up to 1900 um     170 (10 straps x 17)
VSS    200 um, then every 200 um up to 2000 um     170 (10 straps x 17)
====== =========================================== ==========================

Straps at this pitch are 100 um apart, so the kit's rule for wide TopMetal2 lines running
side by side (5 um of space above 5 um of width) does not bind them. A coarser chip grid
than this one raises the block's drop, since every TopMetal1 strap then carries current
further. The drop that the chip's own grid adds between its pads and these feed points
comes on top of the block's figure, so the two together must stay within the 3% limit of
the specification.

Clocks, resets and test mode
----------------------------

``clk`` and ``pclk`` each enter one clock tree of the block. The timing models carry the
insertion delay of each tree from the pin to the registers. Because every port budget of
the block counts from the mean clock arrival at its registers, you can balance the chip's
clock to the model's arrival and keep the budgets of the specification.

========== ============ ==============================================================
clock      period       budget at the block's ports
========== ============ ==============================================================
``clk``    7.14 ns      ``smp_*`` in 45%, ``eb_*`` in and out 65% of the period
``pclk``   25 ns        APB in and out 45% of the period
shift      40 ns        both clocks at 25 MHz, every port 45% of the period
========== ============ ==============================================================

``rst_n`` and ``presetn`` are asynchronous to their clocks. Each goes only into its own
synchronizer, so you can drive them from any domain. After any use of test mode, assert
both resets before functional use. ``scan_en`` and ``test_mode`` must be held low in
functional use. While ``test_mode`` is high the event-builder port carries scan data,
so the event builder must ignore ``eb_valid`` and ``eb_record`` until both resets have
been applied again.

The scan chains are stitched after placement. Chains 0 to 6 hold the ``clk`` flops and
chain 7 holds the ``pclk`` flops. Shift each chain at 25 MHz with ``scan_en`` and
``test_mode`` high.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/flow/views``:

=============================== ============================================================
file                            content
=============================== ============================================================
``ftrg_top.gds``                layout with the SRAMs' and the standard cells' layouts merged
``ftrg_top.lef``                abstract: pins, obstructions on every layer up to TopMetal1
``ftrg_top.v``                  routed netlist, fill cells left out
``ftrg_top_slow.lib``           timing model, 1.08 V and 125 C
``ftrg_top_fast.lib``           timing model, 1.32 V and -40 C (the SRAMs at -55 C)
``ftrg_top_slow.spef``          parasitics for the slow corner
``ftrg_top_fast.spef``          parasitics for the fast corner
``ftrg_top_func.sdc``           functional constraints on the built trees
``ftrg_top_shift.sdc``          scan shift constraints on the built trees
=============================== ============================================================

Each timing model is written in a session that loads its own corner alone, from
constraints without the port drivers, so that your own drivers are not counted twice.
The parasitics come from the kit's nominal extraction rules, with the capacitance scaled
by 1.12 for the slow corner and 0.88 for the fast one, the spread of the kit's other rule
sets.

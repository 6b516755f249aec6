Run 02: first placement of the full RTL
=======================================

The RTL of commit ``69ee580`` (two lanes) went through ``make place``: synthesis,
floorplan, power grid, scan swap, global placement, repair at the slow and fast
corners and detailed placement, with ideal clocks and placement parasitics.

Timing at the slow corner after ``repair_design`` was far from the target::

    timing after design repair
      slow  setup WNS   -4.699 ns  TNS  -1298.864 ns  hold WNS   -0.646 ns
    timing after setup repair
      slow  setup WNS   -0.800 ns  TNS    -18.692 ns  hold WNS   -0.646 ns
    timing after hold repair
      slow  setup WNS   -0.800 ns  TNS    -18.692 ns  hold WNS    0.115 ns

986 endpoints failed after ``repair_design``. Grouped by the units at each end, the
worst were:

================================ ========= =========
units                            worst ns  endpoints
================================ ========= =========
u_ring to u_search               -4.70     1
u_lane[0] and u_lane[1] inside   -4.57     206
u_regs to u_input                -3.31     570
u_ring to the lanes              -3.30     66
u_ring to the bank pins          -2.79     44
u_out to u_regs                  -2.58     11
u_s1_peak and u_s2_peak to regs  -1.48     16
u_s2_queue to u_reduce           -1.31     1
================================ ========= =========

Causes: a combinational handshake from the ring's arbitration through both lanes to
the search; the lane's capture multiplexer and ratio products in one stage; the
register bus decoded in ``u_input`` after crossing the die; counters incremented by
pulses from across the die; and ripple adders left by the generic quick ABC pass inside
Yosys's ``synth``, which collapsed the Brent-Kung carry trees (a 28-bit chain of
``nand2`` cells at 0.1 ns per bit in the lane path).

The fix is run 03. ``repair_timing`` reached -0.80 ns only by heavy buffering and
sizing, so the RTL was changed rather than the repair settings.

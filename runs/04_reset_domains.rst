Run 04: reset domains of the netlist
====================================

``flow/check_reset_domains.tcl`` (``make check-reset-domains``) answers the netlist
query that review finding R8 asks for. It reads the synthesized netlist with the
functional SDC, finds the reset synchronizer in the fan-in of every register's reset
pin, and checks that no register of one clock is cleared by the other domain's reset
and that every path from a reset-cleared register into the other domain ends on a
synchronizer's first stage.

On the netlist of commit ``1353631``::

    checking clk: 6092 registers, 5917 cleared by a reset
    checking pclk: 88 registers, 3 cleared by a reset
    crossing   u_apb.apb_reset_level$_DFF_PN1_ (pclk) -> u_regs.u_apb_level_sync.first_stage$_DFF_PN0_ (clk)
    crossing   u_apb.request_toggle$_DFFE_PN0P_ (pclk) -> u_regs.u_request_sync.first_stage$_DFF_PN0_ (clk)
    crossing   u_regs.acknowledge_toggle$_DFFE_PN0P_ (clk) -> u_apb.u_acknowledge_sync.first_stage$_DFF_PN0_ (pclk)
    reset domains: PASS, 3 crossings from reset-cleared registers, each into a synchronizer

The check was seen to fail on a bad input: a copy of the netlist in which the reset
pin of ``u_apb.request_toggle`` was moved from ``apb_rst_n`` to ``core_rst_n`` gave::

    FAIL u_apb.request_toggle$_DFFE_PN0P_ runs on pclk and is cleared by the clk reset
    FAIL u_apb.pending$_DFF_PN0_ (pclk) takes u_apb.request_toggle$_DFFE_PN0P_ (clk) without a synchronizer
    reset domains: 79 failed

and exit status 1. The held address, write data and read data have no reset, so they
appear in neither list. Their crossings are qualified by the toggles, which the
``crossings`` check of ``signoff`` judges.

Run 01: first synthesis and the choice of LANES
===============================================

The full RTL was synthesized with ``make synth`` (``flow/synth.tcl``, Yosys with the
delay-oriented ABC script) once for each allowed value of ``LANES``, at commit
``64b3e5f``. Logic cells are counted with buffers and ties aside, as the plan asks.

============ ============= ========= =========== ======
``LANES``    logic cells   registers clock gates macros
============ ============= ========= =========== ======
4            38,683        6,569     13          6
2            30,199        5,571     11          6
============ ============= ========= =========== ======

From ``build/flow/1_synth_count.txt`` (four lanes)::

    logic_cells  38683
    registers    6569
    clock_gates  13

and ``build/lead_l2/1_synth_count.txt`` (two lanes)::

    lanes        2
    logic_cells  30199
    registers    5571

Two lanes give the count nearest 31,000 (801 cells off, against 7,683 for four), so
``LANES`` is 2 in ``ftrg_top``. Each lane serves two banks in alternate cycles and a
full search takes 512 cycles. A lane came out at about 4,200 logic cells against the
plan's 2,700, mostly in the exact area-ratio products and the running best, which is
why four lanes land so far above the estimate. The planned total of 31,000 needs no
correction with two lanes.

The bench was run again at two lanes (``signoff run signoff/ftrg.toml --only bench``):
all twelve runs pass, with ``search_cycles`` 512 and ``search_lanes`` 2, so
``search_lanes * search_cycles`` is 1,024, exactly at the locked limit.

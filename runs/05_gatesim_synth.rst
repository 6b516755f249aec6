Run 05: gate-level bench on the synthesized netlist
===================================================

``signoff run signoff/ftrg.toml --only gatesim`` on commit ``ff94475``, with
``build/flow/1_synth.v`` from ``make synth``. Every bench run passes on the
synthesized netlist from three random starts and from all ones, which covers review
finding R13 (strobe-held registers with power-up values)::

    synth/test=workload              pass  passes from seed1, seed2, seed3, ones
    synth/test=apb,seed=2            pass  passes from seed1, seed2, seed3, ones
    ...
    synth/test=baseline,seed=12      pass  passes from seed1, seed2, seed3, ones
    final/build                      error files.odb: there is no file build/flow/final.odb

The check as a whole fails only because the routed database does not exist yet, so the
half of it that runs the final netlist was not run. The check took 107 s with six
cores.

``--only size`` on the same netlist passes with ``synth_cells`` 34,696, against the
locked ceiling of 1.5 times 62,000.

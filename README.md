# Filefish-TRG

Filefish-TRG is the S1/S2 pairing trigger core of a xenon TPC trigger ASIC. It sums 32
digitizer streams at up to 100 MS/s, finds S1 and S2 pulses in the summed waveform,
keeps the last 1,024 S1s in a ring of four SRAM banks and, for every S2, searches the
ring for S1s within the drift window. Each search ends in one 128-bit trigger record
for the event builder. The block is hardened flat on IHP SG13G2 at 140 MHz with six
kit SRAMs and is configured over APB3.

![Routed design (run 07): macros dark grey, cells coloured by unit](runs/07_routed.png)

The design is **not signed off**. The RTL, the testbench and the flow through detailed
placement are complete at full size and meet their targets. The first routed layout
has been through a full sign-off run (run 07): most checks pass, and antenna,
electrical, slack, routing and LVS fail. Each miss stands in `signoff/pending` with its
figure.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the
sources it ran on.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner, placed | 7.14 ns; WNS -0.36 ns or better before the tree | WNS +0.210 ns, TNS 0 (ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV, 3% uncertainty) | run 03, `ddd22cf` |
| hold, slow and fast corners, placed | met | +0.080 ns slow, +0.049 ns fast (ideal clocks) | run 03, `ddd22cf` |
| throughput | 1 sample set per strobe at 100 MS/s | 1.0 per strobe, 100.05 MS/s | bench `test=workload`, `7636a2e` |
| full-ring search | `search_lanes` >= 2, `search_cycles` <= 512, product <= 1,024 | 2 lanes, 512 cycles, 1,024 | bench `test=workload`, `7636a2e` |
| size at the first synthesis | about 31,000 logic cells | 30,199 with `LANES` = 2 (38,683 with 4), so `LANES` = 2 | run 01, `64b3e5f` |
| size after timing fixes | recorded | 34,694 logic cells synthesized, 745,383 um2 of cells placed | run 03, `ddd22cf` |
| utilization | 53% routed (52 to 54%) | 53.5% routed (856,781 um2 of cells and 519,478 um2 of macros over the core) | run 07, `4c76018` |
| outline | 1.6:1, west and east edges long, fixed at RTL freeze | die 1,285.92 x 2,057.47 um (2.6457 mm2), core 1,265.76 x 2,033.64 um (2.5741 mm2) | `5af0578` |
| gate-level bench | every run from random starts | 12 of 12 on the synthesized netlist from 3 random starts and all ones | run 05, `ff94475` |
| static IR drop | 3% per rail | 0.23% VDD, 0.18% VSS at 170 feed points each | run 07, `4c76018` |
| routed timing, slow corner | setup and hold met in both modes | setup -1.985 ns (14 endpoints), recovery -1.325 ns, hold -0.346 ns slow and -0.204 ns fast | run 07, `4c76018` |
| power | recorded | 88.1 mW on the workload, typical corner | run 07, `4c76018` |
| DRC | no marker | no marker, main and extra rules | run 07, `4c76018` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; antenna, electrical, slack, routing (28 Metal4 shorts) and LVS (one short) fail | run 07, `4c76018` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), review
  table with both review rounds (`doc/design_review.rst`), verification plan
  (`doc/verification.rst`).
- Bit-exact reference model and case generator (`model/`) and the generated cases
  (`tests/cases/`).
- Full-size RTL (`rtl/`), with `LANES` set from the first synthesis.
- Self-checking testbench (`tb/ftrg_tb.sv`): twelve runs in about 7 s, passing on the
  RTL and on the synthesized netlist. Coverage and both mutant bars pass; each
  survivor and why no port can see it is listed in `doc/verification.rst`.
- Own checks: the four-state reset simulation (`tb/run_reset_xcheck.sh`, Icarus), the
  reset-domain netlist check (`flow/check_reset_domains.tcl`) and the floorplan and
  scan target check (`flow/check_floorplan.tcl`). Each was seen to fail on a bad input.
- Constraints for the `func` and `shift` modes (`flow/ftrg_func.sdc`,
  `flow/ftrg_shift.sdc`) and the flow through detailed placement.
- RTL freeze at `ddd22cf`; the outline is fixed with it (see the table and
  `doc/spec.rst`).

Open:

- Sign-off of the routed layout (run 07): antenna repair on the routed database, a
  reset buffer tree for the recovery paths, hold on the scan data pins in functional
  mode, the queue's record and write-enable nets, the Metal4 shorts beside the macro
  straps, one LVS short, and zero global-route overflow before detailed routing (171
  now).
- `make signoff` from a clean checkout has not yet run to its end in one go: run 07
  resumed from the clock-tree database in a copy of the build folder.
- The scan shift simulation through every chain.
- Not run, because each needs 2^23 to 2^24 strobes (40 to 85 s of simulation against a
  budget of 40 s for all runs): the literal R3 case, ageing at a toggle of timestamp
  bit 23, and the age-based stale rule of review case S5.
- One further mutant draw (`--seed 3`) reaches 24 of 30 against the bar of 26; its
  survivors are in `doc/verification.rst`.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off command, which
judges every result and is required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and
the flow's platform files in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`; the flow through global placement with the floorplan check; `signoff run --early` on the placed database; the reset-domain check; the four-state reset check |
| `make place` | synthesis to detailed placement in `build/flow/`, then the floorplan check |
| `make gds`, `make views` | routing, fill and the GDS with the SRAMs merged; LEF, Liberty (slow and fast), netlist, SPEF and SDC |
| `make signoff` | rebuilds from a clean build folder, then runs `signoff` in full and the own checks |
| `make count` | logic cells of the first synthesis for both `LANES` values |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and can be deleted; one `make` rebuilds it from the
committed files. A stage reruns only when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench, reset check and generated cases |
| `model/` | reference model and case generator |
| `flow/` | Yosys and OpenROAD stage scripts, SDCs and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, verification plan |
| `runs/` | run table and records |

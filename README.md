# Filefish-TRG

Filefish-TRG is the S1/S2 pairing trigger core of a xenon TPC trigger ASIC. It sums 32
digitizer streams at up to 100 MS/s, finds S1 and S2 pulses in the summed waveform,
keeps the last 1,024 S1s in a ring of four SRAM banks and, for every S2, searches the
ring for S1s within the drift window. Each search ends in one 128-bit trigger record
for the event builder. The block is hardened flat on IHP SG13G2 at 140 MHz with six
kit SRAMs and is configured over APB3.

![Routed design (run 16): macros dark grey, cells coloured by unit](runs/16_routed.png)

The design is **signed off**: `signoff` gives SIGNOFF PASS on run 16, with all 29
checks passing, among them DRC (no marker; density was not checked, as the command
notes), LVS (SRAMs as black boxes), antenna, slack in both modes at every corner,
electrical limits, IR drop, power and the gate-level bench; every own check passes too.
`signoff/pending` keeps only bench cases that are not run and one extra mutant draw.
Run 16 is the flow of commit `f8eaeb4` (judged at `67dd24d`, which changes only the
pending list): its ECO, extraction, fix and view stages ran on the detailed routes of
a clean-checkout build (run 10; the stages before the ECO are unchanged since
`5ac08f3`). A single `make signoff` of this flow from an empty build folder has not run
yet.

Since run 09 the flow has gained: antenna diodes and jumpers on the global routes and
on the detailed routes, hold-buffer recovery judged at each corner, port budgets read
after the parasitics, buffers at far-reaching SRAM outputs, layer adjustments that leave
no global-route overflow, a full global route after the ECO's repair, and a fix stage
that repairs the last misses on the extracted routes and reroutes only what it changes
(`runs/11_eco_rework.rst`).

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
| utilization | 53% routed (52 to 54%) | 53.4% routed (854,310 um2 of cells and 519,478 um2 of macros over the 2,574,100 um2 core) | run 16, `f8eaeb4` |
| global routing | no overflow | 0 overflows at the global-route stage (run 10) and at the ECO's full global route (run 14) | runs 10 and 14, `5ac08f3` and `fcdfbd9` |
| outline | 1.6:1, west and east edges long, fixed at RTL freeze | die 1,285.92 x 2,057.47 um (2.6457 mm2), core 1,265.76 x 2,033.64 um (2.5741 mm2) | `5af0578` |
| gate-level bench | every run from random starts | 12 of 12 on the synthesized and on the final netlist (24 runs in `signoff`) | run 16, `f8eaeb4` |
| static IR drop | 3% per rail | 0.23% VDD, 0.48% VSS at 170 feed points each | run 16, `f8eaeb4` |
| routed timing | setup and hold met in both modes at every corner | setup +0.082 ns, recovery +0.481 ns (func, slow); hold +0.094 ns slow, +0.083 ns typical, +0.020 ns fast, both modes | run 16, `f8eaeb4` |
| power | recorded | 87.3 mW on the workload, typical corner | run 16, `f8eaeb4` |
| DRC, LVS | no marker, clean | no DRC marker (main and extra rules; density not checked); LVS clean, SRAMs as black boxes | run 16, `f8eaeb4` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass (`signoff run signoff/ftrg.toml -j 8 --record`, figures in `runs/signoff.csv`) | run 16, flow `f8eaeb4`, judged at `67dd24d` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`), review
  table with both review rounds (`doc/design_review.rst`), verification plan
  (`doc/verification.rst`).
- Bit-exact reference model and case generator (`model/`) and the generated cases
  (`tests/cases/`).
- Full-size RTL (`rtl/`), with `LANES` set from the first synthesis.
- Self-checking testbench (`tb/ftrg_tb.sv`): twelve runs in about 7 s, passing on the
  RTL and on the synthesized and final netlists. Coverage and both mutant bars pass;
  each survivor and why no port can see it is listed in `doc/verification.rst`.
- Own checks, each seen to fail on a bad input: the scan shift simulation through every
  chain (`tb/run_scan_shift.sh`), the four-state reset simulation
  (`tb/run_reset_xcheck.sh`, Icarus), the reset-domain netlist check
  (`flow/check_reset_domains.tcl`) and the floorplan and scan target check
  (`flow/check_floorplan.tcl`).
- Constraints for the `func` and `shift` modes (`flow/ftrg_func.sdc`,
  `flow/ftrg_shift.sdc`) and the flow from RTL to GDS and hand-off views, with a
  timing ECO on the extracted routes.
- `make signoff` from a clean checkout to GDS, views, `signoff` and the own checks
  (run 09, `5b03f30`). Runs 13 to 16 reran the ECO and later stages of the current
  flow on the detailed routes of run 10's clean-checkout build (stages before the ECO
  unchanged since `5ac08f3`); no single `make signoff` of the current flow from an empty
  build folder has run yet.
- Global routing without overflow (run 10 and the ECO's global routes of runs 13 to 16).
- Antenna: diodes and jumpers on the global routes, on the ECO's global routes and on
  the fix stage's detailed routes; 0 nets break the rule in run 16 (175 in run 09).
- Electrical limits: every pin within its slew, load and fanout limits in run 16, the
  SRAM pins too (SRAM outputs whose nets reach over 200 um are buffered in the ECO).
- Utilization: 53.4% in run 16 (854,310 um2 of cells and 519,478 um2 of macros over the
  2,574,100 um2 core), within 52 to 54%; the floorplan and scan target check passes on
  the final database.
- Timing in both modes at every corner (run 16): setup +0.082 ns, recovery +0.481 ns,
  hold +0.094 ns slow and +0.020 ns fast, after the per-corner hold-buffer recovery
  (1,414 buffers removed), port budgets counted from the mean clock arrival at each
  corner, and the fix stage.
- Own checks on run 16: floorplan and scan targets, the scan shift through all eight
  chains (140 s), the reset-domain check and the four-state reset simulation pass.
- RTL freeze at `ddd22cf`; the outline is fixed with it (see the table and
  `doc/spec.rst`).

Open:

- A single `make signoff` of the current flow from an empty build folder has not run
  yet: run 16 is the current flow's ECO, extraction, fix and view stages on run 10's
  detailed routes (stages before the ECO unchanged since `5ac08f3`). On this machine
  it takes about two hours to GDS (run 10's stages to the detailed route 58 min, run
  14's ECO 36 min, run 16's fix stage 24 min) and 43 min of `signoff`.
- `u_s2_queue.s2_record` lies far from the queue's SRAM: run 15 missed setup by
  0.0072 ns on `A_DOUT[4]` through four repeaters, which the fix stage's drive-16
  repeaters cover in run 16 (+0.082 ns). The plan puts every capture register at its
  SRAM pin; the placement does not hold these registers there.
- Not run, because each needs 2^23 to 2^24 strobes (40 to 85 s of simulation against a
  budget of 40 s for all runs): the literal R3 case, ageing at a toggle of timestamp
  bit 23, and the age-based stale rule of review case S5.
- One further mutant draw (`--seed 3`) reaches 24 of 30 against the bar of 26; its
  survivors are in `doc/verification.rst`.
- The flow does not repeat bit for bit from detailed placement on: two clean runs of the
  same stage inputs gave 211 and 230 global-route overflows (runs 08 and 09).
- The ECO repairs on estimates and then routes the whole design again, so its figures
  move at the final route (run 13: recovery by 0.30 ns on one reset tree). The fix
  stage repairs on the extracted routes, but only by upsizing buffers on failing paths:
  the resizer could not run on the routed database (`runs/11_eco_rework.rst`).
- The clock-tree stage reads the SDC again after the tree before any parasitics, so its
  hold repair counts the port budgets from a reference pin picked on unwired clock
  arrivals; the ECO, which reads them after the extracted routes, decides the final
  buffers.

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
| `make check-scan-shift` | shifts a pattern through every scan chain of the final netlist (`check-scan-shift-selftest` shows it failing on broken copies) |
| `make count` | logic cells of the first synthesis for both `LANES` values |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and can be deleted; one `make` rebuilds it from the
committed files. A stage reruns only when the content of its inputs changes. The stages
are synthesis, floorplan, power grid, scan insertion, global placement, repair,
detailed placement, scan restitching, clock trees, global routing, detailed routing,
a timing ECO on the extracted routes with a full reroute, an extraction in a session of
its own, a fix stage that repairs the last misses on those parasitics and reroutes only
what it changes (with antenna diodes on the detailed routes), and the final database.

The block is one flat level, so the sign-off timing of the block is its flat timing and
there is no separate flat-timing script. The SDCs set no slew limit on clock paths, so
no clock slew measurement is needed beyond the Liberty limits that `signoff` checks.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench, reset check and generated cases |
| `model/` | reference model and case generator |
| `flow/` | Yosys and OpenROAD stage scripts, SDCs and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, verification plan |
| `runs/` | run table and records |

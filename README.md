# Filefish-TRG

Filefish-TRG is the S1/S2 pairing trigger core of a xenon TPC trigger ASIC. It sums 32
digitizer streams at up to 100 MS/s, finds S1 and S2 pulses in the summed waveform,
keeps the last 1,024 S1s in a ring of four SRAM banks and, for every S2, searches the
ring for S1s within the drift window. Each search ends in one 128-bit trigger record
for the event builder. The block is hardened flat on IHP SG13G2 at 140 MHz with six
kit SRAMs and is configured over APB3.

![Routed design (run 20, release 1.0): macros dark grey, cells coloured by unit](runs/20_routed.png)

**Release 1.0** is commit `499f4f9`. Its layout is run 20: one uninterrupted `make signoff`
from a fresh clone of `fcbe3e7` into an empty build folder (3 h 37 min at 8 threads a
stage), which gives **SIGNOFF PASS** from `signoff run signoff/ftrg.toml` (30 checks:
timing in both modes at every corner, clock slew, DRC, LVS, antenna, IR drop, the
electrical limits, the gate-level bench, the die-area goal and the rest) with every own
check passing, and then **SIGNOFF PASS** from `signoff run signoff/ftrg.toml --release`
on that build. `499f4f9` adds only run 20's figures in `runs/signoff.csv` to `fcbe3e7`,
and the later commits change only `runs/`, `doc/` and this README, none of which a stage
reads. Record: `runs/20_release.rst`; release notes: `doc/release_notes.rst`.

## Targets and results

Every figure is from run 20 (the build of `fcbe3e7`, judged at `499f4f9`) unless its row
names another run; records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| core clock, routed | 7.14 ns, setup met in both modes at every corner | setup +0.230 ns (func, slow, `scan_out[0]`), +0.271 ns at a register (`u_bank[0]` read to `u_lane[0].u_unit.capture[50]`); +1.337 ns typical, +1.640 ns fast; recovery +0.409 ns | 20 |
| hold, routed | met in both modes at every corner | +0.163 ns slow, +0.126 ns typical, +0.030 ns fast (the same in shift) | 20 |
| throughput | 1 sample set per strobe at 100 MS/s | 1.0 sample set per strobe at 100.05 MS/s (bench `test=workload`, in `signoff`) | 20 |
| full-ring search | `search_lanes` >= 2, `search_cycles` <= 512, product <= 1,024 | 2 lanes, 512 cycles, 1,024 | 20 |
| size at the first synthesis | about 31,000 logic cells | 30,199 with `LANES` = 2 (38,683 with 4), so `LANES` = 2 | 01 |
| utilization | 53% routed (52 to 54%) | 53.6% (859,770 um2 of cells and 519,478 um2 of macros over the 2,574,100 um2 core) | 20 |
| outline | die area at most 2,645,742 um2, fixed at RTL freeze | die 1,285.92 x 2,057.47 um (2.6457 mm2), core 1,265.76 x 2,033.64 um; goal met | 20 |
| SRAM read capture | capture register at each SRAM pin | every capture register within 32.1 um of its pin edge and 7.3 um along it; no repeater on any read; read slack +0.271 to +0.992 ns | 20 |
| global routing | no overflow | 69 overflows, resolved by the detailed route (0 violations) | 20 |
| repeatability | equal builds | four builds from empty folders byte-equal at every stage to the detailed route, two of them to the ECO | 18, 20 |
| gate-level bench | every run from random starts | 12 of 12 on the synthesized and on the final netlist (24 runs in `signoff`) | 20 |
| long cases | R3 across the 2^24 wrap, ageing at bit 23, S5 stall | 3 of 3 pass on the RTL (35 s) | 20 |
| static IR drop | 3% per rail | 0.204% VDD, 0.216% VSS at 170 feed points each | 20 |
| power | recorded | 88.93 mW on the workload, typical corner (estimate: the SRAM models are typical-only) | 20 |
| DRC, LVS, antenna | no marker, clean | no DRC marker (862 rules; density not checked); LVS clean, SRAMs as black boxes; 0 antenna nets | 20 |
| clock slew | 150 ps | 95.0 ps at worst (`u_out.eb_record[127]`, typical corner) | 20 |
| hand-off views | read as the chip does | all 44 items of `make check-views` pass; port slacks through the views within 14.0 ps of sign-off (slow) and 5.8 ps (fast) | 20 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`make signoff`); SIGNOFF PASS with `--release` | 20 |

Worst port slack of each interface in run 20 (ns, `make report-port-margins`; the
`func` mode, since the 40 ns shift clock leaves over 15 ns of setup slack at every port):

| corner | interface | input setup | input hold | output setup | output hold |
|---|---|---|---|---|---|
| slow | sample stream | 1.253 | 0.503 | | |
| slow | event builder | 0.809 | 0.632 | 1.110 | 0.324 |
| slow | APB | 10.476 | 0.380 | 12.260 | 0.408 |
| slow | scan | 1.450 | 0.472 | 0.230 | 0.974 |
| typical | sample stream | 2.171 | 0.328 | | |
| typical | event builder | 1.337 | 0.380 | 1.602 | 0.157 |
| typical | APB | 11.475 | 0.222 | 12.551 | 0.237 |
| typical | scan | 2.306 | 0.278 | 1.552 | 0.588 |
| fast | sample stream | 2.673 | 0.205 | | |
| fast | event builder | 1.640 | 0.225 | 1.857 | 0.070 |
| fast | APB | 11.994 | 0.128 | 12.713 | 0.140 |
| fast | scan | 2.773 | 0.136 | 2.294 | 0.367 |

Hold at the ports is the same in both modes.

## What is closed and what is open

Closed:

- Release 1.0: one `make signoff` of `fcbe3e7` from an empty build folder on a fresh
  clone, SIGNOFF PASS in `func` and `shift` at every corner with the die-area goal met,
  every own check passing, and SIGNOFF PASS with `--release` (run 20).
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), review table (`doc/design_review.rst`),
  verification plan (`doc/verification.rst`), release notes (`doc/release_notes.rst`).
- Bit-exact reference model, case generator and generated cases; the RTL, frozen at
  `ddd22cf` with `LANES` = 2.
- Self-checking testbench (`tb/ftrg_tb.sv`): twelve runs, passing on the RTL and on the
  synthesized and final netlists; coverage and the default and `--seed 2` mutant bars.
- Long cases (`tb/long/`, `make long-cases`, in CI): the literal R3 case, ageing at a
  toggle of timestamp bit 23 and review case S5 pass on the RTL, and each fails on a
  broken copy of the RTL.
- Own checks, each seen to fail on a bad input: the floorplan and scan target check
  (with the SRAM capture rule), the scan shift through every chain, the four-state reset
  simulation, the reset-domain check, the long cases and the view checks.
- SRAM read capture: the floorplan holds every capture register across from its read
  pin, and the floorplan check fails one that lies more than 38.9 um away (runs 16 and
  17 fail it, runs 18 to 20 pass).
- Repeatability: every stage runs at 8 threads (`flow/settings.tcl`); four builds from
  empty folders gave byte-equal databases at every stage to the detailed route, and two
  of them to the ECO (runs 18 and 20).
- The fix stage times its own result at each corner and mode on routes extracted after
  its reroute, repairs hold with delay cells and gives a register clock pin on a long
  trunk net a leaf buffer; a second pass follows the first.
- Hand-off views: GDS (no TopMetal2), LEF, slow and fast Liberty with on-chip variation
  and an early view for output hold, SPEF, netlist and SDC of both modes, checked by
  `make check-views` against the sign-off run.

Open:

- The `--seed 3` mutant draw, an extra draw beside the default one that `signoff` judges
  (the `--seed 2` draw passes),
  reaches 25 of 30 against the bar of 26 (`signoff/pending`); its five survivors and why
  no port shows them are in `doc/verification.rst`.
- The ECO and fix stages were compared between two builds only up to the ECO: the fix
  stages of runs 18 and 20 ran different scripts.
- Global route leaves 69 overflows in the west column near the sample pins and in the
  east column beside the event-builder pins; the detailed route detours nets there and
  the ECO repairs the timing they cost.
- `u_bank[0]`'s SRAM clock arrives after the ring's registers, so its data and address
  pins need delay cells for hold at the fast corner (part of the 209 hold cells of the
  first fix pass).
- The clock-tree stage reads the SDC again after the tree before any parasitics, so its
  hold repair counts the port budgets from a reference pin picked on unwired clock
  arrivals; the ECO decides the final buffers.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off command, which
judges every result and is required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and
the flow's platform files in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`; the flow through global placement with the floorplan check; `signoff run --early` on the placed database; the reset-domain check; the four-state reset check; the long cases |
| `make place` | synthesis to detailed placement in `build/flow/`, then the floorplan check |
| `make gds`, `make views` | routing, fill and the GDS with the SRAMs merged; LEF, Liberty (slow and fast), netlist, SPEF and SDC |
| `make signoff` | rebuilds from a clean build folder, then runs `signoff` in full and the own checks (floorplan and scan targets, scan shift, reset domains, four-state reset, long cases, views); about 3.5 hours here |
| `signoff run signoff/ftrg.toml --release` | the release bars on the last build (run it after `make signoff`, with its own `--out` if the build's report is still needed) |
| `make long-cases` | the three cases of 2^23 to 2^24 strobes on the RTL with Verilator (`tb/long/`) |
| `make check-views` | reads the hand-off views as the chip does and compares their port timing with the last sign-off run (`check-views-selftest` shows each item failing on a broken copy) |
| `make report-sram-reads`, `make report-port-margins` | read-path slack and distance of each SRAM; worst port slack of each interface, mode and corner from the last sign-off run |
| `make compare-builds OTHER_FLOW_DIR=DIR` | compares two build folders stage by stage (database checksums and figures) |
| `make check-scan-shift` | shifts a pattern through every scan chain of the final netlist (`check-scan-shift-selftest` shows it failing on broken copies) |
| `make count` | logic cells of the first synthesis for both `LANES` values |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and can be deleted; one `make` rebuilds it from the
committed files. A stage reruns only when the content of its inputs changes. The stages
are synthesis, floorplan, power grid, scan insertion, global placement, repair,
detailed placement, scan restitching, clock trees, global routing, detailed routing,
a timing ECO on the extracted routes with a full reroute, an extraction in a session of
its own, two passes of a fix stage that repairs the last setup and hold misses on those
parasitics and reroutes only what it changes (with antenna diodes on the detailed
routes), the timing of the fixed routes at each corner and mode, and the final database.
Every OpenROAD stage runs at 8 threads (`flow/settings.tcl`), and builds from empty
folders give byte-equal databases through the detailed route and the ECO (runs 18 and
20).

The block is one flat level, so the sign-off timing of the block is its flat timing and
there is no separate flat-timing script. The SDCs set no slew limit on clock paths, so
no clock slew measurement is needed beyond the Liberty limits that `signoff` checks.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench, reset and scan checks, long-case bench (`tb/long/`) and generated cases |
| `model/` | reference model and case generator |
| `flow/` | Yosys and OpenROAD stage scripts, SDCs and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table, verification plan, release notes |
| `runs/` | run table and records |

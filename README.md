# Filefish-TRG

Filefish-TRG is the S1/S2 pairing trigger core of a xenon TPC trigger ASIC. It sums 32
digitizer streams at up to 100 MS/s, finds S1 and S2 pulses in the summed waveform,
keeps the last 1,024 S1s in a ring of four SRAM banks and, for every S2, searches the
ring for S1s within the drift window. Each search ends in one 128-bit trigger record
for the event builder. The block is hardened flat on IHP SG13G2 at 140 MHz with six
kit SRAMs and is configured over APB3.

![Routed design (run 19): macros dark grey, cells coloured by unit](runs/19_routed.png)

The layout of run 19 gives **SIGNOFF PASS**: `signoff run signoff/ftrg.toml` passes all
30 checks, among them timing in both modes at every corner, clock slew, DRC, LVS,
antenna, IR drop, the electrical limits, the gate-level bench and the die-area goal, and
every own check passes, the view checks among them. Run 19 is not one uninterrupted
`make signoff`: its stages to the detailed route come from a clean clone, and its ECO and
fix stages were rerun in that build folder as the scripts were fixed
(`runs/18_clean_signoff.rst`, `runs/19_clock_slew.rst`). No single `make signoff` of the
current flow has run from an empty build folder to its end, so release 1.0 is not cut.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the
sources it ran on. Runs 18 and 19 are build A of `runs/18_clean_signoff.rst`: stages to
the detailed route from a clean clone of `6a6a37a`, the ECO at `64c2d01`, the first fix
pass at `8bf4f1c`, and the refix and final stages at `4eaba73` (run 18) and `c12f447`
(run 19). The two differ only by three clock leaf buffers.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, routed | 7.14 ns, setup met in both modes at every corner | setup +0.230 ns (func, slow, `scan_out[0]`), +0.271 ns at a register (`u_bank[0]` read to `u_lane[0].u_unit.capture[50]`); recovery +0.409 ns | run 18, `4eaba73` |
| hold, routed | met in both modes at every corner | +0.163 ns slow, +0.126 ns typical, +0.031 ns fast | run 18, `4eaba73` |
| throughput | 1 sample set per strobe at 100 MS/s | 1.0 per strobe, 100.05 MS/s (bench `test=workload` in sign-off) | run 18, `4eaba73` |
| full-ring search | `search_lanes` >= 2, `search_cycles` <= 512, product <= 1,024 | 2 lanes, 512 cycles, 1,024 | run 18, `4eaba73` |
| size at the first synthesis | about 31,000 logic cells | 30,199 with `LANES` = 2 (38,683 with 4), so `LANES` = 2 | run 01, `64b3e5f` |
| utilization | 53% routed (52 to 54%) | 53.6% (859,706 um2 of cells and 519,478 um2 of macros over the 2,574,100 um2 core) | run 18, `4eaba73` |
| outline | die area at most 2,645,742 um2, fixed at RTL freeze | die 1,285.92 x 2,057.47 um (2.6457 mm2), core 1,265.76 x 2,033.64 um; goal met | run 18, `4eaba73` |
| SRAM read capture | capture register at each SRAM pin | every capture register within 32.1 um of its pin edge and 7.3 um along it; no repeater on any read; read slack +0.271 to +0.992 ns (run 16: up to 1,813 um and 33 repeaters a macro) | run 18, `4eaba73` |
| global routing | no overflow | 69 overflows, resolved by the detailed route (0 violations) | run 18, `6a6a37a` |
| repeatability | equal builds | three builds from empty folders byte-equal at every stage to the detailed route | run 18, `6a6a37a` and `0460519` |
| gate-level bench | every run from random starts | 12 of 12 on the synthesized and on the final netlist (24 runs in `signoff`) | run 18, `4eaba73` |
| long cases | R3 across the 2^24 wrap, ageing at bit 23, S5 stall | 3 of 3 pass on the RTL (27 s) | run 18, `4eaba73` |
| static IR drop | 3% per rail | 0.20% VDD, 0.22% VSS at 170 feed points each | run 18, `4eaba73` |
| power | recorded | 88.9 mW on the workload, typical corner (estimate: the SRAM models are typical-only) | run 18, `4eaba73` |
| DRC, LVS, antenna | no marker, clean | no DRC marker (862 rules; density not checked); LVS clean, SRAMs as black boxes; 0 antenna nets | run 18, `4eaba73` |
| clock slew | 150 ps | met at every register clock pin (run 18: 152.73 ps at one pin, typical corner) | run 19, `c12f447` |
| hand-off views | read as the chip does | every item of `make check-views` passes; port slacks through the views within 20 ps of sign-off at both corners | run 18, `4eaba73` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass (`signoff run signoff/ftrg.toml -j 8`; `runs/signoff.csv` from run 18's `--record` run, within its 2% band) | run 19, `c12f447` |

Worst port slack of each interface in run 18 (ns, `make report-port-margins`; the
`func` mode, since the 40 ns shift clock leaves over 15 ns of setup slack at every port):

| corner | interface | input setup | input hold | output setup | output hold |
|---|---|---|---|---|---|
| slow | sample stream | 1.253 | 0.503 | | |
| slow | event builder | 0.756 | 0.688 | 1.133 | 0.324 |
| slow | APB | 10.476 | 0.380 | 12.260 | 0.408 |
| slow | scan | 1.450 | 0.472 | 0.230 | 0.974 |
| typical | sample stream | 2.171 | 0.327 | | |
| typical | event builder | 1.294 | 0.424 | 1.614 | 0.157 |
| typical | APB | 11.475 | 0.222 | 12.551 | 0.237 |
| typical | scan | 2.306 | 0.278 | 1.552 | 0.588 |
| fast | sample stream | 2.673 | 0.205 | | |
| fast | event builder | 1.602 | 0.261 | 1.863 | 0.070 |
| fast | APB | 11.994 | 0.128 | 12.713 | 0.140 |
| fast | scan | 2.773 | 0.136 | 2.294 | 0.367 |

Hold at the ports is the same in both modes.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), review table (`doc/design_review.rst`),
  verification plan (`doc/verification.rst`).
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
  17 fail it, run 18 passes).
- Repeatability: `optimize_mirroring`, which walked nets in address order, is gone, and
  three builds of the flow from empty folders gave byte-equal databases and equal
  figures at every stage to the detailed route (run 18).
- The fix stage times its own result at each corner and mode on routes extracted after
  its reroute, and repairs hold too; a second pass follows the first.
- Hand-off views: GDS (no TopMetal2), LEF, slow and fast Liberty with on-chip variation
  and an early view for output hold, SPEF, netlist and SDC of both modes, checked by
  `make check-views` against the sign-off run.
- Timing, DRC, LVS, antenna, IR drop and electrical limits on run 18, as in the table,
  and SIGNOFF PASS on run 19, whose fix stage gives a register clock pin on a long trunk
  net a leaf buffer of its own (run 18 missed the clock slew limit by 2.7 ps there).

Open:

- No single `make signoff` of the current flow has run from an empty build folder to its
  end; such a run takes about three and a half hours here. Run 18's ECO and fix stages
  ran in a build folder whose earlier stages came from a clean clone.
- Release 1.0 is not cut: it needs that run and `signoff run --release`.
- The `--seed 3` mutant draw reaches 25 of 30 against the bar of 26; its five survivors
  and why no port shows them are in `doc/verification.rst`.
- The global route of run 18 leaves 69 overflows in the west column near the sample pins
  and in the east column beside the event-builder pins; the detailed route detours nets
  there (a -2.688 ns setup miss before the ECO).
- `u_bank[0]`'s SRAM clock arrives after the ring's registers, so its data and address
  pins need delay cells for hold at the fast corner (209 in run 18).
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
| `make signoff` | rebuilds from a clean build folder, then runs `signoff` in full and the own checks (floorplan and scan targets, scan shift, reset domains, four-state reset, long cases, views) |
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
Every OpenROAD stage runs at 8 threads (`flow/settings.tcl`), and two builds of one
commit give byte-equal databases through the detailed route (run 18).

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

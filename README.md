# Filefish-TRG

Filefish-TRG is the S1/S2 pairing trigger core of a xenon TPC trigger ASIC. It sums 32
digitizer streams at up to 100 MS/s, finds S1 and S2 pulses in the summed waveform,
keeps the last 1,024 S1s in a ring of four SRAM banks and, for every S2, searches the
ring for S1s within the drift window. Each search ends in one 128-bit trigger record
for the event builder. The block is hardened flat on IHP SG13G2 at 140 MHz with six
kit SRAMs and is configured over APB3.

![Routed design (run 25, release 1.2): macros dark grey, cells coloured by unit](runs/25_routed.png)

**Release 1.2** (tag `v1.2`) mends three defects of the release 1.1 RTL
in the same outline at 140 MHz. After a core reset only captured samples reach the peak
finders; a `TIMESTAMP` write takes the sample of its own cycle into the new numbering,
so no region is lost at a write made among strobes; and an S1 counts on the side of a
bit-23 toggle that its first sample is on, so no S1 across a toggle stays valid to the
toggle after next. Its layout is run 25: one uninterrupted `make signoff
SIGNOFF_RUN_ARGS=--record` from a fresh clone of `15b7977` into an empty build folder,
which gives **SIGNOFF PASS** from `signoff run signoff/ftrg.toml` (29 checks, the power
and die-area goals among them, with the figures written to `runs/signoff.csv`) with every
own check passing, and then **SIGNOFF PASS** from `signoff run signoff/ftrg.toml
--release` on that build, from a fresh clone of `ebfa55b`, whose `record` check holds the
build to those figures. A second build of the same stage inputs is equal to it at every
stage through `final.odb`, the GDS and the hand-off views. To build it again, check out
`v1.2` (or `ebfa55b`; the commits after it change only documents, run records and the
long cases) in a fresh clone and run `make signoff`; `runs/signoff.csv` holds the figures that it must
give. Records: `runs/24_rtl_freeze.rst`, `runs/25_release.rst`; release notes:
`doc/release_notes.rst`.

**Release 1.1** is commit `a652b14` (tag `v1.1`). Its layout is run 23: one uninterrupted
`make signoff` from a fresh clone of `d1c04a2`, SIGNOFF PASS (30 checks) with every own
check passing, and SIGNOFF PASS with `--release`; 73.51 mW on the workload. To build it
again, check out `a652b14` in a fresh clone and run `make signoff`. Record:
`runs/23_release.rst`.

**Release 1.0** is commit `499f4f9` (tag `v1.0`). Its layout is run 20: one uninterrupted
`make signoff` from a fresh clone of `fcbe3e7` into an empty build folder, which gives
**SIGNOFF PASS** (30 checks) with every own check passing, and then **SIGNOFF PASS** with
`--release`. To build it again, check out `499f4f9` in a fresh clone and run `make
signoff`; its `runs/signoff.csv` holds run 20's figures. Record: `runs/20_release.rst`.

## Targets and results

Every figure is from run 25, the release 1.2 build of `15b7977`, unless its row names
another run; records are in `runs/`. The commits after `15b7977` change only `runs/`,
`doc/`, the README and the long cases (`tb/long/`), which no stage and no `signoff` check
reads.

| target | required | measured | run |
|---|---|---|---|
| core clock, routed | 7.14 ns, setup met in both modes at every corner | setup +0.325 ns (func, slow, `u_regs.read_address[10]` to `u_regs.register_read_data[4]`); +1.421 ns typical, +1.734 ns fast; recovery +0.906 ns | 25 |
| hold, routed | met in both modes at every corner | +0.147 ns slow, +0.101 ns typical, +0.036 ns fast (the same in shift) | 25 |
| throughput | 1 sample set per strobe at 100 MS/s | 1.0 sample set per strobe at 100.05 MS/s (bench `test=workload`, in `signoff`) | 25 |
| full-ring search | `search_lanes` >= 2, `search_cycles` <= 512, product <= 1,024 | 2 lanes, 512 cycles, 1,024 | 25 |
| size at the first synthesis | about 31,000 logic cells | 30,199 with `LANES` = 2 (38,683 with 4) at the first freeze, so `LANES` = 2; 34,956 now | 01, 25 |
| utilization | 53% routed (52 to 54%) | 52.2% (824,661 um2 of cells and 519,478 um2 of macros over the 2,574,100 um2 core) | 25 |
| outline | die area at most 2,645,742 um2, fixed at RTL freeze | die 1,285.92 x 2,057.47 um (2.6457 mm2), core 1,265.76 x 2,033.64 um; goal met | 25 |
| SRAM read capture | capture register at each SRAM pin | every capture register within 32.06 um of its pin edge and 6.35 um along it (`check-floorplan-routed`) | 25 |
| SRAM clocks | ahead of the registers by plan | 0.54 to 0.97 ns before the mean register clock at the slow corner (`make report-sram-pins`) | 25 |
| global routing | no overflow | no overflow, in the global route and in the ECO's | 25 |
| repeatability | equal builds | two builds of the release stage inputs equal at all 19 stages from synthesis through `final.odb`, the GDS and the 11 hand-off views (a SPEF's `*DATE` line and the GDS header dates, times of writing, set aside; `runs/25_compare.txt`) | 25 |
| gate-level bench | every run from random starts | 12 of 12 on the synthesized and on the final netlist (24 runs in `signoff`) | 25 |
| mutants | 26 of 30 and 14 of 20 | default draw 29 of 30 and 19 of 20 (in `signoff`); `--seed 2` 30 of 30 and 18 of 20; `--seed 3` 26 of 30 and 18 of 20 (by hand, on the bench of `58dbe3b`) | 25 |
| long cases | R3 across the 2^24 wrap, ageing at bit 23, S5 stall, an S1 across a toggle, S1s that end on the toggling sample or one before it | 8 of 8 pass on the RTL (`make long-cases`); run 25's `make signoff` ran the first four, and the four cases at the toggling sample were added after it, on the same RTL | 25 |
| static IR drop | 3% per rail | 0.180% VDD, 0.197% VSS at 170 feed points each | 25 |
| power | at most 80.0 mW (goal of `signoff/ftrg.toml`) | 73.54 mW on the workload, typical corner (release 1.1: 73.51 mW, release 1.0: 88.93 mW) | 25 |
| DRC, LVS, antenna | no marker, clean | no DRC marker (862 rules; density not checked); LVS clean, SRAMs as black boxes; 0 antenna nets | 25 |
| clock slew | 150 ps | 96.9 ps at worst (`u_search.operand[1].window_min[17]`, typical corner) | 25 |
| hand-off views | read as the chip does | all 44 items of `make check-views` pass; port slacks through the views within -0.78 ps and 0 ps of sign-off, never optimistic | 25 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` with `--record`; SIGNOFF PASS with `--release` (`release` true, nothing in `not_run`) | 25 |

Release 1.1 against release 1.2:

| figure | release 1.1 (run 23) | release 1.2 (run 25) |
|---|---|---|
| power on the workload, typical corner | 73.51 mW | 73.54 mW |
| clock network (tree buffers and gates) | 23.15 mW | 23.34 mW |
| cell area | 822,235 um2 (52.1%) | 824,661 um2 (52.2%) |
| wire length | 3,381,875 um | 3,331,994 um |
| setup, func, slow | +0.180 ns | +0.325 ns |
| hold, fast | +0.033 ns | +0.036 ns |
| clock slew, typical | 115.3 ps | 96.9 ps |
| global route overflow | 0 | 0 |

Worst port slack of each interface in run 25 (ns, `make report-port-margins`; the
`func` mode, since the 40 ns shift clock leaves over 14 ns of setup slack at every port):

| corner | interface | input setup | input hold | output setup | output hold |
|---|---|---|---|---|---|
| slow | sample stream | 1.759 | 0.279 |  |  |
| slow | event builder | 0.873 | 0.489 | 1.120 | 0.497 |
| slow | APB | 10.572 | 0.383 | 12.274 | 0.412 |
| slow | scan | 1.637 | 0.411 | 0.935 | 0.529 |
| typical | sample stream | 2.502 | 0.167 |  |  |
| typical | event builder | 1.421 | 0.276 | 1.554 | 0.304 |
| typical | APB | 11.486 | 0.223 | 12.559 | 0.238 |
| typical | scan | 2.383 | 0.231 | 2.090 | 0.290 |
| fast | sample stream | 2.918 | 0.067 |  |  |
| fast | event builder | 1.734 | 0.136 | 1.782 | 0.209 |
| fast | APB | 11.996 | 0.128 | 12.718 | 0.139 |
| fast | scan | 2.800 | 0.094 | 2.715 | 0.148 |

Hold at the ports is the same in both modes.

## What is closed and what is open

Closed:

- Release 1.2: one `make signoff` of `15b7977` from an empty build folder on a fresh
  clone, SIGNOFF PASS in `func` and `shift` at every corner with the die-area and power
  goals met (73.54 mW against at most 80.0 mW) and every own check passing, figures
  recorded; SIGNOFF PASS with `--release` against them (run 25). Two builds of its stage
  inputs equal through the hand-off views.
- The three defects of the release 1.1 RTL (cleared pipeline stages taken as samples
  after a core reset, the sample at a timestamp write, an S1 across a bit-23 toggle), each
  held by a new bench step or long case that fails on the release 1.1 RTL with `LANES` =
  2 and 4 (`runs/24_rtl_freeze.rst`), and the rules in the specification, the reference
  model and the RTL.
- A fix-stage rule for long clock leaf nets, after run 24 missed the clock slew limit
  there (171.4 ps); run 25's worst clock slew is 96.9 ps.
- Releases 1.0 (run 20) and 1.1 (run 23), each one `make signoff` from an empty folder
  with SIGNOFF PASS, also with `--release`.
- Power breakdown by group, unit, clock gate, clock branch and SRAM pin group
  (`make report-power`, run 21), and a clock-tree stage estimate (`make estimate-power`).
- SRAM clock skew planned in the flow (`macro_clock_advance`, `doc/spec.rst`), with
  each SRAM's lead and pin slack at every corner from `make report-sram-pins`.
- Hand-off views: the early and late views give the outputs at the sign-off arrival;
  `make check-views` allows 0 ps on the optimistic side and 20 ps on the pessimistic
  side, and its self-test includes an early view 15 ps late.
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), review table (`doc/design_review.rst`),
  verification plan (`doc/verification.rst`), release notes (`doc/release_notes.rst`).
- Bit-exact reference model, case generator and generated cases; the RTL, frozen again
  at `f628575` with `LANES` = 2 (`signoff lock` passes; `tb/ftrg_tb.sv` and `tb/long/` are
  no longer locked).
- Self-checking testbench (`tb/ftrg_tb.sv`): twelve runs, passing on the RTL and on the
  synthesized and final netlists; coverage and the default, `--seed 2` and `--seed 3`
  mutant bars.
- Long cases (`tb/long/`, `make long-cases`, in CI): the literal R3 case, ageing at a
  toggle of timestamp bit 23, review case S5, an S1 across a toggle and S1s that end on
  the toggling sample or one sample before it pass on the RTL,
  and each fails on a broken copy of the RTL or on the release 1.1 RTL.
- Own checks, each seen to fail on a bad input: the floorplan and scan target check
  (with the SRAM capture rule), the scan shift through every chain, the four-state reset
  simulation, the reset-domain check, the long cases, the view checks, the power
  breakdown and the build comparison.

Open:

- The lane, search and reduction clock gates open on the `ready_q` stall enables, so they
  stay open on the workload although a search runs in about 23% of the cycles. A
  search-active enable could save up to about 14 mW (run 21); it needs RTL changes.
- Utilization is 52.2%, near the bottom of the 52 to 54% band.
- The fix stage gives `u_bank[0]`'s SRAM clock pin a leaf buffer, so that bank leads the
  registers by 0.54 ns at the slow corner rather than the planned 0.75 ns
  (`make report-sram-pins` on run 25).
- The S2 queue still ages an S2 by the cycle in which it is queued, not by its first
  sample; an S2 region across a toggle is judged by the stale rules on its timestamp.
- Not covered by any case: an S1 region of over 2^23 samples (which empties the ring
  when written) and a longer region starting on the sample of a timestamp write
  (`doc/verification.rst`, Not covered). Which long case makes an S1 wait in the ring's
  one-word buffer while a toggle passes is not visible at the ports.
- The GDS and the SPEFs carry their time of writing (GDS header dates, `*DATE`), so a
  plain checksum differs between two builds of one commit; `flow/compare_builds.py`
  sets those bytes aside.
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
| `make signoff` | rebuilds from a clean build folder, then runs `signoff` in full and the own checks (floorplan and scan targets, scan shift, reset domains, four-state reset, long cases, views); 1 h 14 min in run 25; `SIGNOFF_RUN_ARGS=--record` renews `runs/signoff.csv` after a change that moves the main figures |
| `signoff run signoff/ftrg.toml --release` | the release bars on the last build (run it after `make signoff`, with its own `--out` if the build's report is still needed) |
| `make long-cases` | the eight cases of 2^23 to 2^24 strobes on the RTL with Verilator (`tb/long/`) |
| `make check-views` | reads the hand-off views as the chip does and compares their port timing with the last sign-off run (`check-views-selftest` shows each item failing on a broken copy) |
| `make report-sram-reads`, `make report-port-margins` | read-path slack and distance of each SRAM; worst port slack of each interface, mode and corner from the last sign-off run |
| `make report-sram-pins` | each SRAM's clock arrival against the mean register clock and the worst slack of its input pins, at the slow, typical and fast corners |
| `make report-power`, `make estimate-power` | power by group, unit, clock gate, clock branch and SRAM pin group from the last sign-off run (`report-power-selftest` shows it failing on bad inputs); workload power of a stage database with an earlier run's activity |
| `make compare-builds OTHER_FLOW_DIR=DIR` | compares two build folders stage by stage (database, GDS and view checksums and log figures); `COMPARE_ARGS="--through views --figures A.json B.json"` also fails on a stage missing from both and compares the sign-off figures; `make compare-builds-selftest` shows it failing on 11 broken cases |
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
commit's stage inputs give byte-equal databases, GDS and views at every stage (runs 23
and 25; the GDS and SPEF dates of writing aside).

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

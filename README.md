# Filefish-TRG

Filefish-TRG is the S1/S2 pairing trigger core of a xenon TPC trigger ASIC. It sums 32
digitizer streams at up to 100 MS/s, finds S1 and S2 pulses in the summed waveform,
keeps the last 1,024 S1s in a ring of four SRAM banks and, for every S2, searches the
ring for S1s within the drift window. Each search ends in one 128-bit trigger record
for the event builder. The block is hardened flat on IHP SG13G2 at 140 MHz with six
kit SRAMs and is configured over APB3.

![Routed design (run 23, release 1.1): macros dark grey, cells coloured by unit](runs/23_routed.png)

**Release 1.1** (tag `v1.1`) recovers power and area at 140 MHz in the same outline,
with the RTL, the constraints and the testbench of release 1.0. Its layout is run 23: one
uninterrupted `make signoff` from a fresh clone of `d1c04a2` into an empty build folder,
which gives **SIGNOFF PASS** from `signoff run signoff/ftrg.toml` (30 checks, the 80.0 mW
power goal among them) with every own check passing, and then **SIGNOFF PASS** from
`signoff run signoff/ftrg.toml --release` on that build. Clock-tree leaf buffers of
`sg13g2_buf_4` in place of `sg13g2_buf_16`, and SRAM clocks brought 0.46 to 0.98 ns ahead
of the registers, give **73.51 mW** on the workload against 88.93 mW. A second build of
the same commit and run 22's build are equal to it at every stage through `final.odb`, the
GDS and the hand-off views. To build it again, check out `v1.1` (or `d1c04a2`) in a fresh
clone and run `make signoff`; `runs/signoff.csv` holds the figures that it must give.
Records: `runs/21_power_breakdown.rst`, `runs/22_candidate.rst`, `runs/23_release.rst`;
release notes: `doc/release_notes.rst`.

**Release 1.0** is commit `499f4f9` (tag `v1.0`). Its layout is run 20: one uninterrupted
`make signoff` from a fresh clone of `fcbe3e7` into an empty build folder, which gives
**SIGNOFF PASS** (30 checks) with every own check passing, and then **SIGNOFF PASS** with
`--release`. To build it again, check out `499f4f9` in a fresh clone and run `make
signoff`; its `runs/signoff.csv` holds run 20's figures. Record: `runs/20_release.rst`.

## Targets and results

Every figure is from run 23, the release 1.1 build of `d1c04a2`, unless its row names
another run; records are in `runs/`. Run 23's `final.odb` and sign-off figures are equal
to those of run 22, the candidate (same stage inputs, built at `c02d9df`), so rows marked
22 come from reports run on run 22's build, which is the same database. The README's
figures are those of commit `d1c04a2`'s build; later commits change no stage input.

| target | required | measured | run |
|---|---|---|---|
| core clock, routed | 7.14 ns, setup met in both modes at every corner | setup +0.180 ns (func, slow, `scan_out[0]`), +0.256 ns at a register (`u_regs.read_address[10]` to `u_regs.register_read_data[4]`); +1.374 ns typical, +1.684 ns fast; recovery +1.070 ns | 23 |
| hold, routed | met in both modes at every corner | +0.163 ns slow, +0.124 ns typical, +0.033 ns fast (the same in shift) | 23 |
| throughput | 1 sample set per strobe at 100 MS/s | 1.0 sample set per strobe at 100.05 MS/s (bench `test=workload`, in `signoff`) | 23 |
| full-ring search | `search_lanes` >= 2, `search_cycles` <= 512, product <= 1,024 | 2 lanes, 512 cycles, 1,024 | 23 |
| size at the first synthesis | about 31,000 logic cells | 30,199 with `LANES` = 2 (38,683 with 4), so `LANES` = 2 | 01 |
| utilization | 53% routed (52 to 54%) | 52.1% (822,235 um2 of cells and 519,478 um2 of macros over the 2,574,100 um2 core) | 23 |
| outline | die area at most 2,645,742 um2, fixed at RTL freeze | die 1,285.92 x 2,057.47 um (2.6457 mm2), core 1,265.76 x 2,033.64 um; goal met | 23 |
| SRAM read capture | capture register at each SRAM pin | every capture register within 35.8 um of its pin edge and 6.1 um along it; no repeater on any read; read slack +1.498 to +2.199 ns | 22 (= 23) |
| SRAM clocks | ahead of the registers by plan | 0.46 to 0.98 ns before the mean register clock at the slow corner; address and data setup at least +1.638 ns (slow), hold at least +0.104 ns (fast) | 22 (= 23) |
| global routing | no overflow | no overflow, in the global route and in the ECO's | 23 |
| repeatability | equal builds | two builds of `d1c04a2` from fresh clones into empty folders, and run 22's build, equal at all 19 stages from synthesis through `final.odb`, the GDS and the 11 hand-off views (a SPEF's `*DATE` line and the GDS header dates, times of writing, set aside), and in all 96 sign-off figures (`runs/23_compare.txt`) | 23 |
| gate-level bench | every run from random starts | 12 of 12 on the synthesized and on the final netlist (24 runs in `signoff`) | 23 |
| long cases | R3 across the 2^24 wrap, ageing at bit 23, S5 stall | 3 of 3 pass on the RTL | 23 |
| static IR drop | 3% per rail | 0.166% VDD, 0.283% VSS at 170 feed points each | 23 |
| power | at most 80.0 mW (goal of `signoff/ftrg.toml`) | 73.51 mW on the workload, typical corner (release 1.0: 88.93 mW) | 23 |
| DRC, LVS, antenna | no marker, clean | no DRC marker (862 rules; density not checked); LVS clean, SRAMs as black boxes; 0 antenna nets | 23 |
| clock slew | 150 ps | 115.3 ps at worst (`u_lane[1].u_unit.two_banks.phase`, typical corner) | 23 |
| hand-off views | read as the chip does | all 44 items of `make check-views` pass; port slacks through the views within -0.58 ps and 0 ps of sign-off, never optimistic | 23 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in `make signoff`; SIGNOFF PASS, 30 checks, with `--release` (`release` true, nothing in `not_run`) | 23 |

Release 1.0 against release 1.1:

| figure | release 1.0 (run 20) | release 1.1 (run 23) |
|---|---|---|
| power on the workload, typical corner | 88.93 mW | 73.51 mW |
| clock network (tree buffers and gates) | 37.67 mW | 23.15 mW |
| cell area | 859,770 um2 (53.6%) | 822,235 um2 (52.1%) |
| delay and hold cells | 1,528 (23,520 um2) | 1,048 (16,870 um2) |
| of them in front of SRAM pins | 418 | 110 |
| global route overflow | 69 | 0 |
| wire length | 3,600,012 um | 3,381,875 um |

Worst port slack of each interface in run 23 (ns, `make report-port-margins`; the
`func` mode, since the 40 ns shift clock leaves over 14 ns of setup slack at every port):

| corner | interface | input setup | input hold | output setup | output hold |
|---|---|---|---|---|---|
| slow | sample stream | 1.483 | 0.325 |  |  |
| slow | event builder | 0.833 | 0.562 | 1.268 | 0.381 |
| slow | APB | 10.551 | 0.386 | 12.269 | 0.407 |
| slow | scan | 1.686 | 0.427 | 0.180 | 0.691 |
| typical | sample stream | 2.327 | 0.180 |  |  |
| typical | event builder | 1.374 | 0.320 | 1.679 | 0.208 |
| typical | APB | 11.483 | 0.225 | 12.555 | 0.236 |
| typical | scan | 2.423 | 0.279 | 1.512 | 0.391 |
| fast | sample stream | 2.810 | 0.078 |  |  |
| fast | event builder | 1.684 | 0.170 | 1.890 | 0.123 |
| fast | APB | 11.995 | 0.129 | 12.715 | 0.140 |
| fast | scan | 2.827 | 0.164 | 2.269 | 0.213 |

Hold at the ports is the same in both modes.

## What is closed and what is open

Closed:

- Release 1.0: one `make signoff` of `fcbe3e7` from an empty build folder on a fresh
  clone, SIGNOFF PASS in `func` and `shift` at every corner with the die-area goal met,
  every own check passing, and SIGNOFF PASS with `--release` (run 20).
- Release 1.1: one `make signoff` of `d1c04a2` from an empty build folder on a fresh
  clone, SIGNOFF PASS in `func` and `shift` at every corner with the die-area and power
  goals met (73.51 mW against at most 80.0 mW), every own check passing, and SIGNOFF PASS
  with `--release` (run 23); fewer delay and hold cells (1,048 against 1,528), utilization
  52.1%, no global-route overflow.
- Repeatability through the final database: two builds of `d1c04a2` and run 22's build
  equal at every stage through `final.odb`, the GDS and the hand-off views, and in their
  sign-off figures (run 23, `make compare-builds` with `--through views --figures`).
- Power breakdown by group, unit, clock gate, clock branch and SRAM pin group
  (`make report-power`, run 21), and a clock-tree stage estimate (`make estimate-power`)
  that gives 88.92 mW on release 1.0's final database against 88.93 mW from sign-off.
- SRAM clock skew planned in the flow (`macro_clock_advance`, `doc/spec.rst`), with
  each SRAM's lead and pin slack at every corner from `make report-sram-pins`.
- Hand-off views: the early and late views give the outputs at the sign-off arrival;
  `make check-views` allows 0 ps on the optimistic side and 20 ps on the pessimistic
  side, and its self-test includes an early view 15 ps late.
- Specification (`doc/spec.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), review table (`doc/design_review.rst`, with
  the release 1.1 plan rows P1 to P5), verification plan (`doc/verification.rst`), release
  notes (`doc/release_notes.rst`).
- Bit-exact reference model, case generator and generated cases; the RTL, frozen at
  `ddd22cf` with `LANES` = 2; the testbench as released with 1.0 (`signoff lock` passes).
- Self-checking testbench (`tb/ftrg_tb.sv`): twelve runs, passing on the RTL and on the
  synthesized and final netlists; coverage and the default and `--seed 2` mutant bars.
- Long cases (`tb/long/`, `make long-cases`, in CI): the literal R3 case, ageing at a
  toggle of timestamp bit 23 and review case S5 pass on the RTL, and each fails on a
  broken copy of the RTL.
- Own checks, each seen to fail on a bad input: the floorplan and scan target check
  (with the SRAM capture rule), the scan shift through every chain, the four-state reset
  simulation, the reset-domain check, the long cases, the view checks, the power
  breakdown and the build comparison.

Open:

- The `--seed 3` mutant draw, an extra draw beside the default one that `signoff` judges
  (the `--seed 2` draw passes), reaches 25 of 30 against the bar of 26 (`signoff/pending`);
  its five survivors and why no port shows them are in `doc/verification.rst`.
- The lane, search and reduction clock gates open on the `ready_q` stall enables, so they
  stay open on the workload although a search runs in about 23% of the cycles. A
  search-active enable could save up to about 14 mW (run 21); it needs RTL changes.
- Utilization is 52.1%, near the bottom of the 52 to 54% band.
- The fix stage gives `u_bank[0]`'s SRAM clock pin a leaf buffer, so that bank leads the
  registers by 0.46 ns at the slow corner rather than the planned 0.75 ns; about 680
  delay cells remain on flop-to-flop paths, scan data pins among them.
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
| `make signoff` | rebuilds from a clean build folder, then runs `signoff` in full and the own checks (floorplan and scan targets, scan shift, reset domains, four-state reset, long cases, views); about 3.5 hours here |
| `signoff run signoff/ftrg.toml --release` | the release bars on the last build (run it after `make signoff`, with its own `--out` if the build's report is still needed) |
| `make long-cases` | the three cases of 2^23 to 2^24 strobes on the RTL with Verilator (`tb/long/`) |
| `make check-views` | reads the hand-off views as the chip does and compares their port timing with the last sign-off run (`check-views-selftest` shows each item failing on a broken copy) |
| `make report-sram-reads`, `make report-port-margins` | read-path slack and distance of each SRAM; worst port slack of each interface, mode and corner from the last sign-off run |
| `make report-sram-pins` | each SRAM's clock arrival against the mean register clock and the worst slack of its input pins, at the slow, typical and fast corners |
| `make report-power`, `make estimate-power` | power by group, unit, clock gate, clock branch and SRAM pin group from the last sign-off run (`report-power-selftest` shows it failing on bad inputs); workload power of a stage database with an earlier run's activity |
| `make compare-builds OTHER_FLOW_DIR=DIR` | compares two build folders stage by stage (database, GDS and view checksums and log figures); `COMPARE_ARGS="--through views --figures A.json B.json"` also fails on a stage missing from both and compares the sign-off figures; `make compare-builds-selftest` shows it failing on 10 broken cases |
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
commit from empty folders give byte-equal databases, GDS and views at every stage (run
23; the GDS and SPEF dates of writing aside).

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

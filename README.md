# Nozzle health sensor

The nozzle health sensor is a hard macro of a piezo inkjet printhead
controller, built in IHP SG13G2 at 128 MHz. It takes 256-sample
residual-vibration records of a 1,024-nozzle head from a digitizer port,
correlates each record against 64 damped-resonance templates in 64 lanes,
reports the best template and classifies the nozzle as healthy, bubble, clog
or dry against a baseline kept for each nozzle. Twelve SRAM macros hold the
templates, two record banks and the baselines, and a register port on its
own clock loads templates and thresholds and reads back the baselines.

![Routed layout](runs/layout.png)

The floorplan is drawn at a readable scale in
[runs/floorplan.png](runs/floorplan.png), with the memories, the keep-out and
the pin edges.

Release 1.0 is signed off, and release 1.1 adds the baseline hold, a register
that stops the baselines from learning, as an ECO on release 1.0's routed
database. Release 1.2 is a 140 MHz grade of release 1.1, laid out afresh in
release 1.0's outline and pins, so that it takes the place of the 128 MHz
macro. Each has its own sign-off configuration
(`signoff/nozzle_sensor.toml`, `signoff/nozzle_sensor_baseline_hold.toml` and
`signoff/nozzle_sensor_140mhz.toml`). `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit f184156 rebuilt the three releases to GDS and
signed off all three with the release bars: SIGNOFF PASS
nozzle_sensor_140mhz (32 checks), nozzle_sensor_baseline_hold (33) and
nozzle_sensor (32), each with its figures equal to the record, and every own
check of each passed. The recorded run of another clean checkout of the same
commit (`make signoff SIGNOFF_FLAGS=--record`) wrote `runs/signoff.csv`
unchanged.
Every target of the hand-off sheet is met in the three releases.
`signoff/pending` is empty. The runs are recorded in `runs/release-1.0.rst`,
`runs/release-1.1.rst` and `runs/release-1.2.rst`, and
[Release 1.0](#release-10), [Release 1.1](#release-11) and
[Release 1.2](#release-12) say what was signed off and what stays open.

## Targets and measured results

The release 1.0 column comes from the layout that the flow of commit 01ae6b4
builds, which every later commit rebuilds unchanged: its sign-off run
recorded in `runs/signoff.csv` (`signoff run --record` in a clean checkout),
the project's own checks on the same build (`make power-check`,
`make four-state-layout`, `make scan-shift`, `make gating-final`,
`make check-floorplan`, `make flow-ci`), and the testbench's figures from the
same run. The release 1.1 column comes from the ECO's database as a clean
checkout of commit 32036eb builds it: the sign-off run of
`signoff/nozzle_sensor_baseline_hold.toml` with `--record`, and the own checks
of release 1.1 on the same build (`make eco-power`, `make eco-checks`). The
release 1.2 column comes from the grade's layout as a clean checkout of commit
0d70069 builds it: the sign-off run of `signoff/nozzle_sensor_140mhz.toml`
with `--record` in `make signoff SIGNOFF_FLAGS=--record`, and the grade's own
checks on the same build (`make grade-power`, `make grade-checks`,
`make grade-views`). The recorded and release runs of commit f184156, on
clean checkouts, gave the same figures for all three releases. The runs are
described under `runs/`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2, 140 MHz | Run |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), functional mode | 7.8125 ns (1.2: 7.1428 ns) | +0.449 ns (fast corner +2.807 ns) | +0.449 ns (fast corner +2.807 ns) | +0.202 ns at 7.1428 ns (fast corner +2.289 ns) | sign-off, slack |
| Hold, functional mode | 0 ns | +0.095 ns fast, +0.221 ns slow | +0.096 ns fast, +0.221 ns slow | +0.041 ns fast, +0.127 ns slow | sign-off, slack |
| Shift mode at 25 MHz, setup and hold | 40 ns | setup +17.49 ns slow, hold +0.109 ns fast | setup +17.49 ns slow, hold +0.108 ns fast | setup +17.48 ns slow, hold +0.108 ns fast | sign-off, slack |
| Digitizer, result and register port budgets | 3.5, 3.1, 18 ns | held by the SDC and met | held by the SDC and met | held by the SDC and met | sign-off, sdc and slack |
| Throughput, digitizer saturated | 256 cycles a record | 256 | 256 | 256 | bench, `+test=workload` |
| Latency, tap 255 to `res_valid` | 74 cycles | 15 | 15 | 15 | bench, `+test=workload` |
| Utilization after macros, halos and keep-out | 62% | 61.1% placed (1,295,064 of 2,118,927 um2 of rows) | 61.1% (1,295,329 um2) | 60.1% (1,273,747 um2), 1,102 fewer hold buffers than 1.0 | `make finish`, sign-off, placement |
| Outline aspect ratio | about 1.3 to 1 | 1.290 (die 2,170.08 x 1,682.10 um) | 1.290, outline and pins unchanged | 1.290, release 1.0's outline and pins | `make check-floorplan`, sign-off, frozen |
| Die area | at most 3,663,400 um2, within 7 mm2 | 3,650,292 um2 | 3,650,292 um2 | 3,650,292 um2 | sign-off, goals |
| Placed cells | about 100,000 planned, corrected in the plan to the measured size | 71,503 placed, 58,037 synthesized (56,718 logic cells against the size check's 150,000) | 71,521 placed, 58,048 synthesized from the patched RTL | 70,276 placed, 57,977 synthesized from the patched RTL | sign-off, size |
| Global route overflow before detailed routing | none | 0 tracks | no global route of the whole; the ECO's 106 nets routed with 0 router DRC markers | 0 tracks | route stage, ECO stage |
| Static IR drop | 3% a rail | 0.14% (1.71 mV) on VDD, 0.13% (1.55 mV) on VSS | 0.14% on VDD, 0.13% on VSS | 0.21% (2.46 mV) on VDD, 0.28% (3.38 mV) on VSS | sign-off, ir, fed every 100 um along the TopMetal1 pins |
| Idle power, standard cells | 15% of full load | 8.9% typical (5.537 of 62.488 mW), 8.7% slow | 8.9% typical (5.542 of 62.488 mW), 8.7% slow | 9.3% typical (6.378 of 68.280 mW), 9.2% slow, at 140 MHz | `make power-check`, `make eco-power`, `make grade-power` |
| Power at product rate, standard cells | 55% of full load | 43.3% typical (27.074 mW), 43.3% slow | 43.3% typical (27.078 mW), 43.3% slow | 43.6% typical (29.802 mW), 43.6% slow, at 37.5% of capacity (an upper bound) | `make power-check`, `make eco-power`, `make grade-power` |
| Flops behind clock gates | 92% | 97.7% (10,918 of 11,179) | 97.7% (10,919 of 11,180) | 97.7% (10,919 of 11,180) | `make gating-final`, `make eco-checks`, `make grade-checks` |
| Scan | 8 balanced chains, every flop | 8 chains of 1,397 or 1,398 flops, 6 lockup latches; shift of all chains passes | 8 chains of 1,397 or 1,398 flops, the new flop in chain 4; shift of all chains passes | 8 chains of 1,397 or 1,398 flops; shift of all chains passes | `make check-floorplan`, `make scan-shift`, `make eco-checks`, `make grade-checks` |
| `scan_en` tree | a placed tree | depth 8, fanout at most 8, latest arrival 3.39 ns slow, 1.42 ns fast | as in 1.0, with one leaf buffer added for the new flop and gate | depth 8, latest arrival 3.39 ns slow, 1.42 ns fast | timing stage, ECO stage |
| Control outputs after reset | none unknown | none unknown in 1,153 samples | none unknown in 1,153 samples | none unknown in 1,153 samples | `make four-state-layout`, `make eco-checks`, `make grade-checks` |
| Keep-out, pin sides, macro orientation, layers | as specified | met | met | met | `make check-floorplan`, `make eco-floorplan`, `make grade-checks` |
| Early memory clocks | the clock plan's window | | | baseline banks lead by 0.81 to 0.85 ns slow, 0.29 to 0.35 ns fast; coefficient memories 0.62 to 0.97 ns slow, 0.23 to 0.40 ns fast; all inside; reset paths into the memories met | `make grade-macro-clock` |
| DRC and LVS | no marker | 0 DRC markers (density not checked); LVS clean | 0 DRC markers (density not checked); LVS clean | 0 DRC markers (density not checked); LVS clean | sign-off, drc and lvs |
| Line and branch coverage | 90% | 99.5% and 99.0% | 99.5% and 99.0% of the patched RTL | 99.5% and 99.0% of the patched RTL | sign-off, coverage |
| Mutants caught | 85% and 70% (control) | 100% and 95% | 100% and 95% of the patched RTL | 100% and 95% of the patched RTL | sign-off, mutants |
| ECO of the baseline hold | no cell moved or removed; added cells and rerouted nets within the plan's bounds (56, 560) | | 0 moved, 0 removed, 0 resized; 18 cells added, 106 nets rerouted | not an ECO: a fresh layout of the patched RTL | sign-off, frozen and goals |

## Release 1.0

Release 1.0 is the nozzle health sensor at 64 lanes, as this commit holds it:
the frozen RTL with its testbench, reference model and tests, the constraints
of both modes, the layout flow with its ECO stage, and the hand-off views that
`make views` builds from the routed layout. The LEF and the Liberty views of
both modes at the slow and fast corners are committed under `views/`, and
sign-off's rebuilt check proves them equal to the ones built from a clean
checkout. The GDS, netlist, SPEF and SDC are built, not committed. The
integration notes (`doc/integration.rst`) give the outline, pins, supplies,
clocks, port budgets, resets, scan, power and known limitations.

What was signed off:

- `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
  ef712e3, which runs `signoff run signoff/nozzle_sensor.toml --release` and
  every own check: SIGNOFF PASS, 32 checks passed. Its verdict lines are
  quoted in `runs/release-1.0.rst`, with those of the recorded run that wrote
  `runs/signoff.csv`.
- `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
  f184156, which rebuilds and signs off the three releases: SIGNOFF PASS
  nozzle_sensor, 32 checks passed, record 23 of 23 figures equal, faults 9 of
  9, and every own check passed (`runs/release-1.2.rst`).
- Every target in the table above, with `signoff/pending` empty.

To rebuild the views from a clean checkout:

```
git clone <this repository> nozzle_sensor
cd nozzle_sensor
make finish views
```

The views land in `build/views/`: `nozzle_sensor.gds`, `nozzle_sensor.lef`,
`nozzle_sensor.v`, `nozzle_sensor_slow.spef`, `nozzle_sensor_fast.spef`,
`nozzle_sensor_func.sdc`, `nozzle_sensor_shift.sdc` and the four Liberty
files. `make update-views` copies the LEF and Liberty over the committed ones.

## Release 1.1

Release 1.1 adds the control register `CONTROL` at word address 0x0004. While
its bit 0, `BASELINE_HOLD`, is set, records are classified and reported as
before but no record writes its baseline (interface specification, Baseline
hold). It was made the way a late change to a hard macro is made, as an ECO on
the routed database of release 1.0, which stays as it is:

- `rtl/` and `tb/` hold release 1.0. The change is one patch,
  `eco/baseline_hold/baseline_hold.patch`, with the RTL, reference model and
  testbench changes, which `make eco-source` applies to a copy of the project
  under `build/eco/baseline_hold/src/`.
- `make eco-synth` synthesizes the patched RTL with the released synthesis
  script. That netlist is sign-off's reference for equivalence.
- `make eco-logic` finds the new logic by query, and `make eco-layout` adds it
  to the routed database of release 1.0 (`eco/baseline_hold/eco.tcl`): 18
  cells placed next to their loads, the new flop stitched into a shortest
  chain, 106 nets rerouted, no start cell moved, pins and outline unchanged.
  The implementation plan (Release 1.1 ECO) derives the bounds on the change
  and says where spare cells would go in a later release.
- [runs/eco-baseline-hold.png](runs/eco-baseline-hold.png) shows the new
  cells and their nets on the routed layout.
- The LEF and the Liberty views of both modes at both corners are committed in
  `views/1.1/`. The LEF equals release 1.0's. `make eco-views` builds the
  GDS, netlist, SPEF and SDC of release 1.1 beside them.

What was signed off:

- `signoff run signoff/nozzle_sensor_baseline_hold.toml --record` in a clean
  checkout of commit 32036eb: SIGNOFF PASS, 32 checks passed, and every own
  check of release 1.1 passed on the same build (`make eco-power`,
  `make eco-checks`).
- `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit
  5eaa338, which rebuilds both releases to GDS and runs the command on both
  configurations with the release bars and every own check of each: SIGNOFF
  PASS nozzle_sensor_baseline_hold, 33 checks passed, record 23 of 23 figures
  equal, faults 2 of 2; SIGNOFF PASS nozzle_sensor, 32 checks passed; every
  own check passed; exit 0 after 73 minutes. Later commits change only
  documents and records, and add the ECO picture with its script and make
  target.
- `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit
  f184156, after the shared flow gained the 140 MHz grade: SIGNOFF PASS
  nozzle_sensor_baseline_hold, 33 checks passed, frozen 4 of 4, record 23 of
  23 figures equal, faults 2 of 2, and every own check of release 1.1 passed
  (`runs/release-1.2.rst`).

Continuous integration (`make test`) runs for release 1.1 the patched model
test, sign-off's lock, design and bench checks on the patched design, the ECO
through routing, its equivalence proof and the floorplan check of its layout.
`make signoff` adds what CI leaves out: the rest of the sign-off command on
release 1.1 (coverage, mutants, gate simulation, equivalence, timing, layout,
DRC, LVS, frozen, goals and faults), its views, its power runs and its
four-state, scan-shift and gating checks.

## Release 1.2

Release 1.2 is release 1.1's function with `clk_core` at 140 MHz (7.1428 ns
at the slow corner) for a faster digitizer. Every other limit is release
1.0's. It is a fresh layout, not an ECO, and it keeps release 1.0's outline,
pins, pin order and supplies, so it drops into the place of the 128 MHz macro:

- `make grade-layout` copies the project to `build/140mhz/src`, applies
  release 1.1's patch and any timing patch of the grade in `grades/140mhz/`
  (none was needed), and runs the shared flow there with
  `flow/settings_140mhz.tcl` read over the shared settings and the grade's
  functional constraints (`constraints/nozzle_sensor_140mhz_func.sdc`).
  Releases 1.0 and 1.1 rebuild unchanged beside it.
- The baseline banks and the coefficient memories are clocked early, because
  their read data comes too late for a balanced clock. The implementation
  plan (Release 1.2, the 140 MHz grade) derives the budget of every path
  class at 7.1428 ns and the planned lead of each memory group, and
  `make grade-macro-clock` holds the routed layout to it and times the core
  reset's paths into the memories. The design review's cases G1 to G5 cover
  the plan.
- Each pin is placed where release 1.0's LEF has it. The grade's LEF
  (`views/140mhz/nozzle_sensor.lef`) equals release 1.0's but for the pins'
  antenna figures, and the Liberty views of both modes at both corners are
  committed beside it. `make grade-views` builds them with the GDS, netlist,
  SPEF and SDC, and checks the LEF against release 1.0's.
- The placed utilization is 60.1% against release 1.0's 61.1% and the 62%
  target. Synthesis at 7.1428 ns gave about as many cells as at 7.8125 ns
  (57,977 against 58,049), and the early memory clock made 1,123 of the hold
  buffers before the memories' inputs unneeded (1,553 against 2,676, and
  2,138 hold buffers in all against 3,240). Nothing raised it.
- [runs/layout-140mhz.png](runs/layout-140mhz.png) shows the grade's routed
  layout (`make grade-picture`).

What was signed off:

- `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
  0d70069, which built the three layouts and ran the command on the three
  configurations: SIGNOFF PASS nozzle_sensor_140mhz, 31 checks passed, faults
  2 of 2, and every own check of the grade passed on the same build. The
  same run's sign-off of releases 1.0 and 1.1 did not finish cleanly (a
  fault patch of release 1.0 that no longer applied, since fitted, and
  release 1.1's run stopped for lack of memory), as `runs/release-1.2.rst`
  records.
- `make signoff-1.2 SIGNOFF_FLAGS=--release` in a clean checkout of commit
  05d3a67, with the record's figures committed: SIGNOFF PASS
  nozzle_sensor_140mhz, 32 checks passed, record 23 of 23 figures equal,
  faults 2 of 2; every own check of the grade passed, and make exited 0 after 3,446 s.
- `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit
  f184156, which rebuilt the three layouts to GDS with their views and power
  runs and ran the command with the release bars on the three configurations
  one after another, each followed by its own checks: SIGNOFF PASS
  nozzle_sensor_140mhz (32 checks, record 23 of 23 figures equal, faults 2 of
  2), nozzle_sensor_baseline_hold (33 checks) and nozzle_sensor (32 checks).
  Every own check of each release passed, and make exited 0 after about 211
  minutes. The grade's
  figures, memory leads and power ratios equal those of the recorded run.
- `make signoff SIGNOFF_FLAGS=--record` in another clean checkout of commit
  f184156, beside it: SIGNOFF PASS on the three configurations (31, 32 and
  31 checks, record not applicable), every own check passing, and
  `runs/signoff.csv` rewritten without a change.

Continuous integration (`make test`) runs for release 1.2 `make grade-ci`: the
grade's flow through detailed routing with its checks, `signoff --early` on
its placed design, the floorplan check and the equivalence proof of its
netlist. `make signoff` adds the grade's views, power runs, the rest of the
sign-off command on `signoff/nozzle_sensor_140mhz.toml` and its own checks
(`make grade-checks`).

## Open items

None of these blocks sign-off, and each is also listed in the integration
notes where it concerns the integrator.

- One control mutant survives: the lost reset of a tile's `quad_enable`
  register (`rtl/lane_tile.sv`). The register copies `pair_enable`, which
  has a reset, on every clock edge, and the clock runs during reset, so it is
  low from the first edge of any reset and no output can show the mutant. It
  has no test.
- In sign-off's rtl check, 1,051 of 36,794 compare points of the routed
  netlist rest on random cycles instead of a proof. The flow's equivalence
  checker proves the routed netlist equal to the RTL in full, with scan held
  off (`make equivalence`).
- Sign-off's DRC run does not check the density rules, and the layout has no
  metal or active fill.
- Capture with `scan_mode` high and `scan_en` low is not timed as a mode of its
  own; the hand-off sheet names the functional and the shift mode only.
- The slow-corner power scales the extracted wires by 1.12 in capacitance and
  1.02 in resistance instead of extracting them with maximum rules, which the
  platform does not have.
- The SPEF views scale the extracted capacitance by corner, as sign-off does,
  and keep one resistance. The views' extraction reads 3.1% more capacitance
  than sign-off's on the same rules.
- The flow's own timing, with each corner's capacitance, reads 0.07 ns less
  setup slack than sign-off (+0.379 against +0.449 ns).
- The testbench's Verilator build takes about 7 minutes.
- Release 1.1 clocks its new flop from a clock gate of its own, not from one
  of the register file's existing gates. The one existing gate that the flop
  could share without changing other registers, the read-data gate, then
  reloaded the read data in a core reset (design review case H1). The gated
  share does not fall (10,919 of 11,180 flops).
- The ECO of release 1.1 keeps five gates of release 1.0 whose outputs the new
  logic took over. They have no loads and stay, because the placement is
  frozen. The layout of release 1.0 holds no spare cells, so the ECO changes
  the base layers where its new cells stand.
- The ECO's patch finder matches nets by random simulation, which is no proof.
  The equivalence proof of the ECO netlist against the patched RTL and
  sign-off's equiv and rtl checks then decide, and the scan shift simulation
  covers the scan paths that the proofs leave out.
- The bench checks the timing rule of a `CONTROL` write exactly only while
  `res_ready` has been high, since the ports show a record's decision edge
  only then. With back-pressure it checks the "decided before the request"
  half of the rule.
- The 140 MHz grade's early memory clocks are intentional skew inside the
  block. The memories of the lowest tile row and the baseline banks hang on
  the lowest trunk tap and lead by about 0.3 ns less than the rest, and the
  smallest lead at the fast corner (0.226 ns, tile 7) stands 0.026 ns inside
  its window.
- The flow's clock report counted the memories' clock pins among the sinks
  until the 140 MHz grade, so the clock tables of releases 1.0 and 1.1 in the
  integration notes include the twelve memories.
- The 140 MHz grade's product-rate power comes from the bench's product run
  at 37.5% of the block's capacity, above the product rate's 34.3% at
  140 MHz, so it is an upper bound.


## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of continuous integration: reference model self-test, `signoff` on lock, design, bench, coverage and mutants, the layout flow through detailed routing with its checks, the floorplan check, an early sign-off run on the placed design, and the equivalence proof of the routed netlist. For release 1.1 it adds `make eco-ci`: the patched model test, `signoff` on lock, design and bench of the patched design, the ECO through routing, its equivalence proof and the floorplan check of its layout. For release 1.2 it adds `make grade-ci`: the grade's flow through routing, its early sign-off run, floorplan check and equivalence proof |
| `make finish` | Layout through the ECO stage, fill, final DEF and netlist, timing at both corners and GDS (`build/flow/`) |
| `make views` | Hand-off views of the routed layout: LEF, Liberty of the functional and shift modes at the slow and fast corners, netlist, GDS, SPEF of both corners and each mode's SDC (`build/views/`). `make update-views` copies the LEF and Liberty to the committed `views/` folder |
| `make sim` | Every testbench run on the RTL in the simulator |
| `make power-check` | Idle, product-rate and full-load power from the routed database with the testbench's activity, at the typical and slow corners, judged against the ratio limits, with a table in `build/checks/power/power.rpt`. `make power-ratio` judges the reports that are already there |
| `make four-state`, `make four-state-layout`, `make scan-shift`, `make gating-final` | Four-state simulation of the control outputs after reset, the scan shift simulation of the routed netlist, and the clock-gated share |
| `make check-floorplan`, `make floorplan-picture` | The floorplan and scan targets on the placed design, and the floorplan picture |
| `make eco-gds`, `make eco-timing`, `make eco-equivalence` | Release 1.1: the patched copy of the project, its synthesis, the logic patch, the ECO on the routed database of release 1.0 and its GDS (`build/eco/baseline_hold/`), the ECO's timing at both corners and its equivalence proof against the patched RTL |
| `make eco-views`, `make eco-power`, `make eco-checks` | Release 1.1: the hand-off views, the power runs and the own checks (model, four-state, scan shift, gating, floorplan, equivalence) on the ECO's database with the patched testbench. `make eco-update-views` copies the LEF and Liberty to `views/1.1/` |
| `make grade-layout`, `make grade-macro-clock`, `make grade-views`, `make grade-power`, `make grade-checks` | Release 1.2: the patched copy and the 140 MHz layout to GDS (`build/140mhz/src/build/flow/`), the early memory clock check, the hand-off views checked against release 1.0's LEF, the power runs at 140 MHz, and the own checks (model, four-state, scan shift, gating, macro clock, equivalence, floorplan). `make grade-update-views` copies the LEF and Liberty to `views/140mhz/` |
| `make signoff` | From a clean checkout: the three layouts, the views, the power runs, the whole sign-off command on the three configurations, side by side, and every own check of each. `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you like; every result is rebuilt from the committed files, and a
stage is redone only when the content of its inputs changes.

The project needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Yosys, Verilator and Python
3.11. The sign-off command `signoff` is a tool that the project needs and
does not contain.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | Implementation plan, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Test cases, four-state and scan-shift benches, and the faults that sign-off plants in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Layout scripts and make rules, one script per stage, and the settings of release 1.0 and of the 140 MHz grade |
| `views/` | The committed LEF and Liberty views of release 1.0, generated by `make update-views`, of release 1.1 in `views/1.1/`, generated by `make eco-update-views`, and of release 1.2 in `views/140mhz/`, generated by `make grade-update-views` |
| `grades/` | Release 1.2: the make rules of the 140 MHz grade |
| `eco/` | Release 1.1: the patch of RTL, model and testbench, the ECO's layout and timing scripts and its make rules |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks: floorplan, flow, clock gating, power, views |
| `signoff/` | Sign-off configurations of the three releases, locked limits and the pending list |
| `runs/` | Table of runs, run records, pictures and report excerpts |

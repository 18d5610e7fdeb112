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
[runs/floorplan.png](runs/floorplan.png). Six releases share the outline,
pins and supplies, and each has its own sign-off configuration in `signoff/`.

## Targets and measured results

Each column comes from the recorded sign-off run of its release
(`signoff run ... --record`, whose figures stand in `runs/signoff.csv`) and
the release's own checks on the same build. The commit of each run is given
under [Releases](#releases), and `runs/README.rst` lists every run.
Release 2.0's recorded run gave SIGNOFF OPEN, not PASS, on a fault of the
sign-off command (see the open items). Release 2.1's column comes from the
recorded run of a clean checkout of commit 435671c, which left
`runs/signoff.csv` unchanged, and from its own checks. The release run of
commit 9674716 repeated every figure of those five columns (record 23 of 23 on
each configuration). Release 2.2's column comes from its recorded run of
commit 14034ad (`make access-signoff SIGNOFF_FLAGS=--record`) and its own
checks.

| Target | Limit | 1.0 | 1.1 | 1.2, 140 MHz | 2.0, spares | 2.1, filter | 2.2, access once |
|---|---|---|---|---|---|---|---|
| Setup, functional mode, slow corner | 7.8125 ns (1.2: 7.1428 ns) | +0.449 ns | +0.449 ns | +0.202 ns | +0.403 ns | +0.403 ns | +0.403 ns |
| Hold, functional mode | 0 ns | +0.095 fast, +0.221 slow | +0.096 fast, +0.221 slow | +0.041 fast, +0.127 slow | +0.090 fast, +0.251 slow | +0.090 fast, +0.251 slow | +0.090 fast, +0.251 slow |
| Shift mode at 25 MHz, setup and hold | 40 ns | +17.49, +0.109 | +17.49, +0.108 | +17.48, +0.108 | +17.46, +0.113 | +17.46, +0.114 | +17.46, +0.109 |
| Port budgets (digitizer, result, register port) | 3.5, 3.1, 18 ns | met | met | met | met | met | met |
| Throughput, digitizer saturated | 256 cycles a record | 256 | 256 | 256 | 256 | 256 | 256 |
| Latency, tap 255 to `res_valid` | 74 cycles | 15 | 15 | 15 | 15 | 15 | 15 |
| Utilization after macros, halos and keep-out | 62% | 61.1% | 61.1% | 60.1% | 61.9%, 61.3% without spares | 61.9%, no cell added | 61.9%, no cell added |
| Outline | about 1.3 to 1, within 7 mm2 | 2,170.08 x 1,682.10 um | same | same | same | same | same |
| Placed cells | about 100,000 (corrected in the plan) | 71,503 | 71,521 | 70,276 | 73,239, 950 of them spares | 73,239, 17 spares taken | 73,239, 20 spares taken |
| Global route overflow | none | 0 | ECO routed clean | 0 | 0 | ECO routed clean | ECO routed clean |
| Static IR drop, VDD and VSS | 3% a rail | 0.14%, 0.13% | 0.14%, 0.13% | 0.21%, 0.28% | 0.50%, 0.18% | 0.50%, 0.18% | 0.50%, 0.18% |
| Idle power, standard cells | 15% of full load | 8.9% | 8.9% | 9.3% | 10.0% | 10.0% | 10.0% |
| Product-rate power, standard cells | 55% of full load | 43.3% | 43.3% | 43.6% (upper bound) | 44.0% | 44.0% | 44.0% |
| Flops behind clock gates | 92% | 97.7% | 97.7% | 97.7% | 97.7%, spares included | 97.7%, spares included | 97.7%, spares included |
| Scan | 8 balanced chains, every flop | 1,397 to 1,398 | 1,397 to 1,398 | 1,397 to 1,398 | 1,402 to 1,403 | 1,402 to 1,403 | 1,402 to 1,403 |
| Control outputs after reset | none unknown | none | none | none | none | none | none |
| DRC and LVS | no marker | clean | clean | clean | clean | clean | clean |
| Line and branch coverage | 90% | 99.5%, 99.0% | 99.5%, 99.0% | 99.5%, 99.0% | 99.5%, 99.0% | 99.5%, 99.0% | 99.5%, 99.0% |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% |

Power is at the typical corner from the routed database with the
testbench's activity. Density rules are not checked (see the open items).

## Releases

**Release 1.0** is the block as `rtl/` holds it, laid out by the flow in
`flow/`. The release run of commit 9674716 gave SIGNOFF PASS (32
checks, record 23 of 23 figures equal, faults 9 of 9) with every own check
passing, as the release runs of commits e55c03c and f184156 had. Its views are committed
in `views/`, and its runs in `runs/release-1.0.rst`.

**Release 1.1** adds the control register `CONTROL` (bit 0, `BASELINE_HOLD`,
which stops the baselines from learning) as an ECO on release 1.0's routed
database: a patch in `eco/baseline_hold/` applied to a copy, 18 cells added,
none moved. The release runs of commits e55c03c, bce293c and 9674716 gave
SIGNOFF PASS on `signoff/nozzle_sensor_baseline_hold.toml` (33 checks, frozen 4 of 4,
record 23 of 23). Its views are in `views/1.1/`, and its runs in
`runs/release-1.1.rst`. Its ECO keeps five gates of release 1.0 without loads
and changes the base layers where its cells stand.

**Release 1.2** is release 1.1's function at 140 MHz, a fresh layout in
release 1.0's outline and pins, with the baseline and coefficient memories
clocked early (`grades/140mhz/`, `flow/settings_140mhz.tcl`). The release runs
of commits e55c03c, bce293c and 9674716 gave SIGNOFF PASS on
`signoff/nozzle_sensor_140mhz.toml` (32 checks, record 23 of 23). Its views are in `views/140mhz/`, its layout in
[runs/layout-140mhz.png](runs/layout-140mhz.png), and its runs in
`runs/release-1.2.rst`.

**Release 2.0** is release 1.1's function laid out afresh at 128 MHz with 38
clusters of spare cells, so that the next functional change can be made in
the metal layers alone (`respin/`, `flow/settings_respin.tcl`, implementation
plan, Release 2.0). Its LEF equals release 1.0's but for the pins' antenna
figures. The recorded run of a clean checkout of commit cf769fd gave SIGNOFF
OPEN: 30 checks passed, and the constrained check is open on the tool row
under [Open items](#open-items). Every own check passed, the spare check
among them. The release runs of commits e55c03c, bce293c and 9674716 failed
it on that tool row alone (31 checks passed, record 23 of 23). Its views are in `views/2.0/`, its layout in
[runs/layout-2.0.png](runs/layout-2.0.png), and its runs in
`runs/release-2.0.rst`.

**Release 2.1** adds `FAULTS_ONLY` (bit 1 of `CONTROL`), which keeps healthy
results off the result port, as a metal-only change on release 2.0's routed
database: a patch in `eco/faults_only/` applied to a copy, and an ECO stage
that reconnects 17 spare cells and three scan inputs from
`eco/faults_only/connections.txt`, with no cell added, removed, moved or
resized (implementation plan, Release 2.1). Its base layers equal release
2.0's, so it needs new masks for `Metal1` to `Metal5` and `Via1` to `Via4`
alone, and its LEF equals release 2.0's. The recorded run of a clean checkout
of commit b538b68 passed frozen, goals, equiv, rtl, timing, DRC, LVS, IR and
power, left constrained open on the tool row, and failed the bench checks and
one fault, because that commit's patch still held release 1.1's testbench.
The patched testbench joined the patch in commit 94acd54, and its bench-only
recorded run renewed the bench figures. The release run of a clean checkout
of commit 9674716 then gave SIGNOFF FAIL on the tool row alone: 32 checks
passed (frozen 5 of 5, goals 8 of 8, faults 3 of 3, record 23 of 23, bench
16 of 16), and constrained failed only on the eight scan outputs of that
row. The recorded run of a clean checkout of commit 435671c (`make
faults-signoff SIGNOFF_FLAGS=--record`) gave SIGNOFF OPEN on the same row
alone, 31 checks passed, and left `runs/signoff.csv` unchanged. Every own
check passed: the spare
check with the change's table, base layers, scan shift, four-state
simulation, gating, power and the flow's equivalence proof. Its views are in
`views/2.1/`, its layout with the changed nets in
[runs/layout-2.1.png](runs/layout-2.1.png), and its runs in
`runs/release-2.1.rst`.

**Release 2.2** keeps a register access whose `reg_ack` has risen from being
performed again after a core reset, however long the master holds `reg_req`
(interface specification, Resets), as a metal-only change on release 2.1's
routed database: a patch in `eco/access_once/` (RTL and testbench) applied to
a copy, and an ECO stage that reconnects three spare cells from
`eco/access_once/connections.txt` in front of the register port's handshake
flops, with no cell added, removed, moved or resized (implementation plan,
Release 2.2). Its base layers equal release 2.0's, and its LEF equals release
2.1's. The testbench's `reset_after_ack` run fails on release 2.1's RTL and
passes on release 2.2's. The recorded run of commit 14034ad
gave SIGNOFF OPEN: 31 checks passed (frozen 5 of 5, goals 8 of 8 with 16 nets
rerouted against at most 24, faults 3 of 3, bench 16 of 16), and the
constrained check is open on the tool row under [Open items](#open-items).
Every own check passed, the spare check of both changes among them. The
same run on a clean checkout of 14034ad with an empty build folder gave the
same verdict and wrote the same 21 figures. Its views are in `views/2.2/`, its
layout with the changed nets in [runs/layout-2.2.png](runs/layout-2.2.png),
and its runs in `runs/release-2.2.rst`. Releases 1.0 to 2.1 keep the earlier
handshake (integration notes, Resets).

`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
9674716 with an empty build folder rebuilt the five releases to GDS with
their views and ran the command with the release bars, two configurations
side by side, each followed by its own checks. It took 186 minutes. Releases
1.0, 1.1 and 1.2 gave SIGNOFF PASS (32, 33 and 32 checks). Releases 2.0 and
2.1 gave SIGNOFF FAIL with 31 and 32 checks passed, each failing only the
constrained check on its tool row. Every own check of the five passed. The
earlier release run of commit bce293c is described in `runs/release-2.1.rst`.

## Open items

Each is also in the integration notes where it concerns the integrator.

- `signoff/pending` holds one row each for releases 2.0, 2.1 and 2.2, a
  fault of the sign-off command: its timer takes a clock gate whose
  functional enable is tied low as closed even while its test enable is high,
  so the spare flops, which are clocked only in shift, launch nothing for it
  and the eight scan outputs read as unconstrained in shift. The layout
  flow's timer times those paths and the scan shift simulation shifts every
  chain, but releases 2.0, 2.1 and 2.2 are not signed off until the command
  times them. Sign-off 1.6d, run again on release 2.0 alone, gave the same eight
  endpoints.
- The testbench checks the edge at which a `CONTROL` write acts only through
  the baseline hold's decisions, because that edge cannot be seen at the
  ports. It assumes that the request synchronizer's delay is fixed for a fixed
  phase of `reg_req`, and finds that edge 13 core edges after the first core
  edge that sees the request.
- The rows of the classifier band west of the spine (y = 302 to 439 um) join
  the grid only at their ends, 850 um apart, which gives releases 2.0 and 2.1
  their 0.50% drop on `VDD` (release 2.1's run record).
- Repair after the spare stage moves a few cells of the served units farther
  from their clusters than the 200 um that the stage plans (48 of 6,598 in
  release 2.0, the farthest 383 um). The spare check holds the routed layout
  to 400 um.
- One control mutant survives: the lost reset of a tile's `quad_enable`
  register, which copies `pair_enable` on every clock edge, so no output can
  show it. It has no test.
- In sign-off's rtl check, 1,051 of 36,794 compare points rest on random
  cycles instead of a proof. The flow's equivalence proof covers each routed
  netlist in full with scan held off.
- Density rules are not checked, and the layout has no metal or active fill.
- Capture with `scan_mode` high and `scan_en` low is not timed as a mode of
  its own.
- Slow-corner power and the SPEF views scale the extracted wires instead of
  extracting them with maximum rules, which the platform does not have.
- The flow's own timing reads about 0.07 ns less setup slack than sign-off.
- The testbench's Verilator build takes about 7 minutes.
- Release 1.1 clocks its new flop from a clock gate of its own (design review
  H1), and its ECO keeps five dead gates and no spare cells.
- The ECO's patch finder matches nets by random simulation. The equivalence
  proof and sign-off's equiv and rtl checks then decide.
- The testbench of releases 1.1 to 2.0 checks the timing rule of a `CONTROL`
  write exactly only while `res_ready` has been high. Release 2.1's testbench
  checks the rule of both bits with `res_ready` high, held low and toggled.
- Releases 1.0 to 2.1 perform an access acknowledged before or during a core
  reset again after it while `reg_req` is held. Their testbenches accept
  either value of a control register written across a core reset and never
  hold `reg_req` after `reg_ack`, so they do not show it.
- Release 2.2's `reset_after_ack` run uses the testbench's clocks (7.8125
  and 40 ns), not other ratios of the two. No run holds `reg_req` through a
  register reset (design review, A1). The register model still applies a
  control write that waits behind records in flight and is acknowledged after
  the core entered reset, a case that the run does not make. A pending write
  performed twice would read back as one performed once.
- Release 1.2's early memory clocks lead by about 0.3 ns less on the lowest
  trunk tap, and tile 7's fast lead stands 0.026 ns inside its window. Its
  product-rate power is an upper bound, and its LEF's pin antenna figures
  differ from release 1.0's.
- The clock tables of releases 1.0 and 1.1 in the integration notes count the
  memories among the sinks.

## Building

| Command | What it does |
|---|---|
| `make test` | Continuous integration: model test, sign-off's lock, design, bench, coverage and mutants, the flow through detailed routing with its checks, the early sign-off run, the floorplan check and the equivalence proof, for every release (`eco-ci`, `grade-ci`, `respin-ci`, `faults-ci`, `access-ci`) |
| `make finish views` | Release 1.0's layout to GDS with its timing, and the hand-off views in `build/views/` |
| `make eco-views`, `make grade-views`, `make respin-views` | The layouts and views of releases 1.1, 1.2 and 2.0 |
| `make power-check`, `make eco-power`, `make grade-power`, `make respin-power` | Idle, product-rate and full-load power of each release from its routed database |
| `make respin-spares` | The spare pool of release 2.0 against the plan |
| `make faults-layout`, `make faults-views`, `make faults-power`, `make faults-checks` | Release 2.1's change on release 2.0's routed database, its views, power and own checks (spares, base layers, scan shift, equivalence) |
| `make access-layout`, `make access-views`, `make access-power`, `make access-checks` | Release 2.2's change on release 2.1's routed database, its views, power and own checks (spares of both changes, base layers, scan shift, equivalence) |
| `make signoff` | From a clean checkout: the six layouts, views and power runs, the sign-off command on the six configurations, two side by side, and every own check of each. `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` holds every generated file and may be a link to a folder outside
the checkout. A stage is redone only when the content of its inputs changes.
The project needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Yosys, Verilator and Python
3.11. The sign-off command `signoff` is a tool that the project needs and
does not contain. The integration notes (`doc/integration.rst`) give the
views, pins, clocks, budgets, resets, scan, power and spares for each release.

| Folder | Content |
|---|---|
| `doc/` | Implementation plan, interface specification, design review, integration notes |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, test cases, own benches and faults |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Layout scripts and make rules, and the settings of each release |
| `eco/`, `grades/`, `respin/` | Releases 1.1, 2.1 and 2.2, release 1.2, and release 2.0 |
| `views/` | Committed LEF and Liberty of each release, generated by the `update-views` targets |
| `signoff/` | Sign-off configurations, locked limits, supply feeds and the pending list |
| `scripts/` | Own checks and side scripts |
| `runs/` | Table of runs, run records, layout pictures, the sign-off record |
| `tools/` | The installed tools' make include, scripts and notes |

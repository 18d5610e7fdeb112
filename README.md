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

The sign-off command passed (SIGNOFF PASS, 29 checks) on the layout of
commit ffb66f1, and the project's own checks pass on the same layout. The
design is **not declared signed off** yet: `make signoff` has not been run
from a clean checkout, and the outline's aspect ratio is open. The open items
are listed below and in `signoff/pending`.

## Targets and measured results

Figures come from the layout and RTL of commit ffb66f1 (the design files are
unchanged since): the sign-off run of that layout (`signoff run --record`,
whose figures the command wrote to `runs/signoff.csv`), the project's own checks (`make power-check`,
`make four-state-layout`, `make scan-shift`, `make gating-final`,
`make check-floorplan`) on the same layout, and the testbench's figures from
the same run. The runs are described under `runs/`.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C) | 7.8125 ns | setup slack +0.402 ns | sign-off, slack |
| Hold at both corners | 0 ns | +0.056 ns (fast corner) | sign-off, slack |
| Digitizer, result and register port budgets | 3.5, 3.1, 18 ns | held by the SDC and met | sign-off, sdc and slack |
| Throughput, digitizer saturated | 256 cycles a record | 256 | bench, `+test=workload` |
| Latency, tap 255 to `res_valid` | 74 cycles | 15 | bench, `+test=workload` |
| Utilization after macros, halos, keep-out | 62% | 61.5% | `make check-floorplan` |
| Outline | within 7 mm2, about 1.3 to 1 | 2,404.8 x 1,523.34 um die (3.66 mm2), aspect 1.59 | floorplan; aspect open |
| Static IR drop | 3% a rail | 0.31% (3.8 mV) | sign-off, ir, fed every 100 um along the pins |
| Idle power, standard cells at the typical corner | 15% of full load | 9.1% (5.527 of 60.990 mW) | `make power-check` |
| Power at product rate, standard cells at the typical corner | 55% of full load | 43.4% (26.475 mW) | `make power-check` |
| Flops behind clock gates | 92% | 97.7% (10,918 of 11,179) | `make gating-final` |
| Scan | 8 balanced chains, every flop | 8 chains of 1,397 or 1,398 flops | `make check-floorplan`, `make scan-shift` |
| Keep-out, pin sides, macro orientation, layers | as specified | met | `make check-floorplan` |
| DRC and LVS | no marker | 0 DRC markers (main and extra rules; density not checked); LVS clean | sign-off, drc and lvs |
| Line and branch coverage | 90% | 99.5% and 99.0% | sign-off, coverage |
| Mutants caught | 85% and 70% (control) | 100% and 95% | sign-off, mutants |

Sizes: 58,037 synthesized cells (11,179 flops) and 72,264 placed cells with
1,292,116 um2 of cell area. Standard-cell power at full load is 60.99 mW at
the typical corner, and the memories add 55.0 mW.

## Status

The RTL is frozen, and the outline was frozen from the first full pass at
62% utilization (implementation plan, Outline). What stays open:

- The aspect ratio is 1.59, not about 1.3. The memory columns fix the width,
  and the design is smaller than the plan estimated (listed in
  `signoff/pending`).
- The locked limits plan 200,000 cells where the hand-off sheet plans about
  100,000 placed cells, so the size check is looser than intended (listed in
  `signoff/pending`).
- One control mutant survives: the lost reset of a tile's `quad_enable`
  register (`rtl/lane_tile.sv`). The register copies `pair_enable`, which
  has a reset, on every clock edge, and the clock runs during reset, so it is
  low from the first edge of any reset and no output can show the mutant.
  Sign-off's proof did not settle it in its time, and it has no test.
- Global routing ends with about 210 tracks over capacity on 161 gcell edges
  in the lane bands, which the detailed router clears with no marker.
- In sign-off's rtl check, 1,051 of 36,794 compare points of the routed
  netlist against the RTL rest on 20,000 random cycles instead of a proof. The equivalence checker of the flow proves the routed netlist equal
  to the RTL in full, with scan held off.
- `make signoff` has not yet been run from a clean checkout; the sign-off run
  above read the build in place, whose stages are stamped by content.
- Sign-off's own power figure (127.2 mW at the typical corner, memories
  included) is taken over the workload's steady window; density rules were
  not checked.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of continuous integration: reference model self-test, `signoff` on lock, design, bench and mutants, the layout flow through detailed routing with its checks, the floorplan check, an early sign-off run on the placed design, and the equivalence proof of the routed netlist |
| `make finish` | Layout through fill, final DEF and netlist, timing at both corners and GDS (`build/flow/`) |
| `make views` | Hand-off views of the routed layout: LEF, Liberty of the functional and shift modes at the slow and fast corners, netlist, GDS, SPEF of both corners and each mode's SDC (`build/views/`). `make update-views` copies the LEF and Liberty to the committed `views/` folder |
| `make sim` | Every testbench run on the RTL in the simulator |
| `make power-check` | Idle, product-rate and full-load power from the routed database with the testbench's activity, at the typical and slow corners, judged against the ratio limits, with a table in `build/checks/power/power.rpt`. `make power-ratio` judges the reports that are already there |
| `make four-state`, `make four-state-layout`, `make scan-shift` | Four-state simulation of the control outputs after reset, and the scan shift simulation of the routed netlist |
| `make signoff` | The whole sign-off run on the routed design |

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
| `flow/` | Layout scripts and make rules, one script per stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks: floorplan, flow, clock gating, power |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs, run records, layout picture and report excerpts |

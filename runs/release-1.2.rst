Release 1.2, 140 MHz grade
==========================

Release 1.2 is release 1.1's function at 140 MHz (``clk_core`` at 7.1428 ns
at the slow corner), laid out afresh in release 1.0's outline with its pins.
``make grade-layout`` copies the project to ``build/140mhz/src``, applies
release 1.1's patch, and runs the shared flow there with
``flow/settings_140mhz.tcl`` read over the shared settings. The grade's
sign-off configuration is ``signoff/nozzle_sensor_140mhz.toml``, and the
implementation plan (Release 1.2, the 140 MHz grade) derives its budgets and
clock plan.

How the grade got there
-----------------------

Timed at 7.1428 ns as it stands, release 1.1's routed layout misses setup by
0.290 ns at the slow corner on 322 endpoints in the flow's timing: the
accumulate (126 endpoints, -0.290 ns), the baseline read (128, -0.237 ns), one
clock gate enable behind ``dig_valid`` (-0.183 ns), two products (-0.133 ns)
and one coefficient read (-0.064 ns). The plan takes each class in turn.

The first layout hung each early memory's clock pin on the root's net through
a buffer of its own before the tree was built. The tree builder balanced
those buffers with the trunk's taps, and so the memories with the registers,
and the clock report of the tree stage showed them on time::

    cts: u_classifier/bank_even/macro   func_slow   1.667   1.725   0.058
    cts: u_classifier/bank_odd/macro    func_slow   1.729   1.722  -0.007

The clock tree stage now takes the early memories' clock pins off the clock
before the tree is built, and after it hangs each on the nearest trunk tap
through a buffer at the pin. The second layout then led the baseline banks by
0.73 to 0.77 ns and the coefficient memories by 0.62 to 1.02 ns at the slow
corner, and sign-off's slack, clocks, electrical, sdc and constrained checks
passed on it: setup +0.297 ns at the slow corner, hold +0.046 ns at the fast
one.

Its views check failed on the abstract::

    views-check: FAIL lef equals the earlier release's: 3410 statements against
    3470 in views/nozzle_sensor.lef, first difference at statement 14

The pin placer follows the netlist, and the grade's netlist moved 145 pins
(``clk_core`` from x = 1,093.92 to 1,084.32 um, and the first ``dig_`` pins
down the west edge by 60 to 158 um). The floorplan now places each signal pin where
release 1.0's abstract has it, where the settings name that abstract
(``pins_from_lef``), and the grade's DEF holds every pin at release 1.0's
position. The rest of the difference was the pins' antenna figures, which
follow the routing inside the block. The views check now compares the two
abstracts statement for statement but for those figures, and it failed on
the second layout's abstract at statement 16, ``clk_core``'s pin shape.

The review of the grade's plan (design review, cases G1 to G5) found that the
budget took a scan flop's fast-corner setup and that the lead should be
measured against the registers that capture each memory's read. With the
lead so measured and one window for all early memories (0.65 to 1.30 ns at
the slow corner), the third layout failed ``make macro-clock``::

    macro clock: u_tile[3].unit/coefficients.memory/macro  arrival 1.156 capture 1.783 lead 0.627 FAIL
    macro clock: u_tile[7].unit/coefficients.memory/macro  arrival 1.186 capture 1.804 lead 0.619 FAIL

Those two memories and the baseline banks hang on the lowest tap, which the
trunk reaches last. The coefficient read needs far less lead than the
baseline read, so the plan now gives each memory group its own window (0.25
to 1.30 ns for the coefficient memories), and the fourth layout passes at both
corners. The same check times the core reset's paths through the registers'
reset-to-output arcs into every memory input (case G1). On a copy of the
routed layout with 14 delay cells put before the reset pin of the baseline
bank's enable register, it failed::

    macro clock: memory reset setup at the slow corner: slack -8.039 ns from
    u_core_reset/stage[1]$_DFF_P_/Q to u_classifier/bank_even/macro/A_MEN, FAIL

No RTL change was needed, so the grade has no timing patch.

A full sign-off run of the grade on the fourth layout (not recorded, 7 jobs) passed
28 checks, with setup +0.202 ns at the slow corner and hold +0.041 ns at the
fast one, and failed four:

- power and ir stopped on the workload's name::

      error run: power.workload is plusargs, or one of the bench's runs:
      test=workload,period_ns=7.1428, ...

  The grade's bench runs carry ``+period_ns=7.1428``, so that the power and
  drop analyses take the activity at 140 MHz, and the workload named in the
  shared supply feeds no longer matched. Each configuration now names its own
  workload, and the generated feeds hold only the feed points. Run again
  alone, power passed (140.7 mW on the workload at 7.142 ns) and ir passed
  (0.205% of VDD, 0.282% of VSS).
- faults: both faults' layouts stopped before detailed routing::

      error early_clock_left_out: the fault's build failed, which is no catch
      ... route: global routing overflows, so detailed routing is not started

  With the memories on the balanced tree the clock tree stage ended at
  -0.242 ns (TNS -29.3 ns) at the slow corner, and the repair that followed
  left one track of overflow on one edge. The fault's patch now also lets
  the route stage past that overflow, so that the layout reaches sign-off
  and the two checks that the clock plan serves can judge it.
- record: the file had no row of the grade yet, which the recorded run
  writes.

Recorded run
------------

A fresh clone of commit 0d70069, with its build folder linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``: the three layouts to GDS,
their views and power runs, and then the command with ``--record`` on the
three configurations side by side (5 jobs each), each followed by its own
checks. The grade's run passed and wrote its 21 figures to
``runs/signoff.csv``::

    SIGNOFF PASS nozzle_sensor_140mhz: 31 passed; not applicable: frozen, levels, record

Its faults were both caught: ``early_clock_left_out`` by slack (setup
-0.243 ns at the slow corner, ``u_classifier/bank_even/macro/A_DOUT[23]`` to
``read_data_even[23]``, 128 of 24,131 endpoints missing) and
``macro_clock_outside_window`` by ``make grade-macro-clock`` (10 of 10 early
memories outside the window). Its own checks on the same build passed:
``make grade-power`` (idle 9.3%, product rate 43.6% of full load at the
typical corner), ``make grade-checks`` (model test, four-state on RTL,
synthesized and routed netlists with none of 1,153 samples unknown, scan
shift through 8 chains of 1,397 or 1,398 flops, 11,180 flops in all, 97.7% of
flops gated, both corners of ``make macro-clock``, the equivalence proof and
the floorplan check) and the views check against release 1.0's LEF. The
memory clock and power reports equal those of the working build that the
documents first quoted.

The other two configurations did not finish cleanly in that run:

- Release 1.0 wrote figures equal to its recorded ones, with 30 checks
  passed, and failed faults on one: the patch of ``views_shift_from_func`` no
  longer applied to ``flow/views.tcl``, which now reads each mode's
  constraints from the settings::

      SIGNOFF FAIL nozzle_sensor (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

  The patch was fitted to the script (4a6dde2), and a run of
  ``--only faults`` in the working build then caught it ("scan_out[0] without
  clock-to-output").
- Release 1.1's run was stopped by the kernel after 3,048 s, with lock,
  rebuilt, design, size, structure, placement, antenna, crossings, frozen,
  equiv and grid passed: the three runs side by side took more than the
  machine's 47 GB of memory. ``make signoff`` now runs two at a time.

The run took 8,883 s in all.

Release 1.1 against the 140 MHz grade
-------------------------------------

The grade's column comes from the 1.2 recorded run (sign-off figures, and the
own checks on the same build). Release 1.1's comes from its own recorded run
(commit 32036eb) and ``make eco-power``; its clock figures are release 1.0's,
which release 1.1 keeps to within 4 ps, and its memory leads come from
``flow/macro_clock.tcl`` run on its layout, against the mean register
arrival. Every scene's TNS is 0, since no endpoint of either layout misses in
any mode or corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1, 7.8125 ns
     - 140 MHz grade, 7.1428 ns
   * - Setup and hold WNS, func, slow (ns)
     - +0.449 / +0.221
     - +0.202 / +0.127
   * - Setup and hold WNS, func, typical (ns)
     - +1.995 / +0.163
     - +1.537 / +0.075
   * - Setup and hold WNS, func, fast (ns)
     - +2.807 / +0.096
     - +2.289 / +0.041
   * - Setup and hold WNS, shift, slow (ns)
     - +17.492 / +0.323
     - +17.484 / +0.311
   * - Setup and hold WNS, shift, typical (ns)
     - +18.058 / +0.193
     - +18.047 / +0.197
   * - Setup and hold WNS, shift, fast (ns)
     - +18.369 / +0.108
     - +18.354 / +0.108
   * - Setup and hold TNS, every mode and corner (ns)
     - 0 / 0
     - 0 / 0
   * - Synthesized cells (sign-off count)
     - 58,048
     - 57,965
   * - Placed cells
     - 71,521
     - 70,276
   * - Placed cell area (um2)
     - 1,295,329
     - 1,273,747
   * - Utilization of the rows left after macros, halos and keep-out (flow)
     - 61.1%
     - 60.1%
   * - Die area (um2)
     - 3,650,292
     - 3,650,292
   * - clk_core insertion, mean at the registers, slow / fast (ns)
     - 1.664 / 0.710 (release 1.0)
     - 1.690 / 0.721
   * - clk_core skew (ns)
     - 0.278 (release 1.0)
     - 0.292
   * - Memory clock lead over capturing registers, slow (ns)
     - balanced, -0.10 to +0.08 (against the mean)
     - baseline 0.814 to 0.850, coefficient 0.619 to 0.971, record banks 0.024 to 0.129
   * - Standard-cell power, full load, typical (mW)
     - 62.488
     - 68.280
   * - Idle, ratio to full load, typical
     - 8.9%
     - 9.3%
   * - Product rate, ratio to full load, typical
     - 43.3%
     - 43.6% (upper bound)
   * - Sign-off power, workload, with memories (mW)
     - 128.7
     - 140.7
   * - Static IR drop, VDD / VSS
     - 0.143% / 0.129%
     - 0.205% / 0.282%

The early memories' leads over the registers that capture their read data
(``make grade-macro-clock``, same build):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Memory
     - Lead, slow (ns)
     - Lead, fast (ns)
     - Planned, slow (ns)
   * - ``u_classifier/bank_even``
     - 0.814
     - 0.293
     - 0.65 to 1.30
   * - ``u_classifier/bank_odd``
     - 0.850
     - 0.354
     - 0.65 to 1.30
   * - ``u_tile[0].unit/coefficients.memory``
     - 0.945
     - 0.384
     - 0.25 to 1.30
   * - ``u_tile[1].unit/coefficients.memory``
     - 0.930
     - 0.391
     - 0.25 to 1.30
   * - ``u_tile[2].unit/coefficients.memory``
     - 0.956
     - 0.398
     - 0.25 to 1.30
   * - ``u_tile[3].unit/coefficients.memory``
     - 0.627
     - 0.248
     - 0.25 to 1.30
   * - ``u_tile[4].unit/coefficients.memory``
     - 0.971
     - 0.397
     - 0.25 to 1.30
   * - ``u_tile[5].unit/coefficients.memory``
     - 0.937
     - 0.394
     - 0.25 to 1.30
   * - ``u_tile[6].unit/coefficients.memory``
     - 0.960
     - 0.401
     - 0.25 to 1.30
   * - ``u_tile[7].unit/coefficients.memory``
     - 0.619
     - 0.226
     - 0.25 to 1.30

Release run
-----------

A fresh clone of commit 05d3a67 (the record's figures committed), with its
build folder linked to an empty folder, ran
``make signoff-1.2 SIGNOFF_FLAGS=--release SIGNOFF_CORES=12``: the grade's
layout to GDS, its views and power runs, the command with the release bars,
and the grade's own checks::

    PASS  faults       2 of 2 items passed, 467 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor_140mhz: 32 passed; not applicable: frozen, levels

Every own check of the grade passed on the same build: ``make grade-power``
(power PASS), the views check against release 1.0's LEF, and
``make grade-checks`` (model test, four-state on RTL, synthesized and routed
netlists, scan shift through 8 chains and 11,180 flops, 97.7% of flops gated,
``make macro-clock`` at both corners, the equivalence proof and the
floorplan check). Make exited 0 after 3,446 s.

Releases 1.0 and 1.1 were not run through ``make signoff`` with the release
bars at that commit, because the three configurations do not fit side by
side in memory. Their layouts rebuilt unchanged in the recorded run: release
1.0's 21 figures were written equal to its record and its views passed the
rebuilt check, and release 1.1's views passed the rebuilt check and its frozen
check passed.

Release run of the three releases
---------------------------------

A fresh clone of commit f184156, with its build folder linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=1``: the
three layouts to GDS with their views and power runs, and then the command
with the release bars on the three configurations one after another (7 jobs
each), each followed by its own checks. All three passed::

    PASS  faults       2 of 2 items passed, 729 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor_140mhz: 32 passed; not applicable: frozen, levels
    PASS  frozen       4 of 4 items passed, 274 s
    PASS  faults       2 of 2 items passed, 390 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor_baseline_hold: 33 passed; not applicable: levels
    PASS  faults       9 of 9 items passed, 78 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor: 32 passed; not applicable: frozen, levels

Every own check passed on the same build. For the grade: ``make grade-power``
(power PASS), the views check against release 1.0's LEF, and
``make grade-checks`` with the same memory leads as the recorded run (baseline
banks 0.814 and 0.850 ns slow, 0.293 and 0.354 ns fast, coefficient memories
0.619 to 0.971 ns slow and 0.226 to 0.401 ns fast, memory reset paths +0.651 ns
setup slow and +0.638 ns hold fast), scan shift through 8 chains and 11,180
flops, 97.7% of flops gated, the equivalence proof and the floorplan check.
For release 1.1: ``make eco-power`` and ``make eco-checks``. For release 1.0:
the power ratios (idle 8.9%, product rate 43.3% at the typical corner), the
four-state runs on RTL, synthesized and routed netlists (none of 1,153
samples unknown), the scan shift through 11,179 flops, 97.7% of flops gated,
the floorplan check and the equivalence proof ("the netlist equals the
RTL"). Make exited 0 after about 211 minutes.

Beside it, a second fresh clone of the same commit ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=1``. SIGNOFF PASS on the three
configurations (31, 32 and 31 checks passed, record not applicable), every own
check of each passed, and ``runs/signoff.csv`` came out unchanged, so the
three layouts and their figures repeat exactly from a clean checkout. Make
exited 0 after about 305 minutes, longer because it shared the machine with
the release run and a CI run.

What was not run
----------------

Density rules and fill stay unchecked, as for releases 1.0 and 1.1. The
capture mode is not timed as a mode of its own. The grade's product-rate
power is an upper bound, from the bench's run at 37.5% of capacity.

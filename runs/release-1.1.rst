Release 1.1
===========

Release 1.1 adds the baseline hold (``CONTROL`` at 0x0004, interface
specification, Baseline hold) to the routed database of release 1.0 as an
ECO. Make rebuilds the 1.0 database from the released RTL, testbench and
flow, applies the patch ``eco/baseline_hold/baseline_hold.patch`` to a copy
of the project, synthesizes the patched RTL with the released synthesis
script, finds the new logic by simulating the routed and the patched
netlists, and adds it to the routed database with
``eco/baseline_hold/eco.tcl``. The release's sign-off configuration is
``signoff/nozzle_sensor_baseline_hold.toml``.

How the change got there
------------------------

The first patch clocked the hold flop from the register file's read-data
gate and opened that gate for the hold write and in reset. The review of the
change (case H1) showed that a read completed just before a core reset then
returned the classifier's word, and the released bench failed
``+test=reset_cross +seed=11`` with "reg_rdata is unknown for a read of
address 0002". The hold flop now has a clock gate of its own, like the other
control registers, and ``reset_cross`` passes. The gated share is unchanged
(10,919 of 11,180 flops).

The first ECO of the revised patch matched the new flop's reset pin to the
second stage of the core reset synchronizer, which equals the reset only
while ``scan_mode`` is low. The equivalence proofs hold ``scan_mode`` at 0 and
passed, but the scan shift of the ECO netlist failed::

    ERROR: tests/scan_shift_tb.sv:59: chain 4: the one never reached scan_out
    ERROR: tests/scan_shift_tb.sv:59: the chains hold 9782 flops, the netlist 11180 scan flops

The patch finder now also simulates both netlists with ``scan_en`` and
``scan_mode`` free and reuses a net only where both simulations agree. The
reset pin then went to the buffered core reset, and the scan shift passes.

That ECO missed hold by 15 ps at the new flop's scan data pin, behind
``u_sequencer/copies[4].copy_sample[4]`` at the fast corner, because repair
could not touch the old net that feeds it. Hold repair may now buffer the new
loads of old nets, and one hold buffer mended it.

The new clock gate first hung on the nearest leaf of the ``clk_core`` tree
with room, with a delay cell below it, which put the new flop's clock 0.345 ns
after its neighbours' at the slow corner. The script now picks, among the
nearest leaves with room, the one that brings the new flop closest to the
mean clock arrival of the register file's registers, and sizes the cell
between gate and flop to the same end (``sg13g2_dlygate4sd2_1``). The flop's
clock arrives 0.057 ns before that mean, and the ``clk_core`` arrivals span
1.583 to 1.864 ns, as in release 1.0.

Last, the new gate's enable path from ``access_addr[8]`` came out at
+0.110 ns at the slow corner in the flow's timing, below the +0.379 ns of the
block before the change, because the new gates stand apart. Paths through new
cells below a scene's worst slack before the change are now repaired up to
it. One ``nor4`` sized up brought the slow corner back to +0.379 ns.

``runs/eco-baseline-hold.png`` (``make eco-picture``) shows the 18 new cells
highlighted with their nets on the routed layout, over 256 x 835 um of the
spine and its sides. The new clock gate, the flop, its delay cell and the
scan-enable buffer stand at the north end (y of about 1,310 um), beside the
clock leaf that brings the flop to its unit's mean clock arrival. That is
about 660 um north of the register file's control registers (y of about
650 um). The decode and read-multiplexer gates lie between y = 670 and 960 um,
and the classifier's two gates beside ``decide_healthy`` (y = 550 to 730 um).
The long nets between them carry the hold bit and the gate's enable, and
both paths meet timing with the block's worst slack to spare.

.. image:: eco-baseline-hold.png
   :width: 250

Recorded run
------------

A fresh clone of commit 32036eb, with its build folder linked to an empty
folder, ran ``make final-def gds views`` and then
``make eco-signoff SIGNOFF_FLAGS=--record``: the ECO to GDS, the views and
power runs of release 1.1, the command with ``--record`` (about 62 minutes,
7 jobs) and the own checks of release 1.1. The command wrote release 1.1's
21 figures to ``runs/signoff.csv`` beside release 1.0's::

    PASS  frozen       4 of 4 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  slack        39 of 39 items passed, 634 s
    PASS  bench        16 of 16 items passed, 1595 s
    PASS  coverage     3 of 3 items passed, 1695 s
    PASS  lvs          12 of 12 items passed, 1829 s
    PASS  rtl          7 of 7 items passed, 2129 s
    PASS  gatesim      24 of 24 items passed, 2245 s
    PASS  ir           2 of 2 items passed, 2355 s
    PASS  mutants      2 of 2 items passed, 2613 s
    PASS  drc          3 of 3 items passed, 3349 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 342 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nozzle_sensor_baseline_hold: 32 passed; not applicable: levels, record

The own checks of release 1.1 on the same build each passed::

    power: PASS  (idle 8.9% and product rate 43.3% of full load, typical corner; 8.7% and 43.3% slow)
    four-state: PASS, 1153 samples of the control outputs, none unknown  (patched RTL, patched synthesis, ECO netlist)
    scan-shift: PASS, 8 chains, 11180 flops, 21222 shifts
    gating: PASS, 10919 of 11180 flops behind clock gates, 97.7% against 92%
    check: PASS, 0 checks failed  (floorplan and scan targets on the ECO's layout)
    equivalence: PASS, the netlist equals the RTL  (ECO netlist against the patched RTL)

The mutant check kept release 1.0's one survivor, the lost reset of a tile's
``quad_enable`` (unobservable, see the README's open items). No mutant of the
new logic survived. Both faults of the configuration were caught: the new
flop left out of its chain (the ECO stops with "1 scan flops are on no
chain") and a start cell moved in the ECO's DEF (frozen fails).

Release run
-----------

A fresh clone of commit 5eaa338, with its build folder linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` (73 minutes, exit 0). It
built release 1.0's layout, the ECO of release 1.1 and both releases' views,
then ran the two configurations side by side with 7 jobs each, each with the
release bars and comparing its figures with ``runs/signoff.csv``, and then
every own check of each release::

    PASS  frozen       4 of 4 items passed, 351 s
    PASS  slack        39 of 39 items passed, 1331 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  mutants      2 of 2 items passed, 2317 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 318 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor_baseline_hold: 33 passed; not applicable: levels

    PASS  faults       9 of 9 items passed, 56 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor: 32 passed; not applicable: frozen, levels

    make signoff exit 0 after 4384 s

The own checks of release 1.1 in that run (``make eco-checks`` after
``make eco-power``) all passed: power, the model test, four-state on the
patched RTL, the patched synthesis and the ECO netlist, the scan shift
(11,180 flops), the gating share (10,919 of 11,180), the floorplan check of the
ECO's layout, the equivalence proof against the patched RTL, and the views
check with the LEF equal to release 1.0's. Those of release 1.0 passed as
well. The release DRC leaves out the deck's extra rules above 10,000 cells;
the recorded run above ran them with 0 markers.

After the shared flow, the synthesis script and the sign-off configurations
gained the 140 MHz grade, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit f184156 rebuilt this release unchanged and signed it
off again with the release bars (SIGNOFF PASS nozzle_sensor_baseline_hold: 33
checks passed, frozen 4 of 4, record 23 of 23 figures equal, every own check
passing). The 140 MHz grade's run record quotes that run.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures of release 1.0 come from its recorded run (commit 01ae6b4,
``runs/release-1.0.rst``), those of release 1.1 from the recorded run above.
Slack is in ns, with extracted parasitics and 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, moved, removed, resized
     - 
     - 18, 0, 0, 0 (bounds 56, 0, 0)
   * - Nets rerouted
     - 
     - 106 (bound 560)
   * - Placed cells
     - 71,503
     - 71,521
   * - Setup, functional, slow / typical / fast
     - +0.449 / +1.995 / +2.807
     - +0.449 / +1.995 / +2.807
   * - Hold, functional, slow / typical / fast
     - +0.221 / +0.163 / +0.095
     - +0.221 / +0.163 / +0.096
   * - Setup, shift, slow / typical / fast
     - +17.492 / +18.058 / +18.368
     - +17.492 / +18.058 / +18.369
   * - Hold, shift, slow / typical / fast
     - +0.323 / +0.194 / +0.109
     - +0.323 / +0.193 / +0.108
   * - Static IR drop, VDD / VSS
     - 0.143% / 0.129%
     - 0.143% / 0.129%
   * - Idle and product-rate power, typical
     - 8.9%, 43.3% (5.537, 27.074 of 62.488 mW)
     - 8.9%, 43.3% (5.542, 27.078 of 62.488 mW)
   * - Idle and product-rate power, slow
     - 8.7%, 43.3%
     - 8.7%, 43.3%
   * - Flops behind clock gates
     - 97.7% (10,918 of 11,179)
     - 97.7% (10,919 of 11,180)
   * - Scan chains
     - 1,397 x 5 and 1,398 x 3
     - 1,397 x 4 and 1,398 x 4 (chain 4 took the new flop)
   * - ``clk_core`` arrival, slow corner (flow's timing)
     - 1.583 to 1.863 ns, skew 0.280
     - 1.583 to 1.864 ns, skew 0.281
   * - Line and branch coverage, mutants
     - 99.5%, 99.0%, 100% and 95%
     - 99.5%, 99.0%, 100% and 95%

What was not checked
--------------------

- The ECO's patch finder matches nets by random simulation. The equivalence
  proof of the ECO netlist against the patched RTL, sign-off's equiv and rtl
  checks and the scan shift simulation decide whether the result is right,
  and all passed.
- The equivalence proofs hold ``scan_en`` and ``scan_mode`` at 0. The scan
  paths of the ECO netlist are covered by the scan shift simulation alone.
- The ECO's own timing (``make eco-timing``) reads +0.379 ns at the slow
  corner against sign-off's +0.449 ns, as the flow's timing of release 1.0
  does.
- Five gates of release 1.0 lost their loads to the new logic and stay in
  place. No check asks for their removal, and the frozen placement forbids
  it.
- The ECO searches the 40 clock leaves nearest the new gate's first place for
  the one with the best arrival, and that place lay north of the register
  file, so the gate and flop stand about 660 um from the registers they join.
  A leaf beside the register file with a matching arrival would have kept the
  new nets shorter. No limit is missed by it.

Release 2.1, the healthy-result filter
======================================

Release 2.1 adds ``FAULTS_ONLY`` (bit 1 of ``CONTROL``) as a metal-only change
on release 2.0's routed database. ``make faults-layout`` rebuilds release
2.0's layout, then runs ``eco/faults_only/eco.tcl`` on its final database,
which makes the 61 connections of ``eco/faults_only/connections.txt`` and
routes the touched nets again. The patch ``eco/faults_only/faults_only.patch``
(RTL, model and testbench) goes over release 1.1's in
``build/eco/faults_only/src``. The sign-off configuration is
``signoff/nozzle_sensor_faults_only.toml``.

How the change got there
------------------------

Synthesis of the patched RTL maps the change to a flop, a clock gate and 36
gates that replace 31 of release 2.0's, four of their kinds missing from the
pool. The change was therefore laid as three additions in front of the
existing logic (implementation plan, Release 2.1), 17 spares in all.

The first trial routed in 31 s with no marker and no antenna violation, and
every new path met timing, but its equivalence proof had not ended after 8
minutes::

    No trace: runs made paired registers differ, but no port showed it;
    4126 registers of the golden stayed unknown

The review of the plan found the cause at the same time (design review, M1).
The table had taken the new flop's reset from the reset pin of
``done_rdata[26]``, a flop without reset in the RTL, whose pin sits on a
tie-high tree. A core reset would have loaded the last write data's bit 1
through the open gate. The reset now comes from the leaf of ``base_req``,
which the core reset drives, and the proof passed in 146 s.

The ECO stage then counted unconstrained endpoints in both modes, and the
functional mode showed one::

    eco: unconstrained func endpoints: 1 spare_register_file_1_sdfrbpq_1_0/SCD

The new flop stood fifth of nine spare flops at its chain's end, so its scan
input came from a spare flop whose gate stays closed outside shift. Three
scan-input moves put it ahead of the nine (design review, M3), and both modes
then had none.

The first sign-off of the frozen table and goals passed ``frozen`` and failed
one goal::

    fail nets_rerouted: 64 (at most 60)

The bound had been set without a count of the nets that the detailed router
moves beside the new wires. It found 21 of them besides the 43 touched nets,
and the plan now bounds the change at twice the touched nets (86).

The testbench, written from the interface page, passed on the patched RTL
and failed on every fault of the filter planted in a copy of the RTL (no
filter, the bit sampled one edge late, a dropped result that keeps its room or
returns it late, bubble results dropped too, bit 1 missing from the read-back
or kept through a core reset, an offered result withdrawn). Testbench work
from the page found two sentences of it to correct: a record
reserves its room whatever its class, so the sequencer can wait for a dropped
result up to its entry edge, not never; and the results held when the bit is
set are those that entered at or before the write's edge. The sign-off command
allows twelve bench runs, so the idle run now follows the first-after-idle run
in one simulation.

Release 2.0's tool row was run again with this sign-off version
(``--only constrained``, 454 s). It failed as before, on the eight scan
outputs in shift, so the row stands for release 2.0 and, worded for the 37
spare flops left, for release 2.1.

Recorded run
------------

A first recorded run on a clean checkout of af71a51 built release 2.0 and
2.1 and then stopped in sign-off, whose size and equiv checks found no
synthesized netlist of the patched RTL: ``make faults-signoff`` did not make
it. Its recipe now does (b538b68). The recorded run of b538b68 in the same
clone (``make faults-signoff SIGNOFF_FLAGS=--record``, 95 minutes) came out
SIGNOFF FAIL, 26 checks passed. Every check of the layout, timing and
proofs passed, frozen and goals among them::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        8 of 8 items passed    nets_rerouted 64 (at most 86)
    OPEN  constrained  18 of 19 items passed  endpoints/shift (the tool row)

That commit's patch still held release 1.1's testbench, which expects 0 in
bit 1 of ``CONTROL``, so bench, coverage, mutants and gatesim failed on its
registers run (``read of 0004 gave 00000003, expected 00000001``), and the
fault that keeps a dropped result's room went uncaught. The patched
testbench then joined the patch (94acd54). A bench-only recorded run
(``--only lock,design,bench --record``) of that commit renewed the eight
bench figures, two of which moved because the idle run now follows the
first-after-idle run in one simulation, and the 21 figures were committed
(bce293c). CI of 94acd54 passed in 1,411 s with release 2.1's bench, ECO
stage, proof and spare check in it, beside other runs. On 75d67cc, with the
machine otherwise idle, it passed in 831 s.

.. list-table:: Release 2.0 against release 2.1 (sign-off, recorded runs)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (cf769fd)
     - Release 2.1 (b538b68)
   * - Setup and hold WNS, func, slow / typ / fast (ns)
     - +0.403, +0.251 / +2.231, +0.144 / +2.919, +0.090
     - +0.403, +0.251 / +2.230, +0.144 / +2.919, +0.090
   * - Setup and hold WNS, shift, slow / typ / fast (ns)
     - +17.458, +0.332 / +18.032, +0.197 / +18.350, +0.113
     - +17.457, +0.332 / +18.032, +0.197 / +18.350, +0.114
   * - TNS, every mode and corner
     - 0
     - 0
   * - New paths, worst setup at slow and hold at fast (flow timer)
     - none
     - +1.461 ns (drop net to the count), +0.208 ns (moved scan input)
   * - Nets rerouted
     - none
     - 43 with moved pins, 64 in sign-off's count
   * - Spares used
     - none of 38 clusters
     - 17 (1 flop, 1 gate, 5 ``inv_1``, 2 ``nand3_1``, 2 ``nor2_1``, 2
       ``xor2_1``, 1 each of ``nand2_1``, ``and2_1``, ``mux2_1``,
       ``nor3_1``) from ``register_file`` 1, ``result_queue`` 0,
       ``sequencer`` 4 and ``spine_3`` 0, and 2 spare flops moved in their
       chain
   * - Spares left tied
     - 722 gates, flops, gates and diodes
     - 705, all 76 diodes among them
   * - Full-load power, standard cells, typical (mW)
     - 63.552
     - 63.552
   * - Idle and product-rate power against full load
     - 10.0%, 44.0%
     - 10.0%, 44.0%
   * - Static IR drop, VDD and VSS
     - 0.50%, 0.18%
     - 0.50%, 0.18%
   * - Scan chains
     - 8 of 1,402 or 1,403
     - 8 of 1,402 or 1,403, every chain shifted
   * - Flops behind clock gates
     - 97.7%
     - 97.7% (10,957 of 11,218)
   * - Wire length (um)
     - 4,091,508
     - 4,094,690

The own checks of the recorded run passed: spare check, floorplan, base
layers (10 equal, ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4``
changed, ``TopVia1`` and ``TopMetal1`` equal), scan shift of 11,218 flops in
8 chains, four-state simulation, gating, power ratios and the flow's
equivalence proof (146 s).

Release 2.0's drop map
----------------------

Release 2.0's static drop on ``VDD`` is 0.50%, against 0.14% for release 1.0
and 0.21% for release 1.2, at nearly the same power (129.8 mW against 128.7
and 140.7 mW in the drop runs, with the same 716 feed points). The rise is
local. The worst point is a clock leaf buffer,
``clkbuf_leaf_1_clock_tap_011520`` at (623.3, 301.9) um, in the classifier
band west of the spine. The drop analysis's branch currents show the
``Metal1`` rails of the 19 rows from y = 302 to 439 um there joined to the
grid only at their two ends, by via stacks at x = 238 and 1,088 um, 850 um
apart, in release 1.0 as in release 2.0, while the rows just below have a
stack every 50 um. The drop along the row at y = 302 um rises smoothly from
4.4 mV at x = 400 um to 6.0 mV at x = 600 um and falls to 3.7 mV at x = 875 um.
In
release 1.0 the same rail carries 0.05 mA and drops 0.4 mV, and in release 2.0
it carries 0.14 mA, because release 2.0's placement puts that leaf buffer and
its neighbours in the middle of it. The workload and the feed points did not
change, and the 96.6% density beside the register file's cluster stands far
from this row. Release 2.1 adds no cell, and its drop is release 2.0's to the
last digit (0.50% on ``VDD`` at the same buffer, 0.18% on ``VSS``), since the
change only adds a few gate loads on new wires. The rows stay joined at their
ends alone. Via stacks to the straps along them would be a metal-only change
of their own, and 0.50% stands well within the 3% limit, so none was made.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of bce293c with
an empty build folder built the five layouts in 17 minutes and ran the
configurations two side by side. Release 2.0 gave SIGNOFF FAIL on its tool
row alone (31 passed), and releases 1.2 and 1.1 gave SIGNOFF PASS (32 and 33).
Release 2.1 stopped before the command, in its own power check::

    power: design.json lists no bench run +test=idle
    FileNotFoundError: ... build/checks/power/idle.log

The patched testbench runs the idle test after the first-after-idle test in
one simulation, which the power runs did not look for. They now take a test
out of such a run with that run's seed (8ebfd15), and release 2.1's power
check then passed with the same figures (idle window 3.808 to 35.064 us,
10.0% and 44.0%). The run was stopped before release 1.0's sign-off ended.

Release run of 9674716
----------------------

The same command on a clean checkout of 9674716 with an empty build folder
rebuilt the five layouts to GDS with their views, ran the power runs, and
then ran the configurations two side by side. It ended after 186 minutes.
Release 2.1 gave::

    PASS  frozen       5 of 5 items passed, 386 s
    PASS  faults       3 of 3 items passed, 988 s
    PASS  record       23 of 23 items passed, 0 s
    FAIL  constrained  18 of 19 items passed, 1970 s
            fail endpoints/shift: 8 endpoints are unconstrained: scan_out[0], ...
    SIGNOFF FAIL nozzle_sensor_faults_only (not signed off): 32 passed; failed: constrained; not applicable: levels

The one failing item is the tool row. Every figure equals the recorded
run's, the bench figures of 94acd54 among them, and every own check passed:
power (idle 10.0%, product rate 44.0%), four-state simulation of the RTL,
the synthesized netlist and the layout, scan shift of 11,218 flops in 8
chains, gating (97.7% after synthesis and on the final netlist), floorplan,
the spare check with the change's table, base layers (10 equal) and the
flow's equivalence proof (128 s). Make ended with status 2, from the two
configurations that fail on their tool rows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Release
     - Sign-off with the release bars
     - Own checks
   * - 2.1
     - SIGNOFF FAIL, 32 passed, constrained failing on the tool row alone
       (frozen 5 of 5, goals 8 of 8, faults 3 of 3, record 23 of 23)
     - every one passed
   * - 2.0
     - SIGNOFF FAIL, 31 passed, constrained failing on the tool row alone
       (faults 2 of 2, record 23 of 23)
     - every one passed, the spare check among them
   * - 1.2
     - SIGNOFF PASS, 32 passed (record 23 of 23)
     - every one passed, the macro clock at both corners among them
   * - 1.1
     - SIGNOFF PASS, 33 passed (frozen 4 of 4, record 23 of 23)
     - every one passed
   * - 1.0
     - SIGNOFF PASS, 32 passed (faults 9 of 9, record 23 of 23)
     - every one passed

Recorded run of 435671c
-----------------------

``make faults-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` on a clean
checkout of 435671c with an empty build folder rebuilt release 2.0's layout,
the change and its views, and ran release 2.1's sign-off with its own checks
in 66 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 565 s
    SIGNOFF OPEN nozzle_sensor_faults_only (not signed off): 31 passed; open: constrained; not applicable: levels, record

The rows that it wrote to ``runs/signoff.csv`` equal the committed ones, so
the file stayed unchanged, and every own check passed (power, four-state,
scan shift, gating, floorplan, spares, base layers, equivalence in 114 s).
This is the first recorded run of release 2.1 with the patched testbench
from start to end, and it confirms the figures that the recorded run of
b538b68 and the bench-only run of 94acd54 had given.

Release 2.0, respin with spare cells
====================================

Release 2.0 is release 1.1's function laid out afresh at 128 MHz with a pool
of 38 spare clusters, in release 1.0's outline with its pins.
``make respin-layout`` copies the project to ``build/respin/src``, applies
release 1.1's patch and runs the shared flow there with
``flow/settings_respin.tcl``. The placement stage makes the pool right after
global placement (``flow/spares.tcl``), and ``make respin-spares`` holds the
routed layout to the plan (implementation plan, Release 2.0). The sign-off
configuration is ``signoff/nozzle_sensor_respin.toml``.

How the layout got there
------------------------

The first layout stopped in the spare stage, because the settings still held
the counts that release 1.0's placement gave and the respin's own global
placement gave others::

    spares: ingest takes 4 clusters, the plan 7
    spares: peak_merge takes 7 clusters, the plan 5
    spares: register_file takes 3 clusters, the plan 2
    spares: sequencer takes 10 clusters, the plan 11

The plan's counts were set to the respin's (34 clusters of the six units and
one in each of the four spine bands). A second attempt stopped on the
stage's own order of work: it marked a tie net dont_touch before its last pin
was connected, and the database refused the connection. The stage now marks
the nets last.

The second layout routed with no overflow and no DRC marker, and the spare
check passed on it but for the reach::

    spares: reach: 6596 cells ..., 52 farther than 200 um from a cluster,
    the farthest 383.3 um (u_peak_merge/_1230_)

That inverter stood within reach after global placement and was moved 315 um
by repair in the clock tree stage. The stage cannot foresee such moves, so
the plan keeps 200 um for the stage and holds the routed layout to 400 um.

The flow check of the second layout then failed in the functional mode::

    flow-check: FAIL unconstrained endpoints, func: 76 (layout_checks_setup_func.rpt)
    flow-check: FAIL check_setup, func: 38 warnings (layout_checks_setup_func.rpt)

A spare flop is clocked only while ``scan_en`` is high, so in the functional
mode its clock pin has no clock, and neither its own inputs nor the scan input
of the flop behind it in the chain are timed. A sign-off run with
``--only structure,constrained,crossings,slack`` failed the constrained check
on those 38 scan inputs in both modes::

    fail endpoints/func: 38 endpoints are unconstrained:
    u_classifier/frequency_limit[13]$_DFF_P_/SCD, ...
    fail endpoints/shift: 38 endpoints are unconstrained: ...

The functional half is the design's: a functional flop behind a spare flop has
a scan input that nothing launches in the functional mode. The stitcher now
puts the spare flops of each chain last, from south to north, so that only the
scan output, held low outside test, follows them, and the layout checks count
the spare flops' own pins apart. The shift half is the sign-off timer's. In
an OpenROAD session on sign-off's database and Liberty, with the shift
constraints, the spare gate's output has no clock and reads as constant 0,
although its test enable is 1 and the Liberty statetable then passes the
clock::

    gate CLK clocks: clk_core
    gate GCLK clocks:
    GATE const: 0
    SCE const: 1
    GCLK const: 0

The layout flow's timer propagates the clock through the same gate and times
the spare flop's path to the next scan input in shift (+38.85 ns setup).

The design review of the plan (cases S1 to S8) came back at the same time.
Its fixes went into the third layout: two antenna diodes on each cluster's low
tie net, the plan's rule for unused spares and for proving a later change, and
corrected figures.

On the third layout the flow check passes in both modes, and sign-off's
constrained check fails only on the scan outputs in shift, behind the spare
flops at the chain ends::

    fail endpoints/shift: 8 endpoints are unconstrained: scan_out[0], ...

That item stands in ``signoff/pending`` as a 'tool:' row, once for the full
run and once for the early run, whose rows are its own. The smallest own
checks stand in for it: the flow's timing of the shift mode, which finds no
unconstrained endpoint, and the scan shift simulation of the routed netlist.

Recorded run
------------

``make respin-signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
cf769fd, with an empty build folder, built the layout to GDS, the views and
the power runs, ran ``signoff run signoff/nozzle_sensor_respin.toml --record``
and then every own check of release 2.0 (86 minutes, beside a CI dry run)::

    OPEN  constrained  18 of 19 items passed, 3129 s
            fail endpoints/shift: 8 endpoints are unconstrained: scan_out[0], ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4417 s
    PASS  faults       2 of 2 items passed, 32 s
    SIGNOFF OPEN nozzle_sensor_respin (not signed off): 30 passed; open: constrained;
    not applicable: frozen, levels, record

Every other check passed, among them slack (39 items), clocks, electrical,
equiv, rtl, structure, crossings, gatesim, coverage (99.5% of lines, 99.0% of
branches), mutants (100%, control 95%), antenna, routing, DRC, LVS, power and
ir, and both faults of the configuration (a spare input moved from its tie net
to a functional net, and a spare output given a load) failed the spare check.
The own checks on the same build all passed:

    check: PASS scan chains: 8 chains of 1402 to 1403 flops, 11218 of 11218 scan flops stitched
    scan-shift: PASS, 8 chains, 11218 flops, 21295 shifts
    four-state: PASS, 1153 samples of the control outputs, none unknown
    gating: PASS, 10957 of 11218 flops behind clock gates, 97.7% against 92%
    equivalence: PASS, the netlist equals the RTL
    spares: PASS

The run's figures are the rows of ``nozzle_sensor_respin`` in
``runs/signoff.csv``.

Release 1.1's own change now stands where placement put it: the hold flop at
(1,102.3, 723.9) um and its clock gate at (1,105.7, 727.7) um, in the spine
about 23 um above the register file's control registers (x 1,047 to 1,147 um,
y 607 to 701 um). Synthesis of the patched RTL leaves no gate without a load,
and the spare check finds no cell outside the pool that drives nothing, so
release 1.1's five dead gates are gone. The nearest clusters to the hold flop
are ``spine_1`` 0 at 127 um and ``register_file`` 1 at 145 um, and to
``decide_healthy`` ``result_queue`` 0 at 102 um.

The spare check's line on its own new clause was seen to fail on a copy of the
routed DEF with one classifier inverter's output taken off its net::

    spares: FAIL u_classifier/_2466_ (sg13g2_inv_1) is outside the pool and drives nothing

Release run of the four releases
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
e55c03c, with an empty build folder, rebuilt the four layouts to GDS with
their views and power runs, then ran the command with the release bars on the
four configurations, two side by side, each followed by its own checks
(165 minutes)::

    SIGNOFF FAIL nozzle_sensor_respin (not signed off): 31 passed; failed: constrained;
    not applicable: frozen, levels
    SIGNOFF PASS nozzle_sensor_140mhz: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS nozzle_sensor_baseline_hold: 33 passed; not applicable: levels
    SIGNOFF PASS nozzle_sensor: 32 passed; not applicable: frozen, levels

Release 2.0's record check found its 23 figures equal to the recorded run's,
and both of its faults were caught. Its only failure is the constrained item
of the tool row, which the release bars do not allow to stay open. Every own
check of every release passed: release 2.0's spare check, scan shift of its
11,218 flops, four-state runs, gating, floorplan and equivalence, the power
ratios of all four, and release 1.2's macro clock check. Make exited 2, on
release 2.0's verdict alone.

Release 1.1 against release 2.0
--------------------------------

Sign-off figures come from the recorded runs of release 1.1 (commit f184156,
equal to 32036eb) and of release 2.0 (commit cf769fd). TNS is 0 in every
mode and corner of both. The clock figures of the flow come from the final
timing report (``make respin-timing`` for release 2.0, the ECO's timing for
release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup WNS, func slow, typical, fast (ns)
     - +0.449, +1.995, +2.807
     - +0.403, +2.231, +2.919
   * - Hold WNS, func slow, typical, fast (ns)
     - +0.221, +0.163, +0.096
     - +0.251, +0.144, +0.090
   * - Setup WNS, shift slow, typical, fast (ns)
     - +17.492, +18.058, +18.369
     - +17.458, +18.032, +18.350
   * - Hold WNS, shift slow, typical, fast (ns)
     - +0.323, +0.193, +0.108
     - +0.332, +0.197, +0.113
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Synthesized cells
     - 58,048
     - 58,048
   * - Placed cells, with and without spares
     - 71,521
     - 73,239 and 72,289
   * - Placed area (um2), with and without spares
     - 1,295,329
     - 1,310,703 and 1,299,603
   * - Utilization, with and without spares
     - 61.1%
     - 61.9% and 61.3%
   * - ``clk_core`` insertion delay, slow (ns)
     - 1.583 to 1.864, skew 0.281
     - 1.633 to 1.945, mean 1.741, skew 0.312
   * - ``clk_core`` insertion delay, fast (ns)
     - 0.664 to 0.782, skew 0.117
     - 0.693 to 0.807, mean 0.735, skew 0.114
   * - Sign-off clock latency and skew (ns)
     - 1.664, 0.278
     - 1.733, 0.313
   * - ``clk_core`` tree buffers and clock gates
     - 2,648 and 383 (release 1.0's tree with the ECO's gate and delay cell)
     - 2,862 and 421
   * - Power at full load, standard cells, typical (mW)
     - 62.488
     - 63.552
   * - Idle, ratio to full load, typical and slow
     - 8.9% (5.542 mW), 8.7%
     - 10.0% (6.365 mW), 9.8%
   * - Product rate, ratio to full load, typical and slow
     - 43.3% (27.078 mW), 43.3%
     - 44.0% (27.989 mW), 43.9%
   * - Static IR drop, VDD and VSS
     - 0.14% (1.71 mV), 0.13% (1.55 mV)
     - 0.50% (5.98 mV), 0.18% (2.13 mV)
   * - Chain lengths
     - 1,397 or 1,398
     - 1,402 or 1,403
   * - Flops behind clock gates
     - 97.7% (10,919 of 11,180)
     - 97.7% (10,957 of 11,218)
   * - Spare clusters and cells
     - none
     - 38 clusters, 950 cells, 11,101 um2

Idle rises by 0.82 mW, almost all in the clock network (4.81 to 5.56 mW in
the idle run's clock group). The fresh tree has 214 more buffers than release
1.1's, 38 of them below the spare gates, whose clock pins add 38 sinks. Full
load rises by 1.06 mW. The worst VDD drop, 5.98 mV, lies at a clock leaf
buffer in the classifier band (623.3, 301.9 um), where release 1.1's worst
point was a lane cell. It was not analyzed further, since it stays a sixth of
the 3% limit.

Spares by kind and region
-------------------------

From ``make respin-spares`` on the routed layout of the recorded run. Every
cluster holds the plan's mix, so each kind counts 38 times per cell of the
mix: 38 each of ``sdfrbpq_1``, ``slgcp_1``, ``mux2_1``, ``and2_1``, ``or2_1``,
``nand3_1``, ``nor3_1``, ``nand4_1``, ``a21o_1``, ``a22oi_1``, ``xor2_1`` and
``tiehi``, 76 each of ``inv_1``, ``nand2_1``, ``nor2_1`` and ``antennanp``, and
190 ``tielo``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Clusters
     - Plan
   * - ``classifier``
     - 9
     - 9
   * - ``sequencer``
     - 10
     - 10
   * - ``peak_merge``
     - 7
     - 7
   * - ``ingest``
     - 4
     - 4
   * - ``register_file``
     - 3
     - 3
   * - ``result_queue``
     - 1
     - 1
   * - ``spine_0`` to ``spine_3``
     - 1 each
     - 1 each

::

    spares: chains: 8 of lengths 1402 1402 1402 1403 1402 1402 1402 1403, 11218 of 11218 scan flops
    spares: reach: 6598 cells ..., 48 farther than 200 um from a cluster, the farthest 383.0 um
    (u_peak_merge/_1230_), the routed layout's bound 400 um
    spares: local density in 50 um about each cluster: mean 74.9% with spares, 61.4% without;
    highest 96.6% (84.9% without) at register_file 0
    spares: PASS

The comparison of base layers that the plan asks of a later metal-only change
(``make respin-base-layers``, ``scripts/compare_base_layers.py``) XORs every
layer of two GDS files but the metals and vias. It passed on release 2.0's GDS
against itself (10 base layers equal, 49 s), and it failed on release 1.1's
GDS against release 1.0's, whose ECO added cells and moved fill::

    base layers: FAIL 1/0: 155 differing shapes, 128.04 um2, within (964.12, 548.25) to (1161.44, 1322.85) um
    base layers: FAIL, 5 of 10 base layers differ

Not run: no change has been made from the pool yet, so the metal-only proof
of the plan has not been exercised as a whole, and the rehearsal that the
design review proposes (release 1.1's change made from the pool of a layout
of release 1.0's RTL) was not run.

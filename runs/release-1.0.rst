Release 1.0
===========

Release 1.0 was signed off on the layout that the flow of commit 01ae6b4
builds. Later commits up to the release commit change only documents,
records and ``runs/signoff.csv``, so every stage of a clean checkout of the
release commit rebuilds the same layout.

Recorded run
------------

The figures of ``runs/signoff.csv`` come from a whole sign-off run with
``--record`` in a fresh clone of commit 01ae6b4, whose build folder started
empty. ``make signoff`` first built the layout, the views and the power runs;
its own call of the command stopped at once, because the command takes
``--release`` and ``--record`` only in separate runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command was then run alone with ``--record`` on the same build (63
minutes, 8 jobs)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  placement    3 of 3 items passed, 632 s
    PASS  crossings    9 of 9 items passed, 675 s
    PASS  grid         7 of 7 items passed, 677 s
    PASS  antenna      1 of 1 items passed, 699 s
    PASS  lvs          12 of 12 items passed, 1046 s
    PASS  parasitics   3 of 3 items passed, 1396 s
    PASS  electrical   19 of 19 items passed, 1397 s
    PASS  corners      12 of 12 items passed, 1398 s
    PASS  slack        39 of 39 items passed, 1398 s
    PASS  bench        16 of 16 items passed, 1593 s
    PASS  constrained  19 of 19 items passed, 1649 s
    PASS  clocks       16 of 16 items passed, 1649 s
    PASS  exceptions   3 of 3 items passed, 1649 s
    PASS  sdc          21 of 21 items passed, 1649 s
    PASS  coverage     3 of 3 items passed, 1692 s
    PASS  routing      6 of 6 items passed, 1858 s
    PASS  macros       15 of 15 items passed, 1869 s
    PASS  power        4 of 4 items passed, 2278 s
    PASS  rtl          7 of 7 items passed, 2285 s
    PASS  gatesim      24 of 24 items passed, 2535 s
    PASS  ir           2 of 2 items passed, 2672 s
    PASS  mutants      2 of 2 items passed, 2757 s
    PASS  drc          3 of 3 items passed, 3688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 91 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nozzle_sensor: 31 passed; not applicable: frozen, levels, record

The own checks then ran on the same build (``make power-ratio four-state
four-state-layout scan-shift gating-final check-floorplan equivalence``, after
``make power-runs flow-ci`` had run before the command), and each passed::

    power: PASS  (idle 8.9% and product rate 43.3% of full load, typical corner; 8.7% and 43.3% slow)
    four-state: PASS, 1153 samples of the control outputs, none unknown  (RTL, synthesized and routed netlists)
    scan-shift: PASS, 8 chains, 11179 flops, 21221 shifts
    gating: PASS, 10918 of 11179 flops behind clock gates, 97.7% against 92%
    check: PASS, 0 checks failed  (floorplan and scan targets)
    flow-check: PASS, 0 checks failed
    equivalence: PASS, the netlist equals the RTL

Release run
-----------

A fresh clone of the release commit ef712e3, with its build folder linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release`` (62 minutes
for the command, 8 jobs): the layout, the views, the power runs and the flow
check, the command with the release bars, which compared its figures with
``runs/signoff.csv``, and then every own check. It rebuilt the same layout
(71,503 placed cells, the same 23 recorded figures)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    3 of 3 items passed, 556 s
    PASS  equiv        6 of 6 items passed, 578 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  crossings    9 of 9 items passed, 616 s
    PASS  grid         7 of 7 items passed, 618 s
    PASS  antenna      1 of 1 items passed, 637 s
    PASS  coverage     3 of 3 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1885 s
    PASS  parasitics   3 of 3 items passed, 1949 s
    PASS  electrical   19 of 19 items passed, 1949 s
    PASS  corners      12 of 12 items passed, 1950 s
    PASS  slack        39 of 39 items passed, 1950 s
    PASS  lvs          12 of 12 items passed, 2014 s
    PASS  macros       15 of 15 items passed, 2104 s
    PASS  rtl          7 of 7 items passed, 2116 s
    PASS  gatesim      24 of 24 items passed, 2141 s
    PASS  constrained  19 of 19 items passed, 2160 s
    PASS  clocks       16 of 16 items passed, 2160 s
    PASS  exceptions   3 of 3 items passed, 2160 s
    PASS  sdc          21 of 21 items passed, 2160 s
    PASS  power        4 of 4 items passed, 2177 s
    PASS  routing      6 of 6 items passed, 2188 s
    PASS  mutants      2 of 2 items passed, 2305 s
    PASS  ir           2 of 2 items passed, 2412 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 79 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nozzle_sensor: 32 passed; not applicable: frozen, levels

At a release of over 10,000 cells the command leaves out the kit's extra DRC
rules. The recorded run above ran them on the same layout and found no
marker. The own checks that followed all passed::

    power: PASS
    four-state: PASS, 1153 samples of the control outputs, none unknown  (RTL, synthesized and routed netlists)
    scan-shift: PASS, 8 chains, 11179 flops, 21221 shifts
    gating: PASS, 10918 of 11179 flops behind clock gates, 97.7% against 92%
    check: PASS, 0 checks failed
    equivalence: PASS, the netlist equals the RTL

``make signoff`` ended with exit status 0. Commits after ef712e3 change only
documents and this record.

What was not run: the density rules of the DRC deck, an ATPG run, and timing
of a capture mode of its own (the hand-off sheet names the functional and the
shift mode only).

After the shared flow, the synthesis script and the sign-off configurations
gained the 140 MHz grade, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit f184156 rebuilt this release unchanged and signed it
off again with the release bars (SIGNOFF PASS nozzle_sensor: 32 checks passed,
faults 9 of 9, record 23 of 23 figures equal, every own check passing). The
140 MHz grade's run record quotes that run.

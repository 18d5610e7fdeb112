Release 2.2, acknowledged accesses and the core reset
=====================================================

Release 2.2 stops the register port from performing an acknowledged access a
second time after a core reset, as a metal-only change on release 2.1's routed
database. ``make access-layout`` rebuilds releases 2.0 and 2.1, then runs
``eco/access_once/eco.tcl`` on release 2.1's final database, which makes the
12 connections of ``eco/access_once/connections.txt`` and routes the touched
nets again. The patch ``eco/access_once/access_once.patch`` (RTL and
testbench) goes over the patches of releases 1.1 and 2.1 in
``build/eco/access_once/src``. The sign-off configuration is
``signoff/nozzle_sensor_access_once.toml``.

The fault
---------

A master that held ``reg_req`` after ``reg_ack`` through a core reset had its
access performed again when the core left reset, because the register port's
request level fell only once ``reg_req`` was low. With ``BASELINE_LO`` of
nozzle 726 read and acknowledged before its record's healthy update, and
``reg_req`` held over the update and a core reset of minimum length, the
``BASELINE_HI`` read that followed returned the upper half of the updated
word, not of the latched one. Control writes acknowledged before or during
the reset read back their written value after it, not the reset value.

The testbench of releases 1.0 to 2.1 accepted either value of a control
register written across a core reset, and it dropped ``reg_req`` 1 ns after
the edge that saw ``reg_ack``, so it could not see the fault. The new
``reset_after_ack`` run holds ``reg_req`` over a ``BASELINE_LO`` read and a
``BASELINE_LO`` write across a healthy update and a minimum core reset, holds
a ``BASELINE_HOLD`` write across a core reset, and sweeps a core reset over
``CONTROL`` and ``MULTIPLE`` writes whose ``reg_req`` stays up 0, 1 or 2
``clk_reg`` edges after ``reg_ack`` or until the core is out of reset. The
register model now expects the reset value after a control write acknowledged
before or during a core reset. The sign-off command allows twelve bench runs,
so the run follows ``reset_cross`` in one simulation (seed 11).

The bench was first run by itself on the patched copy of the design, where it
failed on release 2.1's RTL and passed 16 of 16 on the mend. The recorded run
below repeats both: its fault ``access_repeated_after_core_reset`` puts
release 2.1's two lines back into the patched register port, and the bench
fails::

    read of 0002 after a write met a core reset 9 cycles in gave 00008009, expected 00000000
    read of 25ad after a held BASELINE_LO read, an update and a core reset gave 1771baef, expected 1901baf2
    scoreboard: baseline of nozzle 730 reads 1901c9f220096300 (...), expected 1771c9ef2008cb00 (...)
    read of 0004 after a held write and a core reset gave 00000001, expected 00000000
    nozzle 732 did not update after the core reset cleared BASELINE_HOLD

The first line comes from ``reset_cross``, whose register model no longer
accepts the written value after a core reset that undid the write.

The change
----------

The mend and its mapping onto three spares of cluster ``ingest`` 0 are in the
implementation plan (Release 2.2). The ECO stage gave::

    eco: connections read: 12
    eco: spares used: 3, spare flops moved in their chain alone: 0
    eco: routed: nets routed again: 12
    eco: routed: router DRC markers: 0
    eco: routed: nets with antenna violations: 0
    eco: after   func_slow    setup   0.336 ns, TNS    0.000 ns, hold   0.249 ns
    eco: after   func_fast    setup   2.827 ns, TNS    0.000 ns, hold   0.087 ns
    eco: unconstrained func endpoints: 0 , spare flop pins held by their gates: 37
    eco: unconstrained shift endpoints: 0 , spare flop pins held by their gates: 0
    eco: changed paths func_slow    max worst  36.193 ns at u_register_port/reg_ack$_DFF_PP0_/D
    eco: changed paths func_fast    min worst   0.360 ns at u_register_port/reg_ack$_DFF_PP0_/D
    eco: cells added, removed, moved or resized: 0

A first sign-off of the frozen table and goals alone (``--only frozen,goals``)
passed ``frozen`` and counted 16 nets rerouted, against the bound of 24, twice
the 12 nets whose pins the change moves.

Release 2.1's ECO script became a short file that names its connections and
start database and runs ``flow/spare_change.tcl``, which release 2.2 runs too.
Release 2.1's stage then wrote the same DEF, netlist and summary as before,
byte for byte, and sign-off's faults check of release 2.1 (``--only faults``)
passed 3 of 3 with its cell-added fault rewritten for the shorter script.

A review of the change worked the handshake through core and register resets
(design review, A1 and A2). It found that a ``reg_req`` held through a
register reset is taken as a new request, as it must be, since the register
side cannot tell it from a new one, and the interface's Resets section now
says so.

Recorded run of 14034ad
-----------------------

``make access-signoff SIGNOFF_FLAGS=--record`` in the working build folder,
with releases 2.0 and 2.1 already built, made release 2.2's power runs, ran
its sign-off and then its own checks, in 125 minutes beside a CI run::

    PASS  frozen       5 of 5 items passed
    PASS  goals        8 of 8 items passed    nets_rerouted 16 (at most 24)
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed    30 of 30, control 19 of 20
    PASS  faults       3 of 3 items passed
    OPEN  constrained  18 of 19 items passed  endpoints/shift (the tool row)
    SIGNOFF OPEN nozzle_sensor_access_once (not signed off): 31 passed; open: constrained; not applicable: levels, record

The constrained check, run again with sign-off 1.6d, still reads the eight
scan outputs behind the spare flops as unconstrained in shift, so the tool
row stands for release 2.2 as for releases 2.0 and 2.1. The run wrote 21
figures for the new configuration to ``runs/signoff.csv``. Every own check
passed: power (idle 10.0%, product rate 44.0%), four-state simulation of the
RTL, the synthesized netlist and the layout, scan shift of 11,218 flops in 8
chains, gating (97.7%), floorplan, the spare check with the tables of both
changes (20 spares taken, 702 gates, flops, gates and diodes still tied),
base layers against release 2.0 (10 equal) and the flow's equivalence proof
(204 s).

The 16 nets that sign-off counts as rerouted are the 12 whose pins the change
moved and four beside them in the north band (two repeater nets, a register
port input and a ``scan_en`` leaf).

.. list-table:: Release 2.1 against release 2.2 (sign-off, recorded runs)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (435671c)
     - Release 2.2 (14034ad)
   * - Setup and hold WNS, func, slow / typ / fast (ns)
     - +0.403, +0.251 / +2.230, +0.144 / +2.919, +0.090
     - +0.403, +0.251 / +2.230, +0.144 / +2.919, +0.090
   * - Setup and hold WNS, shift, slow / typ / fast (ns)
     - +17.457, +0.332 / +18.032, +0.197 / +18.350, +0.114
     - +17.457, +0.337 / +18.032, +0.190 / +18.350, +0.109
   * - TNS, every mode and corner
     - 0
     - 0
   * - New paths, worst setup at slow and hold at fast (flow timer)
     - +1.461 ns, +0.208 ns
     - +36.193 ns, +0.360 ns (``clk_reg``, D of ``reg_ack``)
   * - Nets rerouted
     - 43 with moved pins, 64 in sign-off's count
     - 12 with moved pins, 16 in sign-off's count
   * - Spares used
     - 17 and 2 spare flops moved in their chain
     - 3 more (``nand2_1``, ``and2_1``, ``a21o_1`` of ``ingest`` 0)
   * - Full-load power, standard cells, typical (mW)
     - 63.552
     - 63.552
   * - Idle and product-rate power against full load
     - 10.0%, 44.0%
     - 10.0%, 44.0%
   * - Static IR drop, VDD and VSS
     - 0.50%, 0.18%
     - 0.50%, 0.18%
   * - Wire length (um)
     - 4,094,690
     - 4,095,500

The worst shift hold at the fast corner moved from +0.114 to +0.109 ns, on the
scan input of ``u_ingest/banks[0].word[30]``, whose net the change did not
reroute. Its cause was not traced. The shift hold at the typical corner moved
the same way, at the slow corner the other way.

Recorded run of a clean checkout of 14034ad
-------------------------------------------

The same command with ``SIGNOFF_CORES=8`` on a clean checkout of 14034ad with
an empty build folder rebuilt release 2.0's layout, releases 2.1 and 2.2's
changes and release 2.2's views, and ran release 2.2's sign-off with its own
checks, beside a CI run. It gave the same verdict::

    PASS  faults       3 of 3 items passed, 1227 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nozzle_sensor_access_once (not signed off): 31 passed; open: constrained; not applicable: levels, record

The 21 figures that it wrote equal those of the first recorded run, line for
line, so the change and its figures repeat from the committed files.
Every own check passed again (power, four-state, scan shift, gating,
floorplan, spares of both changes, base layers, equivalence in 202 s), and
make ended with status 0 after 154 minutes.

CI dry runs of a clean checkout with an empty home folder passed on 14034ad
in 1,679 s and on 5b2e95f in 1,866 s, each beside a sign-off run.

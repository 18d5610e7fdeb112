Frozen outline
==============

This pass took the outline from the placed cell area of the first full pass
at 62%, which cut the core from 1,553.6 to 1,500.66 um tall. It also carried
three fixes from that pass: a Metal1 obstruction of 1 um around each memory
against the M1.e markers, an AND with ``scan_mode`` in front of each scan
output, and a case select at the head of the result queue.

A sign-off run of that layout (the whole command, 48 minutes) passed 28
checks. DRC found no marker, so the Metal1 obstruction cleared M1.e. Two
checks failed::

    FAIL  electrical   16 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8196/X 314.5 fF (at most 300)
        fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[1], ...
    ERROR record       runs/signoff.csv has no row for nozzle_sensor

The flow extracts with the kit's nominal rules, and sign-off's slow corner
takes 12% more capacitance, so a net that the flow saw at 281 fF read
314.5 fF. The ECO stage now runs the design repair with its 20% margins on
every pass and routes again only the nets it touched. The AND gates drove
four scan outputs directly where the port buffering had left them alone, so
the scan stitching now puts a buffer at each scan output pin. The whole sign-off command then passed on the new layout (41 minutes)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 705 points of power.sources; VSS at the 705 points of power.sources
    PASS  mutants      2 of 2 items passed
        note: survivor 90 (control): rtl/lane_tile.sv:89: u_tile[5].unit.quad_enable is never reset
    PASS  drc          3 of 3 items passed
        note: density was not checked
    figures: setup_slack_ns=0.40211 hold_slack_ns=0.055702 ir_drop_pct=0.314 power_mw=127.2
    SIGNOFF PASS nozzle_sensor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage reached 99.5% of lines and 99.0% of branches, and the benches caught
all 30 drawn mutants and 19 of 20 in control logic. The survivor changes a
register that copies a reset register on every edge, so it is low from the
first edge of a reset, and no output shows it.

Flow figures of the final layout::

    mode   corner setup WNS  hold WNS
    func   slow       0.408     0.095
    func   fast       2.679     0.045
    shift  slow      17.826     0.276
    shift  fast      18.465     0.087
    eco: Nets routed again: 13, router DRC markers 0, antenna violations 0
    Placed cells 72264, area 1292116 um2, rows 2101061 um2, utilization 61.5%
    clk_core  slow  mean insertion 1.541 ns, skew 0.247 ns, 2588 tree buffers
    clk_reg   slow  mean insertion 1.187 ns, skew 0.065 ns

Global routing ends with 210 tracks over capacity on 161 gcell edges, most
of them in the lane bands, where the frozen outline packs the cells closer
than the first pass did. The detailed router clears them with no marker, but
the margin is small, and a later change to the bands should be judged at
global route first.

Own checks on this layout: standard-cell power at the typical corner with the
testbench's activity, extracted parasitics and 99.6% of pins annotated::

    run         bench  window us  parasitics  annotated  cells mW  macros mW
    workload     pass      488.0   extracted      99.6%    60.990     55.020
    product      pass       42.7   extracted      99.6%    26.475      8.114
    idle         pass       31.3   extracted      99.6%     5.527      0.003
    power: product 26.475 mW is 43.4% of full load, meets the limit of 55%
    power: idle 5.527 mW is 9.1% of full load, meets the limit of 15%

The four-state simulation of the routed netlist found no unknown control
output after reset (1,153 samples), the scan shift simulation passed all eight
chains (1,397 or 1,398 flops each, 21,221 shifts), and 10,918 of 11,179 flops
(97.7%) are behind clock gates.

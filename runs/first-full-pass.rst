First full pass
===============

The first pass from the trial outline to GDS.

Global routing first failed with heavy congestion at two places: lanes that
the placer put in the corner under the lower record bank, which reach their
memory only through the gap beside the bank, and cells in the spine beside
the lowest coefficient pair, which take the tracks that every net between the
classifier band and the rest of the die must cross. Two placement blockages
over those areas cleared it, leaving one overflowing gcell edge, which the
detailed router resolved.

Flow timing after routing, extracted, 5% derates::

    mode   corner setup WNS  hold WNS
    func   slow       0.443     0.181
    func   fast       2.755     0.047
    shift  slow      17.189     0.219
    shift  fast      18.232     0.047
    Placed cells 72577, area 1296819 um2, utilization 58.2%

A sign-off run of all checks except the functional ones (bench, coverage,
mutants, gatesim) and power and IR passed 19 of 20 checks. The one failure::

    FAIL  drc          3 of 4 items passed, 2744 s
        fail rule/M1.e: 7 of '5.16. M1.e Min. space of Metal1 lines if, at least
        one line is wider than 0.15 um and the parallel run is more than 1.0 um
        is 0.22 um' at (666.54, 1434.06) ... and 4 more
    PASS  slack        setup +0.470 ns, hold +0.081 ns
    PASS  rtl          1051 of 36794 compare points rest on 20000 random cycles

Every marker pairs a memory's bottom or top edge with a router wire 0.18 um
away. Metal1 wires are 0.16 um wide, so M1.e asks 0.22 um beside them, and the
router holds only the plain spacing to a memory's edge. Fix in the next run: a
Metal1 obstruction of 1 um around each memory.

Own checks on this layout: the power ratios (typical corner, extracted) were
61.903 mW full load, 27.940 mW at the product rate (45.1%) and 7.316 mW idle
(11.8%), with 99.3% of pins annotated. The four-state simulation of the routed
netlist found ``scan_out`` unknown after reset, because chains end on datapath
flops that have no reset. Fix in the next run: each scan output passes an AND
with ``scan_mode``. The scan shift simulation passed on all eight chains.

The placed utilization of 58.2% fell short of the 62% target, because the tree
and repair cells added 12.4% to the synthesized area with scan flops, not the
20% assumed. This pass froze the outline from its placed cell area.

Revised floorplan
=================

The frozen outline was 2,385.6 x 1,500.66 um of core, an aspect ratio of
1.59, because the record banks stood in a west strip of 616.8 um. This
series of runs moved the record banks to the north ends of the two
coefficient columns, beside the top of the spine where the sequencer reads
them, and took the outline to 1.3 to 1 at the same free area (implementation
plan, Floorplan and Outline). Each floorplan was judged at global route, and
the route stage now stops before detailed routing while global routing
overflows.

Cause of the overflow
---------------------

The frozen outline's global route ended with 210 tracks over capacity on 161
gcell edges. Its congestion report places them in the spine between tiles 3
and 7, at x = 1,397 to 1,490 um and y = 300 to 440 um, where the classifier,
the register file's baseline access and the merge cross the lowest
coefficient pair on Metal2 and Metal4 (145 of the tracks in one 100 um
square)::

    [INFO GRT-9011] Tightest area (1396.8, 316.8) (1425.6, 345.6) um: 112% of what detailed routing can fill
    [INFO GRT-9038] Overflow: 210 tracks on 161 gcell edges, 0 edges short of tracks.

The earlier record named the lane bands as the place, which the report does
not bear out. The spine was 80 um wide, with no cells beside tile row 3.
The revised floorplan widens it to 120 um, which the narrower west strip
pays for, so the throat has 500 vertical tracks on Metal2 and Metal4.

.. image:: congestion-before.png
   :width: 45%
.. image:: congestion-after.png
   :width: 45%

Routing congestion of the frozen outline (left) and of the revised floorplan
(right), from ``flow/congestion_picture.tcl`` on each clock-tree DEF with the
flow's layer adjustments. The floorplan picture ``floorplan.png`` shows the
memories, keep-out and pin edges at 1,800 pixels.

Runs
----

The first run of the revised floorplan (commit d85dd9f) ended global routing
with no overflow, and the detailed router left no marker. A review of the
revised plan (design review, F1 to F5) found that the bands were snapped to
rows in height but not in position, so the halos cut a row from each band.
Commit 9435671 stacks every memory group in whole rows with a back gap of
14.60 um.

A sign-off run on the first layout was stopped after 21 minutes, once it had
shown one failure::

    FAIL  crossings    8 of 9 items passed, 458 s
        fail reset/rst_reg_n: ... stage 1 of 2 (u_register_port.reset_sync.stage[0]) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_3_3, u_register_port.reset_sync.stage[1]

The scan stitching had ended the chain's run of register-clock flops on the
first stage of the register reset synchronizer, which then also fed the
lockup latch. Commit 2b99b42 moves each synchronizer's second stage right
behind its first stage, and the stitching stops with an error where a chain
would still go on from a first stage into another flop.

Two more changes came in before the next layout. The flow's extraction now
gives the vias the technology LEF's resistance, which sign-off takes, where
the platform had set a tenth of it (commit dc6f7c6). scan_en is now a placed
buffer tree (record ``scan-enable-tree.rst``).

The layout of commit 1a10389 has all of these. Global route ended with no
overflow. One intermediate run without the scan_en tree had ended with one
track over capacity on one edge at the southeast corner of tile 7, and the
route stage stopped there as intended.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen outline (ffb66f1)
     - First revised run (d85dd9f)
     - Row-aligned with tree (1a10389)
   * - Core (um)
     - 2,385.6 x 1,500.66
     - 2,150.88 x 1,659.42
     - 2,150.88 x 1,659.42
   * - Die area (um2), aspect
     - 3,663,300, 1.579
     - 3,650,292, 1.290
     - 3,650,292, 1.290
   * - Global route overflow
     - 210 tracks, 161 edges
     - 0
     - 0
   * - Setup WNS, func slow (flow)
     - +0.408 ns
     - +0.482 ns
     - +0.150 ns
   * - Hold WNS, func fast (flow)
     - +0.045 ns
     - +0.075 ns
     - +0.072 ns
   * - Router DRC markers
     - 0
     - 0
     - 0
   * - Placed cells, utilization
     - 72,264, 61.5%
     - 72,101, 61.8%
     - 72,412, 61.1%

The flow's slack of the last column is smaller because its vias now carry
their full resistance. Its worst path is the multiply-accumulate of a lane of
tile 6, from the product register to the accumulator (+0.15 ns).

Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
0.88 at the fast one, and the views' slow session of this layout read only
+0.024 ns. The flow now times its extraction with the same factors, and the
ECO stage repairs setup on the routed database whenever a scene is under
0.1 ns (commits 9012c5e and f24916c)::

    eco: before func_slow    setup   0.024 ns, TNS    0.000 ns, hold   0.225 ns
    eco: Scenes that miss: setup by 0.1 ns 1, hold by 0.02 ns 0, slew, load or fanout 0
    eco: Nets routed again: 20
    eco: Router DRC markers: 0
    eco: after  func_slow    setup   0.115 ns, TNS    0.000 ns, hold   0.225 ns

Flow figures of the layout of commit f24916c, with each corner's
capacitance::

    mode   corner setup WNS  setup TNS  hold WNS   hold TNS
    func   slow       0.115      0.000     0.225      0.000
    func   fast       2.659      0.000     0.073      0.000
    shift  slow      17.076      0.000     0.225      0.000
    shift  fast      18.197      0.000     0.073      0.000
    Placed cells 72415, area 1295649 um2, rows 2118927 um2, utilization 61.1%

A sign-off run of that layout (stopped after 27 minutes, once the checks
below had reported) passed slack (39 of 39 items), lvs, corners, parasitics,
clocks, sdc, constrained, exceptions, macros, equiv, grid, placement and
antenna, and failed two checks::

    FAIL  crossings    8 of 9 items passed, 722 s
        fail reset/rst_reg_n: ... stage 1 of 2 (u_register_port.reset_sync.stage[0]) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_3_3, u_register_port.reset_sync.stage[1]
    FAIL  electrical   18 of 19 items passed, 1341 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The first failure came back because buffers that timing-driven placement had
put on the synchronizer's constant input hid its first stage from the
stitching's structural test. The stitching now also finds first stages by the
wrappers' ``stage[0]`` name and through buffers, inverters and the reset
ports, and all five synchronizers keep their two stages together (commit
f0f399b). The second came from hold repair at the clock tree stage, which
moved the core reset synchronizer's first stage onto the ``rst_core_n`` port
net beside the port buffer. The port nets are now kept from repair once the
ports are buffered (commit ce3ea02). That first version also locked the
supply nets, so the global connections skipped every cell added after
placement, and the next sign-off run's grid check found 174,050 supply pins
on no net. Only signal ports are locked now.

Flow figures of the layout of commit 01ae6b4, with each corner's
capacitance::

    mode   corner setup WNS  setup TNS  hold WNS   hold TNS
    func   slow       0.379      0.000     0.188      0.000
    func   fast       2.725      0.000     0.083      0.000
    shift  slow      17.446      0.000     0.289      0.000
    shift  fast      18.344      0.000     0.087      0.000
    Placed cells 71503, area 1295064 um2, rows 2118927 um2, utilization 61.1%


Scan enable tree
================

Until this run, ``scan_en`` reached its 11,575 loads (the scan flops' SE
pins, the clock gates' test enables and the memory wrappers' disable logic)
through whatever buffers the placer and the design repair put in. The
frozen outline's layout had a chain of up to 40 levels at the clock tree
stage and 20 in the final layout, with 1,977 buffers and inverters and a
tree delay of 8.83 ns at the slow corner.

The placement stage now takes those buffers out and builds a placed tree
that follows the floorplan (``flow/scan_enable.tcl``). A trunk runs from the
pin at the top of the spine down the spine, with one buffer at each band.
Each band and each piece of the side strips gets a tap and a tree by
recursive bisection with a fanout of at most eight, and each buffer is sized
from the load that it drives. The tree's nets are kept from later repair.
The clock tree stage moves most clock gates beside their registers, so it
builds the tree again after its repairs. Both modes hold ``scan_en``
constant, so the tree is timed in sessions of its own, one corner each, with
the shift clocks and the shift mode's input budget on ``scan_en`` and without
the case analysis (``flow/scan_enable_report.tcl``).

Figures of the layout of commit ce3ea02, at the final timing stage with the
flow's extraction::

    scan_en: timing slow, depth 8, 11575 loads, fanout 8, slew 0.416 ns, latest 3.388 ns after the port, setup 24.931 ns, hold 0.995 ns, pass
    scan_en: timing fast, depth 8, 11575 loads, fanout 8, slew 0.204 ns, latest 1.418 ns after the port, setup 27.260 ns, hold 0.354 ns, pass

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (frozen outline)
     - After (ce3ea02)
   * - Buffer levels, pin to farthest load
     - 20
     - 8
   * - Buffers and inverters
     - 1,977
     - 1,678
   * - Latest arrival after the port, slow
     - 8.83 ns
     - 3.39 ns
   * - Latest arrival after the port, fast
     - not measured
     - 1.42 ns
   * - Setup and hold slack to the SE pins, slow
     - +20.24, +0.50 ns
     - +24.93, +1.00 ns
   * - Setup and hold slack to the SE pins, fast
     - not measured, +0.16 ns
     - +27.26, +0.35 ns

The report fails a stage when a load is off the tree, a net drives more than
eight loads, or a slew or load is over its limit with the flow's margins. It
was seen to fail on a database with one SE pin disconnected, and the build
stops when a load would see ``scan_en`` inverted. The tree was tested only on
the revised floorplan and the frozen outline.

Integration notes
=================

This page is for the chip integrator who places the nozzle health sensor
macro. The ports and registers are specified in the interface
specification, and the floorplan is derived in the implementation plan.

Views
-----

``make finish`` builds the routed database, the final DEF and netlist, the
GDS with the kit's cells and memories merged, and the timing reports at both
corners in ``build/flow/``. ``make views`` then writes the hand-off views to
``build/views/``: the block LEF, Liberty timing models at the slow
(``slow_1p08V_125C``) and fast (``fast_1p32V_m40C``) corners, the netlist,
the GDS, SPEF and SDC. Each Liberty view is written in a session of its own
corner, from constraints without driving cells, so the fast view keeps its
own clock-to-output delays. The views hold the functional mode only, so
``scan_out`` has no clock-to-output arc in them.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 2,404.8 x 1,523.34 um (3.663 mm2)
   * - Core
     - 2,385.6 x 1,500.66 um, with the 250 x 250 um keep-out cut from its
       southwest corner
   * - Keep-out
     - No cells, no signal wires and no supply straps of the block in the
       250 x 250 um southwest corner. It is reserved for the chip's process
       and temperature monitor.
   * - ``dig_*``
     - West edge, between the two record banks, above the keep-out
   * - ``res_*``
     - East edge, beside the classifier band
   * - ``reg_*``
     - North edge, above the west strip
   * - ``clk_*``, ``rst_*``, ``scan_*``
     - North edge, above the spine between the memory columns
   * - Signal layers
     - Metal1 to Metal5. Pins are on Metal2 (north edge) and Metal3 (east
       and west edges).

Supply
------

The block's supply pins are its vertical TopMetal1 straps, 4 um wide, for
``VDD`` and ``VSS`` in turn at a pitch of 50 um for each net, running the full
height of the core. Connect them from the chip's TopMetal2 grid. TopMetal2 is
free over the whole block. Keep 5 um between TopMetal2 lines where one is
wider than 5 um and they run side by side for over 50 um (the kit's rule
TM2.bR).

The static drop analysis of the block feeds each net only where the chip's
horizontal TopMetal2 straps cross these pins, taken as every 100 um from
50 um above the block's lower edge. A coarser chip grid gives a larger drop
inside the block. The drop limit of 3% is the block's share, and the chip's
own drop comes on top.

Clocks and resets
-----------------

``clk_core`` (128 MHz) and ``clk_reg`` (25 MHz) are asynchronous to each
other in normal operation. During scan shift both run at 25 MHz from one
tester source and are timed together. Drive each clock pin with a cell of at
least the strength of ``sg13g2_buf_8``. The clock tree inside the block has a
mean insertion delay at the slow corner of about 1.54 ns on ``clk_core`` and
1.19 ns on ``clk_reg``. Port budgets count from that mean arrival.

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs with the minimum
lengths that the interface specification gives. Both clocks must run while
either reset is asserted.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Delay outside the block
   * - ``dig_*``
     - ``clk_core``
     - 3.5 ns in and out
   * - ``res_*``
     - ``clk_core``
     - 3.1 ns in and out
   * - ``reg_*``
     - ``clk_reg``
     - 18 ns in and out
   * - ``scan_*``
     - both
     - 25% of the period

Inputs are driven by ``sg13g2_buf_4`` and outputs see 50 fF in the block's
own analysis.

Test
----

``scan_mode`` is static: hold it at 0 in normal operation. In test, hold
``scan_mode`` high and shift with ``scan_en`` high through the eight chains
from ``scan_in[7:0]`` to ``scan_out[7:0]``, 1,397 or 1,398 flops each. Each
scan output is the AND of its chain's last flop and ``scan_mode``, so it is low
in normal operation. The memories are disabled while ``scan_en`` is high.

Integration notes
=================

The nozzle health sensor is a hard macro in IHP SG13G2 that correlates the
residual-vibration records of a 1,024-nozzle piezo head against 64 templates
and classifies each nozzle as healthy, bubble, clog or dry. Its core runs at
128 MHz on ``clk_core``, its register port at 25 MHz on ``clk_reg``, and it
holds twelve SRAM macros.

The ports and registers are specified in the interface specification. The
figures below come from the layout that the flow of commit 01ae6b4 builds,
which is release 1.0. Release 1.1 adds one register and changes no pin, and
what it changes for you is listed under Release 1.1. Release 1.2 runs release
1.1's function at 140 MHz in the same outline and pins, and its clocks, timing
views and power are listed under Release 1.2.

Outline and keep-out
--------------------

================  ============================================================
Item              Value
================  ============================================================
Die               2,170.08 x 1,682.10 um (3.650 mm2), aspect ratio 1.290
Core              2,150.88 x 1,659.42 um from (9.60, 11.34) um, 439 rows
Keep-out          (0, 0) to (250, 250) um in die coordinates
Signal routing    Metal1 to Metal5, with TopMetal1 for the supply pins
================  ============================================================

Die and core are read from the final DEF (DIEAREA and rows) and match the size
in the block LEF. The keep-out at the southwest corner is left for the chip's
own monitor. It holds no cells, no signal routing and no supply straps of the
block. The final DEF blocks Metal1 to TopMetal1 over it, the rows beside it
start at x = 250.08 um, and the straps above it start at y = 251.64 um.

Pins
----

Positions are pin centers in um from the die's southwest corner, read from the
block LEF. Every signal pin is a 0.20 x 0.72 um shape at the die edge.

==============  =====  =====  ======  ========================
Ports           Count  Edge   Layer   Position along the edge
==============  =====  =====  ======  ========================
``dig_*``       91     West   Metal3  y = 1,519.98 to 1,651.02
``res_*``       36     East   Metal3  y = 272.58 to 301.98
``reg_*``       83     North  Metal2  x = 369.12 to 447.84
``rst_core_n``  1      North  Metal2  x = 1,044.96
``rst_reg_n``   1      North  Metal2  x = 1,045.92
``clk_reg``     1      North  Metal2  x = 1,047.84
``clk_core``    1      North  Metal2  x = 1,093.92
``scan_*``      18     North  Metal2  x = 1,046.88 to 1,130.40
==============  =====  =====  ======  ========================

Supply pins
-----------

The block's supply pins are vertical TopMetal1 straps over the height of the
core, 43 for ``VDD`` and 43 for ``VSS``. Each is 4 um wide, and each net repeats
at a pitch of 50 um. The ``VSS`` straps start at x = 27.6 um and the ``VDD``
straps at x = 35.6 um (left edges), so each ``VSS`` strap stands 4 um west of a
``VDD`` strap. They run from about y = 11 um to 1,671 um, and the five straps of
each net above the keep-out start at y = 251.64 um. These figures come from the
block LEF and match the power grid stage, where the straps feed Metal1 rails and
horizontal Metal5 straps.

TopMetal2 belongs to the chip and is free over the whole block. Run horizontal
TopMetal2 straps of both nets across the block, with a TopVia2 array wherever a
strap crosses a pin of its own net. The kit's rule TM2.bR asks for 5 um between
TopMetal2 lines where one of them is wider than 5 um and they run side by side
for more than 50 um. This holds for power straps and rings too.

Static IR drop
--------------

Sign-off's static drop analysis takes ideal supplies at the feed points of the
sign-off configuration, which a script generates from the final DEF. Each rail
is fed where a horizontal TopMetal2 strap every 100 um, from y = 50 um up, would
cross one of its TopMetal1 pins. That gives 716 points per rail, 17 on each
strap and 14 on each strap above the keep-out. On the layout of commit
01ae6b4, with the full-load activity of the testbench at the typical corner,
sign-off's analysis gave a worst drop of 0.14% (1.71 mV) on ``VDD`` and 0.13%
(1.55 mV) on ``VSS``.

Give each net a TopMetal2 strap at least every 100 um over the block, with a via
at every crossing. A coarser chip grid feeds the block at fewer points, and the
drop inside the block is then larger than sign-off checked. The specification's
limit of 3% per rail is shared with the chip level, because the chip's drop up
to the feed points adds to the block's own.

Clocks
------

Insertion delay from the clock pin to the sinks, from the final layout's timing
report (functional mode, extracted parasitics). The slow corner is 1.08 V and
125 C, the fast corner 1.32 V and -40 C.

============  ======  ======  ========  =========  ========  =========
Clock         Corner  Sinks   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
============  ======  ======  ========  =========  ========  =========
``clk_core``  slow    11,101  1.583     1.671      1.863     0.280
``clk_core``  fast    11,101  0.664     0.712      0.781     0.117
``clk_reg``   slow    90      0.957     0.988      1.013     0.056
``clk_reg``   fast    90      0.389     0.411      0.418     0.029
============  ======  ======  ========  =========  ========  =========

The ``clk_core`` sinks are 11,089 flops and the twelve memories, which this report counted among the sinks. Its tree has
2,647 buffers and 382 clock gates, and that of ``clk_reg`` 31 and 2.

Balance the chip's clock tree to the block's mean insertion delay. Treat each
clock pin as a sink whose leaves lie that mean behind it at each corner, so that
the chip's registers that talk to the block are clocked when the block's are.
Drive each clock pin with a cell of at least the strength of ``sg13g2_buf_8``.
The two clocks are asynchronous in normal operation. During scan shift both run
at 25 MHz from one tester source and are timed together.

Port budgets
------------

Each budget is the largest delay outside the block, for inputs and outputs
alike, as each mode's constraints set it. The smallest is 0 ns.

==========================  ============  ===============  ==========
Ports                       Clock         Functional (ns)  Shift (ns)
==========================  ============  ===============  ==========
``dig_*``                   ``clk_core``  3.5              10
``res_*``                   ``clk_core``  3.1              10
``reg_*``                   ``clk_reg``   18               10
``scan_in``, ``scan_out``   ``clk_core``  1.95             10
``rst_core_n``              ``clk_core``  asynchronous     10
``rst_reg_n``               ``clk_reg``   asynchronous     10
``scan_mode``, ``scan_en``  both          held at 0        held at 1
==========================  ============  ===============  ==========

The scan ports take 25% of the 7.8125 ns period in the functional mode, and
every port takes 25% of the 40 ns period in the shift mode. Each budget counts
from the clock arrival at the register nearest the tree's mean insertion delay.
The block's analysis drives each clock with ``sg13g2_buf_8`` and every other
input with ``sg13g2_buf_4``, and loads every output with 50 fF.

Resets
------

Both resets are asserted low and may be applied at any time, with both clocks
running (interface specification, Resets).

==============  =================================  ==========================================
Reset           Minimum length                     Effect when applied alone
==============  =================================  ==========================================
``rst_core_n``  16 ``clk_core`` and 4 ``clk_reg``  Empties the banks, sequencer, pipeline and
                cycles                             queue and restores the control registers.
                                                   Memory contents are kept. ``reg_ack`` is
                                                   withheld until the core has left reset.
``rst_reg_n``   4 ``clk_reg`` cycles               Drops ``reg_ack`` and forgets the pending
                                                   request. The core's state is left alone.
==============  =================================  ==========================================

The core reset takes effect at the second ``clk_core`` edge at which it is seen
low and ends at the second edge at which it is seen high. The register reset
asserts at once and is released at the second ``clk_reg`` edge. At power-up,
start both clocks and hold both resets low for at least 16 ``clk_core`` and 4
``clk_reg`` cycles.

Releases 1.0 to 2.1 perform a register access a second time after a core
reset if its ``reg_ack`` rose before or during that reset and ``reg_req`` is
still high when the register side sees the reset. The repeat is not visible
at the port, but it changes state after the acknowledge: a ``BASELINE_LO``
read latches the word again, so the following ``BASELINE_HI`` read can return
the upper half of a newer word, and a write is redone after the reset cleared
it or after the classifier updated the word. With these releases, apply
``rst_core_n`` only while ``reg_req`` and ``reg_ack`` are low. Release 2.2
performs such an access once.

Scan test
---------

The shift mode holds ``scan_mode`` and ``scan_en`` at 1, and functional
operation holds both at 0. ``scan_mode`` is static and bypasses both reset
synchronizers. Each ``scan_out`` is the AND of its chain's last flop and
``scan_mode``, buffered at the pin, so it is low in normal operation.

==========================  =============================================
Item                        Value
==========================  =============================================
Chains                      8, from ``scan_in[7:0]`` to ``scan_out[7:0]``
Flops per chain             1,397 (chains 0, 1, 3, 4, 6), 1,398 (2, 5, 7)
Lockup latches              6, one at each change of clock domain
``scan_en`` loads           11,575
``scan_en`` tree            1,678 buffers, depth 8, fanout at most 8
Latest ``scan_en`` arrival  3.388 ns slow, 1.418 ns fast
==========================  =============================================

Chains and latches are read from the placement log, and the tree from the
``scan_en`` report of the final timing stage. ``scan_en`` drives the scan flops,
the clock gates' test enables and the memories' disable logic. Both modes hold
it constant, so no timing view has an arc on it. Its tree was timed with the
shift clocks and the 10 ns shift budget, with a setup slack of 24.931 ns and a
hold slack of 0.995 ns at the slow corner.

To keep the templates and baselines, assert both resets before ``scan_en`` and
``scan_mode`` fall, and release them afterwards. Any other exit from the shift
mode may change them.

Memories
--------

In the RTL wrappers every BIST input of the twelve macros is tied low and
``A_DLY`` is tied high, so no memory BIST of the chip can reach them. Each
wrapper gates the macro enable with ``scan_en``, so the macros are disabled
while ``scan_en`` is high and shifted patterns never write them.

Views
-----

``make finish views`` builds release 1.0's layout from a clean checkout and
writes the hand-off views from the final layout to ``build/views/``, and
``make update-views`` copies the LEF and the Liberty files over the committed
ones in ``views/``. The other releases have the same targets under their own
prefixes (``eco-``, ``grade-`` and ``respin-``).

==================  ======================================================
View                Files
==================  ======================================================
Layout              ``nozzle_sensor.gds``
Abstract            ``nozzle_sensor.lef``
Netlist             ``nozzle_sensor.v``
Parasitics          ``nozzle_sensor_slow.spef``, ``nozzle_sensor_fast.spef``
Constraints         ``nozzle_sensor_func.sdc``, ``nozzle_sensor_shift.sdc``
Timing, functional  ``nozzle_sensor_func_slow_1p08V_125C.lib``,
                    ``nozzle_sensor_func_fast_1p32V_m40C.lib``
Timing, shift       ``nozzle_sensor_shift_slow_1p08V_125C.lib``,
                    ``nozzle_sensor_shift_fast_1p32V_m40C.lib``
==================  ======================================================

The GDS has the kit's cells and memories merged. The parasitics are extracted
once with the layout platform's rules for SG13G2, each via taking the technology
LEF's resistance. The slow copy scales the capacitance by 1.12 and the fast copy
by 0.88, sign-off's factors for maximum and minimum RC, and both keep the
extracted resistance. Each timing model is written in a session of its own mode
and corner, from that corner's parasitics and the mode's constraints without
driving cells. The functional models have no arc on
``scan_out``, which is held low, and the shift models time ``scan_in`` and
``scan_out`` against the 40 ns shift clocks.

Power
-----

Power is taken from the routed database with the testbench's activity
(``make power-check``), in three runs of the testbench on the routed netlist:
full load with the digitizer port saturated (``+test=workload``), the product
rate of 37.5% of that (``+test=product``), and idle with the clocks running
and no records (``+test=idle``). Each run's activity is recorded over its
steady window and used at both corners. The typical corner (1.2 V, 25 C)
uses the extracted wires, and the slow corner (1.08 V, 125 C) scales them by
1.12 in capacitance and 1.02 in resistance, the ratio of the kit's maximum to
nominal extraction rules. 99.6% of the cell pins (253,867 of 254,991) are
annotated. The hand-off sheet's limits apply to standard-cell power.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 18 16 14 14

   * - Run
     - Corner
     - Window (us)
     - Standard cells (mW)
     - Memories (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - typical
     - 488.0
     - 62.488
     - 54.982
     -
     -
   * - Product rate
     - typical
     - 42.7
     - 27.074
     - 8.100
     - 43.3%
     - 55%
   * - Idle
     - typical
     - 31.3
     - 5.537
     - 0.003
     - 8.9%
     - 15%
   * - Full load
     - slow
     - 488.0
     - 51.865
     - 46.667
     -
     -
   * - Product rate
     - slow
     - 42.7
     - 22.439
     - 6.923
     - 43.3%
     - 55%
   * - Idle
     - slow
     - 31.3
     - 4.524
     - 0.018
     - 8.7%
     - 15%

The figures come from ``make power-check`` on the layout of commit 01ae6b4,
built from a clean checkout. The memory figures rest on the kit's Liberty
views of the SRAM macros.

Release 1.1
-----------

Release 1.1 adds the control register ``CONTROL`` at word address 0x0004.
Its bit 0, ``BASELINE_HOLD``, stops the classifier from writing baselines
while records are still classified and reported (interface specification,
Baseline hold). Write it before a purge or a warm-up of the head and clear it
afterwards. A core reset clears it.

The change was made as an ECO on the routed database of release 1.0. For you
that means:

- No pin, outline or abstract changes. The LEF of release 1.1
  (``views/1.1/nozzle_sensor.lef``) equals release 1.0's statement for
  statement, and sign-off's frozen check finds the pins, their order and the
  outline unchanged.
- New timing views of both modes at both corners (``views/1.1/``), because
  paths inside the block changed. Use them with the 1.1 GDS, netlist and
  parasitics, which ``make eco-views`` writes to
  ``build/eco/baseline_hold/src/build/views/``.
- The GDS differs from release 1.0's in the base layers where the 18 new cells
  stand (the flop, its clock gate, 14 gates, a buffer and a delay cell) and in
  the wiring of the 106 nets that the ECO rerouted. No cell of release 1.0
  moved, and the slack of every mode and corner is within 1 ps of release
  1.0's (sign-off run with ``--record`` of commit 32036eb).
- Clock insertion and skew stay as in release 1.0 to within 4 ps. In the
  ECO's timing report ``clk_core`` reaches its 11,102 sinks in 1.583 to
  1.864 ns at the slow corner (skew 0.281 ns) and 0.664 to 0.782 ns at the
  fast corner (skew 0.117 ns), and ``clk_reg`` in 0.958 to 1.017 ns and 0.389
  to 0.419 ns. Balance the chip's tree to the same means as for release 1.0.

Power of release 1.1 comes from ``make eco-power`` on the ECO's database, with
the activity of the patched testbench's runs and the same corners and wire
scaling as for release 1.0, in the clean-checkout run that recorded release
1.1's sign-off figures (commit 32036eb). It is within 0.005 mW of release
1.0's in every run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 18 16 14 14

   * - Run
     - Corner
     - Window (us)
     - Standard cells (mW)
     - Memories (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - typical
     - 488.0
     - 62.488
     - 54.982
     -
     -
   * - Product rate
     - typical
     - 42.7
     - 27.078
     - 8.100
     - 43.3%
     - 55%
   * - Idle
     - typical
     - 31.3
     - 5.542
     - 0.003
     - 8.9%
     - 15%
   * - Full load
     - slow
     - 488.0
     - 51.868
     - 46.667
     -
     -
   * - Product rate
     - slow
     - 42.7
     - 22.442
     - 6.923
     - 43.3%
     - 55%
   * - Idle
     - slow
     - 31.3
     - 4.527
     - 0.018
     - 8.7%
     - 15%

Release 1.1 keeps release 1.0's register handshake, so an access
acknowledged before or during a core reset is performed again after it while
``reg_req`` is held (see Resets).

Release 1.2, 140 MHz grade
--------------------------

Release 1.2 runs release 1.1's function with ``clk_core`` at 140 MHz
(7.1428 ns at the slow corner). It is a layout of its own, built by
``make grade-layout`` in ``build/140mhz/src``, and it takes the place of the
128 MHz macro without change on your side:

- The outline, the pins, their order and the supplies are release 1.0's. The
  grade's LEF (``views/140mhz/nozzle_sensor.lef``) equals release 1.0's in
  every statement but the pins' antenna figures, which follow the routing
  inside the block. Use the grade's own LEF for the chip's antenna check.
- The port budgets keep their values in ns (digitizer 3.5, result 3.1,
  register port 18). The scan ports take 25% of the shorter period in the
  functional mode (1.79 ns), and the shift mode stays at 25 MHz.
- Use the grade's timing views (``views/140mhz/``, both modes at both corners)
  with its GDS, netlist, SPEF and SDC, which ``make grade-views`` writes to
  ``build/140mhz/src/build/views/``.
- The grid and its feed points are release 1.0's, so the TopMetal2 straps
  that feed release 1.0 feed the grade too.

Insertion delay of the grade's registers, from its final layout's timing
report (functional mode, extracted parasitics, memories left out):

============  ======  ======  ========  =========  ========  =========
Clock         Corner  Sinks   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
============  ======  ======  ========  =========  ========  =========
``clk_core``  slow    11,090  1.594     1.695      1.883     0.289
``clk_core``  fast    11,090  0.651     0.721      0.803     0.152
``clk_reg``   slow    90      0.939     0.957      1.021     0.082
``clk_reg``   fast    90      0.380     0.399      0.410     0.029
============  ======  ======  ========  =========  ========  =========

Balance the chip's tree to these means, as for release 1.0. The baseline banks
and the coefficient memories are clocked ahead of the registers on purpose,
because their read data comes too late for a balanced clock at 7.1428 ns.
``make grade-macro-clock`` reads their lead over the registers that capture
their read data on the routed layout:

==========================  ================  ================  ===============
Memories                    Lead, slow (ns)   Lead, fast (ns)   Planned (slow)
==========================  ================  ================  ===============
Baseline banks              0.814 to 0.850    0.293 to 0.354    0.65 to 1.30
Coefficient memories        0.619 to 0.971    0.226 to 0.401    0.25 to 1.30
Record banks (balanced)     0.024 to 0.129    0.018 to 0.055    not early
==========================  ================  ================  ===============

The lead lies inside the block and changes nothing at its pins.

Power of the grade comes from ``make grade-power`` on its routed database,
with the testbench's runs at ``clk_core`` = 7.1428 ns and the same corners and
wire scaling as for release 1.0. The product run sends 3 beats in 32 cycles,
37.5% of the block's capacity. At 140 MHz the product rate of four channels at
12 MS/s is 34.3% of the capacity, so the product-rate figure is an upper
bound.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 18 16 14 14

   * - Run
     - Corner
     - Window (us)
     - Standard cells (mW)
     - Memories (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - typical
     - 446.2
     - 68.280
     - 60.140
     -
     -
   * - Product rate
     - typical
     - 39.0
     - 29.802
     - 8.862
     - 43.6%
     - 55%
   * - Idle
     - typical
     - 28.6
     - 6.378
     - 0.003
     - 9.3%
     - 15%
   * - Full load
     - slow
     - 446.2
     - 56.656
     - 51.044
     -
     -
   * - Product rate
     - slow
     - 39.0
     - 24.684
     - 7.574
     - 43.6%
     - 55%
   * - Idle
     - slow
     - 28.6
     - 5.198
     - 0.018
     - 9.2%
     - 15%

Sign-off's own drop analysis of the grade, at the same 716 feed points a
rail, reads 0.21% of VDD and 0.28% of VSS.

Release 1.2 keeps release 1.0's register handshake, so an access
acknowledged before or during a core reset is performed again after it while
``reg_req`` is held (see Resets).

Release 2.0, respin with spare cells
------------------------------------

Release 2.0 is release 1.1's function laid out afresh for new masks, with a
pool of spare cells so that a later functional change can be made in the
metal layers alone. It takes the place of the 128 MHz macro without change on
your side:

- The outline, the pins, their order and the supplies are release 1.0's. The
  LEF (``views/2.0/nozzle_sensor.lef``) equals release 1.0's in every
  statement but the pins' antenna figures, which follow the routing inside the
  block. Use release 2.0's own LEF for the chip's antenna check.
- The port budgets and both modes are release 1.0's. Use the timing views in
  ``views/2.0/`` (both modes at both corners) with the GDS, netlist, SPEF and
  SDC that ``make respin-views`` writes to ``build/respin/src/build/views/``.
- The grid and its feed points are release 1.0's.
- Scan has eight chains of 1,402 or 1,403 flops, 38 of them spare flops at the
  ends of the chains. Your test patterns must be regenerated from release 2.0's
  netlist, since the chains differ from release 1.1's.

Insertion delay of release 2.0's registers, from its final layout's timing
report (``make respin-timing``, functional mode, extracted parasitics,
memories left out):

============  ======  ======  ========  =========  ========  =========
Clock         Corner  Sinks   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
============  ======  ======  ========  =========  ========  =========
``clk_core``  slow    11,090  1.633     1.741      1.945     0.312
``clk_core``  fast    11,090  0.693     0.735      0.807     0.114
``clk_reg``   slow    90      1.039     1.066      1.112     0.073
``clk_reg``   fast    90      0.435     0.454      0.487     0.052
============  ======  ======  ========  =========  ========  =========

The 38 spare flops are not among the ``clk_core`` sinks in the functional mode,
because their gates stay closed there.

Power of release 2.0 comes from ``make respin-power`` with the activity of the
patched testbench's runs, as for release 1.1. Idle is 1.1 points above release
1.1's, because the clock network draws 0.75 mW more at idle: the fresh tree has
2,862 buffers against release 1.1's 2,648, and 38 spare gates and their
buffers more.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 18 16 14 14

   * - Run
     - Corner
     - Window (us)
     - Standard cells (mW)
     - Memories (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - typical
     - 488.0
     - 63.552
     - 54.998
     -
     -
   * - Product rate
     - typical
     - 42.7
     - 27.989
     - 8.106
     - 44.0%
     - 55%
   * - Idle
     - typical
     - 31.3
     - 6.365
     - 0.003
     - 10.0%
     - 15%
   * - Full load
     - slow
     - 488.0
     - 52.799
     - 46.682
     -
     -
   * - Product rate
     - slow
     - 42.7
     - 23.203
     - 6.929
     - 43.9%
     - 55%
   * - Idle
     - slow
     - 31.3
     - 5.189
     - 0.018
     - 9.8%
     - 15%

Release 2.0 keeps release 1.0's register handshake, so an access
acknowledged before or during a core reset is performed again after it while
``reg_req`` is held (see Resets).

Spare cells
~~~~~~~~~~~

The pool has 38 clusters. Each holds a scan flop with reset
(``sg13g2_sdfrbpq_1``), a clock gate (``sg13g2_slgcp_1``), ``sg13g2_mux2_1``,
two each of ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, one
each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``,
``sg13g2_nor3_1``, ``sg13g2_nand4_1``, ``sg13g2_a21o_1``, ``sg13g2_a22oi_1``
and ``sg13g2_xor2_1``, two ``sg13g2_antennanp`` diodes, five ``sg13g2_tielo``
and one ``sg13g2_tiehi``. A cell is named ``spare_REGION_N_KIND_K``, for
example ``spare_register_file_1_nand2_1_0``, the first NAND2 of the register
file's cluster 1. Clusters are numbered from north to south in each region.

============================  ========  ==============================================
Region                        Clusters  Where
============================  ========  ==============================================
``classifier``                9         classifier band, baseline read and update
``sequencer``                 10        north band and the copies down the spine
``peak_merge``                7         merge rows beside the spine, classifier band
``ingest``                    4         north band and the west edge
``register_file``             3         control registers, template and baseline access
``result_queue``              1         east end of the classifier band
``spine_0`` to ``spine_3``    1 each    the spine in the classifier band, the two lane
                                        bands and the north band
============================  ========  ==============================================

Every cell of the six control units stood within 200 um (x plus y) of a
cluster when the pool was placed, and within 383 um in the routed layout.
``make respin-spares`` lists each cluster's place and the clusters nearest
any cell you name.

A metal-only change takes spares as follows:

- Cut the spare's input from its cluster's tie net and connect it to the new
  logic. Every input of a spare gate sits on a ``spare_REGION_N_low*`` net, and
  the flop's reset on ``spare_REGION_N_high0``.
- Connect the spare's output to its loads. Outputs of unused spares are open,
  and an unused flop's output reaches only the scan input that follows it.
- To use a spare flop as a register, connect its data input and reset, and
  connect its gate's functional enable (``GATE``) to the register's load
  enable, or to a tie-high net for a free-running register. The flop stays in
  its chain, clocked through its gate under ``scan_en``.
- Where the new wire of a spare input breaks an antenna rule, move one of the
  cluster's diodes from the tie net onto it.
- Prove the change as the implementation plan states: equivalence of the
  changed netlist to the changed RTL, sign-off with a ``[frozen]`` table that
  keeps the base layers and placement of release 2.0's routed DEF, an empty
  XOR of the base layers of the two GDS files (``make respin-base-layers
  CHANGED_GDS=FILE``), full sign-off and a scan shift simulation.

Release 2.1, healthy-result filter
----------------------------------

Release 2.1 adds ``FAULTS_ONLY`` (bit 1 of ``CONTROL``), which keeps healthy
results off the result port (interface page, Healthy-result filter). It is
release 2.0 with new metal and via masks. The change reconnects 17 spare cells
and moves three scan inputs on release 2.0's routed database, and adds,
removes, moves or resizes no cell, so every mask below the first metal, fill
included, is release 2.0's:

- New masks are needed for ``Metal1`` to ``Metal5`` and the vias between
  them (``Via1`` to ``Via4``). ``TopVia1`` and ``TopMetal1`` carry only the
  grid and are unchanged, and the base layers of the two GDS files are
  equal (``make faults-base-layers``).
- The outline, pins, pin order and supplies are release 1.0's, and the LEF
  (``views/2.1/nozzle_sensor.lef``) equals release 1.0's but for the pins'
  antenna figures. Use the timing views in ``views/2.1/`` with the GDS,
  netlist, SPEF and SDC that ``make faults-views`` writes to
  ``build/eco/faults_only/src/build/views/``.
- Scan keeps eight chains of 1,402 or 1,403 flops. The flop that the change
  takes moved ahead of the spare flops of chain 3, so the chain order differs
  from release 2.0's, and your test patterns must be regenerated from release
  2.1's netlist.
- The clock tree is release 2.0's. In the functional mode the new flop joins
  the ``clk_core`` sinks, through its own gate, which opens with the hold
  bit's gate.
- Software that never sets bit 1 of ``CONTROL`` sees release 2.0's behaviour.
  A read of ``CONTROL`` now returns ``FAULTS_ONLY`` in bit 1.

Power and static drop of release 2.1 equal release 2.0's (``make
faults-power``, the patched testbench's activity, typical corner): 63.552 mW
of standard cells at full load, 44.0% of that at the product rate and 10.0% at
idle, and a drop of 0.50% on ``VDD`` and 0.18% on ``VSS``. The filter does not
lower the block's power, since every record is still classified. It lowers
the result traffic on your side.

Release 2.1 keeps release 1.0's register handshake, so an access
acknowledged before or during a core reset is performed again after it while
``reg_req`` is held (see Resets).

Release 2.2, acknowledged accesses and the core reset
-----------------------------------------------------

Release 2.2 performs a register access once when a core reset meets it after
its ``reg_ack`` has risen, however long you hold ``reg_req`` (interface
specification, Resets). It is release 2.1 with new metal and via masks. The
change reconnects three spare cells of cluster ``ingest`` 0 on release 2.1's
routed database and adds, removes, moves or resizes no cell:

- Every mask below the first metal is release 2.0's, as for release 2.1
  (``make access-base-layers``). New masks are needed for ``Metal1`` to
  ``Metal5`` and ``Via1`` to ``Via4``.
- The LEF (``views/2.2/nozzle_sensor.lef``) equals release 2.1's. Use the
  timing views in ``views/2.2/`` with the GDS, netlist, SPEF and SDC that
  ``make access-views`` writes to ``build/eco/access_once/src/build/views/``.
- The clock tree and the scan chains, in their order, are release 2.1's. The
  changed gates alter what two flops capture, so regenerate your test
  patterns from release 2.2's netlist.
- A master that drops ``reg_req`` soon after ``reg_ack`` and applies no core
  reset during an access sees release 2.1's behaviour.

Power and static drop equal release 2.1's (``make access-power``, typical
corner): 63.552 mW of standard cells at full load, 44.0% of that at the
product rate and 10.0% at idle, and a drop of 0.50% on ``VDD`` and 0.18% on
``VSS``.

Known limitations
-----------------

- Sign-off's rtl check settles part of the compare points between the routed
  netlist and the RTL by 20,000 random cycles instead of a proof (1,051 of
  36,794). The equivalence proof of the layout
  flow holds ``scan_en`` and ``scan_mode`` at 0 and leaves out ``scan_out``, so
  the scan paths are covered by the scan shift simulation alone.
- Sign-off's DRC run does not check the density rules, and the layout flow adds
  no metal or active fill. Check density on the chip with the block in place.
- The timing models carry the block's 5% early and late derates on cells and
  nets, because the view constraints read the same derates as sign-off. Do not
  derate the block's arcs again.
- The timing models leave out path exceptions with ``-through`` or ``-to``.
  Those of this block end on a clock or on the scan inputs of flops and name no
  port, so the models can only be tighter.
- The views' extraction differs from sign-off's on the same rules. On the layout
  the views were first written from, it gave 3.1% more total capacitance (725.5
  against 703.5 pF at the slow corner) and 0.5% less resistance.
- The fast timing models take the memories' timing at -55 C, where their fast
  views are characterized, and the cells' at -40 C.
- The block LEF obstructs Metal1 to TopMetal1 over the whole outline, the
  keep-out included, although the layout holds nothing there. Cut the
  obstruction over the keep-out before you place the monitor in it.
- The layouts of releases 1.0, 1.1 and 1.2 hold no spare cells, so release
  1.1 could not be made as a metal-only change. Its ECO adds cells and changes
  the base layers where they stand. Five gates of release 1.0 whose outputs
  the new logic took over stay in place without loads, because the placement
  is frozen. Release 2.0 holds spare cells and none of those five gates.
- Sign-off's timer takes a clock gate whose functional enable is tied low as
  closed even while its test enable is high. Release 2.0's scan outputs, which
  follow the spare flops in shift, are therefore timed by the layout flow's
  timer but not by sign-off's, and release 2.0 is not signed off until they
  are. Its shift-mode timing model carries the scan outputs' arcs as the
  layout tool times them. Releases 2.1 and 2.2 keep 37 of those spare flops,
  so the same holds for them.

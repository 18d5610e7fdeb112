Nozzle health sensor implementation plan
========================================

The nozzle health sensor is one hard macro of a printhead controller. It
takes residual-vibration records of a 1,024-nozzle piezo head, correlates
each record against 64 damped-resonance templates, reports the best template
and classifies the nozzle as healthy, bubble, clog or dry against a
per-nozzle baseline. It is built in IHP SG13G2 and closed at 128 MHz at the
slow corner (1.08 V, 125 C). What you see at the ports and registers is
specified in the interface specification. This page gives the units, the
pipeline, the memories, the clocks and resets, test, clock gating and the
floorplan, with the sizes and margins derived from the measured design.

Units
-----

The design is one flat level, ``nozzle_sensor``. The paths that decide
timing run along one spine between the coefficient memories, which a
partition boundary would cut.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Job
   * - ``ingest``
     - core
     - Digitizer port, record bank writes, nozzle numbers of each bank,
       discard rules
   * - ``sequencer``
     - core
     - Bank hand-over, tap and channel counters, memory addresses, lane
       enables with one registered copy per tile, template write slots,
       result queue reservation, baseline fetch
   * - ``lane_tile`` (8)
     - core
     - Coefficient memory of lanes 8k to 8k+7, sample and enable copies,
       tile maximum
   * - ``lane`` (64)
     - core
     - Tap register at the memory pins, sample register, 12 x 8 signed
       multiply, 28-bit accumulator, score register
   * - ``peak_merge``
     - core
     - Merge of the eight tile winners, down each memory column and across
   * - ``classifier``
     - core
     - Baseline banks, decision table, baseline update
   * - ``result_queue``
     - core
     - Four results and the result port
   * - ``register_file``
     - core
     - Control registers, template and baseline access, core side of the
       register handshake
   * - ``register_port``
     - register
     - Register port, held fields, register side of the handshake

Memories, clock gates and synchronizers sit behind the wrappers
``sram_256x48``, ``sram_256x64``, ``sram_512x64``, ``clock_gate``,
``synchronizer`` and ``reset_synchronizer``.

Pipeline and latency
--------------------

A set's record c reads tap t of all 64 templates at edge S + 256c + t, where S
is the set's start. The read address reaches each tile through the same
number of registers, whatever the tile's distance from the sequencer, so every
tile computes from the first tap of the first record after idle.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Tile: boundary registers, memory read, tap and sample registers,
       product, accumulator, score, three compare stages
     - 9
   * - Merge of the tile winners
     - 3
   * - Classifier, with the baseline already read at tap 128
     - 4
   * - Measured, from the read of tap 255 to the rise of ``res_valid``
       (``+test=workload``)
     - 15

The stage counts come from each unit's own definition of its input and output
cycles, so they do not add up exactly. The total is measured at the ports.
The latency goal is 74 cycles from the read of tap 255 to the rise of
``res_valid``. The margin beyond the measured latency is kept for registers
added in closure.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 20 20

   * - Group
     - Macro
     - Count
     - Size (um)
     - Word
   * - Coefficients
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - 784.48 x 118.78
     - Tap t of eight lanes, lane j in bits 8j+7 to 8j
   * - Record banks
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - 596.48 x 118.78
     - Beat k of one record set
   * - Baselines
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 784.48 x 191.34
     - Nozzles 2n (even bank) and 2n+1 (odd bank)

The twelve macros cover 1.187 mm2. At the slow corner their read data leaves
5.2 to 5.6 ns (256 words) and 6.4 to 6.7 ns (512 words) after the clock, so
each read port feeds a register at its pins with no logic between. All pins
are on the bottom edge on Metal2. The BIST inputs are tied off, ``A_DLY`` is
tied high, and each wrapper holds its macro disabled while ``scan_en`` is
high. Timing figures that involve the macros rest on the kit's Liberty
views.

``LANES`` takes 64 or 32. At 32 lanes the coefficients move to four
RM_IHPSG13_1P_512x64_c2_bm_bist, each lane holds two templates, and a record
takes two passes of 256 cycles. The design is built at 64 lanes, because the
first synthesis stays far below the sign-off capacity, and 32 lanes would miss
the product-rate power target.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 7.8125 ns
     - 40 ns
     - 235 ps, 50 ps
   * - ``clk_reg``
     - 40 ns
     - 40 ns
     - 1.0 ns, 50 ps

The clocks are asynchronous in ``func``. In ``shift`` the tester drives both
from one source, so they are timed together. Derates of 5% apply early and
late to cells and nets.

``rst_core_n`` passes two ``clk_core`` flops for both its assertion and its
release. The memories' address, data and enable registers then change only
just after a clock edge, so a reset can neither corrupt a word nor open two
word lines. ``rst_reg_n`` is asserted asynchronously and released through a
two-flop reset synchronizer of ``clk_reg``. Both synchronizers are bypassed
while ``scan_mode`` is high.

The register port is the only crossing. The register side holds address,
write data and direction in registers with no reset, and raises a request
level that a two-flop synchronizer brings into the core. The core performs
the access, holds the read data and raises a done level, which a two-flop
synchronizer brings back. The core's reset state enters the register domain
through a two-flop synchronizer as well. The held fields and the read data
are qualified crossings, each bounded by ``set_max_delay -ignore_clock_latency``
of one destination period with its hold check removed.

Clock gating and operand isolation
----------------------------------

Every register with a load enable is clock-gated through ``clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_en``). Each lane has its own gates
over its tap, product, accumulator and score registers. Each tile has gates
for its sample copy, its write data and its maximum stages. The merge stages,
the classifier stages, the queue entries, the nozzle numbers of each bank, the
sequencer's address registers, the register port's holding registers and the
control registers are gated by their load enables.

A gate wants its enable before the clock edge at its own pin, which comes
earlier than at the flops behind it. Each tile therefore drives its lane gates
from copy registers of its own, with a fanout of eight or fewer. A lane that
is not computing keeps its tap and sample registers, so its multiplier inputs
do not move, and the comparators and the classifier load new operands only
with valid data.

Test
----

``shift`` holds ``scan_mode`` and ``scan_en`` at 1, and ``func`` holds them at
0. Every flop is scanned, in eight chains balanced within one flop, stitched
by location after the first global placement. A lockup latch
(``sg13g2_dllrq_1``) sits at each change of clock domain in a chain, and no
chain ends on the first stage of a synchronizer.

``scan_en`` drives the test enables of every flop and clock gate and the
memory wrappers' disable logic through a buffer tree. Its trunk runs from the
pin down the spine with one buffer at each band of rows, and each band and each
side strip beside it has a branch with a fanout of eight or fewer. Placement
builds the tree, and the clock tree stage builds it again after the clock gates
have moved to their registers. Later repair leaves it as built. Because both
modes hold ``scan_en`` constant, the tree is checked in separate sessions, one
for each corner, with the shift mode's clocks and port budget but without the
case analysis on ``scan_en``.

Floorplan
---------

The coefficient memories stand in two columns, tiles 0 to 3 in the west and
4 to 7 in the east, as facing pairs. Each pair's pins face one shared band of
16 lanes. Between the columns runs the spine, which carries the clock trunk,
the sample and address copies, the lane enables, the template write data and
the merge registers. The record banks stand in the west strip above the
keep-out, with their pins facing the ingest between them, and the ``dig_``
pins lie on the west edge beside that gap. The baseline banks stand at the
foot of both columns with their pins up, and the classifier runs across the
die above them. The result queue sits at its east end beside the ``res_``
pins. Signals use Metal1 to Metal5. The grid uses Metal1 rails, horizontal
Metal5 straps and vertical TopMetal1 straps, which are the block's supply
pins, and Metal5 straps cross each memory's Metal4 supply pins. TopMetal2 is
left to the chip. Macros are placed in R0 or MX only.

The keep-out of 250 x 250 um at the southwest corner holds no cells, no
signal routing and no supply straps.

Outline
~~~~~~~

The outline follows from the placed cell area at 62% utilization of the area
left after macros, halos and the keep-out. It was frozen at RTL freeze from
the first full pass of the layout flow, in which the placed cells (without
fill) covered 1,296,819 um2. The floorplan script derives it as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Placed cell area of the first full pass
     - 1,296,819 um2
   * - Free area at 62%
     - 2,091,644 um2
   * - Macros
     - 1,187,349 um2
   * - Halos of 10 um
     - 216,965 um2
   * - Keep-out
     - 62,500 um2
   * - Core area
     - 3,558,457 um2
   * - Width set by the memory columns
     - 2,385.6 um
   * - Core outline, heights snapped to rows
     - 2,385.6 x 1,500.66 um
   * - Die, with margins for the pins
     - 2,404.8 x 1,523.34 um (3.663 mm2)

The memory columns fix the width. The west strip of 616.8 um holds a record
bank, two coefficient memories of 784.48 um stand side by side with the spine
of 80 um between them, and an east strip of about 100 um takes the result
queue and the east spill. At 62% the height then comes to 1,500.66 um, an
aspect ratio of 1.59. The hand-off sheet asks for about 1.3 to 1, but the
design measures about 58,000 synthesized and 72,300 placed cells against the
plan's estimate of 96,000, so an outline of 1.3 to 1 would leave utilization
near 45%. The utilization target is kept, and the aspect ratio is listed as
open. The band heights follow from the same script: 325.08 um for each lane
band and 86.94 um for the classifier band.

With the outline frozen, the placed utilization is 61.5%. From here on the
outline never grows.

RTL freeze
----------

The RTL is frozen from the first full pass on. A later RTL change needs a
reason from a report, a review finding or a failing test, and the commit that
makes it gives that reason.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Unit
     - Cells
     - Flops
     - Plan (cells, flops)
   * - 64 lanes
     - 39,184
     - 6,144
     - 64,000, 5,400
   * - 8 lane tiles, besides lanes
     - 12,272
     - 3,136
     - 5,600, 600
   * - ``classifier``
     - 2,949
     - 551
     - 6,000, 550 with merge and queue
   * - ``peak_merge``
     - 1,288
     - 220
     -
   * - ``result_queue``
     - 316
     - 146
     -
   * - ``sequencer``
     - 733
     - 323
     - 2,000, 260 with ingest
   * - ``ingest``
     - 519
     - 359
     -
   * - ``register_file``
     - 442
     - 206
     - 3,000, 400 with port
   * - ``register_port``
     - 100
     - 90
     -
   * - Synthesized total
     - 58,037
     - 11,179
     - 80,600, 7,200

The counts come from the trial synthesis, and the total from the sign-off
run's size check. The lanes hold more flops than planned because each lane
keeps its own sample register, which the multiply path needed at 7.8 ns. The
measured size replaces the plan's estimate as the planned size: about 58,000
synthesized cells and 72,300 placed cells, of which 10,918 of 11,179 flops
(97.7%) are behind clock gates.

The testbench measures a latency of 15 edges from the read of tap 255 to the
rise of ``res_valid``, against 74 allowed, and 256 cycles per record with the
digitizer port saturated.

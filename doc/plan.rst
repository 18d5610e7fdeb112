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

The floorplan follows the data flow. Records enter at the west edge, are
written into a record bank, and are read at the top of the spine, where the
sample broadcast to the 64 lanes starts. The broadcast, the coefficient
address and the lane enables run down the spine to the four rows of tiles,
the tile winners run back along the spine to the merge, and the merge ends
in the classifier above the baseline banks at the foot of the die. Results
leave on the east edge.

.. code-block:: text

   north: reg_*            clk_*, rst_*, scan_* over the spine
   +--------------------------------------------------------------+
   | register port   ingest writes, sequencer, sample root         |
   |        +--------------+ S +--------------+                   |
   |  west  |  record A MX | P |  record B MX |                   |
   |  strip +--C0 R0-------+ I +--C4 R0-------+  east strip       |
   |  dig_  |  lane band 0 | N |  lane band 0 |                   |
   |  ingest+--C1 MX-------+ E +--C5 MX-------+  west and east    |
   |  spill +--C2 R0-------+   +--C6 R0-------+  lane spill       |
   |        |  lane band 1 |   |  lane band 1 |                   |
   |        +--C3 MX-------+   +--C7 MX-------+            res_   |
   |        classifier, merge end                  result queue   |
   |        +--baseline even MX-+ +--baseline odd MX-+            |
   | keep-  |                   | |                  |            |
   | out    +-------------------+ +------------------+            |
   +--------------------------------------------------------------+

The coefficient memories stand in two columns, tiles 0 to 3 in the west and
4 to 7 in the east, as facing pairs. Each pair's pins face one band of 16
lanes, and the backs of neighbouring pairs meet across a gap of 14.60 um.
The spine between the columns carries the clock trunk, the sample and
address copies, the lane enables, the template write data and the merge
registers. Metal2 and Metal4 cannot cross a memory, so every north-south
signal uses the spine or the two side strips.

The record banks stand at the north ends of the two columns, beside the top
of the spine, back to back with tiles 0 and 4 and with their pins up. The
sequencer reads them there and starts the broadcast down the spine. The
ingest stands at the northwest corner beside the ``dig_`` pins, which take
the upper west edge. Its bank writes cross the north band, and over the
record banks on Metal5, to reach both banks. The register port stands at the
north end of the west strip under the ``reg_`` pins, and the clock, reset and
scan pins lie over the top of the spine, where the clock trunk starts.

The baseline banks stand at the foot of both columns with their pins up,
and the classifier runs across the die above them, where the spine ends. The
result queue sits at its east end beside the ``res_`` pins. The lane bands
do not hold all 64 lanes at 62%, so lanes 0 to 31 spill into the west strip
above the keep-out and lanes 32 to 63 into the east strip.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, horizontal Metal5
straps and vertical TopMetal1 straps, which are the block's supply pins, and
Metal5 straps cross each memory's Metal4 supply pins. TopMetal2 is left to
the chip. Macros are placed in R0 or MX only. The keep-out of 250 x 250 um at
the southwest corner holds no cells, no signal routing and no supply straps.
No cells stand in the spine beside tiles 3 and 7, because every net between
the classifier band and the rest of the die crosses the spine there.

Outline
~~~~~~~

The outline follows from the placed cell area at 62% utilization of the area
left after macros, halos and the keep-out, at the hand-off sheet's aspect
ratio of about 1.3 to 1. The placed area was frozen at RTL freeze from the
first full pass of the layout flow, in which the placed cells (without fill)
covered 1,296,819 um2, and the die area of that pass (3,663,300 um2) is the
most that any later outline may take. The floorplan script derives the
outline as follows.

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
   * - Core width at an aspect ratio of 1.3, snapped to sites
     - 2,150.88 um
   * - Core height, bands snapped to rows
     - 1,659.42 um
   * - Die, with margins for the pins
     - 2,170.08 x 1,682.10 um (3,650,292 um2, aspect 1.290)

Across the core, the west strip is 240.48 um, just enough for the baseline
bank's halo to clear the keep-out, and the two columns of 784.48 um stand
with their outer halos and a spine of 120 um between them. That leaves an
east strip of 201.44 um. Up each column, every group of memories with its
halos takes whole rows of 3.78 um, so that no band loses a row to a halo: the
baseline bank 56 rows, tile row 3 37 rows, and each pair of memories back to
back 72 rows, which the back gap of 14.60 um makes exact. The classifier band
takes the classifier, merge and result queue at 62% over the width east of
the west strip (21 rows, 79.38 um), the north band takes the sequencer,
ingest and register port over the full width (11 rows, 41.58 um), and the
two lane bands share the rest (85 rows, 321.30 um each), 439 rows in all.

The keep-out is a box of 250 x 250 um in die coordinates, since the monitor
it leaves room for is the chip's. The outline subtracts all of it, although
57,374 um2 of it lies in the core, which errs towards a lower utilization by
0.25%.

In an earlier outline the record banks stood in the west strip, which then
had to be 616.8 um wide, and the core came to 2,385.6 x 1,500.66 um, an
aspect ratio of 1.59. Moving the banks to the top of the spine, where the
sequencer reads them, removed that constraint.

RTL freeze
----------

The RTL is frozen from the first full pass on. A later RTL change needs a
reason from a report, a review finding or a failing test, and the commit that
makes it gives that reason.

Release 1.1 ECO
---------------

Release 1.1 adds the baseline hold (interface specification, Baseline hold)
to the routed database of release 1.0, which stays as it is. Make rebuilds the
1.0 database from the released RTL and flow, and the change reaches it as an
ECO. The RTL, reference model and testbench changes form one patch, which make
applies to a copy of the project under ``build/``, and a script adds the new
logic to the routed database.

The register file gains the flop ``baseline_hold`` with a clock gate of its
own, opened by the hold write and in reset like the other control registers'
gates, the decode of address 0x0004 and bit 0 of the read multiplexer. The
classifier takes the bit into ``decide_healthy``, which enables both the
update gate and the write-back, so a held record costs no update power.
Synthesized with the released script, the register file grows by 14 cells
(457 against 443), namely the flop, its gate and 12 gates. The classifier's
change adds one input to one gate. The other differences between the two
syntheses come from flat synthesis mapping unchanged logic slightly
differently.

No tool computes a functional patch, so the ECO finds the new logic by query
(``scripts/eco_logic.py``). It simulates the routed 1.0 netlist and the
patched synthesized netlist on 4,096 random vectors, with register outputs,
ports and memory outputs matched by name and scan held off. An endpoint (a
flop's data or reset pin, a clock gate's enable, a memory input or an output
port) whose values differ, or that only the patched netlist has, is changed.
Its cone is copied from the patched netlist back to the first nets whose
values equal a net of the routed netlist, and those nets are reused. Equal
values on random vectors are not a proof, so the routed result is proved
equal to the patched RTL afterwards.

The layout script (``eco/baseline_hold/eco.tcl``) clears the fillers under the
new cells, places each new cell at the centre of its pins with every start cell
locked during legalization, and fills again. The new clock gate hangs on a
leaf of the ``clk_core`` tree that is behind no gate and has fewer than eight
sinks, chosen among the nearest so that its register's clock comes closest to
the mean arrival of the register file's registers. The buffer or delay cell
between the gate and its flop is sized to the same end. The flop goes into
the shortest chain behind the nearest flop of its clock. Its scan enable and
the gate's test enable take one new leaf buffer of the ``scan_en`` tree,
because no net of the tree with room lies within 100 um. The changed nets are
rerouted incrementally, and repair is limited to the new cells' nets. The
gates that the new logic replaces lose their loads but stay in place, because
the placement is frozen.

The sign-off goals of the ECO are set from the patch's P = 14 synthesized
cells before it runs. The ECO may need each of them once as in the patch and
once more where resynthesis mapped a cone differently from the routed
netlist, and then one buffer or delay cell for each for repair and for the
clock and scan-enable hookups, so ``cells_added`` is at most 4P = 56. Each
added cell has at most five signal pins, and the router may move about as
many neighbouring nets again to make room, so ``nets_rerouted`` is at most
2 x 5 x 56 = 560. No start cell may move or go (``cells_moved`` and
``cells_removed`` are 0).

The 1.0 layout holds no spare cells, so a metal-only change was not possible,
and this ECO changes the base layers where the new cells stand. A later
release should place spare cells after global placement, with inputs tied and
marked dont_touch (flops left free for the tree builder): about 1% of the
cells, in clusters of a scan flop, a clock gate, a 2-input multiplexer and two
each of inverters and 2-input NAND, NOR and AND gates. The clusters belong
beside the register file, the sequencer and the classifier in the north and
classifier bands, and at each band of the spine, where control changes land.

Release 1.2, the 140 MHz grade
------------------------------

Release 1.2 is release 1.1's function at 140 MHz: ``clk_core`` at 7.1428 ns
at the slow corner in the functional mode, with every other limit as in
release 1.0. The uncertainty stays 235 ps for setup and 50 ps for hold, the
port budgets keep their values in ns (digitizer 3.5, result 3.1, register port
18), and the shift mode stays at 25 MHz on both clocks. The grade is a fresh
layout of the released RTL with release 1.1's patch applied, in release 1.0's
outline with the same pins, pin order and supplies, so it drops into the
place of the 128 MHz macro. Releases 1.0 and 1.1 are rebuilt unchanged beside
it.

Make copies the project to ``build/140mhz/src``, applies release 1.1's patch
and any timing patch of the grade from ``grades/140mhz/``, and runs the flow
there with ``flow/settings_140mhz.tcl`` read over the shared settings. The
grade's functional constraints differ from release 1.0's only in the period.
Synthesis reads them too, so it maps for 7.1428 ns.

Budgets at 7.1428 ns
~~~~~~~~~~~~~~~~~~~~

A register-to-register path between balanced clocks at the slow corner has
7.143 - 0.235 = 6.91 ns, less a scan flop's setup of 0.30 to 0.34 ns and the
derates on the clock paths below the common trunk (about 0.12 ns at an
insertion delay of 1.75 ns), so about 6.48 ns for clock-to-output, logic and
wire, all late-derated by 5%. The kit's Liberty gives read data 6.4 to 6.7 ns
after the clock for the 512x64 baseline banks and 5.2 to 5.6 ns for the
256-word memories. With the 5% derate the baseline read needs up to 7.04 ns,
0.56 ns more than a balanced clock allows.

The table gives each path class at both periods. Both columns come from the
flow's timing of release 1.1's routed layout at the slow corner on its
extracted wires, with release 1.0's period and then the grade's, before any
change. The count is of endpoints that miss 7.1428 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 8 36

   * - Path class
     - 7.8125 ns
     - 7.1428 ns
     - Misses
     - What closes it
   * - Baseline read, bank to ``read_data_even`` and ``read_data_odd``
     - +0.433
     - -0.237
     - 128
     - Early clock on both banks, lead 0.5 ns or more
   * - Accumulate, ``accumulate_first`` through the 28-bit sum
     - +0.379
     - -0.290
     - 126
     - Synthesis and repair at 7.1428 ns
   * - ``dig_valid`` into the record banks' clock gate enable
     - +0.487
     - -0.183
     - 1
     - Repair sizes the six gates after the port
   * - Multiply, tap into the product
     - +0.537
     - -0.133
     - 2
     - Synthesis and repair at 7.1428 ns
   * - Coefficient read, memory to the lanes' tap registers
     - +0.606
     - -0.064
     - 1
     - Early clock on the eight coefficient memories
   * - Core reset recovery, reset tree to the tiles
     - +0.725
     - +0.056
     - 0
     - Repair
   * - Tile maximum into the merge
     - +1.024
     - +0.354
     - 0
     - Nothing
   * - Record read, bank to the sequencer's word register
     - +1.148
     - +0.478
     - 0
     - Nothing, the record banks keep a balanced clock
   * - Sample broadcast, channel select into the tile copies
     - +1.162
     - +0.492
     - 0
     - Nothing
   * - Lane clock gate enables, from each tile's copy registers
     - over +2.1
     - over +1.5
     - 0
     - Nothing, fanout of eight or fewer
   * - Result outputs and ``res_ready``
     - over +2.1
     - over +1.5
     - 0
     - Nothing
   * - Address, write data, mask and enables into every memory
     - +4.98
     - +4.31
     - 0
     - Pays for the early clock

The register port runs on ``clk_reg`` at 40 ns and its crossing bounds follow
``clk_core``'s period, so the bound into the core's synchronizer and held-field
registers shrinks from 7.81 to 7.14 ns. Those paths have over 5 ns of slack at
7.8125 ns.

Clock plan
~~~~~~~~~~

The baseline banks and the eight coefficient memories are clocked early. Each
of their clock pins is taken off the clock before the tree is built, and
after it is hung on the nearest trunk tap through a buffer of its own at the
pin (``clock_early_*``). The tree below a tap adds about 1.1 ns before the
registers at the slow corner, so the memory's clock leads the registers that
capture its read data by about that much less its buffer and wire. The record
banks keep a balanced clock, because their read has 0.48 ns in hand.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lead of the capturing registers' clock over the memory's clock pin
     - Slow corner
     - Fast corner
   * - Baseline banks
     - 0.65 to 1.30 ns
     - 0.20 to 0.70 ns
   * - Coefficient memories
     - 0.25 to 1.30 ns
     - 0.20 to 0.70 ns

The lower bound for the baseline banks at the slow corner covers their read's
0.56 ns with about 0.1 ns of margin. The coefficient read misses by 0.06 ns
with a balanced clock, so 0.25 ns leaves about 0.2 ns of margin. The memories
of the lowest tile row and the baseline banks hang on the lowest tap, which
the trunk reaches last, so they lead by about 0.3 ns less than the rest. The
paths that pay for the lead are the address, write data, mask and enable
paths into the early memories, which keep at least 4.31 - 1.30 = 3.0 ns. At
the fast corner the read into a register at the memory's pins has 1.7 ns or
more of hold slack with a balanced clock (read data 1.77 ns after the clock
at the least), so a lead of 0.70 ns leaves 1.0 ns. The fast lower bound only
tells an early memory from a balanced one, which lies within 0.1 ns of its
registers. Hold into the memories, whose hold times reach 0.64 ns at the fast
corner and 1.38 ns at the slow one, gains the lead. The shift mode uses the
same tree, the memories stay disabled while ``scan_en`` is high, and no chain
passes a memory, so the shift mode's hold sees the same lead with no path
that it shortens.

A core reset reaches the memories' enable, address and data registers through
the reset tree and their reset-to-output arcs, which the timer leaves out
unless asked. Such a path can change a memory input near the memory's next
edge, which the early clock brings forward. ``make macro-clock`` reads the
clock pin arrivals of every memory on the routed layout in one session for
each corner, fails where an early memory lies outside the window, and times
those reset paths into every memory for setup and hold.

Floorplan and closure
~~~~~~~~~~~~~~~~~~~~~

The floorplan, the outline and the grid are release 1.0's, and no macro
moves. Each pin is placed where release 1.0's abstract has it, because the pin
placer follows the netlist and put some pins of the grade's netlist
elsewhere. The grade closes by implementation: synthesis at 7.1428 ns, the
early clock, and repair at the new period in every stage. An RTL change for
timing would be a patch of its own in ``grades/140mhz/``, keeping every
register and its cycle so that equivalence to release 1.1's RTL holds and the
testbench runs on it unchanged. None is needed.

Release 2.0, a respin with spare cells
--------------------------------------

Release 2.0 is release 1.1's function laid out afresh at 128 MHz with a pool
of spare cells, so that the next functional change to the block can be made in
the metal layers alone. The RTL is the released RTL with release 1.1's patch
applied, the constraints are release 1.0's, and the outline, pins, pin order
and supplies are release 1.0's, so the abstract is unchanged and the macro
drops into the place of the 128 MHz macro. Make copies the project to
``build/respin/src``, applies release 1.1's patch and runs the flow there with
``flow/settings_respin.tcl`` read over the shared settings.

Late changes and the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool is sized from the changes that this block is most likely to need
after its masks are made. Each is small, and each lands in a control unit or
in the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Change
     - Where
     - Cells
   * - A control bit with its own flop and clock gate (release 1.1's change)
     - ``register_file``
     - a scan flop, a clock gate and 12 gates: address decode, read
       multiplexer and the gate enable
   * - A term of the decision table
     - ``classifier``
     - a compare bit (XOR), an AND-OR term and an inverter
   * - A compare or counter bit
     - ``sequencer``
     - a flop, an XOR for the sum, an AND for the carry, a multiplexer for
       the load
   * - A gate on a result field
     - ``result_queue``
     - an AND or a multiplexer for each bit, six for the template bins
   * - A change of the merge's tie rule
     - ``peak_merge``
     - a compare bit (XOR) and an AND-OR term
   * - A discard rule
     - ``ingest``
     - an AND-OR term, a NOR and an inverter
   * - A lane enable copy for a tile
     - spine band
     - a flop and its clock gate

A cluster holds one of every kind that these changes need, two of the
inverters, NANDs and NORs that every change uses, and two antenna diodes:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Cell
     - Count
     - Area (um2)
     - Tied inputs
   * - ``sg13g2_sdfrbpq_1`` scan flop with reset
     - 1
     - 63.50
     - D low, RESET_B high
   * - ``sg13g2_slgcp_1`` clock gate
     - 1
     - 30.84
     - GATE low
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - 3
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 39.92
     - 10
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_nand3_1``,
       ``sg13g2_nor3_1``
     - 1 each
     - 36.29
     - 10
   * - ``sg13g2_nand4_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 21.77
     - 8
   * - ``sg13g2_a21o_1`` (AND-OR), ``sg13g2_xor2_1``
     - 1 each
     - 27.22
     - 5
   * - ``sg13g2_antennanp`` diode
     - 2
     - 10.89
     - 2
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1
     - 43.55
     -
   * - Cluster
     - 25 cells
     - 292.12
     - 40 low, 1 high

A cluster holds any one change of the table but two. Release 1.1's change
takes two clusters (see below), and a gate on the 6-bit template field takes
six ANDs where a cluster makes five (``and2_1``, ``a21o_1`` and ``mux2_1`` with
one input left tied, and the two NAND2s with an inverter each), so it takes the
result queue's cluster and the nearest sequencer cluster, 155 to 176 um from the
queue's output registers. The 40 low inputs share five ``sg13g2_tielo`` cells
of the cluster's own and the flop's reset one ``sg13g2_tiehi``, each with a
fanout of eight, which is the cells' fanout limit. The diodes stand on the low
tie net, so that a metal change that gives a spare a long new wire can move a
diode onto it, since the frozen base layers allow no new cell.

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage makes the pool right after global placement, before the
scan chains are stitched and before the clock tree, so that the spare flops
join both. The stage lists the placed cells of the six units that the table
names (the five units of the table, the peak merge and the register file)
and chooses the cluster sites by a greedy cover: each new cluster goes to
the cell site that brings the most cells not yet served within 200 um (x plus
y) of a cluster, until every cell is served, and it belongs to the unit with
most of the cells that it newly serves. The register file gets at least two,
for release 1.1's change. Each band of rows along the spine, found from the
memories that line it, gets one more cluster at the spine's middle:
``spine_0`` in the classifier band, ``spine_1`` and ``spine_2`` in the two lane
bands and ``spine_3`` in the north band. Each cluster is laid in two rows about
its site, and the detailed placement after repair legalizes it.

The reach sets the count. On release 1.0's placement the six units need 43
clusters at 150 um, 33 at 200 um and 26 at 250 um. 200 um keeps about half of
the room below 62% free for the fresh layout's own tree, hold and repair
cells. Release 2.0's global placement gives 34 clusters, and with the spine
38:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Region
     - Clusters
     - Serves
   * - ``classifier``
     - 9
     - the classifier band, the baseline read and update
   * - ``sequencer``
     - 10
     - the north band and the copies down the spine
   * - ``peak_merge``
     - 7
     - the merge rows beside the spine and in the classifier band
   * - ``ingest``
     - 4
     - the north band and the west edge
   * - ``register_file``
     - 3
     - the control registers and the template and baseline access
   * - ``result_queue``
     - 1
     - the east end of the classifier band
   * - ``spine_0`` to ``spine_3``
     - 4
     - the tiles' copies in each band

The settings hold these counts, and the stage stops if its placement gives
others, so a layout change that moves the units shows up as a plan change.
Repair after the pool is placed moves some cells farther from every cluster
(48 of 6,598 cells in release 2.0's layout, the farthest 383 um), so the
routed layout is held to 400 um. The clusters raise the local density: in the
50 um about each cluster it is 74.9% on average with the spares and 61.4%
without them, and 96.6% at the highest, beside the register file. Global
routing has no overflow.

Cost and utilization
~~~~~~~~~~~~~~~~~~~~

The rows left after macros, halos and the keep-out hold 2,118,927 um2, and 62%
of that is 1,313,735 um2. Release 1.1's placed cells take 1,295,329 um2, which
leaves 18,406 um2. The pool takes 38 x 292.12 = 11,101 um2. The layout adds
more around it: one ``sg13g2_buf_4`` below each spare gate, because a gated
clock of one flop gets a buffer of its own (551 um2), the tree and ``scan_en``
leaves for 38 more clock pins and 76 more test enables, and the scan wires to
the spare flops at the ends of the chains. Release 2.0 places 1,310,703 um2
(61.9%), of which 1,299,603 um2 (61.3%) are not spares, 4,274 um2 more than
release 1.1. That is inside the room, so nothing else has to make room. The
early memory clock of release 1.2, which removed 1,123 hold buffers, is not
used, because it would change the clock plan of the 128 MHz macro for no need.

Tie and test scheme
~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is on a tie net of its own cluster, so that a
metal change cuts the pin from that net and connects it elsewhere without
touching another cluster. Outputs are left open. The logic spares, the tie
cells and the tie nets are marked dont_touch, so repair neither sizes nor
removes them, nor hands their loads to a neighbouring tie cell. The spare flop
and clock gate stay free, because the tree builder refuses a dont_touch flop
and must connect the gate's clock pin.

The hand-off sheet scans every flop, so every spare flop is a scan flop in one
of the eight chains, stitched by location with the rest. It is clocked through
its cluster's spare gate, whose functional enable is tied low and whose test
enable is ``scan_en``, so the flop is clocked only while ``scan_en`` is high.
In capture the flop holds. The spare flops of each chain stand last in it,
from south to north, so that no functional flop's scan input follows one. A
flop behind a spare flop would have a scan input that no clock launches in the
functional mode. Only the scan output follows them, and it is held low while
``scan_mode`` is low. The chains stay balanced within one flop. The gate's
clock pin toggles every cycle in idle, and its output and flop do not.

Release 1.1's change through the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's patch synthesizes to 14 cells, the hold flop, its clock gate and
12 gates. The ECO of release 1.1 built it from 14 gates (13 in the register
file and one in the classifier), because it took the changed cones as the
patched synthesis mapped them, and this mapping works those 14. As a
metal-only change on release 2.0, A is the register file's cluster nearest the
hold flop (``register_file`` 1, 145 um from it in release 2.0's layout), B the
nearest cluster of all (``spine_1`` 0, 127 um), and C the nearest to
``decide_healthy`` in the classifier (``result_queue`` 0, 102 um). The spares
serve them as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Cell of release 1.1
     - Spare
     - Reconnection
   * - hold flop (``sdfrbpq_1``)
     - A flop
     - D, reset to ``rst_n``
   * - hold gate (``slgcp_1``)
     - A clock gate
     - GATE from the new enable
   * - ``a21o_1``
     - A ``a21o_1``
     -
   * - ``a22oi_1`` (2)
     - A and B ``a22oi_1``
     -
   * - ``and4_1``
     - A ``nand4_1`` and ``inv_1`` 0
     - NAND4 then inverter
   * - ``nand2_1``
     - A ``nand2_1`` 0
     -
   * - ``nand2b_1``
     - A ``inv_1`` 1 and ``nand2_1`` 1
     - inverter on the inverted input
   * - ``nand3_1`` (3)
     - A ``nand3_1``, B ``nand3_1``, A ``and2_1`` with B ``nand2_1`` 0
     - AND2 into NAND2 for the third
   * - ``nand4_1``
     - B ``nand4_1``
     -
   * - ``nor2_1`` (2)
     - A ``nor2_1`` 0 and 1
     -
   * - ``nor4_1``
     - A ``or2_1`` and ``nor3_1``
     - OR2 into one NOR3 input
   * - ``nor3_1`` in the classifier
     - C ``nor3_1``
     -

That takes 13 of A's 15 logic spares, 4 of B's and one of C's. The hold bit's
net from A to C crosses the north half of the die, about 1,400 um, and takes
C's two inverters as a repeater pair. Release 2.0 already holds release 1.1's
change, so this mapping sizes the pool and was not carried out.

Proving a later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change on release 2.0 is made on its routed database by reconnecting
spares, and is proved as follows.

* The changed netlist is proved equal to the changed RTL by the flow's
  equivalence proof, with scan held off. An unused spare is recognized by its
  structure, not by its name: its inputs are on tie nets and its output
  reaches only a scan input. A spare that the change uses has loads, so the
  proofs compare it with the RTL like every other register.
* Sign-off's ``[frozen]`` table starts from release 2.0's routed DEF and keeps
  the base layers, the placement, the pins, the pin order and the outline, so
  that no cell moves, changes or appears.
* The base layers of the two GDS files, every layer but the metals and vias,
  are compared by an XOR that must be empty (``make respin-base-layers
  CHANGED_GDS=FILE``).
* The change is signed off in full like any release, timing in both modes at
  both corners, slew, capacitance, DRC, LVS and antennas among it, and the
  scan shift simulation shifts every chain of the changed netlist. The first
  three do not see a broken chain or a slow path.

Release 2.1, the healthy-result filter
--------------------------------------

Release 2.1 adds ``FAULTS_ONLY`` (bit 1 of ``CONTROL``), which keeps healthy
results off the result port, as a metal-only change on release 2.0's routed
database. The interface page specifies the function and the edge at which a
result samples the bit. The change is a patch in ``eco/faults_only/`` (RTL,
model and testbench) that make applies over release 1.1's patch in
``build/eco/faults_only/src``. Releases 1.0 to 2.0 are left as they are, and
release 2.0's flow, settings and spare stage are not touched, so that make
rebuilds its database exactly before the change is laid on it.

The patched RTL
~~~~~~~~~~~~~~~

The register file gains the filter bit, a flop on the hold bit's write enable
behind a clock gate of its own, reset to 0 by the core reset, and reads it
back in bit 1 of ``CONTROL``. The result queue forms

* ``dropped = push & faults_only & (push_class == 0)``,
* ``kept = push & ~dropped``, which takes the place of ``push`` in the
  queue's load, store and valid logic, and
* ``claimed <= claimed + queue_reserve - taken - dropped``, so a dropped
  result gives back its reservation at its entry edge.

Synthesis of the patched RTL maps this to a flop, a clock gate and 36 gates
(six ``xor2_1``, three ``xnor2_1``, four ``a22oi_1``, three ``a21o_1``, an
``and4_1``, an ``o21ai_1`` and two ``nand2b_1`` among them), which replace 31
gates of release 2.0's queue and register file. The pool holds none of
``xnor2_1``, ``and4_1``, ``o21ai_1`` or ``nand2b_1``, and the replaced gates
would be left without loads. The change is therefore laid as three additions
in front of release 2.0's logic, which leave every existing gate in use:

* a filter at the queue's input, whose ``kept`` net takes the five loads of
  ``push`` in the queue (four gates and the output gate's inverter),
* a conditional decrement of ``claimed`` between its flops and its adder,
  ``claimed - dropped`` taken bit by bit with a borrow, whose three nets take
  the adder's five loads of the flops, while the room output to the
  sequencer still reads the flops, and
* an OR of ``decoding & hold_access & faults_only`` into bit 1 of the read
  data, whose select is the pair of nets that already selects the hold bit
  into bit 0.

The flow's equivalence proof holds the changed netlist to the patched RTL.

Spares used
~~~~~~~~~~~

The change takes 17 spares from four clusters and moves two more spare flops
in their chain. Each is listed with the farthest cell on the nets that it
joins, in the changed layout.
``eco/faults_only/connections.txt`` holds every connection by cell and pin,
61 in all, and the ECO stage reads nothing else.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Spare
     - Function
     - Farthest cell joined
   * - ``spare_register_file_1_sdfrbpq_1_0``
     - ``faults_only``, D from ``access_wdata[1]``
     - 641 um, the first spare flop of its chain
   * - ``spare_register_file_1_slgcp_1_0``
     - its gate, GATE on the hold bit's enable
     - 138 um, on its clock leaf
   * - ``spare_register_file_1_nand3_1_0``
     - read select of the bit, active low
     - 649 um, the bit's scan load
   * - ``spare_register_file_1_inv_1_0``
     - read data bit 1 before the change, inverted
     - 166 um
   * - ``spare_register_file_1_nand2_1_0``
     - read data bit 1 after the change
     - 32 um
   * - ``spare_result_queue_0_nor2_1_0``
     - class is healthy
     - 178 um, the queue's entries
   * - ``spare_result_queue_0_nand3_1_0``
     - ``dropped``, active low
     - 600 um, the bit's scan load
   * - ``spare_result_queue_0_and2_1_0``
     - ``kept``
     - 120 um
   * - ``spare_result_queue_0_inv_1_0``
     - ``dropped``, first repeater
     - 424 um
   * - ``spare_register_file_1_inv_1_1``
     - ``dropped``, second repeater, inverted
     - 538 um
   * - ``spare_sequencer_4_inv_1_0``
     - ``dropped`` at the count
     - 532 um
   * - ``spare_sequencer_4_xor2_1_0``
     - ``claimed[0] ^ dropped``
     - 209 um, the count's adder
   * - ``spare_sequencer_4_nor2_1_0``
     - borrow into bit 1
     - 209 um
   * - ``spare_sequencer_4_inv_1_1``
     - ``claimed[1]`` inverted
     - 200 um
   * - ``spare_sequencer_4_mux2_1_0``
     - ``claimed[1]`` less the borrow
     - 209 um
   * - ``spare_sequencer_4_nor3_1_0``
     - borrow into bit 2
     - 209 um
   * - ``spare_spine_3_0_xor2_1_0``
     - ``claimed[2]`` less the borrow
     - 316 um
   * - ``spare_classifier_6_sdfrbpq_1_0``
     - scan input moved, still tied
     - 649 um
   * - ``spare_register_file_0_sdfrbpq_1_0``
     - scan input moved, still tied
     - 499 um

By kind, that is one flop, one clock gate, five ``inv_1``, two ``nand3_1``,
two ``nor2_1``, two ``xor2_1``, and one each of ``nand2_1``, ``and2_1``,
``mux2_1`` and ``nor3_1``. Clusters ``register_file`` 1 (6 spares),
``result_queue`` 0 (4), ``sequencer`` 4 (6) and ``spine_3`` 0 (1) give them.
The other 705 spare gates, flops, clock gates and diodes stay on their tie
nets, all 76 diodes among them, and the 228 tie cells stay in place, one of
them (``spare_register_file_1_tiehigh_0``) without a load. The count's
third bit takes a second cluster's ``xor2_1``, since each cluster holds one,
and the second bit an ``xor2_1`` made of the mux and an inverter.

The queue's count stands about 880 um north of its input, beside the
sequencer that reads its room output. ``dropped`` therefore runs from
``result_queue`` 0 to ``sequencer`` 4 through the inverters of
``result_queue`` 0 and ``register_file`` 1, in legs of about 420 and 530 um,
so that no ``_1`` cell drives more than its 0.3 pF limit or a slew above
2.5 ns. The filter bit runs about 420 um from ``register_file`` 1 to the
queue's filter on the flop's own drive, and its scan wire about 640 um to the
first spare flop of the chain. Sign-off's slew and capacitance checks hold
both.

The new flop is clocked by its cluster's spare gate, whose CLK already sits on
the core clock tree and whose GATE is cut from the tie net and joined to the
hold bit's enable (``resetting | hold_write``). The gate is therefore open in
the same cycles as the hold gate, during reset too, and in shift through
``scan_en`` on SCE. RESET_B is cut from the tie high net and joined to a
reset leaf of the register file (the one of ``base_req``, 6 loads before, 7 after).
In release 2.0 the flop stands fifth of nine spare flops at the end of its
chain. Left there, it would take its scan input from a spare flop whose gate
stays closed outside shift, and that input would be untimed in the functional
mode. The change therefore moves it ahead of the nine, by three scan-input
moves: the flop takes the scan input of the first spare flop
(``spare_classifier_6_sdfrbpq_1_0``), that flop takes the moved flop's
output, and the flop that followed the moved one
(``spare_register_file_0_sdfrbpq_1_0``) takes the output of the one that
preceded it. The chains keep their lengths, and the two spare flops stay tied.

Timing
~~~~~~

The flow's timer on the routed trial of this mapping, with extracted wires and
5% derates, gave the following worst slack for the new paths, against
7.8125 ns in the functional mode. Sign-off's figures are in the run record.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - New path
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - filter bit to the count's flops, through the drop net
     - +1.461
     - +0.392
   * - read select and filter bit to read data bit 1
     - +1.714
     - +0.317
   * - hold bit's enable to the new gate
     - +2.241
     - +0.557
   * - filter bit to the queue's load, store and valid logic
     - +3.715
     - +0.332
   * - core reset to the new flop (recovery, removal)
     - +5.077
     - +0.628
   * - write data to the new flop
     - +6.092
     - +0.212
   * - moved scan inputs, functional mode
     - +6.246
     - +0.208

In shift the worst hold slack of the new paths is +0.182 ns, at the scan
input behind the first spare flop. The worst path of the block is the same
path outside the change before and after it (+0.336 ns setup at the slow
corner).

Proof of the change
~~~~~~~~~~~~~~~~~~~

The change is proved as release 2.0's plan states. The flow's equivalence
proof holds the changed routed netlist to the patched RTL, and sign-off's
equiv and rtl checks hold it to the patched synthesis and the patched RTL.
Sign-off's ``[frozen]`` table starts from release 2.0's routed DEF and keeps
``base_layers``, ``placement``, ``pins``, ``pin_order`` and ``outline``, with
goals of no cell added, removed, resized or moved and at most 86 nets rerouted,
twice the 43 nets whose pins the change moves, since the detailed router also
moves wires of nets beside the new ones (21 in the trial, 64 in all). ``make faults-base-layers`` compares the base layers of
the two GDS files, and the scan shift simulation shifts every chain of the
changed netlist. The ECO stage itself stops on any cell that is added,
removed, moved or resized, and repairs an antenna only with a diode of the
pool.

Release 2.2, acknowledged accesses and the core reset
-----------------------------------------------------

Release 2.2 makes sure that a register access whose ``reg_ack`` has risen is
not performed again after a core reset (interface specification, Resets), as
a metal-only change on release 2.1's routed database. The change is a patch
in ``eco/access_once/`` (RTL and testbench) that make applies over the
patches of releases 1.1 and 2.1 in ``build/eco/access_once/src``. The
reference model has no register port, so it is unchanged. Releases 1.0 to
2.1 keep the earlier handshake, and their RTL, patches and databases are left
as they are. ``flow/spare_change.tcl`` holds the steps of a metal-only change
that both changes run, each with its own table of connections and its own
start database.

The patched RTL
~~~~~~~~~~~~~~~

Releases 1.0 to 2.1 drop the register port's request level only once
``reg_req`` is low, so a level held through a core reset reads as a new
request to the core when it leaves reset. Release 2.2's register port forms

* ``request_end = req_level & (~request | (reg_ack & core_reset_seen))``, so
  the level of an acknowledged access falls once the core's reset is seen,
  and
* ``ack_fall = reg_ack & ~request & ~req_level & ~done_seen``, so ``reg_ack``
  stays up until ``reg_req`` is low, as the handshake requires.

A pending access is unchanged. Its ``reg_ack`` is low, so its level stays up
through the reset and the core performs it once it is out of reset. The core
enters reset at most two ``clk_core`` edges after ``rst_core_n`` falls, the
register side sees that within two more ``clk_reg`` edges, and the level
falls at the third, about 136 ns after ``rst_core_n`` falls at the latest.
The minimum core reset of 4 ``clk_reg`` cycles (160 ns) ends later, and the
core's request synchronizer is held in reset until then, so the core never
sees the old level again.

Spares used
~~~~~~~~~~~

In release 2.1's netlist the level's next state is
``request & (req_level | ~reg_ack)`` and the acknowledge's is
``ack_rise | (reg_ack & ~field_enable)``. The change puts
``~(reg_ack & core_reset_seen)`` in series with the first and
``reg_ack & request`` in parallel with the second, with three spares of
cluster ``ingest`` 0, which stands 84 to 123 um from the register port's
handshake cells. ``eco/access_once/connections.txt`` holds the 12
connections.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Spare
     - Function
   * - ``spare_ingest_0_nand2_1_0``
     - ``~(reg_ack & core_reset_seen)``
   * - ``spare_ingest_0_and2_1_0``
     - the level's next state, to the D input of ``req_level``
   * - ``spare_ingest_0_a21o_1_0``
     - the acknowledge's next state, to the D input of ``reg_ack``

Every other spare of the pool stays as release 2.1 left it.

Timing and proof
~~~~~~~~~~~~~~~~

The new paths run on ``clk_reg``. The flow's timer on the routed change, with
extracted wires and 5% derates, gave a worst setup slack of +36.193 ns at the
slow corner and a worst hold slack of +0.360 ns at the fast corner, both at the
D input of ``reg_ack``. The worst path of the block is the same as in release
2.1 (+0.336 ns setup at the slow corner).

The change is proved as release 2.1's. The flow's equivalence proof holds the
changed routed netlist to the patched RTL, and sign-off's equiv and rtl checks
hold it to the patched synthesis and RTL. Sign-off's ``[frozen]`` table starts
from release 2.1's routed DEF and keeps ``base_layers``, ``placement``,
``pins``, ``pin_order`` and ``outline``, with goals of no cell added, removed,
resized or moved and at most 24 nets rerouted, twice the 12 nets whose pins the
change moves. ``make access-base-layers`` compares the base layers with
release 2.0's GDS, and the spare check holds the pool to the connections of
both changes.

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
keeps its own sample register, which the multiply path needed at 7.8 ns.

The planned size is corrected to the measured one: about 72,000 placed cells
(71,503 in the final layout, from 58,037 synthesized cells), against the
hand-off sheet's estimate of about 100,000. The estimate allowed about 1,000
cells for each lane, as for a multiply-add of the accumulator's full 28-bit
width. A lane needs 612 cells (96 flops, 4 clock gates and 512 gates), because
it multiplies 12 by 8 bits into a 20-bit product and only sign-extends that
product into its 28-bit accumulator, so the 64 lanes take 39,184 cells where
the estimate had 64,000. Of the rest, the lane tiles outside the lanes take
more than planned (12,272 cells against 5,600), the control units less (6,347
against 11,000), and the layout adds 13,466 tree, scan-enable, hold and repair
cells against 15,000. Nothing is added to reach the estimate, and nothing is left out to
fall below it. 10,918 of the 11,179 flops (97.7%) are behind clock gates. The
sign-off size check still reads the specification's planned size of 100,000
cells and allows 1.5 times that.

The testbench measures a latency of 15 edges from the read of tap 255 to the
rise of ``res_valid``, against 74 allowed, and 256 cycles per record with the
digitizer port saturated.

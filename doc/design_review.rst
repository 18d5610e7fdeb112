Design review
=============

The implementation plan was reviewed against the partition hand-off sheet
before any RTL was written, by working concrete cases through it. A second
reading of the plan added cases D1 to D5, a review of the revised floorplan
(record banks at the top of the spine, outline of 1.3 to 1) added cases F1 to
F5, and a review of the baseline hold of release 1.1, against the hand-off
sheet, the changed specification and the RTL patch, added cases H1 to H5. A
review of the 140 MHz grade's plan, against the hand-off sheet, the grade's
limits and the memories' Liberty views, added cases G1 to G5. A review of
release 2.0's pool of spare cells, against the requirements as the plan states
them and the plan's release 2.0 section, added cases S1 to S8. A review of
release 2.1's metal-only change, against the requirements as the plan states
them, the healthy-result filter's interface rule, the plan's release 2.1
section and its connection table, added cases M1 to M4. A review of release
2.2's change, against the interface's Resets section, the RTL patch, the
plan's release 2.2 section and its connection table, added cases A1 and A2.
Each row gives the failing case, its severity, the fix now in the
specification or the plan, and the testbench run or flow run that covers it. Testbench runs are named by their plusargs, and
flow figures come from the runs recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``res_ready`` registered, a result taken in cycle t is still
       offered in t+1 and is taken twice. A saturated digitizer had beat 0 of
       a new set accepted with no free bank.
     - high
     - ``res_ready`` drives the output register's load and the queue's read
       pointer in its own cycle. ``dig_valid`` drives the ingest's write
       enable, and ``dig_ready`` is computed one beat ahead.
     - ``+test=backpressure``, ``+test=workload`` (each result exactly once,
       no beat lost)
   * - R2
     - A learn bit let a clog record move the nozzle's mean and MAD.
     - high
     - No learn bit. Only healthy records update, and software seeds the
       baselines over the register port.
     - ``+test=baseline`` (read-back after bubble, clog and dry records)
   * - R3
     - The core writes the score floor and raises done, then ``rst_core_n``
       falls. The register side acknowledges a write that the reset has
       undone, and a read could return a register being reset.
     - high
     - The core's reset state is synchronized into the register domain.
       While it is seen, the request stays raised, done is ignored and
       ``reg_ack`` is withheld, and the core repeats the access after reset.
       The read data holding register has no reset.
     - ``+test=reset_cross`` (core reset in each cycle of a write and a read)
   * - R4
     - With ``res_ready`` low the queue fills and the sequencer stops, so a
       template write waiting for the next tap 0 was never acknowledged and
       blocked the port.
     - medium
     - Every cycle without a coefficient read is a write slot, including
       while the sequencer is stopped.
     - ``+test=registers`` (template write with the queue full)
   * - R5
     - Nozzle 200 in channel 3 of one set and channel 0 of the next: the
       second record's baseline read came before the first record's
       write-back, and its own write-back erased that update.
     - medium
     - The baseline read is made at tap 128 of the running record, which
       always follows the previous write-back.
     - ``+test=baseline``, ``+test=workload`` (the grid case repeats nozzles
       in consecutive records)
   * - R6
     - Reading the low half, a classifier write-back, then the high half
       returned halves of two words. Seeding in two writes could mix halves.
     - medium
     - Reading the low half latches the whole word. Writing the high half
       stages it for one whole-word write with the low half.
     - ``+test=registers`` (baseline access while the same nozzle updates)
   * - R7
     - With 16-bit score fields, shift 7 and 5 fraction bits, a healthy
       nozzle alternating between bins 5 and 6 saw its MAD decay to zero and
       then read as bubble.
     - medium
     - Seven fraction bits on the bin fields and rounding before the shift,
       fixed in the specification's baseline word.
     - Reference model self-test, ``+test=baseline``
   * - R8
     - Both memory columns needed 540 to 675 um per 16-lane band at 62%, and
       the digitizer pins fell inside the keep-out.
     - high
     - Record banks in the west strip above the keep-out, one baseline bank
       at the foot of each column, spill areas beside each column, and the
       ``dig_`` pins above the keep-out.
     - Floorplan check on the placed design
   * - R9
     - The plan's list of clock gates covered at most 86% of the flops.
     - medium
     - Every register with a load enable is gated.
     - Clock-gating count after each synthesis
   * - R10
     - An outline taken from the synthesized area alone missed 62% once scan
       flops, tree, hold and repair cells were placed.
     - high
     - The outline is fixed from the placed area and frozen from the first
       full pass.
     - Utilization of the first full pass
   * - R11
     - Enables crossed the spine with one register per band, so a far tile's
       gates opened late and the first record after idle lost taps 0 and 1.
     - high
     - Every tile gets its sample, address and enable copies through the
       same number of registers.
     - ``+test=first_after_idle``
   * - R12
     - Fewer than 64 lanes need two passes and miss the product-rate power
       target.
     - high
     - ``LANES`` is 64 or 32 and stays 64 unless the first synthesis exceeds
       the sign-off capacity.
     - Cell count of the first synthesis
   * - R13
     - The 512-word baseline memories deliver read data 6.4 to 6.7 ns after
       the clock, leaving a few hundred picoseconds.
     - medium
     - The baseline read registers sit at the memory pins with no logic
       before them.
     - Placed timing report, baseline read paths
   * - D1
     - An asynchronously asserted core reset clears the memories' address
       and enable registers inside their setup window, so a write can land on
       another word, and templates, which software cannot read back, can be
       corrupted silently.
     - high
     - The core reset is synchronized on both edges, so every memory pin
       changes only just after a clock edge.
     - ``+test=reset_core`` (templates and baselines kept); reset crossing
       structure in sign-off
   * - D2
     - With integer score fields in units of 16, shift 7 lets the mean only
       sink and the MAD only fall, so a healthy score just below the settled
       mean reads as clog.
     - medium
     - Score mean of 14 bits and MAD of 12 bits in single ``res_score``
       units, saturating, and rounding before the shift.
     - Reference model self-test (score drift), ``+test=baseline``
   * - D3
     - The staged high half of a baseline write was cleared by a core reset
       before the low half arrived, so the word was written with a zero high
       half after both writes were acknowledged.
     - medium
     - The staged half and the latched read word have no reset.
     - ``+test=reset_cross``
   * - D4
     - The core-reset flag entered register-clock logic asynchronously, so
       ``reg_ack`` and the read data load could disagree.
     - medium
     - The flag passes two ``clk_reg`` flops before any logic uses it. An
       access already seen as done completes normally.
     - ``+test=reset_cross``, crossings check in sign-off
   * - D5
     - A register reset cleared the held address and data of a write that the
       core was about to perform, overwriting a template nobody addressed.
     - medium
     - The held fields have no reset and load only while the request level
       and the synchronized done are both low.
     - ``+test=reset_reg``
   * - F1
     - The clock pins lie on the north edge over the spine, and the result
       queue at the far southeast corner, about 2.4 mm away. At 0.15 ns per
       100 um of clock wire the insertion delay reaches about 4 ns, which
       leaves the result outputs 0.41 ns short of their 3.1 ns budget.
     - medium
     - No change. The built tree has a ``clk_core`` insertion delay of 1.58
       to 1.86 ns at the slow corner, far inside the 3.67 ns that the result
       budget allows. The plan keeps the option of moving the result
       registers up the east strip.
     - Final clock report of the layout flow; port budgets in sign-off's
       slack check
   * - F2
     - Lanes and tile logic together need more than the lane bands and the
       spill strips hold at 62%, and the east strip is 19% narrower than the
       west one, so the east column could reach about 67% local density at
       the pins of tiles 4 to 7.
     - medium
     - No change to the floorplan. The placer balances the columns across
       the spine. At placement the west column stands at 62.3% and the east
       column at 61.4% of their free rows, and global routing ends without
       overflow.
     - Placement density by region of the revised floorplan; global route
       overflow in the route stage
   * - F3
     - The bands were snapped to rows in height but not in position, so the
       halos cut one row from each lane band and from the classifier band,
       about 19,000 um2 of rows.
     - low
     - Each memory group with its halos now takes whole rows, with a back
       gap of 14.60 um, so the lane bands hold 85 rows and the classifier
       band 21 within the same outline.
     - Floorplan stage report; floorplan check (utilization)
   * - F4
     - The register file has no place in the plan. In the north band with
       the sequencer, ingest and register port, that band could reach 65 to
       79% density.
     - low
     - No change. The placer puts the register file between the register
       port and the spine by its connections. The north band stands at 30.8%
       density at placement.
     - Placement density by region of the revised floorplan
   * - F5
     - The keep-out is stated in die coordinates, but the outline's core
       area subtracts all 62,500 um2 of it, although only 57,374 um2 lies in
       the core.
     - low
     - No change to the outline. The subtraction leaves the free area
       5,126 um2 (0.25%) smaller than it could be, which errs towards a lower
       utilization. The plan states the keep-out in die coordinates, and the
       floorplan check uses the same box.
     - Floorplan check (keep-out cells, pins, wires and straps)
   * - H1
     - The first patch clocked the hold flop from the read-data gate and
       opened that gate for the hold write and in reset. A read of
       ``SCORE_FLOOR`` whose done level reached the register side just before
       ``rst_core_n`` fell then had ``done_rdata`` reloaded with the
       classifier's word at the first edge in reset, and ``reg_ack`` rose with
       that word instead of the floor. The released bench failed
       ``+test=reset_cross +seed=11`` on it.
     - high
     - The hold flop has a clock gate of its own, opened by the hold write
       and in reset like the other control registers' gates. The read-data
       gate is as in release 1.0.
     - ``+test=reset_cross +seed=11`` on the patched RTL
   * - H2
     - The released testbench treats 0x0004 as an unused address and has no
       model of the hold, so it fails on the patched RTL and covers nothing of
       the change.
     - medium
     - The patch carries the testbench and reference model changes with the
       RTL: ``CONTROL`` reads and writes, held records of each class, writes
       meeting records in flight, each reset alone with the bit set.
     - ``+test=registers``, ``+test=baseline``, ``+test=reset_core``,
       ``+test=reset_reg`` on the patched design
   * - H3
     - The thresholds are sampled at edge E + 11 and the hold bit at E + 12,
       but the specification said the thresholds are read when the
       classifier decides. A ``SCORE_FLOOR`` write performed at E + 11 was
       expected by the specification to apply to that record, and the RTL
       used the old floor.
     - low
     - The specification states both sampling edges (Classification,
       Baseline hold and Requests that meet). No RTL change.
     - ``+test=registers``, ``+test=baseline``
   * - H4
     - The specification said a held record's next record sees the word
       unchanged, although a register write that waited behind the held
       record lands before the next record's read and stands.
     - low
     - The sentence now names that exception.
     - ``+test=baseline`` (register access to a held record's nozzle)
   * - H5
     - ``CONTROL`` was not named a control register, so the 16-cycle
       acknowledge bound and the rule that a core reset can undo an
       acknowledged control write did not clearly apply to it.
     - low
     - The register map names 0x0000 to 0x0004 the control registers, and
       the Resets table names ``CONTROL`` among them.
     - ``+test=reset_core``, ``+test=reset_cross``

   * - G1
     - A core reset changes the memories' enable, address and data registers
       through the reset tree and their reset-to-output arcs, which the timer
       leaves out by default. The reset tree's longest branch arrives about
       0.06 ns before the tiles' recovery limit at 7.1428 ns, so a memory
       input register at the end of such a branch would change inside the
       setup window of the early memory's next edge, and a write could land
       at a wrong word.
     - high
     - ``make macro-clock`` times the reset paths into every memory input for
       setup and hold at both corners, with the reset-to-output arcs
       enabled, and fails on a miss. The memories' own registers sit on
       short branches of the reset tree.
     - ``make macro-clock`` (memory reset setup and hold, slow and fast)
   * - G2
     - The plan took a scan flop's setup as 0.1 ns, its fast-corner value. At
       the slow corner it is 0.30 to 0.34 ns, so the budget is 6.48 ns, the
       baseline read needs a lead of 0.56 ns, and the window's lower bound of
       0.50 ns did not cover it. The lead was also measured against the mean
       of all registers, not against the registers that capture the read.
     - medium
     - The budget is restated, the baseline banks' slow window is 0.65 to
       1.30 ns (the coefficient memories', whose read needs less, 0.25 to
       1.30 ns), and the lead is measured against the mean clock arrival of
       the registers that capture each memory's read data.
     - ``make macro-clock``, sign-off setup at the slow corner
   * - G3
     - The grade keeps release 1.0's grid and had no statement on power or
       static IR drop at 140 MHz. The current rises with the frequency, by
       about 9% at the same activity.
     - medium
     - Release 1.0's drop is 0.14% of VDD, so the grade's stays far below
       3%. The power runs take the testbench's activity with ``clk_core`` at
       7.1428 ns.
     - Sign-off ir and power on the grade, ``make grade-power``
   * - G4
     - The plan gave the memories' hold times as up to 0.32 ns at the fast
       corner. The Liberty gives up to 0.64 ns (address) there and 1.38 ns at
       the slow corner. No check fails, because the lead only helps hold into
       the memories.
     - low
     - The figures are corrected.
     - Sign-off hold at both corners
   * - G5
     - The testbench's product run sends 3 beats in 32 cycles, 52.5 MS/s at
       140 MHz, against the product rate's 48 MS/s (34.3% of the block's
       capacity). The 55% check stays conservative, but the figure
       overstates the product-rate power.
     - low
     - The power table names the figure an upper bound of the product-rate
       power, from 37.5% of capacity.
     - ``make grade-power``

   * - S1
     - A gate on the result's 6-bit template field (frequency and decay bins)
       needs six 2-input ANDs. One cluster makes five (``and2_1``, two
       ``nand2_1`` with an inverter each, ``a21o_1`` and ``mux2_1`` with one
       input left on its tie), and the result queue has one cluster.
     - medium
     - The plan says which changes take two clusters. The result queue's
       second is the nearest sequencer cluster, which stands 155 to 176 um
       from the queue's output registers.
     - ``make respin-spares`` (distances from the queue's registers)
   * - S2
     - The routed netlist holds 38 spare flops and 38 spare clock gates that
       the RTL lacks. If the proofs left them out by name, a spare that a
       later change uses as a register would stay left out, and a wrong
       connection to it would pass.
     - medium
     - An unused spare is recognized by its structure, not its name: its
       inputs are on tie nets and its output reaches only a scan input. A
       spare that a change uses has loads and is compared with the RTL like
       every register. The plan states the rule.
     - ``make respin-equivalence``, sign-off's equiv and rtl checks on
       release 2.0, ``make respin-spares``
   * - S3
     - A spare input that a metal change connects to a long net can break the
       antenna rule (300 um of Metal3 on a ``nor3_1`` input gives a ratio of
       244 against 200), and the frozen base layers allow no new diode.
     - medium
     - Every cluster holds two ``sg13g2_antennanp`` diodes on its low tie
       net, which a metal change can move onto such a net.
     - ``make respin-spares`` (kinds), sign-off antenna on release 2.0
   * - S4
     - Equivalence with scan held off, the frozen base layers and the GDS
       comparison all pass a change that joins a spare flop's scan input to
       its new data net, and none of them times the change. In release 1.1's
       mapping the hold bit drives the classifier about 1,400 um away.
     - medium
     - A later change is also signed off in full (timing in both modes at
       both corners, slew, capacitance, DRC, LVS and antennas) and shifted
       through every chain in simulation. A net across units takes a spare
       inverter pair as a repeater.
     - The plan's proof of a later change, first exercised by release 2.1
       (``make faults-checks``, sign-off of release 2.1)
   * - S5
     - The room is checked over the whole die, but the pool lands in the
       control bands and the spine, each sized at 62% alone. A cluster of
       about 290 um2 is a block at full density in two rows.
     - low
     - The spare check reads the local density in 50 um about every cluster,
       with and without its spares, and global routing must show no overflow.
     - ``make respin-spares`` (mean 74.9% with spares against 61.4% without,
       highest 96.6%), route stage overflow of release 2.0
   * - S6
     - The plan's mapping listed 13 register-file gates while release 1.1's
       patch synthesizes to 12, and release 2.0 already holds release 1.1's
       change, so the mapping checks the sizing only.
     - low
     - The plan names the source of its list, the 14 gates that release
       1.1's ECO placed. A rehearsal, release 1.1's change made from the pool
       of a layout of release 1.0's RTL, was not run. Release 2.1 makes a
       real change from the pool in its place.
     - Release 2.1 (``make faults-checks``, sign-off of release 2.1)
   * - S7
     - The peak merge takes 7 clusters, but the plan listed no change for it.
     - low
     - The plan adds a change of the merge's tie rule (a compare bit).
     - ``make respin-spares``
   * - S8
     - The cluster's area added to 281.23 um2, not 281.25, the pool left 39%
       of the room, not about half, and the cost left out the tree buffers.
     - low
     - The figures are restated from the routed layout, tree and
       ``scan_en`` buffers included.
     - Release 2.0's run record
   * - M1
     - The connection table put the filter flop's reset on the reset pin net
       of ``done_rdata[26]``, which has no reset in the RTL, so the net is a
       tie-high tree. The flop's gate is open during reset, so a core reset
       loads bit 1 of the last access's write data (a ``TEMPLATE`` write of
       0x2 leaves ``FAULTS_ONLY`` at 1 after reset), against the interface's
       reset value of 0.
     - high
     - The reset comes from the reset leaf of ``base_req`` in the register
       file, which the core reset drives. The plan names it.
     - ``make faults-equivalence`` (the first trial, with the tie-high net,
       did not end within 8 minutes and was stopped), the ``faults_only``
       bench run's core reset with the bit set, sign-off's gatesim on the
       changed netlist
   * - M2
     - With ``res_ready`` low, four healthy results held and the bit then
       set, ``res_valid`` stays high and the sequencer and digitizer port stay
       stopped until the four are taken, but the interface's row for the bit
       set with every record healthy said that ``res_valid`` stays low and
       both run as with ``res_ready`` high.
     - medium
     - The row and the filter section say that results held before the
       write are offered and must be taken, and that the result port holds
       off neither the sequencer nor the digitizer port once none is held.
       The result port section says that a dropped result gives its room
       back.
     - ``faults_only`` bench run (a write while healthy results are held
       with ``res_ready`` low)
   * - M3
     - The used flop stood fourth from the end of its chain, behind a spare
       flop whose gate stays closed outside shift, so its scan input was
       untimed in the functional mode, as release 2.0's plan rules out for a
       working flop.
     - low
     - The change moves the flop ahead of the nine spare flops of its chain
       by three scan-input moves, and the ECO stage counts unconstrained
       endpoints in both modes.
     - The ECO stage (0 unconstrained endpoints in either mode), sign-off's
       constrained check in the functional mode, ``make faults-checks``
       (scan shift)
   * - M4
     - The plan's count of 933 spares left tied took in the 228 tie cells,
       and one tie cell is left without a load.
     - low
     - The plan counts 705 spare gates, flops, clock gates and diodes left on
       their tie nets and names the unloaded tie cell.
     - ``make faults-spares`` (change leaves)
   * - A1
     - A master that holds ``reg_req`` after ``reg_ack`` through a pulse of
       ``rst_reg_n``, alone or with a core reset, has its access performed and
       acknowledged a second time, because the register side cannot tell a
       held request from a new one. The new Resets sentence promised no repeat
       however long ``reg_req`` is held, and the sentence on both resets said
       that no request is pending afterwards.
     - medium
     - The Resets section states that a ``reg_req`` high when the register
       side leaves its own reset is a new request, whether raised during that
       reset or held through it, and qualifies the sentence on both resets.
     - No testbench run holds ``reg_req`` through a register reset; the
       review's own simulation of the register port and register file
   * - A2
     - The change's patch held only the RTL, and no bench run held
       ``reg_req`` across a core reset, so the rule was not exercised.
     - low
     - The patch adds the ``reset_after_ack`` bench run.
     - ``reset_after_ack`` bench run, and sign-off's fault
       ``access_repeated_after_core_reset``

The review of release 1.1 also worked these cases and found them as
specified: a ``CONTROL`` write meeting a record before its baseline read,
between the read and its decision, at its decision edge, between the decision
and the write-back and after it, both setting and clearing; ``rst_core_n``
alone with the bit set (cleared, updates resume); ``rst_reg_n`` alone (the bit
kept, an access already taken completes); a hold write at the edge at which
the core enters reset (undone, then performed again after the reset); a
``BASELINE_LO`` read or a ``BASELINE_HI`` and ``BASELINE_LO`` write to a held
record's nozzle; scan shift of the new flop through its gate's test enable;
reads of ``CONTROL`` with bits 31:1 written as ones; two records of one nozzle
in a row with the bit changing between them; and the register port's read
data after a ``CONTROL`` write, which ``reg_rdata`` does not load.

The review of the 140 MHz grade also worked these cases and found no fault:
memory read data into a register at the fast corner with a lead of 0.70 ns
(about 1.0 ns of hold slack left); register paths into the memories, which
keep over 3 ns of setup at the largest lead; the shift mode, in which no chain
passes a memory and ``scan_en`` into the memories' enables gains the lead; the
lane clock gates' enables (about 5 ns in hand); the result outputs and
``res_ready`` (3.81 ns available); the scan port budgets in the functional
mode (1.79 ns at 25% of the period); the register port's 18 ns budgets on
``clk_reg``; the register port crossing, whose held fields are used at least
two core periods after the request; the idle ratio, which does not rise with
the frequency; and the product-rate ratio, estimated at about 44%.

The review of release 2.0 also worked these cases and found no fault: every
logic identity of the mapping of release 1.1's change (an AND4 as a NAND4 and
an inverter, a NAND2 with an inverted input as an inverter into a NAND2, a
NAND3 as an AND2 into a NAND2, a NOR4 as an OR2 into a NOR3); the spares that
the mapping takes from each cluster against the cluster's mix; the wire of a
spare within reach (about 0.14 ns at 200 um and 0.21 ns at 400 um on a
``nand2_1`` at the slow corner); the classifier, sequencer, ingest and lane
enable changes, each within one cluster; an unused spare flop in shift (it
shifts) and in capture (its gate stays closed and it holds); hold in shift at
the fast corner behind the spare gate and its buffer (about +0.05 ns before
repair); chain balance with the spare flops (1,402 and 1,403); the antenna
rule on the tie nets as laid; the tie fanout (38 low inputs on five tie cells
within the fanout limit of eight); the idle power of 38 spare gates (about
0.14 mW, idle at most about 9.4% of full load); and the area and utilization
arithmetic.

The review of release 2.1 also worked these cases and found no fault: a
``CONTROL`` write while a healthy result is offered with ``res_ready`` low (it
stays until taken, because the drop depends on ``push`` alone); the
reservation count, whose changed logic matched ``claimed + queue_reserve -
taken - dropped`` modulo 8 in all 2,048 input cases, a take and a drop at a
count of 4 giving 2; the bit set with every record healthy and ``res_ready``
high (the count stays at 2 or below); a write one edge before, at and after a
result's entry edge, whose outcome the interface states exactly whatever
``res_ready`` does; a register reset during a ``CONTROL`` write; the used flop
in shift, capture and hold at the fast corner; the long nets (426, 573 and
321 um routed, 0.08 to 0.19 pF against 0.3 pF, about 0.75 ns of transition on
an ``inv_1`` against 2.5 ns, no antenna violation); every input of the used
spares joined and the polarity through the inverter chain; the unused spares
in the proofs, whose inputs stay tied and whose outputs reach only scan
inputs; the frozen check and the base-layer comparison against fill and tie
cells (no cell moves, and the unloaded tie cell keeps its place); and the
read-back select, which is exactly ``decoding`` and ``access_addr ==
0x0004`` (200,000 random evaluations of the changed read path matched the
patched RTL).

The review of release 2.2 also worked these cases and found no fault: the
changed gates against the mended RTL's next-state functions of ``req_level``
and ``reg_ack`` in all 32 input cases, with ``rdata_enable`` unchanged; a core
reset before the level rises, after the core took the level and before done,
with done in the synchronizer, and at the edge at which ``reg_ack`` rises
(each access performed once, a pending one after the reset); ``reg_req`` held
for 0 to 40 ``clk_reg`` cycles after ``reg_ack`` through a core reset at every
phase (the level falls at most 120 ns after the core enters reset, against at
least 156 ns of reset); ``reg_req`` falling during the core reset and at the
edge at which the level falls; a new request raised while the core is still
in reset; ``reg_rdata`` while ``reg_ack`` stays high through the reset; the
holding registers, which follow the port while the level is low; and the
synchronizers bypassed in scan mode. The review's simulation found 435
repeated accesses in 1,320 trials on release 2.1's RTL and none on release
2.2's.

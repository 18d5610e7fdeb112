Nozzle health sensor interface
==============================

The nozzle health sensor takes the residual-vibration records of a 1,024-nozzle
piezo head from the digitizer port, correlates each record against 64
damped-resonance templates, reports the best template, and classifies the
nozzle against its own baseline. This page specifies what you see at the ports
and registers, closely enough to build a testbench from it. The floorplan,
clocking and budgets are in the implementation plan.

Clocks and cycles
-----------------

The core runs on ``clk_core`` (128 MHz, 7.8125 ns). The register port runs on
``clk_reg`` (25 MHz, 40 ns), which is asynchronous to ``clk_core``. Every port
is sampled and driven at the rising edge of its own clock. In this page a
*cycle* is one ``clk_core`` period, and an event *at edge E* means that the
signal is sampled at rising edge E, or that a register output changes just
after rising edge E. Both clocks must run while either reset is asserted.
Either clock may be stopped low while no register access is open, and
``clk_core`` only while the core holds no set, record or result.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 8 67

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, asserted low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register reset, asserted low
   * - ``dig_valid``
     - in
     - 1
     - core
     - Beat offered
   * - ``dig_ready``
     - out
     - 1
     - core
     - Beat taken at an edge where both are high
   * - ``dig_first``
     - in
     - 1
     - core
     - First beat of a record set
   * - ``dig_sample``
     - in
     - 48
     - core
     - Channel c sample, signed 12 bits, in bits 12c+11 to 12c
   * - ``dig_nozzle``
     - in
     - 40
     - core
     - Channel c nozzle number in bits 10c+9 to 10c, read with ``dig_first``
   * - ``res_valid``
     - out
     - 1
     - core
     - Result offered
   * - ``res_ready``
     - in
     - 1
     - core
     - Result taken at an edge where both are high
   * - ``res_nozzle``
     - out
     - 10
     - core
     - Nozzle number
   * - ``res_class``
     - out
     - 2
     - core
     - 0 healthy, 1 bubble, 2 clog, 3 dry
   * - ``res_frequency``
     - out
     - 4
     - core
     - Frequency bin of the best template
   * - ``res_decay``
     - out
     - 2
     - core
     - Decay bin of the best template
   * - ``res_score``
     - out
     - 16
     - core
     - Reported score
   * - ``reg_req``
     - in
     - 1
     - reg
     - Request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - reg
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - reg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Acknowledge, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode; 0 in normal operation
   * - ``scan_en``
     - in
     - 1
     - both
     - Shift enable; 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs; low in the RTL, driven once the chains are stitched

Every output comes straight from a register. ``dig_valid`` and ``res_ready``
act in the cycle in which they are sampled, so no beat is lost and no result
is sent twice.

Normal operation
----------------

Record sets
~~~~~~~~~~~

A record set is 256 beats of the digitizer port. Beat k carries sample k of
each of the four channels, so a set holds one 256-sample record of each
channel. Beat 0 is marked by ``dig_first`` and carries the four nozzle numbers.
``dig_nozzle`` is ignored on every other beat.

The block holds two record banks. A beat with ``dig_first`` high opens a set in
a free bank, and beats 1 to 255 fill it. After beat 255 the bank is full and
waits for the sequencer. ``dig_ready`` is high while a set is open or a bank is
free, and low otherwise. It is registered, and it already allows for a beat
taken at the same edge, so it falls at the edge that takes the last beat that
fits.

The sequencer runs a full set's four records in channel order, 256 cycles
each, back to back. When the sequencer is idle, it issues the read of tap 0 of
the set's channel 0 record 2 edges after the edge that took beat 255
(``T_START = 2``). When it is busy, the next set starts at the edge after the
previous set's last tap. A set whose beat 255 is taken at the edge that reads
the previous set's last tap starts ``T_START`` after that edge. Record c of a
set then reads tap t at edge S + 256c + t, where S is the set's start edge.
A template write taking the slot delays a record's tap 0 by one cycle (see
Template writes). A record that waits for a result queue entry (see Result
port) reads its tap 0 at edge k + 3, where k is the edge at which a result is
taken or a dropped result enters, or at k + 7 when it is not the first record
of its set, one cycle later again when a template write takes the slot. The
bank is free again once its last tap has been read.

With the port saturated the block delivers one record per 256 cycles, and the
digitizer port is back-pressured for the rest of each 1,024-cycle set.

The block is built with its parameter ``LANES`` at 64, and the figures on this
page are for 64 lanes unless they say otherwise. With ``LANES`` = 32 a record
takes two passes of 256 cycles, and record c reads tap t of pass p (0 or 1) at
edge S + 512c + 256p + t. The edge E that reads a record's tap 255, every
figure counted from E and the baseline read at tap 128 then refer to pass 1.

Correlation and peak
~~~~~~~~~~~~~~~~~~~~

Template i (0 to 63) has 256 signed 8-bit taps h_i[t]. The score of a record
x[t] (signed 12 bits) is the exact sum

    score_i = sum over t of x[t] * h_i[t]

which always fits in 28 signed bits. The winner is the template with the
largest score, compared as signed numbers, the lowest index winning ties. It
gives

* ``res_frequency`` = i / 4 and ``res_decay`` = i % 4,
* ``res_score`` = bits 27 to 12 of the winning score when it is zero or more,
  else 0. The largest possible value is 16,384.

Classification
~~~~~~~~~~~~~~

Each nozzle has a 64-bit baseline word with running means and mean absolute
deviations (MAD) of the frequency bin, the decay bin and the reported score.
Let f, d and s be the record's ``res_frequency``, ``res_decay`` and
``res_score``, and F = 128 f and D = 128 d the bins in the baseline's fixed
point. The class is the first match in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Class
     - Condition
   * - dry (3)
     - s < SCORE_FLOOR
   * - bubble (1)
     - F - f_mean > K_F * f_mad
   * - clog (2)
     - D - d_mean > K_D * d_mad, or s_mean - s > K_S * s_mad
   * - healthy (0)
     - otherwise

All comparisons are exact on signed integers. The classifier samples the
thresholds and shifts at edge E + 11, where E is the edge that reads the
record's tap 255, so a register write that the core performs at an earlier
edge applies to that record.

Baseline word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - Field
     - Bits
     - Range
     - Format
   * - ``f_mean``
     - 10:0
     - 0 to 2,047
     - frequency bin, 4 integer and 7 fraction bits
   * - ``f_mad``
     - 20:11
     - 0 to 1,023
     - frequency MAD, 3 integer and 7 fraction bits
   * - ``d_mean``
     - 29:21
     - 0 to 511
     - decay bin, 2 integer and 7 fraction bits
   * - ``d_mad``
     - 37:30
     - 0 to 255
     - decay MAD, 1 integer and 7 fraction bits
   * - ``s_mean``
     - 51:38
     - 0 to 16,383
     - score, in ``res_score`` units
   * - ``s_mad``
     - 63:52
     - 0 to 4,095
     - score MAD, in ``res_score`` units

Only a healthy record updates the word. With v the record's value in the
field's units (F, D or s), m the stored mean, a the stored MAD and k the
shift of that quantity (1 to 7), the new fields are

    m' = clamp(m + round(v - m, k))

    a' = clamp(a + round(abs(v - m) - a, k))

where round(x, k) = floor((x + 2^(k-1)) / 2^k), which is an arithmetic right
shift by k after adding half of the last kept unit, and clamp limits a field to
its range. Both use the old mean. The frequency fields use ``SHIFT_F``, the
decay fields ``SHIFT_D`` and the score fields ``SHIFT_S``. Nozzle n keeps its
word in word n / 2 of baseline bank n % 2.

Note that round(x, k) is zero for x from -2^(k-1) to 2^(k-1) - 1, so a mean
follows a slow drift to within 2^(k-1) of the values, and a deviation seeded
below 2^(k-1) grows only once abs(v - m) exceeds it by that much. Seed each
MAD at or above 2^(k-1) / K of its quantity, or healthy records near the mean
can read as bubble or clog and stop the updates. A record whose winning score
is negative reports 0, and it is dry only when ``SCORE_FLOOR`` is above 0. The
decision table assumes that software loads the templates so that the
frequency and decay bins rise with frequency and with damping.

The classifier reads the baseline word of a record while the record runs, at
its tap 128, and writes it back after its decision. That read always follows
the previous record's write-back, so two records of one nozzle in a row see
each other's update.

Baseline hold
~~~~~~~~~~~~~

Added in release 1.1. While ``BASELINE_HOLD`` (bit 0 of ``CONTROL``) is 1, no
record writes its nozzle's baseline word, healthy or not. Every record is
still classified against the stored word and its result leaves on the result
port as before, and the baselines can still be read and written through the
register port. Use it to stop the baselines from learning while the head is
purged or warmed up. Clearing the bit resumes the updates from the next
record decided.

A record samples the bit at its decision edge, which is edge E + 12, where E
is the edge that reads the record's tap 255. This is one edge after the
thresholds are sampled, and with ``res_ready`` high and the queue empty it is
3 edges before the record's ``res_valid`` rises. The record is held when the
bit is 1 at that edge, that is, when the write that set it took effect at an
earlier edge.

The core performs a write to ``CONTROL`` at one ``clk_core`` edge W, after
``reg_req`` rises and before ``reg_ack`` rises. A record whose decision edge
comes after W sees the new value, and one decided at W or earlier sees the old
value. Seen from the ports, a record decided before the write's ``reg_req``
rose is not affected, and a record decided after its ``reg_ack`` rose is.
Records decided in between see either value, but records are decided in
order, so the first record that sees the new value is followed only by
records that see it too, until the next write. The next record of a held
record's nozzle sees the word unchanged, unless a register write to that word
lands in between.

Healthy-result filter
~~~~~~~~~~~~~~~~~~~~~

Added in release 2.1. While ``FAULTS_ONLY`` (bit 1 of ``CONTROL``) is 1, a
result whose class is healthy is not offered on the result port. Bubble, clog
and dry results leave as before, in record order. Every record is still
classified, and its baseline is updated by the usual rule, or held while
``BASELINE_HOLD`` is 1. Use the bit to cut the result traffic down to the
nozzles that need attention.

A result samples the bit at its entry edge, edge E + 15, where E is the edge
that reads the record's tap 255. At that edge the result enters the queue, and
with ``res_ready`` high and the queue empty it is the edge at which
``res_valid`` rises. The entry edge does not depend on ``res_ready``, because
the record reserved its room in the queue before it started. A healthy result
is dropped when the bit is 1 at its entry edge, that is, when the write that
set it took effect at an earlier edge. The room is reserved whatever the
class turns out to be, and a dropped result gives it back at its entry edge,
so the sequencer waits for a dropped result no longer than that. With the bit set and no result held, a run of healthy records never
fills the queue, so the result port holds off neither the sequencer nor the
digitizer port, whatever ``res_ready`` does.

The core performs a write to ``CONTROL`` at one ``clk_core`` edge W, as for
the baseline hold. A result whose entry edge comes after W sees the new value,
and one that enters at W or earlier sees the old value. Seen from the ports, a
result that enters before the write's ``reg_req`` rises is not affected, and
one that enters after its ``reg_ack`` rises is. Results that enter in between
see either value, but results enter in record order, so the first that sees
the new value is followed only by results that see it too, until the next
write. Results that entered the queue at or before the edge W of the write
that set the bit are held and offered as usual, whatever ``res_ready`` does,
and an offered result is never withdrawn. Clearing the bit brings back no
dropped result, and a dropped result never shows on the result fields.

Result port
~~~~~~~~~~~

Results leave in record order. ``res_valid`` and the result fields change only
at an edge where ``res_valid`` is low or ``res_ready`` is high. With
``res_ready`` high and the queue empty, ``res_valid`` rises a fixed number of
edges after the edge that read the record's tap 255. That number is the
latency, and it is at most 74 (the goal ``bench_latency_cycles``).

The block holds at most four results, the one offered on the port included.
The sequencer starts a record only when it can reserve room for its result,
and a result dropped by the healthy-result filter gives its room back.
While ``res_ready`` stays low, four results are held, the sequencer stops at a
record boundary, and ``dig_ready`` falls once the free bank is full. No result
is lost.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on ``clk_reg``. You set ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raise ``reg_req``, and hold all four until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. You then
drop ``reg_req``, and ``reg_ack`` falls after the core has seen the request
fall. Raise the next request only after ``reg_ack`` is low. Every access is
acknowledged, including those to unused addresses.

An access to a control register is acknowledged within 16 ``clk_reg`` cycles.
Every other access is acknowledged within 16 ``clk_reg`` cycles too, and
``reg_ack`` falls within 16 ``clk_reg`` cycles after ``reg_req`` falls, while
the core is out of reset. A template write waits for a write slot of at most
260 cycles, and a baseline access for a free baseline cycle of at most 300
cycles, before that. With ``LANES`` = 32 a template write waits for a slot of
at most 516 cycles, and the baseline bound is the same.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``SHIFT``
     - RW
     - ``SHIFT_F`` in bits 2:0, ``SHIFT_D`` in 6:4, ``SHIFT_S`` in 10:8; reset 0x444
   * - 0x0001
     - ``MULTIPLE``
     - RW
     - ``K_F`` in bits 3:0, ``K_D`` in 7:4, ``K_S`` in 11:8; reset 0x333
   * - 0x0002
     - ``SCORE_FLOOR``
     - RW
     - bits 15:0, compared with ``res_score``; reset 0
   * - 0x0003
     - ``DISCARDS``
     - RW
     - bits 15:0, discarded beats and sets, saturating at 0xFFFF; any write clears it; reset 0.
       A discard and a ``DISCARDS`` access that the core performs in the same cycle take effect in either order.
   * - 0x0004
     - ``CONTROL``
     - RW
     - ``BASELINE_HOLD`` in bit 0, which stops baseline updates (see Baseline hold); reset 0; added in release 1.1
       ``FAULTS_ONLY`` in bit 1, which drops healthy results (see Healthy-result filter); reset 0; added in release 2.1
   * - 0x1000 + 256g + t
     - ``TEMPLATE``
     - W
     - tap t of templates 4g to 4g+3 (g = 0 to 15), template 4g+j in bits 8j+7 to 8j
   * - 0x2000 + 2n
     - ``BASELINE_LO``
     - RW
     - bits 31:0 of nozzle n's baseline word (n = 0 to 1,023)
   * - 0x2000 + 2n + 1
     - ``BASELINE_HI``
     - RW
     - bits 63:32 of nozzle n's baseline word

The registers at 0x0000 to 0x0004 are the control registers. Unlisted bits
read as 0 and are ignored when written. A shift or multiple
field written as 0 is stored as 1. Reads of ``TEMPLATE`` and of unlisted
addresses return 0, and writes to unlisted addresses are acknowledged and
ignored. A read of ``CONTROL`` returns ``BASELINE_HOLD`` in bit 0 and, from
release 2.1, ``FAULTS_ONLY`` in bit 1, as they stand when the core performs the
read.

Template writes
~~~~~~~~~~~~~~~

A template write stores its four taps through the coefficient memories' bit
mask, in a cycle in which they are not read. Every cycle in which the
sequencer is idle or stopped is such a slot. While records run, the sequencer
delays the next record's tap 0 by one cycle and writes then, so every record
sees one template set. A template write that meets the start of a set from
idle is written either just before it, which delays that set's tap 0 by one
cycle, or at the set's first record boundary. ``reg_ack`` rises only after the
write.

Baseline access
~~~~~~~~~~~~~~~

A baseline word is moved whole. Reading ``BASELINE_LO`` reads the memory word
and latches all 64 bits. Reading ``BASELINE_HI`` returns bits 63:32 of the
latched word, whichever nozzle it belongs to, with no memory access. Writing
``BASELINE_HI`` stages bits 63:32. Writing ``BASELINE_LO`` writes the staged
half and the new low half to the word in one memory cycle. Read the low half
first and write the high half first. The staged half and the latched word have
no reset, so they keep their values through either reset.

The classifier's read and write-back of one word are atomic. A register access
to a baseline bank waits while the classifier holds a word, from its read at
tap 128 until its decision, and otherwise takes the next cycle. A register
write that lands before the classifier's read is seen by that record. One that
waits behind the classifier lands after the write-back and replaces it. A read
returns the word as it stands at its memory cycle, so a low half read while
records of that nozzle run is either the word before an update or after it,
never a mix.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Template write while records run
     - Written in the cycle before the next record's tap 0, which starts one
       cycle late. The running record uses the old taps throughout.
   * - Template write while the queue is full
     - Written at once, since the sequencer is stopped.
   * - Register baseline access against the classifier
     - Ordered by memory cycle as in Baseline access.
   * - ``BASELINE_LO`` read, then an update, then ``BASELINE_HI`` read
     - Both halves come from the latched word, before the update.
   * - ``BASELINE_HI`` write, then ``BASELINE_LO`` write
     - The word takes both halves in one memory cycle.
   * - Result queue full
     - The sequencer stops at a record boundary and the ingest back-pressures.
   * - ``dig_first`` before beat 255 of an open set
     - The open set is discarded, ``DISCARDS`` counts one, and the beat opens
       a new set in the same bank.
   * - Beat with ``dig_first`` low and no open set
     - The beat is discarded and ``DISCARDS`` counts one.
   * - Thresholds changed while records run
     - Used by every record whose thresholds are sampled (edge E + 11) after
       the edge at which the core performs the write.
   * - ``CONTROL`` write while records run (release 1.1)
     - Each record samples ``BASELINE_HOLD`` at its decision edge, E + 12.
       Records decided after the edge at which the core performs the write
       take the new value, earlier ones the old (see Baseline hold).
   * - Register baseline access to the nozzle of a held record (release 1.1)
     - The classifier still reads the word at tap 128 and holds it until its
       decision, so the access waits as in Baseline access. No write-back
       follows, so a waiting write lands after the decision and stands, and a
       waiting read returns the word unchanged.
   * - ``BASELINE_LO`` write while ``BASELINE_HOLD`` is 1 (release 1.1)
     - Written as usual. The hold stops only the classifier's write-backs.
   * - ``CONTROL`` write while results are held (release 2.1)
     - Each result samples ``FAULTS_ONLY`` at its entry edge, E + 15. Results
       that entered at or before the edge at which the core performs the write
       stay in the queue and leave in order, and later ones follow the new
       value (see Healthy-result filter).
   * - ``FAULTS_ONLY`` set and every record healthy (release 2.1)
     - Results that entered the queue at or before the write are still
       offered and must be taken, and while four are held the sequencer
       stops as usual. Once none is held, ``res_valid`` stays low, and the
       sequencer and the digitizer port run as with ``res_ready`` high.

Resets
------

Each reset is asserted low and may be applied at any time, with both clocks
running.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 16 ``clk_core`` and 4 ``clk_reg`` cycles
     - Sampled by ``clk_core``: the core enters reset at the second edge at
       which ``rst_core_n`` is seen low, and leaves it at the second edge at
       which it is seen high. The banks, the sequencer, the pipeline and the
       queue are emptied, and the control registers (``CONTROL`` among them)
       and ``DISCARDS`` return to their reset values, so ``BASELINE_HOLD`` and
       ``FAULTS_ONLY`` are 0, baseline updates resume and healthy results
       leave again. ``dig_ready`` and ``res_valid`` are low
       in reset, and ``dig_ready`` rises at the edge after the one at which
       the core leaves reset.
       Memory contents (templates and baselines) are kept. A memory write
       issued before the core entered reset is complete, and none is issued
       after, because the memories' pins change only at clock edges. A
       record's baseline write-back is complete if the core enters reset at
       edge E + 15 or later, where E is the edge that reads the record's tap
       255, and lost if it enters earlier.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - Asserts at once and releases at the second ``clk_reg`` edge at which it
       is seen high. ``reg_ack`` falls, and the register side forgets the
       request. The core's state is left alone, ``CONTROL`` included. An
       access that the core has
       already taken is completed in the core with its own address and data,
       and a new request waits until that access has finished. A request
       raised while ``rst_reg_n`` is low is taken after the register side
       leaves reset.

While the core is in reset, the register side keeps a pending request
raised, ignores the core's done signal and withholds ``reg_ack``. The core
then performs the access after its reset ends, and only then is it
acknowledged. An access whose completion reached the register side before the
core's reset did completes normally, and its ``reg_ack`` rises. A write to a
control register acknowledged before or during a core reset may therefore
have been undone by that reset. A write acknowledged after the reset has ended
is in place. An access acknowledged before or during a core reset is not
performed again after it, however long you hold ``reg_req`` (from release
2.2). A ``reg_req`` that is high when the register side leaves its own reset
is a new request, whether it was raised during that reset or held through it.

When both resets are applied together, each has its own effect: the core is
emptied, and the register side is idle with no request pending once both have
ended, unless ``reg_req`` is high then.

The core's reset state reaches the register side through a two-flop
synchronizer. The minimum lengths above let the register side always see a
core reset, and let every handshake level settle to its reset value before
the other side leaves reset.

Latency and throughput figures
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Definition
   * - ``record_cycles``
     - Cycles per record in steady state with the digitizer port saturated
       and ``res_ready`` high; 256 with no template writes
   * - ``latency_cycles``
     - Edges from the read of a record's tap 255 to the rise of its
       ``res_valid``, with ``res_ready`` high; at most 74

The read of tap 255 of record c of a set is at edge S + 256c + 255, with S as
in Record sets. A testbench finds S of a set that starts from idle as the edge
that took its beat 255 plus ``T_START``, unless a template write or a wait
for a result queue entry delays it.

Product rate
------------

The product runs four channels at 12 MS/s, which is one beat every 128 / 12
cycles, 37.5% of the saturated record rate. A testbench models it by offering
3 beats in every 32 cycles.

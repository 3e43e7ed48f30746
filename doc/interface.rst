Mudgee-ROB interface
====================

Mudgee-ROB receives recorded blocks on a storage stream, puts them back in
sequence in a window of 64 blocks, replaces blocks that miss their playback
deadline, and resamples the result to the DAC rate. This page gives what you
see at the ports and registers, fully enough to verify the block from it.
Numbers are decimal unless written in hexadecimal (``0x``). Fixed-point
values are unsigned unless stated, and ``Qm.n`` has ``m`` integer and ``n``
fraction bits.

The interpolator's lane count ``LANES`` is a parameter of ``mudgee_rob``, 1 or
2, and fixed at build time. It sets the grade of the DAC port. The build that
is signed off has one lane and the 61.44 MSps grade, and two lanes give the
122.88 MSps grade. Where the two builds differ, this page gives both.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - grade
     - DAC port
     - output FIFO entry
   * - 1 (default)
     - 61.44 MSps
     - one sample per rising edge of ``clk_dac``, on ``dac_sample0``
     - one sample
   * - 2
     - 122.88 MSps
     - two samples per rising edge of ``clk_dac``, on ``dac_sample0`` and
       ``dac_sample1``
     - a pair of samples

Ports
-----

Every output is driven from a register of its own clock. The exceptions are
``scan_out``, which scan insertion connects to the chains, and
``dac_sample1`` with one lane, which is tied to 0.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 78.75 MHz
   * - ``clk_stor``
     - in
     - 1
     - 
     - storage stream clock, 75 MHz
   * - ``clk_dac``
     - in
     - 1
     - 
     - DAC interface clock, 61.44 MHz
   * - ``clk_reg``
     - in
     - 1
     - 
     - register port clock, 25 MHz
   * - ``rst_core_n``, ``rst_stor_n``, ``rst_dac_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - domain resets, active low
   * - ``stor_tdata``
     - in
     - 64
     - clk_stor
     - stream data
   * - ``stor_tvalid``
     - in
     - 1
     - clk_stor
     - stream valid
   * - ``stor_tlast``
     - in
     - 1
     - clk_stor
     - last beat of a block
   * - ``stor_tready``
     - out
     - 1
     - clk_stor
     - stream ready
   * - ``dac_sample0``
     - out
     - 32
     - clk_dac
     - output sample, the earlier of a pair with two lanes
   * - ``dac_sample1``
     - out
     - 32
     - clk_dac
     - the later sample of a pair with two lanes, 0 with one lane
   * - ``dac_valid``
     - out
     - 1
     - clk_dac
     - the sample on ``dac_sample0``, or the pair with two lanes, is valid
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - acknowledge
   * - ``ctl_start``
     - in
     - 1
     - clk_core
     - run request, a level
   * - ``ctl_status``
     - out
     - 8
     - clk_core
     - engine status
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     - scan
     - test mode, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - chain outputs

Each clock must run for at least 8 of its cycles while its reset is low, and
each reset must stay low for at least 8 cycles of its own clock.

A sample is 32 bits, ``{I[15:0], Q[15:0]}``, with I and Q in two's
complement.

Storage stream
--------------

The stream follows AXI4-Stream. A beat is transferred on a rising edge of
``clk_stor`` at which ``stor_tvalid`` and ``stor_tready`` are both high.
A block is 34 beats, and ``stor_tlast`` is high on the 34th beat only.

.. list-table::
   :header-rows: 1

   * - beat
     - ``stor_tdata[31:0]``
     - ``stor_tdata[63:32]``
   * - 0
     - sequence number
     - timestamp bits 31 to 0
   * - 1
     - bits 15 to 0 hold timestamp bits 47 to 32, bits 31 to 16 are ignored
     - ignored
   * - ``b`` from 2 to 33
     - sample ``2(b-2)``
     - sample ``2(b-2)+1``

The timestamp counts samples of the recording, so consecutive blocks of one
recording carry timestamps 64 apart.

A packet whose ``stor_tlast`` is not on its 34th beat is malformed. Beats are
paired in order into entries of two beats, and an entry also closes at every
beat with ``stor_tlast`` high, so a malformed packet never shifts the blocks
that follow it.

``stor_tready`` falls asynchronously when ``rst_stor_n`` falls, so no beat
is transferred at any edge of ``clk_stor`` after that fall. While
``rst_stor_n`` is high it changes only at rising edges of ``clk_stor``. After
``rst_core_n`` falls it falls at the third rising edge of ``clk_stor`` (the
fourth if the fall lies within a setup time of the first edge), so beats can
still be taken up to that edge. The block in transit then is discarded to its
last beat, and every other block is kept. ``stor_tready`` rises only after
both resets have risen and both sides of the ingress FIFO have run their
flush. It also falls when the ingress FIFO is full,
which happens when the engine is idle or when a block that is too early
waits for admission.

DAC output
----------

The block presents one output FIFO entry on each rising edge of ``clk_dac``
after which ``dac_valid`` is high. There is no back-pressure, so the DAC
interface takes every valid entry. With one lane the entry is one sample on
``dac_sample0``, and ``dac_sample1`` is 0 at all times, in every reset too.
With two lanes the entry is a pair, and ``dac_sample0`` carries the earlier
sample. In steady playback the FIFO is never empty, so the port carries a new
entry on every rising edge of ``clk_dac``.

When playing begins, and when the DAC side comes out of a reset or flush
during playback, the port waits for a start level. It presents no entry until
the fill of the FIFO as the DAC side sees it, counting the entries whose
writes have passed its pointer synchronizer, is 8 or more. The first entry is
presented at the first rising edge of ``clk_dac`` at which that holds, and
from then on every entry is presented as soon as it is visible. The level is
fixed and does not follow ``SETPOINT``. While the engine is not playing, as
in stopping, the port presents every visible entry without a start level.

``dac_valid`` is low after an edge at which the FIFO is empty or the port
waits for its start level, while ``rst_dac_n`` is low, and while the DAC side
is flushing. While ``dac_valid`` is low, ``dac_sample0`` and, with two lanes,
``dac_sample1`` hold the last entry presented, or 0 if none has been
presented since ``rst_dac_n`` last rose.

The DAC side's flush begins when it sees the other side's reset or flush
request through its synchronizer of two ``clk_dac`` stages. After
``rst_core_n`` falls that is at the third rising edge of ``clk_dac`` at the
latest, or the fourth if ``rst_core_n`` falls within a setup time of the
first edge. Entries already visible may be presented up to that edge, and
from the following edge ``dac_valid`` is low. The output FIFO's write side
runs to the second rising edge of ``clk_core`` after the fall, so the
interpolator can write one more entry, the next in sequence, at the first
(two if the fall lies within a setup time of a ``clk_core`` edge), and it
can be presented too.

.. list-table::
   :header-rows: 1

   * - event
     - DAC port
   * - ``rst_core_n`` low
     - Entries in the FIFO, and the one or two more that the interpolator
       can write after the fall, may still be presented
       on the next three rising edges of ``clk_dac`` (four if
       ``rst_core_n`` falls within a setup time of the first), until the
       DAC side's flush begins.
       ``dac_valid`` is low from the following edge, and the samples hold
       the last entry. After the reset the engine is idle, and
       ``dac_valid`` stays low until the first entry of the next start.
   * - ``rst_stor_n`` low
     - No change at the port. A block cut by the reset is played as missing,
       with zeros and fades.
   * - ``rst_dac_n`` low
     - ``dac_valid``, ``dac_sample0`` and ``dac_sample1`` are 0 from the
       fall of ``rst_dac_n``. After the reset and the flush, playback resumes
       from the interpolator's position, and ``dac_valid`` rises once the
       start level is reached. The entries lost are given in Reset of one
       domain.
   * - ``rst_reg_n`` low
     - No change at the port.
   * - FIFO empty while playing
     - ``dac_valid`` is low and the samples hold the last entry. Once
       entries are due, the edge counts as an underflow, as Output FIFO
       describes.

Start and status
----------------

``ctl_start`` is a level on ``clk_core``. The engine has four states.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - what happens
   * - idle
     - 0
     - Nothing is admitted or played. Stream entries wait in the ingress FIFO.
   * - priming
     - 1
     - Entered from idle when ``ctl_start`` is high. In the first cycle every
       slot is emptied, the head is loaded from ``START_SEQ``, the head
       timestamp from ``START_TS``, and the phase increment from ``RATIO``,
       and any block whose header the core has taken, a held block
       included, is discarded to its last beat without a count. Whether a
       packet in transit at a stop is taken before the start is free.
       Blocks are then admitted, but the timeline, the reader and the
       interpolator do not move, and no deadline is declared. After
       ``PRIME_CYCLES`` core cycles the state becomes playing.
   * - playing
     - 2
     - The timeline advances and the engine plays.
   * - stopping
     - 3
     - Entered from priming or playing when ``ctl_start`` is low. The
       timeline, reader and interpolator stop at once, and the output FIFO
       drains to the DAC. The state becomes idle once the FIFO is empty and
       the DAC side has seen it empty.

The window and its counters keep their contents in idle and stopping.

.. list-table:: ``ctl_status``
   :header-rows: 1

   * - bits
     - meaning
   * - 1:0
     - state code
   * - 2
     - an early block waits for admission at the head of the ingress FIFO,
       while priming or playing
   * - 3
     - the last rate loop update was clamped at a limit of ``inc``'s range
   * - 4
     - an output underflow has been counted since the last start
   * - 5
     - a block has been declared missing since the last start, a block
       abandoned by a storage reset included
   * - 6
     - the storage side of the ingress FIFO is in reset or flushing
   * - 7
     - the DAC side of the output FIFO is in reset or flushing

Register port
-------------

Registers are 32 bits wide and addressed by word. The port uses a four-phase
handshake on ``clk_reg``.

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   valid, and hold all four until ``reg_ack`` is high.
2. The block raises ``reg_ack`` once the access is done. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. You lower ``reg_req``. The block lowers ``reg_ack`` at the second rising
   edge of ``clk_reg`` after ``reg_req`` falls, because both are registered.
4. You may raise ``reg_req`` again once ``reg_ack`` is low.

The registers live in the clk_core domain, so an access takes a few cycles of
each clock. ``reg_ack`` never rises while ``rst_core_n`` is low or while the
core logic is leaving reset. A request made while the core is in reset, or
one whose access a core reset interrupts, waits and is carried out once the
core leaves reset. A request made in any cycle
after ``rst_reg_n`` rises is accepted, though its acknowledge can take a few
more cycles than usual. Reads have no side effects. A write to a read-only or
unmapped address is acknowledged and ignored, and a read of an unmapped
address returns 0. Bits above a register's width read as 0 and are ignored
on writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset value
     - meaning
   * - 0x00
     - ``CONTROL``
     - W
     - 1
     - 0
     - bit 0: write 1 to clear every counter; reads as 0
   * - 0x01
     - ``STATUS``
     - R
     - 8
     - 0
     - the value of ``ctl_status``
   * - 0x02
     - ``RATIO``
     - RW
     - 25
     - 0x1000000
     - starting phase increment, Q1.24, input samples per output sample
   * - 0x03
     - ``RATE``
     - RW
     - 26
     - 0x0C7BA90 with one lane, 0x18F7520 with two
     - timeline rate, Q2.24, input samples per core cycle; set it to
       ``RATIO`` x ``LANES`` x 61.44 / 78.75
   * - 0x04
     - ``KP``
     - RW
     - 16
     - 0x6000 with one lane and with two
     - proportional gain of the rate loop
   * - 0x05
     - ``KI``
     - RW
     - 16
     - 0x0400 with one lane and with two
     - integral gain of the rate loop
   * - 0x06
     - ``SETPOINT``
     - RW
     - 5
     - 8
     - output FIFO fill that the rate loop aims at, in FIFO entries, 8 to
       12
   * - 0x07
     - ``DEADLINE_MARGIN``
     - RW
     - 7
     - 32
     - deadline margin in samples
   * - 0x08
     - ``PRIME_CYCLES``
     - RW
     - 16
     - 4096
     - length of priming in core cycles, 0 acts as 1
   * - 0x09
     - ``START_SEQ``
     - RW
     - 32
     - 0
     - first block to play
   * - 0x0A
     - ``START_TS_LO``
     - RW
     - 32
     - 0
     - timestamp of the first block, bits 31 to 0
   * - 0x0B
     - ``START_TS_HI``
     - RW
     - 16
     - 0
     - timestamp of the first block, bits 47 to 32
   * - 0x0C
     - ``INC``
     - R
     - 25
     - 0x1000000
     - phase increment in use, Q1.24
   * - 0x0D
     - ``HEAD_SEQ``
     - R
     - 32
     - 0
     - sequence number of the head block
   * - 0x0E
     - ``DESC_SELECT``
     - RW
     - 6
     - 0
     - slot whose descriptor ``DESC_SEQ`` to ``DESC_STATUS`` return
   * - 0x0F
     - ``FIFO_FILL``
     - R
     - 5
     - 0
     - output FIFO fill in FIFO entries, as the rate loop sees it
   * - 0x10
     - ``ADMITTED``
     - R
     - 32
     - 0
     - headers admitted, so a block sent again after a malformed copy
       counts again
   * - 0x11
     - ``LATE``
     - R
     - 32
     - 0
     - blocks dropped as late
   * - 0x12
     - ``DUPLICATE``
     - R
     - 32
     - 0
     - blocks dropped because their slot was not empty
   * - 0x13
     - ``TS_ERROR``
     - R
     - 32
     - 0
     - blocks dropped for a timestamp that disagrees with the sequence number
   * - 0x14
     - ``FAR``
     - R
     - 32
     - 0
     - blocks dropped as too far ahead
   * - 0x15
     - ``MALFORMED``
     - R
     - 32
     - 0
     - packets whose last beat was not the 34th
   * - 0x16
     - ``MISSING``
     - R
     - 32
     - 0
     - blocks declared missing, at their deadline or when a storage reset
       abandons them, each once
   * - 0x17
     - ``UNDERFLOW``
     - R
     - 32
     - 0
     - rising edges of ``clk_dac`` at which an entry was due and the output
       FIFO was empty
   * - 0x18
     - ``OVERFLOW``
     - R
     - 32
     - 0
     - core cycles in which the interpolator was ready but the output FIFO
       was full
   * - 0x1C
     - ``DESC_SEQ``
     - R
     - 32
     - 0
     - descriptor of the selected slot: sequence number
   * - 0x1D
     - ``DESC_TS_LO``
     - R
     - 32
     - 0
     - descriptor: timestamp bits 31 to 0
   * - 0x1E
     - ``DESC_TS_HI``
     - R
     - 16
     - 0
     - descriptor: timestamp bits 47 to 32
   * - 0x1F
     - ``DESC_STATUS``
     - R
     - 2
     - 0
     - descriptor: 1 when admitted, 2 when valid, 3 when missing, 0 after a
       malformed packet

``RATE`` must be written as ``RATIO`` x ``LANES`` x 61.44 / 78.75 in Q2.24,
rounded to the nearest unit, whenever ``RATIO`` is written. Its reset value
is that figure at ``RATIO`` = 1.0. The rate loop settles where the
interpolator's output rate equals the DAC's, at ``inc`` =
``RATE`` x 78.75 / (``LANES`` x 61.44), so ``RATE`` sets the ratio that is
played and ``RATIO`` only sets where ``inc`` starts. If the two disagree,
``inc`` moves away from ``RATIO`` towards the value that ``RATE`` implies.
If that value lies above 0x1010000, ``inc`` stays at 0x1010000 and
``ctl_status`` bit 3 is set, the output FIFO stays full, ``OVERFLOW`` counts,
and playback runs at the limit. The block does not compare the two
registers.

``KP`` and ``KI`` reset to the same values at both grades, because the
loop's gain from ``inc`` to the fill, counted in FIFO entries, does not
depend on ``LANES``. With the reset values, settled playback counts no
underflow at any stored ``SETPOINT`` for ``RATIO`` from 0x016C8B4 (0.089)
with one lane and from 0x011A9FC (0.069) with two. With the largest values
(0xFFFF for both) it does so from 0x06147AE (0.38) with one lane and from
0x051EB85 (0.32) with two. The specification derives these bounds.

Writes of ``RATIO`` above 0x1010000 store 0x1010000. Writes of ``RATE``
above 0x2000000 store 0x2000000. Writes of ``SETPOINT`` below 8 store 8, and
above 12 store 12. Writes of ``DEADLINE_MARGIN`` below 18 store 18, and above
64 store 64. The clamps compare the bits within the register's width, so a
write of 0x2000000 to ``RATIO`` stores 0. Reads return the stored value.

``RATIO``, ``RATE``, ``START_SEQ``, ``START_TS_LO``, ``START_TS_HI`` and
``PRIME_CYCLES`` are used when priming begins, so a write during playback
takes effect at the next start. ``KP``, ``KI``, ``SETPOINT`` and
``DEADLINE_MARGIN`` take effect in the cycle after the write, whatever the
state. A register is always written whole in one core cycle, so the engine
never sees half of a write.

Counters are 32 bits and wrap. A core reset and a write of 1 to ``CONTROL``
bit 0 clear them all. A read returns the counter's value in one core cycle
between the request and the acknowledge, never a mixture of two values. An
event in the cycle of a clear is lost. The descriptor registers read the
descriptor memory, whose contents are undefined after power-up until the
slot is first written. A slot that becomes missing without being admitted
gets only its status word written, and a slot that the reader frees keeps its
descriptor.

Window
------

The head is the next block due for playback, and the window holds blocks by
slot ``seq[5:0]``. Each slot is in one of four states: empty, filling, valid
and missing. Priming empties every slot.

Admission
~~~~~~~~~

Headers are taken in stream order, one at a time, in priming and playing.
For a header with sequence number ``seq`` and timestamp ``ts``, let
``offset`` be ``seq - head`` modulo 2^32, read as a signed number, and let
the expected timestamp be ``head_ts + 64 * offset`` modulo 2^48, where
``head_ts`` is the head's timestamp. The first rule that matches decides.

.. list-table::
   :header-rows: 1

   * - rule
     - outcome
     - counter
   * - ``ts`` differs from the expected timestamp
     - dropped
     - ``TS_ERROR``
   * - ``offset`` below 0
     - dropped as late
     - ``LATE``
   * - ``offset`` from 0 to 61, slot not empty
     - dropped as a duplicate
     - ``DUPLICATE``
   * - ``offset`` from 0 to 61, slot empty
     - admitted, slot becomes filling
     - ``ADMITTED``
   * - ``offset`` from 62 to 127
     - held at the head of the ingress FIFO and decided again in each later
       cycle, with the head and head timestamp of that cycle
     - none while held
   * - ``offset`` 128 or more
     - dropped as too far ahead
     - ``FAR``

A block more than 127 blocks ahead never stops the stream, and a held block
stops it only until the head comes within 61 blocks of it. Every entry of a dropped block
is discarded. An admitted block's 64 samples are written to the banks, and
its slot becomes valid when its last sample is written, but only if the slot
is still filling then. A packet that ends early or late is counted in
``MALFORMED``. If it was admitted and its slot is still filling, the slot
returns to empty, so that a good copy can still be admitted. A slot that was
declared missing meanwhile stays missing. A packet that ends before its header is complete
gets no decision. A packet whose 34th beat lacks ``stor_tlast`` is malformed
at that beat, so its slot returns to empty and never becomes valid.

Deadline
~~~~~~~~

While playing, the head advances when the reader's position comes within
``DEADLINE_MARGIN`` samples of the head's first sample, that is when
``64 * head - position`` modulo 2^38, read as signed, is at most
``DEADLINE_MARGIN``. At most one head advance happens in a core cycle. When
the head advances, ``head_ts`` grows by 64 and the old head slot is decided.

.. list-table::
   :header-rows: 1

   * - old head slot
     - becomes
     - counter
   * - valid
     - stays valid and is played
     - 
   * - filling
     - missing, and the rest of the block's entries are discarded
     - ``MISSING``
   * - empty
     - missing
     - ``MISSING``
   * - missing, after a storage reset
     - stays missing
     - 

The reader reads the banks only for a slot that is valid when it asks, and
plays every other sample as zeros, so a missing slot is played as zeros. A slot returns to empty when the reader
leaves its last sample. Late copies of a block that has passed its deadline
are dropped as late.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_core_n``
     - Resets the core logic: state idle, every register to its reset value,
       counters cleared. Both FIFOs are flushed. ``stor_tready`` falls at
       the third rising edge of ``clk_stor`` after the fall (the fourth if
       the fall lies within a setup time of the first edge), and the block
       in transit then is discarded to its last beat, and nothing more.
       The DAC side shows ``dac_valid`` low, as DAC output gives.
   * - ``rst_stor_n``
     - Flushes the ingress FIFO. A block that the core was writing is
       abandoned like one that missed its deadline, so its slot becomes
       missing. After the reset the first beat accepted is taken as a header,
       and the timestamp and length checks reject what remains of a cut
       block. The window, the registers and playback carry on.
   * - ``rst_dac_n``
     - Flushes the output FIFO. The core side sees the reset through a
       synchronizer of two ``clk_core`` stages and holds from the third
       rising edge of ``clk_core`` after the fall (the fourth if the fall
       lies within a setup time of the first edge). Entries not presented
       before the fall are lost: those in the FIFO (at most 16), those in
       the interpolator's pipeline (at most 7), and those of runs made up to
       that edge (at most 4), 27 entries at most. While the DAC side is in
       reset or flushing, the timeline, the reader, the interpolator and the
       rate loop's integrator hold, and no deadline is declared. Playback
       then resumes from the interpolator's position with the phase
       increment that it had. The first entry presented after the reset is
       that of the first run after the hold, so the entries lost are those
       of the last runs before it, at most 27 runs.
   * - ``rst_reg_n``
     - Resets the register port's handshake. A request that has not yet
       reached the core is lost. One that has reached it is finished in the
       core but not acknowledged. The registers keep their values.

A flush empties a FIFO on both sides and never shows a stale or partly
written entry to the reading side. A reset does not clear the FIFO's
pointers. It puts its own side into the flush, which stops that side from
using the FIFO and asks the other side for a flush through a synchronizer.
Each side clears its pointer on its own clock, and only inside the flush
handshake, once the other side has stopped as well. A running domain
therefore sees the other side's reset some cycles late, through its
synchronizer, and never sees a pointer jump or move back.

Playback
--------

The reader delivers input samples in order of their index, which is
``64 * seq + n`` modulo 2^38 for sample ``n`` of block ``seq``. Positions and
indices wrap at 2^38, and every comparison between them is taken modulo
2^38 and read as signed. A run uses samples from ``k`` - 1 on, where ``k``
is the integer part of ``p0`` and never moves back from ``64 * START_SEQ``,
so sample ``64 * START_SEQ - 1`` (modulo 2^38) is the only one below the
start that a run uses. It reads as zero. A sample of a missing block is
zero.

Fade
~~~~

The 8 samples on each side of a missing block are scaled. A sample ``x`` is
scaled by ``g/8`` as ``(x * g) >>> 3`` on I and on Q separately, where
``>>>`` is an arithmetic shift right. Before a missing block, samples 56 to
63 of the preceding block take ``g`` = 7, 6, 5, 4, 3, 2, 1, 0. After it,
samples 0 to 7 of the following block take ``g`` = 1, 2, 3, 4, 5, 6, 7, 8.
A block with missing blocks on both sides takes both fades, and the first
block after start is not faded in.

Timeline
~~~~~~~~

The timeline is a sample position in Q38.24. Priming sets it to
``64 * START_SEQ``. In each playing cycle it grows by ``RATE``, except while
the DAC side is in reset or flushing.

Interpolator
~~~~~~~~~~~~

The interpolator makes ``LANES`` output samples per run, in Q38.24. With one
lane the sample is at position ``p0``. With two lanes they are at ``p0`` and
``p1 = p0 + inc``. Priming sets ``p0`` to ``64 * START_SEQ`` and ``inc`` to
``RATIO``. Let ``p`` be the position of the run's last sample, ``p0`` with
one lane and ``p1`` with two. A run happens in a playing cycle in which
``floor(T) - floor(p) - 3`` modulo 2^38, read as signed, is 0 or more, where
``T`` is the timeline, the samples are at hand, and the output FIFO has room
for an entry. After a run, ``p0`` grows by ``LANES * inc``, so a run with one
lane moves on by 0 to 2 input samples.

For a position with integer part ``k`` and 24 fraction bits ``f``, let
``mu = f >> 8`` (16 bits) and let ``a``, ``b``, ``c`` and ``d`` be input
samples ``k-1``, ``k``, ``k+1`` and ``k+2`` after the fade. I and Q are
computed alike, in signed integers, with ``>>>`` rounding toward minus
infinity::

   h3 = -a + 3*b - 3*c + d
   h2 = 3*a - 6*b + 3*c + ((h3 * mu) >>> 16)
   h1 = -2*a - 3*b + 6*c - d + ((h2 * mu) >>> 16)
   t  = (h1 * mu) >>> 16
   y  = b + ((t * 10923 + 32768) >>> 16)

``y`` saturates to the range -32768 to 32767. The output sample is
``{I, Q}``. With one lane the sample at ``p0`` is one FIFO entry and leaves
on ``dac_sample0``. With two lanes the samples at ``p0`` and ``p1`` form one
entry and leave on ``dac_sample0`` and ``dac_sample1``.

Rate loop
~~~~~~~~~

Once every 64 cycles in which the timeline advances, counted from the start
of playing, the loop reads the output FIFO fill ``fill`` (0 to 16 entries,
the value of ``FIFO_FILL``) and updates ``inc`` from the integrator ``acc`` (signed, 32
bits, cleared at priming), all in units of 2^-24::

   e    = fill - SETPOINT
   next = acc + KI * e
   u    = RATIO + KP * e + next

If ``u`` lies from 0 to 0x1010000, ``inc`` becomes ``u`` and ``acc`` becomes
``next``. Otherwise ``inc`` becomes the limit that ``u`` passed and ``acc``
holds. With ``KP`` and ``KI`` at 0, ``inc`` stays at ``RATIO``.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 16 entries, each one sample with one lane and a pair
with two. An entry is due at every rising edge of ``clk_dac`` from the first
entry presented in playing after the start level is reached, as DAC output
describes, that is after playing begins or after ``rst_dac_n`` rises during
playback. Each later edge at which an entry is due and the FIFO is empty, so
that ``dac_valid`` is low after it, counts one in ``UNDERFLOW`` and sets
``ctl_status`` bit 4. With either lane count, an underflow is a due edge
after which ``dac_valid`` is low.

Otherwise nothing is counted while the engine is not playing (idle, priming
and stopping), while ``rst_core_n`` or ``rst_dac_n`` is low, or while either
side of the FIFO is flushing. In stopping the FIFO drains to the port. The
DAC side sees the engine's playing bit through a synchronizer of two
``clk_dac`` stages. When playing ends, at a core edge for a stop or at the
fall of ``rst_core_n`` for a core reset, the first two rising edges of
``clk_dac`` after it are still judged as in playing, and a third if playing
ends within a setup time of the first. After a stop, an underflow at one of
those edges counts, and it reaches ``UNDERFLOW`` within eight core cycles of
its edge, as every count does.

After a core reset such a count never reaches ``UNDERFLOW``. The core side
ignores the DAC side's count from the fall of ``rst_core_n`` until both sides
have run the flush that follows, and the DAC side clears its count inside
that flush. A read of ``UNDERFLOW`` in the first cycle after a core reset
ends therefore returns 0. A count still crossing when a DAC reset begins may
be dropped in the same way.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during playback
     - Registers of the start take effect at the next start, those of the
       loop and deadline in the next cycle, as given above.
   * - counter read while it counts
     - The value of one cycle between request and acknowledge.
   * - counter clear in the cycle of an event
     - The event is lost.
   * - a block arrives as its slot is freed
     - The reader frees the slot in the cycle in which it leaves the last
       sample. A header decided in that cycle or later sees the slot empty,
       and one decided earlier sees it full. With a margin of at most 64 no
       header for that slot is in the window until a cycle later, so the
       same-cycle case cannot arise. The first write to the slot
       comes after the last read of the old block, and that order is fixed.
   * - a deadline during the last write of a block
     - The deadline is decided first. If the head slot is still filling when
       the head advances, the block is missing, and the write that follows
       leaves it missing. An entry of that block taken in the same cycle is
       discarded.
   * - a deadline and a header decision in one cycle
     - The header is decided against the head after the advance.
   * - two reads of one bank word
     - Never. Every bank writes on one port and reads on the other, and a
       slot is never read while it is written.

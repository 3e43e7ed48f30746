Mudgee-ROB protocol check
=========================

The window protocol decides where each block of the stream goes, when the
head gives up on a block, and when a slot may take a new block while the
reader still plays the old one. Two explicit-state models check it in Murphi
with rumur, at a scaled size where every one of these requests can meet. The
message model (``model/murphi/window_messages.m``) handles each message whole
and checks the rules of the interface specification, Window. The pipeline
model (``model/murphi/window_pipeline.m``) steps rob_window, the write
pipeline of rob_banks and the read pipeline of rob_reader one core cycle at
a time, with the slot table, the head, the parser, the three write stages
and the four read stages of the specification, Read pipeline.

Models
------

In the message model the stream may send a header with any sequence number,
in any order and as often as it likes, with a wrong timestamp, cut inside its
header, cut short after its first data entry, or too long. A header offset
of 6 to 15 blocks (62 to 127 at full size) is held and decided again after
every head advance, and a far header is dropped. The reader takes one sample
a step, and no rule has to fire, so the reader can stand still behind a full
output FIFO for as long as the stream needs to fill the window. A storage
reset may abandon the block in progress at any step, and the margin may be
rewritten at any step. Every message that a state does not expect ends the
run with an error: a data entry for a slot that is not filling, a reader
that reaches a slot that is neither valid nor missing, or a free of a slot
that is not decided.

The pipeline model has one rule for a core cycle, with the entry at the
ingress FIFO head and the reader's fetch of 0, 1 or 2 samples as its inputs.
It keeps only the stalls and bypasses that the specification states:

- the header is decided against the head after an advance in the same cycle
- the deadline is decided before the last write of the same cycle, and a
  slot turns valid only if it is still filling
- the reader frees a slot in the cycle in which its request takes the last
  sample, and a header decided in that cycle sees the slot empty
- a data entry leaves the FIFO only when the write registers can take both
  halves of it, while a header leaves in the shadow of the last write

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - full size
     - message model
     - pipeline model
   * - slots
     - 64
     - 8
     - 4
   * - admitted offsets
     - 0 to 61
     - 0 to 5
     - 0 to 1
   * - held offsets
     - 62 to 127
     - 6 to 15
     - 2 to 7
   * - samples a block
     - 64
     - 4
     - 4
   * - data entries a block
     - 16
     - 2
     - 1, written in two cycles
   * - ``DEADLINE_MARGIN``
     - 16 to 64
     - 1 to 4
     - 1 to 4
   * - sequence number wrap
     - 2^32
     - 64
     - 32

Two slots are always reserved and the margin is at most one block, as at
full size, so the window is full, a held block aliases a slot still in
playback, and the head's deadline meets the reader's free at the same
distances in blocks as in the real design. Block numbers are renumbered after
every advance so that the head is block 0, with the slot table turned to
match. This folds only states that differ by a shift of the whole window.

The pipeline model is cut to four slots, because at eight slots it passed
10 million states without finishing in ten minutes. Four slots keep both
reserved slots and two admission offsets, which is enough for a block to
arrive out of order, for the window to fill, and for a held block to alias a
slot in playback. What the cut leaves to the message model is the mix of
many filling and valid slots in a wide window. The pipeline model also has
one data entry a block, so a deadline in the middle of a block is left to
the message model.

A reader at two samples a cycle covers a scaled block in two cycles, and the
margin floor of one sample is half a cycle, while the pipelines keep their
full depth. The models therefore meet the read and write pipelines at
distances in cycles no longer than at full size, and cover the same cases
with less slack.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - what is checked
   * - ownership
     - A non-empty slot holds a block of its own slot number that lies
       between the reader and the end of the window. A block is dropped as a
       duplicate only when the slot holds the same block. No write in either
       pipeline stage, nor the half entry waiting for one, targets a slot
       that a read in flight plays as data. A write never lands in a slot
       that another block owns.
   * - data
     - Every sample played as data comes from a valid slot owned by its own
       block and holds that block's data when the macro is read. A missing
       block is played as zeros.
   * - order
     - Captured samples leave in index order, each once. The reader never
       passes the head. A valid or missing slot keeps its state until the
       reader frees it.
   * - progress
     - The reader never waits on the window. From every state a held header
       can still be taken and the head's deadline can still come due. No
       state is without a successor.

Progress is checked as rumur liveness, which means that from every reached
state a state with the property can be reached. Rumur has no fairness, so
this does not force the environment to let the reader move. The safety
properties above then show that nothing in the window ever holds the reader
back.

Each model also names the cases it must reach, and a case never reached
fails the run. Among them are a full window with a header held, a filling
head abandoned with its last writes in flight, a deadline in the cycle of the
last write, a header decided after an advance in the same cycle, a block
admitted while a read of the old block in its slot is in flight, and the
reader requesting the head in the cycle of its deadline.

Running the models
------------------

``make model`` installs rumur if it is missing, generates and compiles each
verifier under ``build/murphi``, and runs it on 4 threads with a limit of
300 s. A model fails on any error, on a case not reached, on a time-out, or
if its log lacks the summary. It then runs six mutants, each a copy of one
model with one rule broken, and fails unless each mutant fails on its own
property. The target runs outside CI and takes about three minutes.

Results
-------

These figures come from rumur 2025.02.02 on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 1,231,848
     - 10,515,744
     - 28 s
     - no error
   * - pipeline model
     - 909,804
     - 15,316,240
     - 145 s
     - no error

The pipeline model's search takes about 50 s, and proving its two liveness
properties takes the rest. Times vary by about 10% from run to run with the
load of the machine.

.. list-table:: Mutants
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - broken rule
     - fails on
   * - ``messages_admit_62``
     - admission one offset further (62 at full size)
     - block dropped as a duplicate of another block
   * - ``messages_margin_65``
     - margin one sample above a block (65 at full size)
     - block dropped as a duplicate of another block
   * - ``messages_missing_head``
     - no rule for a head that is already missing
     - deadline for a head slot that is already missing
   * - ``pipeline_admit_62``
     - admission one offset further (62 at full size)
     - block dropped as a duplicate of another block
   * - ``pipeline_read_not_valid``
     - bank reads for a slot that is not valid
     - no slot written while it is read
   * - ``pipeline_valid_not_filling``
     - valid set whatever the slot's state
     - missing slot changed before it was played

Rules settled by the models
---------------------------

The specification left these points open, and the models hold the design to
the rules below.

1. The reader reads the banks only for a slot that is valid in the cycle of
   the request, and plays every other sample as zeros. A slot that is not
   valid then is either missing or the head that is declared missing in that
   same cycle.
2. A head slot that is already missing at its deadline, because a storage
   reset abandoned its block, stays missing. ``MISSING`` counts a slot once,
   when it becomes missing.
3. An entry popped in the cycle of a head advance sees the advance. If its
   block has just been abandoned, the entry is discarded. Entries popped
   earlier finish their writes and leave the slot missing.
4. A malformed packet returns its slot to empty only while that slot is
   still filling with it. Once the deadline has abandoned it, the slot stays
   missing, the ingress still looks for its last beat, and the length error
   is counted.
5. The entry that shows a malformed length is written like any other, and
   the slot returns to empty in the cycle in which it is popped. Its writes
   still in flight land in the empty slot, before any write of a new copy.
6. A slot stays filling until its last write lands, while the next header is
   already decided in the shadow of that write. A deadline in that time makes
   the slot missing, and the last write leaves it missing.
7. With a margin of at most 64, no header can be admitted to a slot in the
   cycle in which the reader frees it, because the head passes the next
   block only once the reader's position has moved into the following block.
   The earliest admission comes one cycle after the free. The old block's
   last bank read comes two cycles after the free and the new block's first
   write at least three cycles after its admission, so the stated order of
   free and header decision is kept but never needed.
8. The head advances at most once a cycle. With a margin of 64, the first
   block and the one after it are decided in the first two playing cycles,
   and the reader requests the first block in the cycle of its deadline.

Counterexamples
---------------

Each counterexample below was found by a run of the models. The first five
are kept as mutants, so that ``make model`` shows them again on every run,
and the last two of these are gaps in the specification. The other two were
faults of the model, and each points at a hazard that the bench must cover.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - found by
     - scenario
     - answer
   * - ``messages_admit_62``, ``pipeline_admit_62``
     - Admission reaches the slot of the block in playback. The block 64
       ahead is dropped as a duplicate and is later declared missing.
     - Admission stops at offset 61.
   * - ``messages_margin_65``
     - A margin above one block lets the head reach H+3 while the reader is
       on the last sample of H, and H+64 is dropped as a duplicate.
     - ``DEADLINE_MARGIN`` is clamped to 64.
   * - ``pipeline_valid_not_filling``
     - The head's last write lands in the cycle of its deadline and turns
       the missing slot valid.
     - The valid set requires a filling slot.
   * - ``pipeline_read_not_valid``
     - In the first playing cycle the first block is still filling and is
       declared missing, and the reader requests its first samples in the
       same cycle. The bank reads of the slot meet its writes still in
       flight.
     - Rule 1.
   * - ``messages_missing_head``
     - A storage reset abandons a block at offset 0, which becomes missing.
       At its deadline the head slot is already missing, and the deadline
       table has no row for it.
     - Rule 2.
   * - pipeline model, first version
     - After the last data entry of a block was popped, its slot was still
       filling while the parser already waited for the next header, which an
       invariant of the model did not allow.
     - Rule 6. The invariant now accepts a filling slot whose writes are in
       flight.
   * - pipeline model, first version
     - The reader freed its slot and the model erased the slot's data at
       once, so the last two samples, still in the read pipeline, read
       nothing.
     - Rule 7. A free changes the slot state only, and the bank words keep
       the old block until a new block writes them.

Cases for the bench
-------------------

Each case is given at full size with ``DEADLINE_MARGIN`` at 64 unless it says
otherwise. With that margin, the head is H+2 while the reader plays block H,
and blocks H and H+1 are decided.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - case
     - scenario and expected result
   * - window full
     - ``START_SEQ`` = 1000. Blocks 1000 to 1063 are admitted and the output
       FIFO is kept full, so the reader stays in block 1000 with the head at
       1002. Block 1064 arrives and is held, ``ctl_status`` bit 2 rises and
       ``stor_tready`` falls once the ingress FIFO is full. When the reader's
       position reaches 64 x 1001, the head advances to 1003 and 1064 is
       admitted. ``DUPLICATE`` stays 0, block 1000 plays its own last
       samples, and 1064 plays its own data in turn.
   * - margin ceiling
     - Write ``DEADLINE_MARGIN`` = 127 and read back 64, then run the
       window-full case. Repeat it at the floor of 18.
   * - reset-abandoned block
     - Playing with the reader in block 1000, assert ``rst_stor_n`` for 8
       clk_stor cycles after 20 of the 34 beats of block 1010. The slot of
       1010 becomes missing (``DESC_STATUS`` = 3) and ``MISSING`` counts 1.
       A good copy of 1010 sent after the reset is dropped as a duplicate.
       At 1010's deadline nothing changes and ``MISSING`` stays at 1. Block
       1010 plays as zeros with the fade on both sides.
   * - first block still filling
     - ``START_SEQ`` = 2000. The header of block 2000 arrives about 8 core
       cycles before priming ends, so its entries are still being written
       when playing starts. Block 2000 is declared missing in the first
       playing cycle, and 2001 is decided in the second. Block 2000 plays as zeros,
       ``dac_sample0`` and ``dac_sample1`` never go unknown in the netlist
       run, and no bank word of slot 2000 is read.
   * - deadline at the last write
     - Send block 1010 late, and sweep its arrival over 80 core cycles
       around the moment when the reader's position reaches 64 x 1009, one
       run per step. In every run block 1010 is either played whole from
       its data or played whole as zeros with ``MISSING`` counted, never a
       mixture, and a slot found missing never turns valid.
   * - next header in the shadow
     - As the previous case, with block 1011 sent right behind 1010, so that
       its header is decided while the last entry of 1010 is written. Block
       1011 is admitted and plays its own data whatever became of 1010.
   * - slot reuse in flight
     - The reader leaves block 1000 at two samples a cycle while block 1064
       is held. 1064 is admitted one cycle after the reader requests samples
       62 and 63 of 1000, at the earliest. Block 1000 plays its own samples
       62 and 63, and 1064 plays its own data 64 blocks later.
   * - malformed, then a good copy
     - Send block 1020 with ``stor_tlast`` on its 4th beat, then a good copy.
       ``MALFORMED`` counts 1 and ``ADMITTED`` 2, since both headers are
       admitted, and 1020 plays its own data. Repeat with the first copy 35
       beats long, with the same counts.
   * - malformed after abandon
     - Block 1030 is admitted late and abandoned at its deadline while
       filling, and its packet then ends after 20 beats. The slot stays missing
       (``DESC_STATUS`` = 3), ``MISSING`` and ``MALFORMED`` count 1 each,
       and the next packet is parsed from its header.
   * - late into an empty slot
     - With the head at 1002, send block 999, whose slot is the empty slot
       of 1063. ``LATE`` counts 1 and the slot stays empty. Then send
       headers at offsets 128, 2^31 - 1, -2^31 and 127 from the head, each
       with the timestamp that its offset predicts. The first two count in
       ``FAR``, the third in ``LATE``, and the last is held.

What the models leave out
-------------------------

Neither model has timestamps beyond right or wrong, the counters, the
descriptor words, the fade, the interpolator, the timeline or the rate loop.
The reader may take any number of samples that the model allows in any step,
which covers every rate and every stall of the output FIFO but not their
timing. Core and DAC resets, stopping and restarting are not modelled, and
the storage reset is in the message model only. The pipeline model sees only
the entry at the head of the ingress FIFO, and every copy of a block carries
the same data, so it cannot tell a malformed copy's data from a good copy's.
The wide window with many filling slots is checked at message level only, and
a deadline in the middle of a block as well.

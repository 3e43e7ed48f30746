Mudgee-ROB units
================

The block is written as one module for each unit under the top
``mudgee_rob``. This page gives the signals between the units. Unless a
table says otherwise, every signal is on ``clk_core`` and every output is
registered.

Shared wrappers
---------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``rob_sync``
     - ``clk``, ``rst_n``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``; parameters
       ``WIDTH`` (1), ``STAGES`` (2), ``RESET_VALUE`` (0)
     - flip-flop synchronizer, every bit on its own chain
   * - ``rob_reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - asserts asynchronously, releases after two ``clk`` edges;
       ``test_mode`` passes ``rst_in_n`` straight through
   * - ``rob_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sky130_fd_sc_hd__sdlclkp_4``, ``test_enable`` from ``scan_en``
   * - ``rob_sram_512x32``
     - ``clk0``, ``csb0``, ``web0``, ``wmask0[3:0]``, ``addr0[8:0]``,
       ``din0[31:0]``, ``clk1``, ``csb1``, ``addr1[8:0]``, ``dout1[31:0]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 written only
   * - ``rob_sram_256x32``
     - as above with 8-bit addresses
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 written only
   * - ``rob_fifo_flush``
     - ``write_clk``, ``write_rst_n``, ``write_enable``, ``write_data``,
       ``write_fill``, ``write_run``, ``write_open``; ``read_clk``,
       ``read_rst_n``, ``read_pop``, ``read_data``, ``read_empty``,
       ``read_fill``, ``read_run``, ``read_release``; parameters ``WIDTH``,
       ``ADDR_BITS``
     - asynchronous FIFO of flip-flops written on ``write_clk``, with the
       flush handshake described below

Storage side and reader
-----------------------

``rob_window`` owns the slot states and the head. ``rob_reader`` owns the
read position. They meet through these signals.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``read_position[37:0]``
     - ``rob_reader``
     - ``rob_window``
     - index of the next sample that the reader will fetch, at most 16
       samples past the interpolator's position
   * - ``free_valid``, ``free_slot[5:0]``
     - ``rob_reader``
     - ``rob_window``
     - the reader has left the last sample of the block in this slot, one
       cycle after requesting it
   * - ``slot_valid[63:0]``, ``slot_missing[63:0]``
     - ``rob_window``
     - ``rob_reader``
     - slot states; the reader reads the banks only for a slot that is valid when it asks
   * - ``head_seq[31:0]``
     - ``rob_window``
     - ``rob_regs``
     - head block

``slot_valid`` and ``slot_missing`` are decoded from the state registers
by one gate. ``rob_window`` registers ``read_position`` before it compares
it with the head, so the deadline follows the reader by one cycle. The head
advances when ``head`` is below ``(read_position + margin + 64) >> 6``,
read as a signed 32-bit difference, which is the rule of the interface
written without the 38-bit subtraction.

``rob_reader`` requests bank reads and ``rob_banks`` returns the captured
words.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``read_enable[1:0]``
     - ``rob_reader``
     - ``rob_banks``
     - bit 0 reads sample ``read_index``, bit 1 sample ``read_index + 1``
   * - ``read_index[11:0]``
     - ``rob_reader``
     - ``rob_banks``
     - ``{slot, sample}`` of the first sample
   * - ``bank_data[255:0]``
     - ``rob_banks``
     - ``rob_reader``
     - capture register of bank ``n`` in bits ``32n+31`` to ``32n``, holding
       the word read for a request made three cycles earlier

A request is registered in ``rob_reader`` in cycle 0. ``rob_banks`` drives
the macro's port 1 from registers beside each macro in cycle 1, the macro
reads in cycle 2, and the capture register beside it holds the word in
cycle 3.

The reader fetches a block only once its slot is valid or missing, and
fetches its samples 55 to 63 only once the next block's slot is valid or
missing too. The window may therefore take more than one cycle to decide the
head, and the reader simply waits. In cycle 0 the reader looks up the slot
states of each request. A valid block plays its bank words and a missing one
plays zeros. The fade-out before a gap comes from the next slot's missing
bit, and the fade-in after a gap from the state of the previous block, which
the reader keeps. A valid or missing slot must therefore keep its state until
the reader frees it, and the free comes after the last lookup of the block.

Ingress, window and descriptors
-------------------------------

``rob_ingress`` pairs beats into 130-bit entries (two beats, a flag for an
entry that closed on its first beat, and the TLAST flag). On clk_core it
keeps the oldest entry in a head register, counts entries within the
packet, and passes a header to ``rob_window`` and data entries to its own
write stage, which issues one beat (two samples) a cycle. The window decides
a header in the cycle after it loads it.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``header_valid``, ``header_seq[31:0]``, ``header_ts[47:0]``,
       ``header_last``, ``header_parity``
     - ``rob_ingress``
     - ``rob_window``
     - the head entry is a complete header; ``header_last`` marks a packet
       that ended on beat 1; taken when ``header_ready`` is high too
   * - ``header_ready``
     - ``rob_window``
     - ``rob_ingress``
     - no header is pending and the descriptor writer is idle; decoded from
       registers
   * - ``block_valid``, ``block_parity``, ``block_slot[5:0]``
     - ``rob_window``
     - ``rob_ingress``
     - the last header decided, with its parity and slot
   * - ``block_admitted``, ``block_write``
     - ``rob_window``
     - ``rob_ingress``
     - that block was admitted; its data is still to be written (cleared
       when the block is abandoned at its deadline)
   * - ``write_valid``, ``write_slot[5:0]``, ``write_pair[4:0]``,
       ``write_data[63:0]``
     - ``rob_ingress``
     - ``rob_banks``
     - write samples ``2p`` and ``2p+1`` of the slot, ``p`` being
       ``write_pair``, to banks ``2p mod 8`` and ``2p+1 mod 8``
   * - ``finish_valid``, ``finish_good``, ``finish_slot[5:0]``
     - ``rob_ingress``
     - ``rob_window``
     - an admitted block has left the write stage, complete (good) or
       malformed
   * - ``ingress_flush``
     - ``rob_ingress``
     - ``rob_window``
     - pulse when the ingress FIFO begins a flush; the pending header is
       dropped and a block still filling becomes missing
   * - ``stor_hold``
     - ``rob_ingress``
     - ``rob_ctrl``
     - the core side of the ingress FIFO is not running (status bit 6)
   * - ``desc_admit``, ``desc_admit_good``, ``desc_admit_slot[5:0]``,
       ``desc_seq[31:0]``, ``desc_ts[47:0]``
     - ``rob_window``
     - ``rob_descriptor``
     - write the four words of an admitted block; status 1, or 0 for a
       header that ended its packet
   * - ``desc_missing``, ``desc_missing_slot[5:0]``
     - ``rob_window``
     - ``rob_descriptor``
     - write status 3 for the head slot declared missing
   * - ``desc_update``, ``desc_update_slot[5:0]``, ``desc_update_code[1:0]``
     - ``rob_window``
     - ``rob_descriptor``
     - write a status word: 2 when a block becomes valid, 0 after a
       malformed packet, 3 after a storage reset
   * - ``desc_busy``
     - ``rob_descriptor``
     - ``rob_window``
     - an admission or a queued status write is outstanding
   * - ``desc_read``, ``desc_address[7:0]``
     - ``rob_regs``
     - ``rob_descriptor``
     - read word ``{slot, word}`` on port 1
   * - ``desc_data[31:0]``
     - ``rob_descriptor``
     - ``rob_regs``
     - the word, captured three cycles after ``desc_read``

Each header toggles a parity bit, and every data entry of the packet carries
it. The write stage runs an entry only while ``block_valid`` is high and
``block_parity`` matches, so the next header can be decided while the last
entry of a block is still being written, and data of a block held as early
waits in the stage. This keeps a block to 32 core cycles.

``desc_seq`` and ``desc_ts`` are the window's pending header registers. They
stay unchanged while ``desc_busy`` is high, because ``header_ready`` is low
then, so the descriptor writer reads them over the four cycles of an
admission instead of keeping a copy.

Both asynchronous FIFOs use ``rob_fifo_flush``. Neither pointer is reset by
its own domain's reset, because a pointer that jumped back would be seen by
the other side. A write reset raises ``need``, the reader answers with a
request, the writer clears its pointer and acknowledges, the reader clears
its own pointer once it sees the acknowledge and a zero write pointer, and
each side runs again only after seeing the other side's next step (the
writer waits for the reader's run flag). A read reset starts at the
request. Every crossing signal is a flip-flop output taken through
``rob_sync``, whose chains are reset by the receiving domain.
``write_open`` is low from the cycle in which the writer sees a request.
The write side takes ``write_sync_rst_n`` as well, its domain's reset taken
again through two flops at ``write_clk`` edges (``core_reset_edges`` and
``stor_reset_edges`` in the top level, bypassed in test mode). Every write
side flop resets on it but ``need``, which ``write_rst_n`` sets at once, so
that the reader stops as early as before while the pointer, the words and
the control that moves them change only at edges.

Control and registers
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``prime``
     - ``rob_ctrl``
     - all core units
     - one-cycle pulse in the first cycle of priming
   * - ``priming``, ``playing``
     - ``rob_ctrl``
     - all core units
     - state
   * - ``dac_hold``
     - ``rob_outfifo``
     - ``rob_reader``, ``rob_farrow``, ``rob_rate``, ``rob_window``
     - the DAC side of the output FIFO is in reset or flushing
   * - ``ratio[24:0]``, ``rate[25:0]``, ``kp[15:0]``, ``ki[15:0]``,
       ``setpoint[4:0]``, ``margin[6:0]``, ``start_seq[31:0]``,
       ``start_ts[47:0]``, ``prime_cycles[15:0]``
     - ``rob_regs``
     - users
     - register values, already clamped
   * - ``inc[24:0]``
     - ``rob_rate``
     - ``rob_reader``, ``rob_regs``
     - phase increment in use
   * - ``inc_clamped``
     - ``rob_rate``
     - ``rob_ctrl``
     - the last update of ``inc`` was held at a limit of its range
   * - ``timeline_step``
     - ``rob_reader``
     - ``rob_rate``
     - high in the cycle after each advance of the timeline

``rob_reader`` takes ``rate`` and ``start_seq``, and ``rob_rate`` takes
``ratio``, in the cycle of ``prime``, so these may be the live register
values. When ``inc`` changes, the reader rebuilds its phase registers and
holds runs for one cycle.

Output side
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``pair_valid``, ``pair_data[32*LANES-1:0]``
     - ``rob_farrow``
     - ``rob_outfifo``
     - one output entry, ``sample0`` with one lane and ``{sample1, sample0}``
       with two; ``pair_valid`` is never high while ``stall`` is
   * - ``fifo_fill[4:0]``
     - ``rob_outfifo``
     - ``rob_farrow``, ``rob_rate``, ``rob_regs``
     - entries written and not yet seen read, as counted on clk_core; an
       entry written with ``pair_valid`` in cycle ``t`` counts from cycle
       ``t+2``
   * - ``stall``
     - ``rob_farrow``
     - ``rob_reader``
     - the last entry of the interpolator pipeline waits for room in the
       FIFO; every stage holds and no run starts
   * - ``fifo_drained``
     - ``rob_outfifo``
     - ``rob_ctrl``
     - the FIFO is empty on both sides
   * - ``overflow_event``
     - ``rob_reader``
     - ``rob_regs``
     - a run was ready but the interpolator stalled on a full FIFO
   * - ``underflow_event``
     - ``rob_outfifo``
     - ``rob_regs``
     - one clk_dac underflow, carried to clk_core by a Gray-coded count

``stall`` and ``pair_valid`` are decoded from ``fifo_fill`` and the last
stage of the interpolator, so they are not registered. When ``stall`` is
high the last entry waits, and it is written in the first cycle in which the
count of ``fifo_fill`` and the entry written in the previous cycle is below 16.

The DAC side of ``rob_outfifo`` waits for its start level of 8 entries when
playing begins and after its own flush, using ``read_fill`` of
``rob_fifo_flush``. It takes the engine's ``playing`` bit through a
two-stage ``rob_sync``, and while that bit is low it drains every visible
entry without the wait.

Playback side
-------------

``rob_reader``, ``rob_farrow`` and ``rob_rate`` run on clk_core with
``clk`` and ``rst_n``, the core reset after its synchronizer. ``rob_farrow``
takes it at clk_core edges, as the output FIFO's write side does. ``rob_farrow``
also takes ``scan_en`` as the test enable of its seven clock gates. It drops
the runs in its pipeline when ``playing`` is low or ``dac_hold`` is high,
because the output FIFO takes no entry then.
``rob_reader`` contains one ``rob_fill`` for each tap of ``window``, and
``rob_farrow`` contains ``LANES`` instances of ``rob_farrow_lane``. ``LANES``
is 1 or 2, a parameter of ``mudgee_rob`` passed to ``rob_reader``,
``rob_farrow``, ``rob_outfifo`` and ``rob_regs``.

The reader hands each run to the interpolator through the signals below.
They come from registers through the run decision, the history
multiplexers and the fade, so they are not registered. The history keeps
each sample unfaded with its 4-bit gain, and ``rob_fill`` scales each tap
between the history multiplexer and the interpolator. The multiplexers are
selected by a one-hot register of ``p0``'s history entry, kept beside the
phase accumulator. ``rob_farrow`` registers the taps in the first stage of
its pipeline, behind nothing more but the tap select of lane 1 with two
lanes, and the entry leaves 7 cycles after the run unless the pipeline
stalls.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``run``
     - ``rob_reader``
     - ``rob_farrow``
     - the interpolator runs in this cycle
   * - ``window[64*LANES+63:0]``
     - ``rob_reader``
     - ``rob_farrow``
     - input samples ``k0-1`` to ``k0+2*LANES`` after the fade, sample
       ``k0-1+i`` in bits ``32i+31`` to ``32i``, where ``k0`` is the integer
       part of ``p0``
   * - ``lane_offset[1:0]``
     - ``rob_reader``
     - ``rob_farrow``
     - ``floor(p1) - floor(p0)``, 0 to 2, and 0 with one lane
   * - ``mu0[15:0]``, ``mu1[15:0]``
     - ``rob_reader``
     - ``rob_farrow``
     - top 16 fraction bits of ``p0`` and ``p1``; ``mu1`` equals ``mu0``
       with one lane

Counter events
--------------

``rob_window`` gives ``rob_regs`` one-cycle pulses ``admitted_event``,
``late_event``, ``duplicate_event``, ``ts_error_event``, ``far_event`` and
``missing_event``, and gives ``rob_ctrl`` the level ``early_held``.
``rob_ingress`` gives ``malformed_event``, once for each packet whose TLAST
is not on its 34th beat, at the entry where that shows. ``missing_event`` also
counts a block abandoned after a storage reset. ``rob_ctrl`` keeps the
sticky status bits from ``underflow_event`` and ``missing_event`` and clears
them at ``prime``.

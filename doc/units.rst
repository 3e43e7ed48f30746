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
     - as above with 8-bit addresses and ``dout0``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``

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
     - index of the next sample that the reader will fetch
   * - ``free_valid``, ``free_slot[5:0]``
     - ``rob_reader``
     - ``rob_window``
     - the reader has left the last sample of the block in this slot
   * - ``slot_valid[63:0]``, ``slot_missing[63:0]``
     - ``rob_window``
     - ``rob_reader``
     - slot states; a block that the reader reaches is valid or missing
   * - ``head_seq[31:0]``
     - ``rob_window``
     - ``rob_regs``
     - head block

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
     - ``rob_reader``, ``rob_rate``, ``rob_window``
     - the DAC side of the output FIFO is in reset or flushing
   * - ``ratio[24:0]``, ``rate[25:0]``, ``kp[15:0]``, ``ki[15:0]``,
       ``setpoint[4:0]``, ``margin[6:0]``, ``start_seq[31:0]``,
       ``start_ts[47:0]``, ``prime_cycles[15:0]``
     - ``rob_regs``
     - users
     - register values, already clamped
   * - ``inc[24:0]``, ``inc_clamped``
     - ``rob_rate``
     - ``rob_reader``, ``rob_regs``
     - phase increment in use
   * - ``timeline_step``
     - ``rob_reader``
     - ``rob_rate``
     - the timeline advanced in this cycle

Output side
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``pair_valid``, ``pair_data[63:0]``
     - ``rob_farrow``
     - ``rob_outfifo``
     - one output pair, ``{sample1, sample0}``
   * - ``fifo_fill[4:0]``
     - ``rob_outfifo``
     - ``rob_reader``, ``rob_rate``, ``rob_regs``
     - pairs written and not yet seen read, as counted on clk_core; the
       reader adds the pairs still in the interpolator pipeline to judge
       room
   * - ``fifo_drained``
     - ``rob_outfifo``
     - ``rob_ctrl``
     - the FIFO is empty on both sides
   * - ``overflow_event``
     - ``rob_reader``
     - ``rob_regs``
     - a run was ready but the FIFO had no room
   * - ``underflow_event``
     - ``rob_outfifo``
     - ``rob_regs``
     - one clk_dac underflow, carried to clk_core by a Gray-coded count

Counter events
--------------

``rob_window`` and ``rob_ingress`` give ``rob_regs`` one-cycle pulses
``admitted_event``, ``late_event``, ``duplicate_event``, ``ts_error_event``,
``far_event``, ``malformed_event`` and ``missing_event``, and the level
``early_held``.

Run place-3: capture registers far from their banks
===================================================

With probe cells barred and ``scan_en`` buffered, the flow ran through
placement and the overflow estimate.

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60, ideal clocks
     - value
   * - setup WNS and TNS after global placement
     - -0.945 ns and -16.7 ns
   * - setup WNS and TNS after placement
     - -0.055 ns and -0.155 ns, 5 endpoints, all in ``farrow/lane1``
   * - hold WNS at ff_n40C_1v95
     - +0.058 ns
   * - cell area, taps and repair included
     - 942,595 um2
   * - utilization after repair (cells, taps and macros over the core)
     - 55.2%
   * - global route overflow
     - 3, one each in three gcells at the descriptor macro's ``dout1`` edge

``runs/place_3_paths.txt`` has the worst path of each class. The bank read
had 2.49 ns of slack where the budget expects about 4.1 ns. Its report
shows why:

.. code-block:: text

   0.527    6.876 v banks/bank[7].macro/macro/dout1[26] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.305    7.181 v wire56275/X (sky130_fd_sc_hd__buf_2)
   ...      (six more buffers)
   0.474    9.265 v place54827/X (sky130_fd_sc_hd__buf_2)
            9.275 v banks/bank[7].capture[26]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)

The placer had pulled the capture registers of the four end banks toward
the reader in the south region. Their median distance from the bank's read
edge was 176 um (bank 0), 709 um (bank 3), 518 um (bank 4) and 737 um
(bank 7), against 25 to 29 um for the middle banks. The capture rule of the
specification needs each register close to its bank on one branch of the
clock tree. The fix under trial gives each bank an inclusive region, 75 um
deep in the channel half next to its ``dout1`` pins, for the registers that
its read data reaches and their clock gate, with a floorplan rule that every
such register stands within 80 um of the read edge. On this run's database
that rule fails for six of the eight banks. Neither the region nor the rule
is in the flow yet.

The five failing endpoints are one path class: the reader's ``window``
output is a multiplexer of its history register selected by ``position0``,
without a register, and it feeds the first adders of the Farrow lane in the
same cycle. The path runs 4.3 ns in ``reader`` and 7.6 ns in
``farrow/lane1``.

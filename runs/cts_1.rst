Runs cts-1 to cts-3: the clk_core trunk and the skew schedule
=============================================================

These runs built the clock trees below a clk_core trunk placed by script,
with the macro clock pins hung at the offsets of the first schedule
(``sram_read`` at +0.2 ns, ``sram_write`` at 0). Run cts-1 used the
placement of run place-4, on the netlist before the RTL freeze. Runs cts-2
and cts-3 used the placement of run place-6, on the frozen netlist. All
figures come from ``scripts/check_skew.tcl`` and the stage's reports, with
wire parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
     - cts-3
     - limit
   * - clk_core insertion delay, ss and ff (ns)
     - 5.375 and 2.097
     - 4.982 and 1.959
     - 4.219 and 1.675
     - 3.5
   * - clk_core unscheduled skew, ss and ff (ns)
     - 2.484 and 0.924
     - 2.163 and 0.763
     - 1.248 and 0.445
     - 0.7
   * - ``sram_read`` offset, ss and ff (ns)
     - +1.501 and +0.549
     - +1.721 and +0.669
     - +0.650 and +0.271
     - 0.2 +- 0.25
   * - ``sram_write`` offset, ss and ff (ns)
     - +0.745 and +0.313
     - +0.530 and +0.229
     - +0.172 and +0.078
     - 0 +- 0.25
   * - worst capture rule margin, ss and ff (ns)
     - +0.157 and +0.018
     - +0.204 and passes
     - +0.009 and +0.006
     - above 0
   * - setup WNS and TNS at ss (ns)
     - -0.421 and -33.2
     - -0.086 and -0.587
     - -0.167 and -0.522
     -
   * - hold WNS at ff (ns)
     - -0.027
     - -0.030
     - -0.018
     -
   * - hold buffers, share of cell area
     - 0.55%
     - 0.57%
     - 0.26%
     - 8%
   * - stage time
     - 1,335 s
     - 984 s
     - 144 s
     -

The other three clocks met their targets in every run (clk_stor 1.905 ns
and 0.060 ns at ss in cts-3, clk_dac 1.307 and 0.052, clk_reg 1.250 and
0.021).

Diagnosis
---------

The trunk's ``clkbuf_16`` stages cost 0.5 to 1.1 ns each at ss on the long
nets from the port to the channel, and the tree builder added about three
levels below each tap. The clock gates of the Farrow pipeline have gated
trees 2.1 to 2.4 ns deep, so no trunk net was early enough for them. In
cts-1 and cts-2 they were hung on shared trunk nets, which loaded
``clk_core_trunk_north`` with 1.275 pF and a 1.25 ns slew and slowed every
channel tap. The read clocks came through weak delay cells from leaf nets
that already arrived late.

For cts-3 each gate whose tree is deep gets a feeder buffer of its own at
the port, the gate depths are measured once before any gate moves, the
south region has twelve taps at the centres of its register clusters with
balanced levels below them, and each macro clock pin gets a cell of its own,
chosen by its arrival at both corners. A trial now re-estimates only the
nets that it touches, which cut the stage from 984 s to 144 s.

The tree builder alone, with no trunk and the macros left on the net, gave
6.105 ns and 1.867 ns at ss, and its capture rule failed on all eight banks
by up to 0.885 ns, so it was not adopted.

What is left
------------

ff meets every target in cts-3. At ss the Farrow registers still see their
clock about 0.85 ns after the mean of the ordinary registers, which sets
most of the skew, and the mean itself is 3.05 ns, too close to 3.5 ns to
leave room for the read offset. The port net alone costs 0.44 ns with a
0.58 ns slew, from the ``buf_4`` driver that the SDC sets on its 14 loads.
Shallower gated trees, or clock gates placed at the trunk's taps, are the
next steps, and neither was tried. The capture rule holds by 9 ps at ss.
Repeaters on the trunk were not measured.

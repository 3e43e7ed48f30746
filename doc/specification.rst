Mudgee-ROB specification
========================

Mudgee-ROB is the playback reorder buffer and reclocking engine of a
wideband IQ record-and-playback instrument. Recorded blocks come back from
the striped drive array out of order. The block puts them back in sequence in
a window of 64 blocks, plays zeros with a short fade in place of a block that
misses its playback deadline, and resamples the result to the DAC rate with a
cubic Farrow interpolator whose rate follows the DAC clock. The instrument
carries two engines, one per channel.

The interpolator has ``LANES`` lanes, a parameter of the top level that is
fixed at build time. The build that is signed off has one lane and serves the
instrument's 61.44 MSps grade. Two lanes give the 122.88 MSps grade of a later
derivative and remain a legal value that must keep building and passing its
testbench.

The block is one flat sky130hd design, ``mudgee_rob``, of about 38,000 cells
and nine SRAM macros, with four asynchronous clocks and a core clock of
78.75 MHz. What you see at the ports and registers is given in the interface
specification, and the signals between units in Mudgee-ROB units. This page
gives the plan behind them, with the floorplan and clocking and the
derivation of the main sizes and margins. Figures measured on the design are
kept in the run records, not here.

The SRAMs come with a Liberty view at the typical corner only. Every figure
below that depends on their timing is an estimate and is marked as one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 48 20

   * - unit
     - clocks
     - function
     - region
   * - ``rob_ingress``
     - clk_stor, clk_core
     - Registers the stream, pairs beats into 128-bit entries, and crosses
       them in an 8-entry asynchronous FIFO whose storage is written on
       clk_stor. The core side pops one entry a cycle and parses headers.
     - south, west end
   * - ``rob_window``
     - clk_core
     - Holds the head sequence number, the head timestamp and a 2-bit state
       for each of the 64 slots. Admits and drops blocks, checks timestamps
       and declares the head missing.
     - south, west
   * - ``rob_descriptor``
     - clk_core
     - Keeps four words per slot in the 256x32 macro.
     - south, west
   * - ``rob_banks``
     - clk_core
     - Eight 512x32 bank wrappers with their write pipeline, read
       addressing and capture registers.
     - north rows, channel and band
   * - ``rob_reader``
     - clk_core
     - The timeline, the phase accumulator, the read pointer and the 8:1
       lane select after capture.
     - south, middle
   * - ``rob_fill``
     - clk_core
     - Substitutes zeros for a missing block and fades the samples beside it.
     - south, middle
   * - ``rob_farrow``
     - clk_core
     - ``LANES`` cubic Farrow lanes, each with I and Q, pipelined with
       clock-gated registers.
     - south, east of middle
   * - ``rob_rate``
     - clk_core
     - The PI loop on the output FIFO's fill, which trims the phase
       increment.
     - south, east
   * - ``rob_outfifo``
     - clk_core, clk_dac
     - A 16-entry asynchronous FIFO, written on clk_core and read on
       clk_dac. An entry is one sample with one lane and a pair with two.
     - east edge
   * - ``rob_regs``
     - clk_reg, clk_core
     - The request and acknowledge handshake, the register file and the
       counters.
     - south edge, middle
   * - ``rob_ctrl``
     - clk_core
     - Start, status and the engine states.
     - south, middle

Synchronizers, reset synchronizers, clock gates and both SRAMs sit behind
the wrappers listed in Mudgee-ROB units.

The interpolator's lane count ``LANES`` is 1 or 2. It was planned at 2 and
set to 1 after trial synthesis, for the reasons given in Lane count.

Data flow
---------

A block arrives as 34 beats of the 64-bit stream. Two header beats carry a
32-bit sequence number and a 48-bit timestamp, and 32 data beats carry 64
samples of 16-bit I and Q. The interface specification, Storage stream,
gives the beat layout.

The ingress pairs beats into entries of 128 bits, one header entry and 16
data entries for each block. An entry also closes at every beat with
``stor_tlast`` high, so a malformed packet cannot shift the blocks behind it.
The entries cross into clk_core through the ingress FIFO, and the core side
pops at most one entry a cycle.

The window decides each header. The write pipeline then writes the block two
samples a cycle, so its 16 data entries take 32 cycles, and the next header
is decided in the shadow of the last write. Sample ``n`` of the block in slot
``s`` is stored in bank ``n[2:0]`` at word ``{s, n[5:3]}``. Consecutive
samples therefore lie in different banks, across a block boundary too, which
allows two writes and two reads in every cycle. The descriptor macro keeps
the sequence number, both timestamp words and the status of each slot.

The reader fetches samples in index order, up to two a cycle, and writes
each into the interpolator's history buffer together with its fade gain. The
fade is applied as the interpolator takes its taps from the history. The
interpolator produces
``LANES`` output samples per run at the DAC rate, and the output FIFO carries
them into clk_dac, ``LANES`` samples per DAC cycle.

Window and admission
--------------------

The head is the next block due for playback, and the slot of a block is
``seq[5:0]``. Each slot is empty, filling, valid or missing. The window
decides a header in one cycle from its offset to the head. The ranges, the
order of the rules and the counters are given in the interface
specification, Admission. The reasons behind them are these.

- Two of the 64 slots are held back, one for the block in playback and one
  for the block past its deadline, because both still hold data. Admission
  stops short of them.
- The timestamp is checked first, against ``head_ts + 64 * offset``. The
  head timestamp is 48 bits wide, loaded at start and advanced by 64 with
  the head, so the check stays right across the wrap of the 32-bit sequence
  number. A header with a corrupt sequence number is dropped before it can
  be held.
- A block that is slightly early waits at the head of the ingress FIFO, and
  the stream stops behind it until the head moves. The head's deadline
  guarantees that it does. A block further ahead is dropped, so a stray
  header cannot stop the stream for long.
- A slot becomes valid when its last sample is written, but only if it is
  still filling. A block declared missing while its last write is in the
  pipeline stays missing, and a missing slot drops every later copy.
- A slot returns to empty only when the reader leaves its last sample.

Head offset, range check, 64-entry valid lookup and head advance form a loop
that closes in one cycle and is not pipelined. The lookup is indexed by
``seq[5:0]`` directly and runs beside the subtraction. Its budget is given
in Timing budgets.

Timeline, deadline and priming
------------------------------

The engine is idle, priming, playing or stopping, as the interface
specification, Start and status, describes. Priming begins when
``ctl_start`` is high in idle. It empties every slot, loads the head, the
head timestamp and the phase increment, and then admits blocks for
``PRIME_CYCLES`` core cycles while the timeline, the reader and the
interpolator stand still. Playback therefore
starts from a window that holds the blocks that arrived in time, and no
block of an earlier run.

While playing, the timeline advances by ``RATE`` input samples each core
cycle and paces the interpolator. The deadline is measured on the reader's
position rather than on the timeline, so a reader held back by a full output
FIFO never loses the block that it is reading. When the reader comes within
``DEADLINE_MARGIN`` samples of the head's first sample, the head advances and
the old head slot is decided. A valid block is played, and any other becomes
missing and is played as zeros. The range of both registers is derived in
Deadline margin and priming.

Read pipeline
-------------

A read takes four core cycles from the request to the interpolator's
input. The macro's read, which completes only after the falling clock edge,
gets half a cycle and cannot be spread over more stages.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - cycle
     - read side
     - write side
   * - 0
     - timeline, phase accumulator and read pointer, registered
     - entry popped from the ingress FIFO, admission decided
   * - 1
     - bank address and chip select to port 1, from registers beside each
       macro
     - write registers beside each macro
   * - 2
     - macro read, data after the falling edge, captured beside the bank
     - macro write on port 0
   * - 3
     - lane select, sample and fade gain written into the history
     -
   * - 4
     - history register, taps selected and faded into the interpolator's
       first stage
     -

The history keeps each sample unfaded beside its 4-bit gain, and the fade
multiply lies between the history's tap multiplexers and the first register
of the interpolator. Run route-1 placed the multiply between the lane select
and the history instead, and that path was its worst at ss (-2.317 ns). With
the history register between the two, the lane select only routes the
captured words into the history, and the multiply shares the interpolator's
first stage with the tap multiplexers alone. The output is bit-exact with a
fade applied before the history. The history holds 16 entries at either lane
count, as derived in History depth.

Every bank writes on port 0 and reads on port 1, so a read and a write never
meet on one port. They could meet on one word only if a slot were read while
it is written, which the slot states and the two reserved slots forbid. The
protocol check shows this with the reader held back and the window full.

Fill
----

A missing block is replaced by zeros, and the 8 samples on each side of the
gap are faded in steps of 1/8 to avoid a step in the output. The gain is
chosen in cycle 1 from the slot states that the reader sees, stored with the
sample in the history, and applied when the interpolator takes the sample as
a tap. The reader fetches samples 55 to 63 of a block only once the next
slot is valid or missing, so the fade-out is always chosen from a decided
state. ``DEADLINE_MARGIN`` has a floor so that the decision arrives before
the reader gets there and the reader never waits for it, as Deadline margin
and priming derives. The gains and their rounding are given in the interface
specification, Fade.

Farrow interpolator and rate loop
---------------------------------

The interpolator has ``LANES`` cubic Farrow lanes in a pipeline of
clock-gated registers. In each cycle it runs if the samples for its next
outputs lie behind the timeline and in its history buffer, and the output
FIFO has room. A run advances the phase accumulator by ``LANES * inc`` and
consumes from 0 to ``LANES + 1`` input samples, which is 0 to 2 with one lane.
This is the second loop that closes in one cycle. The reader refills the
history buffer with up to two samples in any cycle, and stays ahead because
the interpolator runs only part of the time. A run with one lane writes one
sample to the output FIFO, and a run with two lanes writes a pair.

The phase increment ``inc`` counts input samples per output sample. It
starts at ``RATIO`` and may rise to 1 + 2^-8. Playback at the recording's
own rate (``RATIO`` = 1.0) thus has room on both sides for the ppm offset
between clk_core and clk_dac. The rate loop compares the output FIFO's fill
with ``SETPOINT`` and trims ``inc`` with the gains ``KP`` and ``KI``, so that
the production rate follows clk_dac. Its integrator holds while ``inc`` is at
a limit. The loop settles where the timeline's rate ``RATE`` implies, so
``RATE`` must be written to match ``RATIO``, as Rate loop gains shows. The
arithmetic is given in the interface specification, Interpolator and Rate
loop.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 8 26 30

   * - macro
     - count
     - use
     - size (um)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - sample banks
     - 683.1 x 416.54
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - descriptors
     - 479.78 x 397.5

The window holds 64 blocks of 64 samples, which is the 4,096 words of the
eight banks, and the descriptor macro holds four words for each of the 64
slots. Both macros have a read-write port 0 and a read port 1. Port 0 of a
bank is only written.

The bank macro's pins, in R0, lie on these faces.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - face
     - pins
   * - north, the read edge
     - ``dout1[31:0]``, ``clk1``, ``addr1[1:0]``
   * - east
     - ``csb1`` next to the north corner, ``addr1[6:2]`` 320 to 348 um from
       the read edge
   * - south, the write edge
     - ``din0[31:0]``, ``wmask0[3:0]``, ``addr0[1:0]``, ``dout0[31:0]``,
       ``addr1[8:7]``
   * - west
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``

The supplies ``vccd1`` and ``vssd1`` are rings with vertical bars on met4 and
horizontal bars on met3.

Read timing
~~~~~~~~~~~

These figures come from the typical view, at 1.8 V and 25 C.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - 32x512
     - 32x256
   * - read data after the falling clock edge, 1.7 to 27.6 fF
     - 0.383 to 0.529 ns
     - 0.339 to 0.484 ns
   * - largest load on ``dout``
     - 27.6 fF
     - 27.6 fF
   * - setup and hold of address and controls
     - 0.103 and -0.056 ns
     - 0.103 and -0.056 ns
   * - largest transition on ``addr`` and ``wmask``
     - 0.04 ns
     - 0.04 ns

Read data is valid from the read delay after the falling edge until the next
rising edge of the same clock. The simulation model drives X from that rising
edge, and the Liberty view has no arc from it, so timing analysis does not
see where the data ends. Capture rule gives the condition that follows.

The load of 27.6 fF is both the view's limit and the top of its delay table.
With 0.14 to 0.21 fF/um on met1 to met4 and about 1.7 fF for a flop input, a
``dout`` net would reach the limit at about 120 um of met3. Each capture
register or buffer stands within a few tens of microns of its pin, which
keeps the delay well inside the table.

No cell of the library drives a placed net within the 0.04 ns transition
limit, and the flow's repair stops on it at the slow corner. The flow
therefore reads a run-time copy of the view without that limit, the SDC sets
a maximum transition on these nets, and the sign-off configuration lists the
pins as ones whose Liberty limit no cell meets. The view's setup and hold
tables are flat across their slew range, so a slower edge changes no figure,
but the figures then lie outside the characterized range and are estimates.

The LEFs give no antenna values, so a net into a macro pin could break the
antenna rule in the GDS while the router's check passes. The flow adds
``ANTENNAGATEAREA 0.06`` (um2) to each input pin in a run-time copy of each
LEF, and antenna repair protects those nets.

From tt to ss the kit's cells slow down by 1.6 to 1.9 times (clock buffers
1.6, flops 1.9). Sign-off derates the macros by 10%, which is less, so the
budgets of this page allow 70% on the macros' own delays. A read delay of
0.529 ns is budgeted as 0.90 ns and a setup time of 0.103 ns as 0.18 ns, both
estimates.

Orientation
~~~~~~~~~~~

Turned by 90 degrees, a macro's met4 supply bars would lie parallel to the
met5 straps and stay unconnected. Every macro is therefore placed in R0 or a
mirror of it. The banks of the north row are mirrored about the x axis (MX),
so that both rows face their read edges into the channel between them.

Floorplan
---------

The outline is a 1.5:1 rectangle with its long side east-west, sized for 48%
utilization. Utilization counts the macros and every standard cell of the
placed design, scan flops and taps included, before the clock tree and
timing repair, over the core area. The outline is set at RTL freeze from the
first synthesis and does not change after it. Outline gives the derivation.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - region, north to south
     - depth
     - contents
   * - band
     - about 70 um
     - write registers and read row address of the north row, fed along the
       west corridor
   * - north row
     - 416.54 um
     - four banks in MX, 60 um apart
   * - read channel
     - about 160 um
     - capture registers and read address registers of both rows, the
       clk_core trunk
   * - south row
     - 416.54 um
     - four banks in R0, 60 um apart
   * - south region
     - the rest
     - the logic, in data-flow order from west to east

The rows of banks start east of a west corridor of about 100 um, and the
east end bank keeps about 20 um of clearance for its east-face pins. The row
address pins ``addr1[8:2]`` lie on the far side of each bank, next to port 0,
so each bank's read row address is driven from its write side. The write
ports of the south row face the south region, and those of the north row
face the band.

The south region holds, from west to east, the ingress, the window with the
descriptor macro, the register port in the middle of the south edge, the
reader and fill, the interpolator, and the PI loop with the output FIFO at
the east edge. Each port group sits on the edge of its interface and each
reset beside its clock, as the integration notes, Ports, list. Signals route
on met1 to met4, and the power grid uses met4 and met5.

Macro placement, pins, taps, the power grid and the clock trunk are placed
by scripts that find their objects by query, as the flow description shows.

Clocks and the skew schedule
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - insertion delay, at most (ns)
     - unscheduled skew, at most (ns)
   * - clk_core
     - 12.698
     - 0.381
     - 3.5
     - 0.7
   * - clk_stor
     - 13.333
     - 0.400
     - 3.5
     - 0.6
   * - clk_dac
     - 16.276
     - 0.489
     - 3.5
     - 0.6
   * - clk_reg
     - 40.0
     - 1.2
     - 3.5
     - 0.6
   * - scan shift
     - 50.0
     - 1.5
     -
     -

Hold uncertainty is 50 ps on every clock. The insertion delay of clk_core
includes its scheduled offsets. The functional mode has the first four
clocks. In scan shift mode the chip drives every clock port from the 20 MHz
scan clock, and the four shift clocks ``scan_core``, ``scan_stor``,
``scan_dac`` and ``scan_reg`` keep their ports. The block has no clock mux.

Each clock enters on the edge of its interface, clk_core at the middle of the
south edge. The clk_core tree is built by the tool below a trunk that a
script places. The trunk runs north from the port to the read channel and
spreads along it, with branches to the south region.

Schedule
~~~~~~~~

The schedule is a committed table of sink groups,
``constraints/skew_schedule.tsv``. Each group has a name, the query that
selects its sinks, one offset in ns from the nominal latency of the ordinary
clk_core registers, and its reason. The skew check writes each group's
achieved latency at a corner to ``reports/skew_schedule_CORNER.tsv`` beside
the database, which is the table to hand over. Each offset lies within
1.5 ns of that latency and must be met within 0.25 ns at both ss and ff. The
first schedule has two groups.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - group
     - sinks
     - offset
     - reason
   * - ``sram_read``
     - ``clk1`` of the eight banks and of the descriptor macro
     - +0.2 ns
     - Each capture register must be clocked before its macro's next rising
       ``clk1`` edge.
   * - ``sram_write``
     - ``clk0`` of the eight banks and of the descriptor macro
     - 0
     - The macros' clock pins always form groups of their own, because the
       tree builder otherwise puts them on a separate tree at an unplanned
       offset.

The half-cycle read keeps about 4 ns of slack at ss without help, as Timing
budgets shows, so no group makes it early. Add a further group, such as the
admission registers, only where a placed path report shows the need, and
record its cost with the run. A late group costs hold margin
at ff on the paths into it (for the admission registers, the ingress write
path and the scan chains) and setup on the paths out of it. Port registers
join no group, because port budgets count from the mean clock arrival at
them.

An early group is made by connecting its sinks higher on the trunk, and a
late one by delay stages on its leaf nets after the tree is built. In the
kit's Liberty a delay made of cells is 2.3 to 2.7 times longer at ss than at
ff (clock buffers 2.3 to 2.4, delay cells 2.4 to 2.7). An offset scheduled at
S is therefore built near 1.4 S at ss and 0.6 S at ff, and misses its
schedule by about 0.4 S at each corner. The 0.25 ns tolerance then limits S
to about 0.6 ns, and the 1.5 ns limit is never reached.

.. list-table::
   :header-rows: 1

   * - scheduled S (ns)
     - built at ss (ns)
     - built at ff (ns)
     - error (ns)
   * - 0.2
     - 0.28
     - 0.12
     - 0.08
   * - 0.6
     - 0.84
     - 0.36
     - 0.24
   * - 0.7
     - 0.98
     - 0.42
     - 0.28, out of tolerance

Capture rule
~~~~~~~~~~~~

A capture register takes its bank's read data at the rising edge that ends
cycle 2, which is nominally the same edge at which the bank's ``clk1`` rises
for its next read. If the register is clocked after that ``clk1`` edge, it
samples data that the macro no longer specifies. Static timing does not flag
this, because the view's only arc launches the data at the falling edge, and
the hold check at the capture register passes by about half a period. The
``sram_read`` offset puts ``clk1`` after the capture clock. For each capture
register and at both ss and ff, with the derates of sign-off:

.. code-block:: text

   latest clock arrival at the capture register
     + its hold time + 0.05 ns hold uncertainty
   < earliest clk1 arrival at its bank

The scan flop's hold time is negative at both corners in the kit's Liberty
and is counted as zero. The offset is built near 0.12 ns at ff and 0.28 ns at
ss, which leaves about 0.07 ns at ff and 0.23 ns at ss for the difference
between the two clock paths. Each bank's capture registers and its ``clk1``
pin must therefore hang close together on one branch of the tree. The
capture registers sit behind a clock gate, and the rule applies to the gated
clock as it reaches them. The descriptor macro's read port has the same
property, with its ``clk1`` in ``sram_read`` at +0.2 ns, so the register that
takes its read data must meet the same rule against the descriptor's
``clk1``. ``scripts/check_skew.tcl``
checks the rule at ss and at ff for every register that takes macro read
data, the descriptor's included.

Scan and clock gating
---------------------

Full scan runs in eight chains, and no chain mixes domains. Each domain first
gets one chain, and each of the other four goes in turn to the domain whose
chains are then the longest. Chains in one domain differ in length by at most
one flop. The flop counts come from each design's synthesized netlist, so the
two lane counts get different allotments. Both SDCs and the scan stitch take
the allotment from the lane count, and the stitch stops if the flop counts
call for another.

.. list-table::
   :header-rows: 1

   * - domain
     - one lane: flops
     - chains
     - chain length
     - two lanes: flops
     - chains
     - chain length
   * - clk_core
     - 4,555
     - 4 (``scan_in[3:0]``)
     - 1,138 or 1,139
     - 5,889
     - 5 (``scan_in[4:0]``)
     - 1,177 or 1,178
   * - clk_stor
     - 1,201
     - 2 (``scan_in[5:4]``)
     - 600 or 601
     - 1,201
     - 1 (``scan_in[5]``)
     - 1,201
   * - clk_dac
     - 71
     - 1 (``scan_in[6]``)
     - 71
     - 103
     - 1 (``scan_in[6]``)
     - 103
   * - clk_reg
     - 124
     - 1 (``scan_in[7]``)
     - 124
     - 124
     - 1 (``scan_in[7]``)
     - 124

The flop counts are those of the mended RTL (runs route-12 and lanes2-4).
With one lane, clk_core takes the first three further chains, which brings
its chains down to 1,139 flops, and the fourth goes to clk_stor, whose single
chain of 1,201 flops is then the longest. With two lanes the second Farrow
lane adds enough clk_core flops (5,889) that clk_core takes all four
further chains.

The build of run route-10 (release 1.1) does not follow the one-lane column.
Its SDCs still gave clk_core five chains and clk_stor one, the allotment of
the first freeze, and the stitch kept it with a warning that the
longest-chain rule called for four and two. Its chains hold 911 or 910
clk_core flops and 1,200 clk_stor flops, and they pass the scan shift
simulation. The one-lane block that is signed off again with the derivative
is stitched by the table above.

Flops are swapped for scan flops after the floorplan and stitched by location
after placement. Each schedule group stays contiguous within its chain, and
no chain ends on the first stage of a synchronizer. ``test_mode`` bypasses
the reset synchronizers. ``scan_en`` drives the test enable of the clock
gates. It is held low by case analysis in functional mode and left free, and
timed, in shift mode.

Clock gates (``sky130_fd_sc_hd__sdlclkp_4`` behind ``rob_clock_gate``) sit on
the bank write registers, the capture registers and the interpolator
pipeline.

Reset of one domain
-------------------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Each asynchronous FIFO is reset from both of its domains, but
its two pointers, and the DAC side's underflow count, have no reset. A reset
puts its own side into the flush state, which asks the other side for a
flush and stops using the FIFO. The flush request is set as the reset
asserts. The rest of a write side, and the logic that feeds it, takes its
domain's reset through two more flops, so that it enters and leaves reset
at its clock's edges and the pointer never advances past a word that was not
written whole. Each pointer is cleared on its own clock only
inside the flush handshake, after the other side has seen the request
through its synchronizer and stopped as well. A running domain therefore
never sees the other side's pointer jump or move back, no asynchronous clear
reaches its logic, and no stale or partly written entry is read. At power-up
both resets are low together, the pointers start unknown, and the same
handshake clears them once both resets have risen. No port accepts a
transfer while the logic behind it is in reset. The register side takes an
acknowledge only while its own synchronizer of the core reset is high, so an
access that a core reset interrupts is carried out after the reset.

A core reset returns the engine to idle with its registers and counters at
their reset values. A storage reset flushes the ingress and abandons the
block being written. A DAC reset flushes the output FIFO and holds the
timeline, the reader, the interpolator and the rate loop's integrator, so
playback resumes at its old rate. A register port reset clears only the
handshake. The storage side keeps running through a core reset, and
``stor_tready`` changes only at ``clk_stor`` edges while ``rst_stor_n`` is
high. It falls at the third rising edge of ``clk_stor`` after ``rst_core_n``
falls (the fourth if the fall lies within a setup time of the first edge),
once the ingress FIFO's write side has seen the flush request. The storage
side keeps a mid-block flag, so the block in transit then is discarded to
its last beat, and nothing more. The exact outcomes,
which the reset runs check, are given in the interface specification, Reset
of one domain.

Sizes and margins
-----------------

Outline
~~~~~~~

The macro area comes from the LEF sizes. The cell area is an estimate made
before synthesis and is counted as utilization counts it, with the scan
flops and taps, which add one to two points over the synthesized area.

.. code-block:: text

   macros   8 x 683.1 x 416.54 + 479.78 x 397.5
            = 2,276,308 + 190,713 um2          = 2.467 mm2
   cells    estimate                           = 0.5 mm2
   core     (2.467 + 0.5) / 0.48               = 6.181 mm2
   width    sqrt(1.5 x 6.181 mm2)              = 3,045 um
   height   3,045 / 1.5                        = 2,030 um

This gives the outline of near 3,050 x 2,030 um. At freeze the same
arithmetic is redone with the first synthesis's cell area.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen again at the commit that the README names, with ``LANES``
= 1, and the outline below is fixed with it. The limits hold the die to
this outline, with a ceiling of 6,236,500 um2. The
one-lane netlist has 49,746 cells (run synth-2). Each flop is counted as its
scan twin, which gives 402,174 um2 of cells, and the taps take about one
point of the core. The height is rounded to whole rows of 2.72 um and the
width to whole sites of 0.46 um.

.. code-block:: text

   macros   8 x 683.1 x 416.54 + 479.78 x 397.5    = 2,467,020 um2
   cells    with scan twins                        =   402,174 um2
   core     (2,467,020 + 402,174) / (0.48 - 0.01)  = 6,104,668 um2
   width    sqrt(1.5 x 6,104,668)                  =     3,026.1 um
   bank rows, from Width and depth                 =     3,032.4 um
   width    3,032.4 um                  -> 6,593 sites = 3,032.78 um
   height   3,032.78 / 1.5 = 2,021.85 um  -> 743 rows  = 2,020.96 um

At 48% the core would be 3,026.1 um wide, which is less than the bank rows
need. The bank rows therefore set the width, and the height follows at
1.5:1. The core is 3,032.78 x 2,020.96 um, long side east-west, and the
expected utilization is (2,467,020 + 402,174) / (3,032.78 x 2,020.96) plus
one point of taps, which is 47.8%. The floorplan check holds the placed
design to 48% within one point. The die adds 10.12 um on the east and west
and 10.88 um on the north and south for the pins, so it is 3,053.02 x
2,042.72 um, or 6,236,465 um2. Later RTL changes need a reason from a report, a review finding or
a failing test, and leave the outline as it is.

Width and depth
~~~~~~~~~~~~~~~

.. code-block:: text

   banks           4 x 683.1   2,732.4 um
   gaps            3 x 60        180.0 um
   west corridor                 100   um
   east clearance                 20   um
   width needed                3,032.4 um

   band                           70    um
   north row                     416.54 um
   channel                       160    um
   south row                     416.54 um
   depth of the bank area      1,063.08 um

The width leaves about 13 um at 3,045 um. The 48% rule gives at least
3,032 um only while the cells take at least 0.476 mm2, since a core of
3,032 x 2,022 um at 48% holds 2.943 mm2. The one-lane cells take 0.402 mm2,
so the bank rows set the frozen width of 3,032.78 um (Frozen outline). The
west corridor is 100.28 um and the east clearance 20.10 um, and the
floorplan check holds the corridor to its floor of 100 um. At the frozen
height of 2,020.96 um the south region is about 957 um deep.

SRAMs placed closer than about 60 um are known to overflow global routing in
this kit, which sets the gaps. The corridor carries the north row's write bus
and read row addresses from the south region past the south row and the
channel, and faces the port 0 pins on the west face of the west end banks. The
band holds the north row's write registers, which take only a few placement
rows, and the write bus of about 80 nets (two samples, the word address and the
bank enables) that runs east along it from the corridor.

The channel holds a strip of capture registers along each row's read edge,
within a few tens of microns of the ``dout1`` pins, and between the strips the
clk_core trunk, the read requests and the capture outputs on their way to the
gaps. If all 256 capture outputs leave through the gaps, a gap carries up to
128 of them across about 195 vertical tracks on met2 and met4, about two thirds
of its capacity. These widths are estimates, and the congestion map of the
trial placement decides them.

Timing budgets
~~~~~~~~~~~~~~

A one-cycle path on clk_core has this budget at ss, with the figures of the
kit's scan flop at 0.2 ns input slew and 20 fF load.

.. code-block:: text

   period                                12.698 ns
   setup uncertainty, 3%                 -0.381
   scan flop clock to output             -0.87
   scan flop setup                       -0.47
   logic and wire                        10.98
   same, less 5% on-chip variation       10.45 ns

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - path class
     - path
     - budget at ss
   * - window loop
     - head register, offset, range check and valid lookup, decision, and
       back to the head and the slot state
     - about 10.4 ns of logic and wire in one cycle
   * - phase loop
     - phase accumulator, ``LANES * inc`` addition, run decision and back
     - about 10.4 ns of logic and wire in one cycle
   * - macro read
     - falling ``clk1`` edge to the capture register
     - about 4.1 ns of slack (estimate)
   * - macro inputs
     - read address registers to ``addr1`` and ``csb1``
     - a full cycle less 0.18 ns of macro setup (estimate), and about
       0.1 ns of hold at ff (estimate)
   * - ports
     - port to the first register, or last register to the port
     - as in the port table below
   * - crossings
     - any path between two clocks
     - as in Crossing bounds below

The macro read uses the 70% allowance on the macro's delay.

.. code-block:: text

   half period                                          6.349 ns
   read delay, 0.529 ns plus 70%                       -0.90  (estimate)
   clk1 late, 0.2 ns scheduled, up to 0.45 ns at ss    -0.45
   wire to the capture register                        -0.05
   scan flop setup                                     -0.47
   setup uncertainty                                   -0.381
   slack                                                4.1 ns (estimate)

On the macro inputs, ``clk1`` arrives late by the ``sram_read`` offset. At
ff the address register's clock to output of about 0.24 ns, less the offset
of 0.12 ns, the macro's hold of -0.056 ns and the 0.05 ns uncertainty, leaves
about 0.1 ns of hold margin (estimate).

Port budgets count from the mean clock arrival at the port registers. The
time inside the block is the period less the outside budget given in the
integration notes, Ports, and less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - time inside the block (ns)
   * - ``stor_tdata``, ``stor_tvalid``, ``stor_tlast``
     - clk_stor
     - 6.93
   * - ``stor_tready``
     - clk_stor
     - 6.93
   * - ``dac_sample0``, ``dac_sample1``, ``dac_valid``
     - clk_dac
     - 7.69
   * - ``reg_*``, each way
     - clk_reg
     - 22.8
   * - ``ctl_start``, ``ctl_status``
     - clk_core
     - 6.62
   * - scan ports, shift mode
     - scan clocks
     - 38.5

Crossing bounds
~~~~~~~~~~~~~~~

Every path between two clocks has a maximum delay with clock latency
ignored, and its hold is not checked. A synchronized signal (a Gray pointer,
a flush handshake, the register request and acknowledge, the playing flag or
the underflow count) is bounded by the period of the clock that launches it.
Gray-coded pointer bits then arrive within one source period of one another,
so the destination never sees two increments mixed.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - synchronized signals
     - bound (ns)
   * - clk_stor
     - clk_core
     - ingress write pointer, storage-side reset
     - 13.333
   * - clk_core
     - clk_stor
     - ingress read pointer, flush
     - 12.698
   * - clk_core
     - clk_dac
     - output write pointer, flush
     - 12.698
   * - clk_dac
     - clk_core
     - output read pointer, underflow count, DAC-side hold
     - 16.276
   * - clk_reg
     - clk_core
     - register request
     - 40.0
   * - clk_core
     - clk_reg
     - register acknowledge
     - 12.698

Qualified data is bounded path by path, from its data registers to the
registers that capture it. The data is loaded on the same edge as its
qualifier. The qualifier passes a two-stage synchronizer (``rob_sync``), and
the data is captured one cycle after the synchronizer's output rises. The
first capture edge that can sample the qualifier may follow the launch by
almost nothing, so the earliest capture of the data comes two capture
periods after the launch. The bound is that time less the unscheduled skew
limits of both clocks and the capture clock's setup uncertainty, rounded down
to 0.1 ns. The skew enters twice because the data and its qualifier may
leave their source clock apart, and the synchronizer and the capture
register may be clocked apart. The uncertainty is subtracted because the
timer does not apply it to a bound that ignores latency.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 26 18

   * - data
     - qualifier
     - earliest capture
     - derivation (ns)
     - bound (ns)
   * - register command (``regs.command_*``), clk_reg to clk_core
     - ``cross_request`` through ``request_sync``
     - the register file, counters, read data and descriptor request, on
       the clk_core edge after the synchronized request rises
     - 2 x 12.698 - 0.6 - 0.7 - 0.381 = 23.715
     - 23.7
   * - register read data (``regs.core_rdata``), clk_core to clk_reg
     - ``cross_ack`` through ``ack_sync``
     - ``regs.reg_rdata``, on the clk_reg edge after the synchronized
       acknowledge rises
     - 2 x 40.0 - 0.7 - 0.6 - 1.2 = 77.5
     - 77.5
   * - ingress FIFO entries (``ingress.fifo.storage``), clk_stor to clk_core
     - write pointer through ``write_pointer_sync``
     - the head entry register, on the clk_core edge after the synchronized
       pointer shows the entry
     - 2 x 12.698 - 0.6 - 0.7 - 0.381 = 23.715
     - 23.7
   * - output FIFO entries (``outfifo.fifo.storage``), clk_core to clk_dac
     - write pointer through ``write_pointer_sync``
     - the DAC sample registers, on the clk_dac edge after the synchronized
       pointer shows the entry
     - 2 x 16.276 - 0.7 - 0.6 - 0.489 = 30.763
     - 30.7
   * - all four in scan shift
     - as above
     - as above
     - 2 x 50.0 - 0.7 - 0.6 - 1.5 = 97.2
     - 97.2

The data must also stay still until it is captured, which the timer does not
check. The register port loads a new command only once the previous
acknowledge has fallen at clk_reg, and the core loads new read data only for
a new request. A FIFO entry is written again only after the read pointer
that frees it has crossed back to the writer. The crossings check of
sign-off confirms that each capture is enabled from a listed synchronizer.

Before these bounds, the register command took the clk_reg period of 40 ns,
which would let a late command reach the core after it had been sampled. The
other three took the launching clock's period, which was tighter than they
need. On the routed database of run route-1 every path of the four meets its
bound at ss with at least 15.4 ns to spare, and the worst command path
arrives after 7.661 ns.

Clock insertion
~~~~~~~~~~~~~~~

The clk_core target is tight at ss. From the port at the middle of the south
edge to the far end of the channel is about 2,800 um of Manhattan distance.
With ``clkbuf_16`` stages 500 um apart on met3 (0.37 to 0.43 ns each at ss),
two leaf levels and the clock gate of the capture registers, the far sinks
see about 3.2 to 3.9 ns. With stages 1,000 um apart (about 0.59 ns each, at
0.35 ns of output slew) they see about 2.8 to 3.1 ns. Both are estimates from
the kit's Liberty. The trunk therefore uses strong buffers at the widest
spacing that keeps clock slew in range.

IR drop
~~~~~~~

Static IR drop stays within 3% per rail, which is 54 mV on each of VDD and
VSS at 1.80 V. It is computed at the workload run's power plus 4 mW for each
SRAM at full activity, which is 36 mW, or 20 mA, for the nine macros. The
cells' power comes from the workload run and is kept in the run records.
This limit is the block's share of the chip's drop budget.

Lane count
~~~~~~~~~~

The netlist of the first freeze, with two lanes, has 66,982 cells, and the
two Farrow lanes take 28,233 of them. One lane was estimated at about 52,900
cells, which is nearer the planned 38,000, so ``LANES`` is set to 1. Its own
synthesis counts 49,746 cells (run synth-2), which is the corrected planned
size, by unit, in that run's record. The logic outside the interpolator
takes 36,018 of them, so the one-lane design stays about 31% over the first
plan. That is left to area recovery after release and is no reason to cut
function.

With one lane the output capacity is 78.75 MSps, below the 122.88 MSps of the
full grade, so the block serves the instrument's 61.44 MSps grade. The DAC
port then carries one sample on every rising edge of ``clk_dac``, on
``dac_sample0`` with ``dac_valid``, and ``dac_sample1`` is held at zero. The
port stays on clk_dac itself and needs no divided clock or phase output. The
grade follows ``LANES`` at build time, and so do the reset value of ``RATE``
and the width of an output FIFO entry. The FIFO keeps 16 entries, which is 16
cycles of clk_dac at either grade.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - figure
     - derivation
     - one lane
     - two lanes
   * - output capacity
     - ``LANES`` x 78.75 MSps
     - 78.75 MSps
     - 157.5 MSps
   * - output rate of the grade
     - ``LANES`` samples per clk_dac cycle
     - 61.44 MSps
     - 122.88 MSps
   * - interpolator duty
     - output rate / output capacity
     - about 78%
     - about 78%
   * - admission capacity
     - one block of 64 samples per 32 cycles
     - 157.5 MSps
     - 157.5 MSps
   * - interpolator drain of a block at ``inc`` = 1.0
     - 64 samples / ``LANES`` per cycle
     - 64 cycles
     - 32 cycles
   * - stream delivery at 75 MHz
     - 64 samples per 34 beats
     - one block per 35.7 core cycles
     - one block per 35.7 core cycles
   * - playback input at the reset value of ``RATE``
     - ``RATE`` x 78.75 MHz
     - 0.7802 samples per cycle, one block per 82.0 cycles
     - 1.5604 samples per cycle, one block per 41.0 cycles

The interpolator's duty is the same at both grades, because
61.44 / 78.75 equals 122.88 / 157.5. At 75 MHz the stream delivers 141.2 MSps,
so it paces admission in normal operation, with about 15% to spare over
playback at the two-lane grade.

The capacity run raises clk_stor and clk_dac so that neither paces the core,
and plays with ``RATE`` = 2.0, ``inc`` = 1.0 and both gains at 0. It gives two
figures, which no other run prints.

- ``samples_per_cycle`` is the count of output samples per core cycle over at
  least 2,000 cycles of playback. The testbench asserts at least
  ``LANES`` - 0.01 in that run, so each build is held to its own capacity.
  The one-lane build must reach 0.99 and the two-lane derivative 1.99.
- ``cycles_per_block`` is the count of core cycles from the first to the last
  admission, divided by the blocks admitted less one, and must be at most
  32.2. One lane drains a block in 64 cycles, so once the stream outruns it
  the window fills and admission is paced by playback, which says nothing
  about the admission path. The figure is therefore taken over the
  admissions made while the window has room, starting from a primed, empty
  window, with the stream delivering faster than one block per 32 core
  cycles. At two lanes playback keeps pace with admission, so the window
  never fills, and both figures are taken over one interval of playback
  instead, as Two-lane derivative, Capacity, describes.

The workload run is the sustained run at functional clocks. Every clock
keeps its period, ``RATE``, ``RATIO``, ``KP`` and ``KI`` keep the grade's
reset values, and the stream brings blocks out of order, with some of them
late, duplicated or missing. The interpolator then runs at the grade's duty
of about 78% with the rate loop closed, which is the activity of the
instrument in use, so this run gives the activity for power and for the IR
drop. It also prints the rates that it delivers, output samples and admitted
samples per microsecond, under names of its own. The capacity figures cannot come from it, because at functional
clocks the DAC port and the stream pace the core, and the two figures would
then measure the clocks and not the core's capacity. The capacity run in
turn runs the interpolator at full duty with the loop open and the clocks
raised, so its activity is not that of the instrument and is not used for
power.

History depth
~~~~~~~~~~~~~

A sample counts as at hand in the fifth cycle after the cycle in which the
reader decides to fetch it, so the fetches of 4 cycles are always in flight. A run
at integer position ``k`` needs the samples from ``k`` - 1 to the last lane's
``floor(p) + 2`` at hand. The reader fetches two samples only while it is at
most ``H`` - 3 samples past ``k``, so that it never overwrites sample
``k`` - 1 of a history of ``H`` entries. For the interpolator to run in every
cycle while it takes ``s`` samples a cycle, the reader must stay
``4 s`` + 3 + (``LANES`` - 1) samples past ``k``.

.. code-block:: text

   one lane,  s = 1    4 x 1 + 3     =  7 past k     H = 16 allows 13
   two lanes, s = 2    4 x 2 + 3 + 1 = 12 past k     H = 16 allows 13

Both lane counts therefore keep 16 entries. Each entry holds a sample of 32
bits and its gain of 4 bits. A read of five cycles would need 14 samples
past ``k`` with two lanes and a history of 32 entries, which is one reason
the fade is applied after the history and not before it.

Rate loop gains
~~~~~~~~~~~~~~~

The loop reads the output FIFO's fill once every 64 timeline steps. The fill
is the write side's count of occupied entries, and ``SETPOINT`` and the
start level count entries too. An entry holds one sample with one lane and a
pair with two. A run advances the phase by ``LANES`` x ``inc`` input samples
and writes one entry, and the DAC side reads one entry on every clk_dac edge
at either grade. Between two updates the fill therefore changes by

.. code-block:: text

   d_fill = 64 x (RATE / (LANES x inc) - f_dac / f_core)   entries

A change of ``inc`` by one unit of 2^-24 changes ``d_fill`` by ``-b``
entries, with

.. code-block:: text

   b = 64 x RATE / (LANES x inc^2) x 2^-24

``RATE`` is set to ``RATIO`` x ``LANES`` x 61.44 / 78.75, and ``inc`` stays
near ``RATIO``, so ``LANES`` cancels and ``b`` = 2.976e-6 / ``RATIO``
entries at either grade. At ``RATIO`` = 1.0 and the reset values of
``RATE``:

.. code-block:: text

   one lane    b = 64 x 0.7802 / 1 x 2^-24 = 2.976e-6 entries
   two lanes   b = 64 x 1.5604 / 2 x 2^-24 = 2.976e-6 entries

Counted in samples, the gain doubles with the second lane, because an entry
then holds two samples. The loop never sees a sample count. Its error is the
fill less ``SETPOINT``, both in entries, so the gain around the loop is the
same at both grades. Gains halved or doubled for the other grade would put
the loop at half or twice the gain derived here.

With ``e`` the fill error at update ``n`` and the integrator taken after its
update, the loop follows

.. code-block:: text

   e[n+1] = (2 - b (KP + KI)) e[n] - (1 - b KP) e[n-1]

   KP = 0x6000 = 24,576      b KP = 0.0731
   KI = 0x0400 =  1,024      b KI = 0.0030
   z^2 - 1.9238 z + 0.9269 = 0
   poles at 0.9627, +-0.0415 rad      damping 0.67
   time constant 26 updates = 1,685 cycles = 21.4 us

The same reset values therefore serve both grades. The integrator removes
the steady error, so the fill settles at ``SETPOINT`` for any offset between
clk_core and clk_dac that ``inc`` can follow. An offset of 100 ppm needs
``inc`` trimmed by 1,678 units, and the upper limit of 1 + 2^-8 leaves
3,906 ppm above a ``RATIO`` of 1.0. The largest ``KP`` that the register
holds gives ``b KP`` = 0.195, which keeps both poles inside the unit circle.

The linear model is stable while ``b KI`` > 0 and ``2 b KP + b KI`` < 4.
Because ``b`` grows as ``RATIO`` falls, its bound puts a pole at -1 at
``RATIO`` 0.0373 with the reset gains and 0.1463 with the largest. Near that
bound the loop's alternating mode is barely damped, and what the model
leaves out feeds it: the fill is a whole number of entries, the write side's
count lags the DAC side's reads by the 3 or 4 entries that its read pointer
takes to cross back, an update takes effect 3 cycles after its sample, and
at a low ``RATIO`` the timeline lets the interpolator write in bursts of
about 1 / (``LANES`` x ``inc``) entries, which the sample taken every 64
steps can alias. The lowest usable ``RATIO`` is therefore taken from
closed-loop runs of the RTL, which has all of these (run loop-1): blocks in
order with none missing, rated clocks, ``RATE`` matched to ``RATIO``, 8,000
cycles to settle and 300,000 measured. Only ``SETPOINT`` 8 counted
underflows near the bound. It was run in steps of 0.5% up to ``RATIO``
0.6, and of 0.1% above the highest underflow that those steps found, and
the usable bound lies about 10% above the highest ``RATIO`` at which it
counted one. At that bound, and in steps of 0.5% above it to 0.6, no run
counted an underflow, with every stored ``SETPOINT`` at 0 and +-300 ppm and
three start phases at the bound itself.

.. list-table::
   :header-rows: 1

   * - gains
     - linear bound
     - underflow up to, one lane and two
     - usable from, one lane
     - usable from, two lanes
   * - reset values, 0x6000 and 0x0400
     - 0.0373
     - 0.0804, 0.0623
     - 0.089 (0x016C8B4)
     - 0.069 (0x011A9FC)
   * - largest, 0xFFFF and 0xFFFF
     - 0.1463
     - 0.343, 0.2907
     - 0.38 (0x06147AE)
     - 0.32 (0x051EB85)

The underflows come in narrow bands rather than below one ratio, and their
count in a band changes with the clocks' start phases, so the bounds rest on
the steps and run lengths above and carry a margin of about 10%.

``SETPOINT`` is stored in the range 8 to 12 entries. The count that the
loop reads is the write side's, which still holds the 3 or 4 entries that the
DAC side has read until its read pointer has crossed back, so the DAC side
sees about 4 entries fewer than the count, and a set point of 4 or less asks
for an empty FIFO. The interpolator stalls once the count and the entry just
written reach 16, so the count sampled at an update is at most 15, and from
a set point of 15 on the error is never positive and the integrator only
runs down. At 8 the DAC side keeps about 4 entries (65 ns of its reads)
against the fill's swing, which run loop-1 gives as 6 to 9 at the reset
gains and ``RATIO`` 1.0 and 5 to 11 at the largest gains and ``RATIO``
0.5275. At 12 the highest count seen there was 14, one below the ceiling.
Near the lowest usable ``RATIO`` below, set points of 11 and 12 reach the
ceiling, and ``OVERFLOW`` counts the cycles in which the interpolator waits
for room (at most 778 in 300,000), with no underflow.

The loop settles where the interpolator's production equals the DAC's
consumption, at ``inc`` = ``RATE`` x 78.75 / (``LANES`` x 61.44). ``RATE``,
not ``RATIO``, therefore sets the ratio that is played, and ``RATIO`` only
sets where ``inc`` starts. If the two disagree, ``inc`` moves from ``RATIO``
to the value that ``RATE`` implies over a few time constants. If that value
lies above 1 + 2^-8, ``inc`` stays at the limit with ``ctl_status`` bit 3
set, the FIFO stays full, and the timeline runs ahead of the interpolator
while ``OVERFLOW`` counts. The block does not check one register against the
other.

Output start level
~~~~~~~~~~~~~~~~~~

When playing begins, and when the DAC side leaves a reset or flush during
playback, the DAC side waits until its own view of the output FIFO's fill
reaches 8 entries before it presents the first entry. Without the wait the
port would start as soon as one entry is visible. The interpolator, paced by
the timeline, writes about 0.78 entries per core cycle, which is the DAC's
own rate, so no backlog builds. Runs come one or two core cycles apart, and
a gap of two cycles (25.4 ns) is longer than a ``clk_dac`` period
(16.276 ns), so the FIFO would run empty at the first such gap and count an
underflow long before the rate loop had raised the fill.

The level is fixed at 8 rather than taken from ``SETPOINT``. ``SETPOINT``
lives on clk_core and can be written at any time, so the DAC side could
only use it through a further multi-bit crossing. Eight entries are half the
FIFO and the reset value of ``SETPOINT``. They cover 130 ns of the DAC's
reads while the rate loop settles, and leave 8 entries of room, so the
interpolator does not stall while the DAC side waits. The timeline-paced
interpolator fills them in about 10 core cycles. The rate loop then moves
the fill to ``SETPOINT``, whatever its stored value from 8 to 12.

Deadline margin and priming
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DEADLINE_MARGIN`` is clamped by the register port to a floor of 18 and a
ceiling of 64 samples.

- The floor lets the head's decision reach the reader before the reader
  needs it, so that the reader never waits at a block whose successor is
  undecided. The reader fetches sample 55 or later of block ``h`` - 1 only
  once slot ``h`` is valid or missing, because samples 56 to 63 take the
  fade-out. That is position 64 ``h`` - 9. With ``M`` the margin, ``r`` the
  reader's position and cycle ``t`` the first in which 64 ``h`` - ``r`` is
  at most ``M``, the count at ``M`` = 18 is this.

  .. list-table::
     :header-rows: 1

     * - cycle
       - event
       - latest reader position
     * - ``t``
       - The position first comes within ``M``. A double fetch can step over
         64 ``h`` - ``M``, so it lies one sample further at worst.
       - 64 ``h`` - ``M`` + 1 = 64 ``h`` - 17
     * - ``t`` + 1
       - The window compares the position that it registered in ``t`` and
         advances the head.
       - 64 ``h`` - 15
     * - ``t`` + 2
       - Slot ``h`` reads as valid or missing to the reader's fetch.
       - 64 ``h`` - 13

  The fetches of cycles ``t`` and ``t`` + 1 start at most at
  64 ``h`` - 15, below 64 ``h`` - 9, so neither needs the decision. The
  least margin that never waits is 13, where cycle ``t`` + 1 starts at
  64 ``h`` - 10. The floor of 18 leaves 5 samples, over two more double fetches,
  for a further register on the path, and keeps the margin even. Below 9
  the reader would stop at 64 ``h`` - 9 before the deadline could fall, and
  playback would wait for block ``h`` to arrive. The fades are right at any
  margin, because a gain is always chosen from a decided slot.
- The ceiling keeps the reader at or past the first sample of the block
  before the old head whenever the head advances. Admission against the new
  head then never reaches a slot that the reader still needs, and the two
  reserved slots suffice.

``PRIME_CYCLES`` is not clamped. Its limits are these.

- The head's deadline falls in the first playing cycle, because the reader
  starts at the head's first sample. The head block must therefore be
  written by the end of priming. For blocks in order this takes about 40
  cycles (34 beats are 35.7 core cycles, plus the crossing and the last
  write), and out of order it takes as long as the storage array's spread.
- Filling all admissible slots takes about 2,210 cycles at the stream's full
  rate (62 blocks of 35.7 cycles). Priming beyond that only delays the first
  output while the stream waits. The reset value of 4,096 cycles covers a
  full window at a little over half the stream's full rate.
- The register's 16 bits allow at most 65,535 cycles, about 832 us.

Two-lane derivative
-------------------

The 122.88 MSps grade is a derivative of the block, ``mudgee_rob_lanes2``,
built from the same frozen RTL with ``LANES`` = 2. It keeps the top module
``mudgee_rob`` and the ports, clocks, modes, port budgets, corners, SRAMs
and skew schedule groups of the one-lane block. Its DAC port carries a pair
on every rising edge of ``clk_dac``, the earlier sample on ``dac_sample0``
and the later on ``dac_sample1``, with ``dac_valid``. ``dac_sample1`` then
comes from a register and has the same 8.1 ns output budget as
``dac_sample0``.

Build
~~~~~

One define, ``ROB_LANES``, sets the lane count. The default of the top
level's ``LANES`` parameter reads it, and so does the testbench, which
instantiates the top level without overriding a parameter. Sign-off's
testbench overrides no parameter, and its gate-level runs use a netlist that
has none, so a lane count passed by the testbench would leave those runs at
one lane. A derivative of a product line shares its RTL, so the lane count
is a define and not a patch on a copy of the top file.

Each design has its own configuration, build folder and targets.

.. list-table::
   :header-rows: 1

   * - item
     - ``mudgee_rob``, one lane
     - ``mudgee_rob_lanes2``, two lanes
   * - ``ROB_LANES``
     - 1, the default
     - 2
   * - sign-off configuration
     - ``signoff/mudgee_rob.toml``, which includes the locked
       ``signoff/mudgee_rob.limits.toml``
     - ``signoff/mudgee_rob_lanes2.toml``, which includes the locked
       ``signoff/mudgee_rob_lanes2.limits.toml``
   * - design description
     - ``design.json``
     - ``designs/mudgee_rob_lanes2.json``
   * - build folder
     - ``build/``
     - ``build/lanes2/``
   * - sign-off
     - ``make signoff``
     - ``make signoff-lanes2``
   * - flow stages
     - ``make synth`` to ``make views``
     - the same targets with ``-lanes2`` (``make synth-lanes2`` to
       ``make views-lanes2``)

The define changes the default in the frozen top file. The one-lane netlist
must therefore still equal the released build's synthesized netlist cell for
cell, and the one-lane block is signed off again in the release that carries
the derivative. An equal cell count alone would not show that nothing else
changed.

Capacity
~~~~~~~~

The one-lane capacity run does not test the two-lane data path. At
``RATE`` = 2.0 and ``inc`` = 1.0 playback takes one block every 32 cycles,
which is exactly the fastest admission, so a cycle lost in admission is never
made up. A block that is late is played as zeros, so ``samples_per_cycle``
reads 2.0 whatever admission does. A limit of 32.2 cycles per block supplies
only 64 / 32.2 = 1.988 samples a cycle, below 1.99, and in a run of 2,000
cycles both figures pass only because the lead built up in priming hides the
loss.

The two-lane capacity run therefore starts playback only once eight blocks
are valid, and fails on any block that is declared missing or dropped. It
takes ``samples_per_cycle`` and ``cycles_per_block`` over one and the same
interval of playback. The limits are these.

.. list-table::
   :header-rows: 1

   * - figure
     - one lane
     - two lanes
   * - ``samples_per_cycle``
     - at least 0.99
     - at least 1.99
   * - ``cycles_per_block``
     - at most 32.2
     - at most 32.16, which is 64 samples at 1.99 a cycle

Floorplan and clocks
~~~~~~~~~~~~~~~~~~~~

The outline is derived as the one-lane outline was, at 48% utilization from
the two-lane netlist with its scan flops and at 1.5:1. It is then frozen and
locked as a goal on the die area. The banks, the read channel, the band and
the west corridor stay as the one-lane floorplan places them, and the south
region grows to take the extra cells. The second Farrow lane is placed
beside the first. The output FIFO is placed at the east edge by the DAC
pins, because its read side drives the port against an output delay of
8.1 ns. Outline: see Frozen outline of the derivative.

The scan chains are allotted as Scan and clock gating gives, five on
clk_core and one on each other domain.

At global route, long nets are to be moved to met3 and met4. In the one-lane
build of run route-10, met1 and met2 carry 41% and 33% of the routed wire
and met4 only 5%, and the larger south region of the derivative lengthens
those runs. Layer adjustments that take capacity from met1 and met2 move
the demand up but make the slew and setup estimates worse at both lane
counts (run layers-1), because the estimate prices met3 with more
capacitance per micron than met1, so the derivative keeps the one-lane
adjustments until a plan for the long nets alone is found. The clock trees are built by the same stage and to the same
structure as the one-lane block's, as the physical flow, Clock trees,
describes. The figures most at risk are the clk_core insertion delay, at most
3.5 ns at ss with the offsets included, and the clock pin slew at tt, at
most 150 ps. The one-lane block reached 3.346 ns and 144.09 ps in run
route-10.

The derivative's hand-off views name the cell ``mudgee_rob_lanes2``, as the
integration notes, Hand-off views, describe.

Frozen outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two-lane netlist has 70,703 cells (run synth-3, the synthesis
of ``make synth-lanes2``). Each flop is counted as its scan twin, which
gives 541,564 um2 of cells, and the taps take about one point of the core,
as with one lane. The height is rounded to whole rows of 2.72 um and the
width to whole sites of 0.46 um.

.. code-block:: text

   macros   8 x 683.1 x 416.54 + 479.78 x 397.5    = 2,467,020 um2
   cells    with scan twins                        =   541,564 um2
   core     (2,467,020 + 541,564) / (0.48 - 0.01)  = 6,401,243 um2
   width    sqrt(1.5 x 6,401,243)                  =     3,098.7 um
   bank rows, from Width and depth                 =     3,032.4 um
   width    3,098.7 um                  -> 6,736 sites = 3,098.56 um
   height   3,098.56 / 1.5 = 2,065.71 um  -> 759 rows  = 2,064.48 um

At 48% the core is wider than the bank rows need, so utilization sets both
sides, and the west corridor takes the extra width (166.06 um against
100.28 um with one lane). The core is 3,098.56 x 2,064.48 um, aspect 1.501,
long side east-west, and the expected utilization is 48.0% with the taps.
The die adds the same pin margins as the one-lane die (10.12 um east and
west, 10.88 um north and south), so it is 3,118.80 x 2,086.24 um, or
6,506,565 um2. The south region is 1,000.96 um deep, against 957.44 um with
one lane.

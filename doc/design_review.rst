Mudgee-ROB design review
========================

The plan of Mudgee-ROB was reviewed before design work, against the
requirements alone. Concrete cases were worked through it step by step, its
budgets were recomputed, and only faults that could be shown with a failing
case were kept. The plan was then fixed. The tables below give each finding
with its failing case, its severity, the fix or the reason for none, and the
test or run that covers it. The fixes are in the specification and the
interface specification, where you find the rules as they now stand.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The window is full and block H+64 waits when head H reaches its
       deadline with the reader still in H-1. H+63 or H+64 then maps to a
       slot whose data is still being played, and is either dropped as a
       duplicate for good or overwrites unread samples.
     - serious
     - The head is the next block due, admission stops two slots short of a
       full window, the deadline is measured on the reader's position with a
       margin of at most 64 samples, and a slot is freed only when the reader
       leaves its last sample.
     - the window-full run, with an early block held and the reader held
       back by a full output FIFO, and the Murphi models
   * - R2
     - Block H is abandoned at its deadline while filling. A later copy
       arrives, or its last entry is still in the write pipeline, and the
       slot ends up valid with H's data where H+64 belongs.
     - serious
     - A fourth slot state, missing, drops every later copy, and the write
       pipeline marks a slot valid only while it is still filling.
     - the abandon run and the Murphi models
   * - R3
     - With ``START_SEQ`` and ``START_TS`` at 0, block 0 comes round again
       after 2^32 blocks (about 37 minutes at 122.88 MSps) with timestamp
       2^38 where 0 is expected, and every block from then on is dropped.
     - serious
     - A 48-bit head timestamp is loaded at start and advances by 64 with
       the head, and the expected timestamp is computed from it and the
       offset.
     - the sequence-wrap run
   * - R4
     - At ``RATIO`` = 1.0 with clk_dac 20 ppm slow against clk_core, ``inc``
       is capped at 1.0. The output FIFO fills, the integrator winds up, and
       the reader falls behind the timeline until it reads refilled slots.
     - serious
     - ``inc`` may rise to 1 + 2^-8, a run consumes up to ``LANES + 1``
       samples, the reader refills two samples in any cycle, and the
       integrator holds while ``inc`` is at a limit.
     - the ppm runs, with clk_dac a few hundred ppm either side of nominal
       and the fill settling at its setpoint without underflow or overflow
   * - R5
     - The ingress FIFO is empty with both pointers at 5 when
       ``rst_core_n`` is asserted alone. The storage side still counts five
       entries and keeps ``stor_tready`` high, and the core replays old
       entries after the reset. The output FIFO replays pairs with
       ``dac_valid`` high in the same way.
     - serious
     - Each FIFO is reset from both of its domains, each side releasing
       through its own synchronizer, and ``stor_tready`` and ``dac_valid``
       stay low while either side is in reset. The ingress restarts at a
       block boundary, as S5 below refines.
     - the reset runs, each reset alone in mid-traffic and an access on
       each port in the first cycle after each reset ends
   * - R6
     - With the banks' ``clk1`` 0.5 ns early and up to 0.7 ns of
       unscheduled skew, a capture register samples up to 1.2 ns after the
       bank's next rising ``clk1`` edge, when the macro's output is no
       longer specified, and STA passes. The early group was not needed, and
       built as 0.5 ns at ss it would give 0.2 ns at ff, 0.3 ns off its
       schedule.
     - serious
     - The macros' clock pins form groups of their own. ``sram_read`` holds
       ``clk1`` at +0.2 ns, ``sram_write`` holds the other macro clocks at
       0, and the tracking arithmetic is stated, with the largest holdable
       offset at about 0.6 ns.
     - the skew script, which reports each group against its schedule at ss
       and ff
   * - R7
     - In R0, ``addr1[6:2]`` lie on the east face 320 to 348 um from the
       read edge and ``addr1[8:7]`` on the write edge, 56 nets over eight
       banks. A driver in the channel reaches them only down a 60 um gap,
       which also carries the neighbour's port 0 pins. The width budget of
       2,912 um also left out the corridor.
     - serious
     - Each bank's read row address is driven from its write side, and the
       corridor and the east clearance are in the width budget that the
       outline at freeze must allow for.
     - the CI floorplan check (pin sides, macro orientation, channel
       widths) and the congestion map of the trial placement
   * - R8
     - Beats were paired by count, so a ``stor_tlast`` on beat 33 pairs with
       the next block's first beat and shifts every later block.
     - minor
     - An entry also closes at every beat with ``stor_tlast`` high.
     - the malformed and far-ahead run
   * - R9
     - The clk_stor domain holds about 1,100 flops, more than a clk_core
       chain would hold with five chains there.
     - minor
     - Chains are allotted to the domains in proportion to their flop
       counts, at least one each, and the short clk_dac and clk_reg chains
       are stated.
     - the CI floorplan check (chain count) and the scan shift simulation
   * - R10
     - Turned by 90 degrees, the descriptor macro's met4 supply bars lie
       parallel to the met5 straps and stay unconnected.
     - minor
     - The descriptor macro is placed in R0 or a mirror of it.
     - the CI floorplan check, the CI flow's stop on an unconnected supply,
       and signoff's macros check
   * - R11
     - Sign-off's 10% derate on the typical-only macro view is less than
       the kit's slow-down of about 1.7 times from tt to ss, so a macro path
       can pass sign-off and still fail at ss.
     - minor
     - The budgets on macro paths allow 70%, and the figures that rest on
       the macro view are marked as estimates.
     - the timing budgets of the specification and signoff's timing checks
   * - R12
     - Scan flops and taps add one to two points over the synthesized
       area, so a 48% target read two ways gives two different outlines.
     - minor
     - Utilization counts the macros and every placed standard cell, scan
       flops and taps included, before the clock tree and repair.
     - the CI floorplan check

Second review
-------------

A second review of the plan, by the same method, found six more cases. Each
is fixed in the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - On a start, the window still holds blocks of the previous run, and
       the first deadline falls at once, so the new head is declared
       missing before it can arrive.
     - serious
     - A priming state empties every slot, loads the head, the head
       timestamp and the increment, and admits blocks for ``PRIME_CYCLES``
       before the timeline moves.
     - the register run, with a second start, and the workload run
   * - S2
     - A capture register clocked late by skew samples after its bank's
       read data has ended at the next rising ``clk1`` edge. STA cannot see
       it, because the macro view's only arc launches the data at the
       falling edge.
     - serious
     - The capture rule of the specification, which requires the latest
       capture clock plus hold and margins to come before the earliest
       ``clk1`` at ss and at ff.
     - the skew script's capture check, at ss and ff
   * - S3
     - One domain's reset, asserted asynchronously, cleared FIFO pointers
       and flags clocked by the other domain while that domain was running,
       which could show it a stale entry or leave it metastable.
     - serious
     - The running domain sees the other side's reset only through a
       synchronizer and flushes the FIFO on its own clock.
     - the reset runs
   * - S4
     - A header from far ahead, such as one with a corrupt sequence number,
       is held at the FIFO head as early. Its deadline never comes within
       reach, so the stream stops for good.
     - serious
     - The timestamp is checked first, so a corrupt header is dropped, and
       only offsets up to 127 are held. Blocks further ahead are dropped and
       counted.
     - the malformed and far-ahead run
   * - S5
     - After every reset the ingress discarded beats up to the next
       ``stor_tlast``. When a reset ended between blocks, the first complete
       block after it was thrown away.
     - minor
     - The storage side keeps a mid-block flag, and only a block that a core
       reset cut is discarded to its last beat. After a storage reset the
       first beat is taken as a header.
     - the reset runs
   * - S6
     - During a DAC reset the timeline kept running and the rate loop saw no
       output drain, so afterwards playback ran at the wrong rate for about
       256 times the length of the reset.
     - serious
     - While the DAC side is in reset or flushing, the timeline, the reader,
       the interpolator and the rate loop's integrator hold, and no deadline
       is declared.
     - the reset runs

Review of the one-lane change
-----------------------------

The change to one interpolator lane, the 61.44 MSps port and the fade
register was reviewed against the requirements and the changed
specification alone, by the same method. The rows L1 to L16 are its
findings. The rows C1 to C6 are cases found by reading the changed plan
against the requirements. The fixes went into the RTL and both
specifications before the outline was derived again. Each cover was run on
both builds (``make bench`` and ``make bench LANES=2``), and each new bench
check was seen to fail on a copy of the RTL with the fault put back.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A register between the fade and the history made a read take five
       core cycles from request to interpolator input, where the
       requirements allow four, and the two-lane history had to grow to 32
       entries.
     - serious
     - The history holds each sample unfaded with its 4-bit gain, and the
       fade is applied after the history multiplexer, ahead of the
       interpolator's first registers. The fade multiply thus leaves the
       path from the capture registers into the history (run route-1's
       worst path), the read stays at four cycles and the history at 16
       entries.
     - every run compares each entry around missing blocks with the model
       (``window_full``, ``seq_wrap``, ``abandon``, the reset runs), and
       fails when the fade of one sample is off by one
   * - L2
     - At 48% the one-lane outline would be about 3,022 um wide, less than
       the 3,032.4 um that the bank rows need.
     - serious
     - The bank rows set the width, the height follows at 1.5:1, and the
       utilization comes out at 47.7%, inside the check's 48% +- 1. See
       the specification, Frozen outline.
     - the floorplan check in CI
   * - L3
     - The specification said that a reset clears every register, so a
       FIFO pointer would jump on a reset and the other side could present
       an entry written 16 writes earlier.
     - minor
     - The RTL already clears the pointers only in the flush handshake.
       Both specifications now say so, power-up included.
     - ``reset_core``, third start: a core reset with 15 entries in the
       output FIFO, every entry after the fall compared in order
   * - L4
     - A count still crossing from clk_dac could land after a short core
       reset had cleared ``UNDERFLOW``, so the first read returned 1.
     - minor
     - The core discards DAC-side counts until its write side runs again.
       The interface states the window of two clk_dac edges after playing
       ends.
     - ``reset_core``, fourth start: four core resets of 8 cycles while
       underflowing, ``UNDERFLOW`` read in the first clk_reg cycle after
   * - L5
     - After a DAC reset or a start, the FIFO was written no faster than it
       was read, so a two-cycle gap between runs left a due edge without
       an entry.
     - serious
     - The DAC side takes the first entry after a start or a flush only
       once its fill reaches a start level of 8 entries.
     - ``reset_dac``, second start: no uncovered edge after the DAC reset
       with the loop off
   * - L6
     - One sentence counted every edge without a sample as an underflow,
       idle and priming included.
     - minor
     - Replaced by the rule that an underflow is a due edge after which
       ``dac_valid`` is low.
     - the DAC monitor's underflow accounting in every run
   * - L7
     - The DAC output rules disagreed on whether entries may follow a core
       reset.
     - minor
     - The DAC side's flush begins at the third clk_dac edge after the
       fall, the fourth at worst, and ``dac_valid`` is low from the next.
     - the DAC monitor's reset check in every run
   * - L8
     - With ``DEADLINE_MARGIN`` at 16 and the reader stepping by two, the
       deadline test could first hold one sample past the floor's
       assumption.
     - minor
     - The floor is 18, and the specification counts the cycles from the
       worst reader position.
     - ``window_full``, second start: the margin at 18 with blocks
       missing and every entry compared
   * - L9
     - ``RATE``, not ``RATIO``, sets the played ratio, and a two-lane
       ``RATE`` written to a one-lane build pins ``inc`` at its limit.
     - minor
     - The register map gives ``RATE`` = ``RATIO`` x ``LANES`` x 61.44 /
       78.75 and what happens when the two disagree.
     - ``restart_regs`` and ``dac_ppm``
   * - L10
     - Positions wrap at 2^38 after 74.6 minutes at 61.44 MSps, and the run
       condition was written without the wrap.
     - serious
     - The run condition is written modulo 2^38, read as signed, as the
       RTL compares it.
     - ``seq_wrap``, second start: ``START_SEQ`` 0xFFFFFFFF, played through
       the wrap with every entry compared
   * - L11
     - The gains were shown stable only at ``RATIO`` = 1.0.
     - minor
     - The specification gives the loop gain for any ``RATIO``, the linear
       model's bound, and the lowest ``RATIO`` of usable playback for the
       reset and largest gains at each lane count.
     - run loop-1, closed-loop runs of the RTL outside the bench
       (scripts/loop_sweep), which fail on an underflow above a stated
       bound; the bench's loop runs are at ``RATIO`` 1.0 only
   * - L12
     - The scan table counted the two-lane flops.
     - minor
     - The chains are allotted again from the one-lane netlist.
     - the floorplan check's chain rules and the scan shift simulation
   * - L13
     - ``stor_tready`` stayed high for up to four clk_stor edges after
       ``rst_core_n`` fell, so beats were accepted while the core was in
       reset.
     - serious
     - Row E3 replaces this fix. The storage side runs on through a core
       reset, and the beats taken after the fall are discarded with the
       block in transit.
     - the stream source's check of ``stor_tready`` in every run, row E3
   * - L14
     - The capacity run cannot give the activity for power.
     - minor
     - The workload run at the functional clocks gives the activity and
       the delivered rates, and the capacity run the two throughput
       figures.
     - ``workload`` and ``capacity``
   * - L15
     - The crossing table left out the engine state sent to clk_dac.
     - minor
     - The table names the single ``playing`` bit and its synchronizer.
     - the crossings check of sign-off; in the bench only indirectly,
       through the underflow accounting at each stop
   * - L16
     - The entries lost at a DAC reset were not bounded.
     - minor
     - At most 27 entries are lost, from the synchronizer depth.
     - the DAC monitor requires playback to resume within 27 entries; not
       shown failing on a faulty copy
   * - C1
     - The descriptor's ``clk1`` sat in ``sram_write`` with its capture
       registers on the ordinary tree, so they could clock after its next
       rising edge unseen.
     - serious
     - The descriptor's ``clk1`` joins ``sram_read``, its capture registers
       and ``clk1`` share one local branch, and the capture rule is checked
       on all nine macros.
     - the skew check at ss and ff, with a fault case on the descriptor
   * - C2
     - A pair on every second edge would let ``rst_dac_n`` alone move the
       pairs between even and odd edges.
     - serious
     - The one-lane port presents one sample on every edge of clk_dac.
     - the reset runs check the cadence after each reset alone
   * - C3
     - A fixed cadence would count an underflow on every due edge during a
       core reset and before start.
     - serious
     - Nothing is counted while the engine is not playing or either side of
       the output FIFO is in reset.
     - ``reset_core``: ``UNDERFLOW`` read in the first cycle after each
       core reset, expected zero
   * - C4
     - A two-lane build that loses a cycle per block gives 1.94 samples per
       cycle and would pass a goal of 0.99.
     - serious
     - The capacity run asserts at least ``LANES`` - 0.01 in the bench.
     - ``capacity`` at both lane counts: 1.0000 and 2.0000
   * - C5
     - The rate loop's gains were set for the faster grade.
     - minor
     - The gains are derived for each grade. Counted in FIFO entries, the
       loop gain is the same at both, so the reset values stay.
     - ``dac_ppm`` at one lane: the fill settles at 8.00 and 8.01 against
       a setpoint of 8
   * - C6
     - The one-lane design stays about 30% over the planned 38,000 cells,
       because the logic outside the interpolator already takes most of it.
     - minor
     - Its function is not cut. The corrected planned size is the one-lane
       count by unit (run synth-2), and the excess is open for area
       recovery after release.
     - synthesis, and signoff's size check against the ceiling of 76,000

Review of the two-lane derivative
---------------------------------

The plan for the two-lane derivative, ``mudgee_rob_lanes2``, was reviewed
against the requirements and the specification, Two-lane derivative, by the
same method. The rows D1 to D5 are its findings, with the run that covers
each or what is still to be run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The two-lane capacity figures do not test the data path. With
       ``RATE`` 2.0 and ``inc`` 1.0 playback takes a block every 32 cycles,
       exactly the fastest admission, so a lost admission cycle is never
       recovered. Late blocks are played as zeros, so
       ``samples_per_cycle`` reads 2.0 whatever admission does. A limit of
       32.2 cycles per block supplies 64 / 32.2 = 1.988 samples a cycle,
       below 1.99, and both figures pass in a 2,000-cycle run only because
       the initial lead hides the loss.
     - serious
     - The two-lane capacity run starts playback only once eight blocks are
       valid, fails on any block declared missing or dropped, and takes
       both figures over one interval. The derivative's limits are at least
       1.99 samples per cycle and at most 32.16 cycles per block.
     - the two-lane capacity run in the derivative's sign-off (run
       lanes2-1: 2.0001 samples per cycle, 31.998 cycles per block), and
       the derivative's two ``[[fault]]`` entries, admission a cycle late
       per block and one block per 40 cycles, each failing it in
       ``signoff run signoff/mudgee_rob_lanes2.toml --only faults`` at
       ``df4c5f7``
   * - D2
     - If the FIFO fill counts entries (a sample at one lane, a pair at
       two), the fill drains one entry per ``clk_dac`` edge at both grades
       and the gain from ``inc`` to the fill is the same at both. Gains
       scaled on the premise that this gain halves with one lane would sit
       at twice or half the verified gain.
     - minor
     - The fill, ``SETPOINT`` and the start level count entries, as the
       RTL shows. The specification, Rate loop gains, states the unit and
       derives ``b`` = 2.976e-6 entries per unit of ``inc`` at both grades
       at ``RATIO`` 1.0, so the reset values of ``KP`` and ``KI`` stay.
     - the two-lane ``dac_ppm`` run: the fill stays within one entry of
       ``SETPOINT`` after the step, with no underflow (the lane-choice
       commit's bench, tb/README.rst, Rate loop after a step). The run does
       not measure the loop's time constant or damping
   * - D3
     - The descriptor's ``clk1`` was in ``sram_write`` and then moved to
       ``sram_read``. A query that still selected it twice could build it
       at 0 and break the capture rule at ff.
     - minor
     - ``clk1`` of the descriptor is in ``sram_read`` only, and the skew
       check stops when a sink matches two groups.
     - ``make skew-check-fails``: the skew check stops with
       ``descriptor/macro/macro/clk1 is in two groups`` on
       ``tests/cases/skew_schedule_doubled.tsv``, seen on route-10's clock
       tree database
   * - D4
     - The lane define in the top level's parameter default changes a
       frozen file, and an equal cell count is a weak guard against another
       change. A patch on a copy of the top file is not adopted, because a
       derivative shares its RTL.
     - minor, fix changed
     - The one-lane synthesized netlist is compared with the released
       build's cell for cell, and the one-lane block is signed off again in
       the release that carries the derivative.
     - run synth-3: the one-lane netlist equals route-10's line for line
       without Yosys's ``src`` lines. The one-lane ``make signoff`` with the
       define is still to be run, in the release that carries the
       derivative
   * - D5
     - Both grades' views under one cell name. An integration library that
       holds both grades would keep one master.
     - minor
     - The derivative's GDS top cell, LEF macro, Liberty cell and netlist
       module are named ``mudgee_rob_lanes2``, and the one-lane views keep
       ``mudgee_rob``.
     - the integration notes, Hand-off views, and the views of run
       lanes2-1: the LEF macro, the Liberty cell, the netlist module and
       the GDS copy's top cell read ``mudgee_rob_lanes2``

One weakness outside these rows was found while the scan table was redone.
The fix of row L12 had not reached the flow. The build of run route-10 kept
the first freeze's allotment of five clk_core chains and one clk_stor chain,
where the one-lane flop counts call for four and two by the longest-chain
rule. The specification, Scan and clock gating, gives each design's chains.
The flow now stitches both designs by them (the derivative in run lanes2-1,
the one-lane block in CI), and the one-lane block is signed off with its
new chains in the release that carries the derivative, which has not been
run yet.

Review of release 1.2
---------------------

Three faults of release 1.2's RTL were found at both lane counts, with the
failing cases below, and mended together. Each bench cover fails on the RTL
of release 1.2 and passes on the mended RTL at both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A read of ``START_SEQ`` waits for its acknowledge when
       ``rst_core_n`` falls 122 ns after ``reg_req`` rose. ``reg_ack``
       rises 77 ns later with the core still in reset, because the
       register side's acknowledge synchronizer, which only ``rst_reg_n``
       clears, still holds the acknowledge that the reset cut off. Swept
       in steps of 12 ns, 7 of 24 reads and writes were acknowledged
       during the reset, and a write of ``KP`` was lost to it.
     - serious
     - The register side keeps a clk_reg flag of the core reset, cleared
       as the reset asserts and released two clk_reg edges after the core
       leaves it, and takes an acknowledge only while the flag is high.
       An interrupted access waits and is carried out after the reset.
     - the register acknowledge trials of the ``reset_core`` run
   * - E2
     - The write side's count still holds the 3 or 4 entries that the DAC
       side has read, and the interpolator stalls once the count reaches
       16, so a ``SETPOINT`` of 4 or less asks for an empty FIFO and one
       of 15 or more for a fill that the count never reaches. At 4 the
       port underflowed 7 times in 6,000 cycles, and at 17 or more ``inc``
       fell to 0 and the stream stalled.
     - serious
     - Writes of ``SETPOINT`` store 8 to 12, which holds the fill off
       empty and below 15 with margin at every stored set point.
     - the register map checks and the playback at the lowest and highest
       stored set points in ``restart_regs``
   * - E3
     - ``rst_core_n`` cleared ``stor_tready`` between clk_stor edges, so
       the stream source and the storage side could resolve a last beat
       presented near that edge apart. The storage side then discarded
       the next good block after the flush, or took the beat sent again as
       a malformed packet.
     - serious
     - ``stor_tready`` changes only at clk_stor edges while ``rst_stor_n``
       is high. After ``rst_core_n`` falls it falls at the third rising
       edge of ``clk_stor`` (the fourth if the fall lies within a setup
       time of the first edge), and the block in transit then is
       discarded to its last beat, and nothing more.
     - the storage port trials of the ``reset_core`` run
   * - E4
     - ``rst_core_n`` cleared the output FIFO's write control between
       clk_core edges while the pointer and the words kept clocking, so the
       pointer could advance past a word that kept the sample of 16 writes
       earlier, which the DAC side could present. ``rst_stor_n`` did the
       same to the ingress FIFO.
     - serious
     - The write side of each FIFO, and the logic that feeds it, takes its
       domain's reset through two more flops, so that it changes only at
       its clock's edges. The flush request alone is set at once.
     - the reset crossings of sign-off; a zero-delay simulation cannot
       show it

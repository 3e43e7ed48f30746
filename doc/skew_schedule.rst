Mudgee-ROB skew schedule
========================

The clk_core tree of Mudgee-ROB is built with scheduled clock offsets on a
few groups of sinks, and the macros' clock pins always form groups of their
own. An offset counts from the nominal latency of the ordinary clk_core
registers, which is the mean of their nominal arrivals, each taken midway
between its early and late arrival. The clock tree stage builds the offsets,
and the skew check (``make skew-check``, ``scripts/check_skew.tcl``)
measures them at ss and ff on the database that you give it. The
specification, Clocks and the skew schedule, gives how offsets are built and
what they cost.

Schedule
--------

The committed schedule is ``constraints/skew_schedule.tsv``. The clock tree
stage, the scan stitch and the skew check all read it, and this table is
that file. The two-lane derivative, ``mudgee_rob_lanes2``, is built with the
same file and groups.

.. csv-table:: Sink groups
   :file: ../constraints/skew_schedule.tsv
   :delim: tab
   :header-rows: 1

Each query selects pins by name in the placed database, and a pin belongs to
at most one group. The skew check stops if two queries select the same pin,
because a macro clock pin built at the wrong group's offset could break the
capture rule. Every offset must lie within 1.5 ns of the nominal latency
and be achieved within 0.25 ns of its schedule at both ss and ff. The clk_core insertion delay, offsets included,
must stay within 3.5 ns, and the unscheduled skew within 0.7 ns.

If you add a group, give it a row in the file with its query and reason,
and record with the run the placed path report that shows the need and the
cost. A late group costs hold margin at ff on the paths into it and setup on
the paths out of it.

Achieved latency
----------------

The skew check writes each group's achieved latency and offset, and the
capture rule's margin at each macro, to ``reports/skew_table_CORNER.tsv``
beside the database when ``make skew-check-final`` runs it on ``final.odb``
with the extracted SPEF of that corner. The tables below are copies of those
files from the two builds on the mended RTL, run route-12 (``mudgee_rob``)
and run lanes2-4 (``mudgee_rob_lanes2``). The first line of each names the
generator, the corner, the database and the SPEF that it read. A sink's
nominal arrival lies midway between its early and late arrivals. A group's
latency is the mean nominal arrival of its pins, and its achieved offset is
that latency less the mean nominal arrival of the ordinary clk_core
registers. A capture row gives the macro read clock pin's own nominal
arrival as its latency and offset, and the capture rule's margin at that
macro. The macro clock pins are timed with the SRAMs' typical-only view, so the
offsets and margins are estimates.

.. csv-table:: Achieved at ss, one lane (run route-12)
   :file: ../runs/route_12_skew_table_ss.tsv
   :delim: tab
   :header-rows: 2

.. csv-table:: Achieved at ff, one lane (run route-12)
   :file: ../runs/route_12_skew_table_ff.tsv
   :delim: tab
   :header-rows: 2

.. csv-table:: Achieved at ss, two lanes (run lanes2-4)
   :file: ../runs/lanes2_4_skew_table_ss.tsv
   :delim: tab
   :header-rows: 2

.. csv-table:: Achieved at ff, two lanes (run lanes2-4)
   :file: ../runs/lanes2_4_skew_table_ff.tsv
   :delim: tab
   :header-rows: 2

The nominal latency of the ordinary clk_core registers was 2.863 ns at ss
and 1.117 ns at ff in route-12, and 2.884 and 1.117 ns in lanes2-4. Both
groups met their schedule at both corners in both designs, and the clk_core
insertion delay met its limit. In lanes2-3, the same build before the ECO
stage's macro clock step, the descriptor's read clock reached 3.552 ns at
ss (doc/flow.rst, ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - route-12, ss
     - route-12, ff
     - lanes2-4, ss
     - lanes2-4, ff
     - limit
   * - ``sram_read`` offset
     - +0.310 ns
     - +0.129 ns
     - +0.309 ns
     - +0.137 ns
     - +0.2 ns within 0.25
   * - ``sram_write`` offset
     - -0.057 ns
     - -0.017 ns
     - -0.077 ns
     - -0.013 ns
     - 0 within 0.25
   * - clk_core insertion delay, offsets included
     - 3.394 ns
     - 1.330 ns
     - 3.451 ns
     - 1.342 ns
     - at most 3.5 ns
   * - clk_core unscheduled skew
     - 0.545 ns
     - 0.202 ns
     - 0.493 ns
     - 0.227 ns
     - at most 0.7 ns
   * - worst capture margin
     - +0.128 ns
     - +0.049 ns
     - +0.124 ns
     - +0.047 ns
     - 0 or more

The read clocks are the latest sinks of the tree in both designs, and they
set the insertion delay. The capture rule holds each read clock about
0.4 ns at ss above its capture registers, whose clock gates hang on capture
taps of their own beside each channel tap, so the ``sram_read`` offset
ends above its schedule of +0.2 ns at ss. Two trials of run cts-4 that
moved the capture registers earlier, or dropped short last trunk hops, did
not lower it. Release 1.1 (run route-10, the earlier tree stage) read
3.346 ns of insertion delay and 0.541 ns of skew at ss at one lane, and
run lanes2-1, the derivative's build on that stage, 4.575 and 1.026 ns.

Capture rule
------------

Each register that takes a macro's read data must be clocked before that
macro's next rising ``clk1`` edge, as the specification, Capture rule,
states. The margin is the earliest ``clk1`` arrival at the macro less the
latest clock arrival at its capture registers, their hold time and the
0.05 ns hold uncertainty. The skew check gives the worst register of each
macro at each corner, in the capture rows of the tables above.

Every macro met the rule at both corners in both designs. The smallest
margins were +0.128 ns at ss (``banks/bank[2]``) and +0.049 ns at ff in run
route-12, and +0.124 ns at ss and +0.047 ns at ff (``banks/bank[6]``) in
run lanes2-4. The descriptor's read clock, quickened by the ECO stage in
lanes2-4, kept +0.260 ns at ss and +0.052 ns at ff. The rule binds at ff, because the derates part the early read
clock from the late capture clock there by about 0.13 ns.

The clock pin slew at tt was 146.2 ps in run route-12 and 142.37 ps in run
lanes2-4, against at most 150 ps. The ECO stage splits a local leaf whose
register clock pins break the limit at tt, as it did for two south leaves
of 24 registers in route-11, strengthens the driver of a net with one such
pin, as it did for the descriptor's ``clk1`` in lanes2-4, and first hangs a
register that the tree builder left on one of its inner nets on a leaf
below (doc/flow.rst, ECO).
In route-5 it was 151 ps, on the two registers of one cloned Farrow clock
gate that drove them without a leaf buffer, about 240 um apart. Such
clusters now take one.

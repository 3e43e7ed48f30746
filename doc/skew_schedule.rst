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
that file.

.. csv-table:: Sink groups
   :file: ../constraints/skew_schedule.tsv
   :delim: tab
   :header-rows: 1

Each query selects pins by name in the placed database. Every offset must lie
within 1.5 ns of the nominal latency and be achieved within 0.25 ns of its
schedule at both ss and ff. The clk_core insertion delay, offsets included,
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
files, and the first line of each names its run and generator. A latency is
the mean late arrival of a group's pins, and the capture rows give the
latest capture register arrival of each macro (latency) and its margin.

.. csv-table:: Achieved at ss (run route-9)
   :file: ../runs/route_9_skew_table_ss.tsv
   :delim: tab
   :header-rows: 2

.. csv-table:: Achieved at ff (run route-9)
   :file: ../runs/route_9_skew_table_ff.tsv
   :delim: tab
   :header-rows: 2

In run route-9, the signed-off build, the nominal latency of the ordinary
clk_core registers was 2.904 ns at ss and 1.134 ns at ff, and both groups
met their schedule at both corners: ``sram_read`` at +0.224 ns and
+0.116 ns, ``sram_write`` at -0.014 ns and +0.001 ns. The insertion delay
was 3.346 ns at ss and 1.328 ns at ff, and the unscheduled skew 0.545 ns
and 0.231 ns. The clock trees are those of route-6 (3.345 ns and 0.524 ns
at ss); route-7 and route-8 read 3.341 and 3.339 ns, and the differences
lie in the routes, route-9's ECO stage among them. The capture
gates hang on capture taps of their own beside each channel tap (run
cts-25, ``runs/cts_3.rst``), which took the read clocks 0.13 ns earlier than
in run route-3, where the insertion delay at ss was 3.531 ns. Route-5, the
release 1.0 build, read 3.343 ns and 0.538 ns at ss with the same clk_core
tree.

Capture rule
------------

Each register that takes a macro's read data must be clocked before that
macro's next rising ``clk1`` edge, as the specification, Capture rule,
states. The margin is the earliest ``clk1`` arrival at the macro less the
latest clock arrival at its capture registers, their hold time and the
0.05 ns hold uncertainty. The skew check gives the worst register of each
macro at each corner, in the capture rows of the tables above.

Every macro met the rule at both corners in run route-9. The smallest
margins were +0.164 ns at ss (``banks/bank[4]``) and +0.052 ns at ff
(``descriptor``). The rule binds at ff, because the derates part the early
read clock from the late capture clock there by about 0.13 ns.

The clock pin slew at tt was 0.144 ns against at most 0.150 ns in runs
route-6 to route-9. In route-5 it was 0.151 ns, on the two registers of one cloned
Farrow clock gate that drove them without a leaf buffer, about 240 um
apart; such clusters now take one.

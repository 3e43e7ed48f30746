Run place-4: capture registers fixed beside their banks
=======================================================

This run took the outline from the netlist (commit ``0589abd``, core
3,178 x 2,119 um, 48.0% utilization) and fixed each bank's capture
registers before global placement, the change that run place-3 decided.
Global placement fixes the 32 registers that a bank's ``dout1`` pins drive
in the first two full channel rows beside that bank, each at its pin's x
where the row is free, with their clock gate in the second row.

.. code-block:: text

   global_place: 32 registers and 1 clock gate fixed beside banks/bank\[0\].macro/macro
   ...
   pass  banks/bank\[7\].macro/macro: 0 of 32 capture registers away from the read edge

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60, ideal clocks
     - place-3
     - place-4
   * - core
     - 3,044 x 2,029 um
     - 3,178 x 2,119 um
   * - capture registers from the read edge, end banks (median)
     - 176 to 737 um
     - 7 to 9 um
   * - worst bank read (bank macro to capture register)
     - 2.49 ns
     - 5.03 ns
   * - setup WNS after global placement
     - -0.945 ns
     - -0.868 ns
   * - setup WNS and TNS after placement
     - -0.055 ns and -0.155 ns, 5 endpoints
     - -0.152 ns and -1.118 ns, 16 endpoints, all in ``farrow``
   * - hold WNS at ff_n40C_1v95
     - +0.058 ns
     - +0.073 ns
   * - cell area, taps and repair included
     - 942,595 um2
     - 952,265 um2
   * - global route overflow
     - 3
     - 3

The bank read now keeps the slack that the budget expects (about 4.1 ns
with the 70% allowance on the macro). The failing endpoints remain one
class, the reader's unregistered ``window`` multiplexer into the first
adders of a Farrow lane (``runs/place_4_paths.txt``), and lose 0.1 ns to
the wider outline. The worst path runs 4.9 ns from ``reader/position0``
through eight buffers and the history multiplexer, then 7.0 ns in
``farrow/lane0`` to ``h3_q``. Registering ``window`` or the tap index in
the reader, or a stage in the lane's first sum, would remove it.

The three overflowing gcells are at the descriptor macro's ``dout1`` edge
(two) and at the write edge of bank 6 in the north band (one), each over by
one track. ``make flow-ci`` passed on this run's global placement, and the
floorplan check passed on the placed design with the corridor noted as
245.7 um wide. The chains are not stitched yet, so the chain count was not
checked.

The constraint checks of ``flow/ci_checks.tcl`` were also run once on a
faulty copy of ``constraints/func.sdc`` in ``build/flow/fault/root/``, with
a false path between two ports that share no path and a maximum delay from
a port that does not exist. Both were named and the check exited 1.

.. code-block:: text

   flow-ci: FAIL func: 'get_ports no_such_port' matches nothing
   flow-ci: FAIL func: set_false_path from and to {stor_tvalid dac_valid} covers no path
   flow-ci: 2 failures

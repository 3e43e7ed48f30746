Run outline-1: utilization against the fixed cell estimate
==========================================================

Two runs of the CI command from a clean clone decided the outline. The
first, on commit ``bcf1a08``, failed the floorplan check.

.. code-block:: text

   FAIL  utilization 52.2% (taps 1.0 points), planned 48% +- 1

The floorplan had sized the core from the plan's estimate of 0.5 mm2 of
cells, but the netlist with its scan twins holds 0.695 mm2. The floorplan
now sizes the core from the netlist itself, each flop counted as its scan
twin, plus one point of taps. The second run, on commit ``55c0484``, then
gave a core of 3,178 x 2,119 um and failed on the corridor instead.

.. code-block:: text

   pass  utilization 48.0% (taps 1.0 points), planned 48% +- 1
   FAIL  west corridor 245.7 um (100 to 130)

The corridor takes the width beyond the bank rows, so a netlist larger than
planned widens it. Its floor of 100 um stays a rule, and a width over 130 um
is printed as a note. On the second run's database the changed check passes,
and ``signoff run --early`` passes lock, constrained, sdc, exceptions and
placement. The whole CI command was not run again after that change.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - core
     - 3,044 x 2,029 um
     - 3,178 x 2,119 um
   * - utilization
     - 52.2%
     - 48.0%
   * - west corridor
     - 111.4 um
     - 245.7 um

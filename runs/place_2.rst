Run place-2: probe cells and the scan enable net
================================================

Placement finished, with a worst setup slack of -0.055 ns at ss after
timing repair, and the overflow estimate that follows it failed.

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7984 terminals.
   [ERROR GRT-0029] Pin banks/wire54766/X does not have geometries below the max routing layer (met4).

Repair had used 59 probe cells (``probe_p_8`` and ``probec_p_8``), whose
pins have shapes on every metal up to met5. ORFS keeps them and the
low-power ``lpflow`` cells out of repair, and this flow had not. They are now
marked dont_use when the constraints are read.

``scan_en`` drove all 7,984 SCE pins unbuffered, because the functional
constraints hold it at 0 and repair leaves a constant net alone. The flow
now frees it after reading ``constraints/func.sdc`` and gives it an input
delay on clk_core, so repair buffers the net and the shift paths are timed.
The path reports put the case analysis back, so they show the functional
mode.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
   * - setup WNS at ss after global placement
     - -0.963 ns
   * - setup WNS and TNS at ss after placement
     - -0.055 ns and -0.202 ns, 6 endpoints, all in ``farrow``
   * - hold WNS at ff, ideal clocks
     - +0.059 ns
   * - cell area with taps and repair
     - 938,184 um2
   * - overflow estimate
     - not made (GRT-0029)

Runs
====

Every run that decided something is listed here, with a record of its own. Slack is setup slack at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty. Figures before the clock tree use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Std-cell area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 6abaa5d
     - synthesis, LANES 2 and 4
     - +0.10 (LANES 2), -0.65 (LANES 4)
     - 
     - 
     - 
     - 
     - 516,837 (LANES 2, scan flops)
   * - `r02 <r02_trial_placement.rst>`_
     - f400bb8
     - detailed placement, global route
     - +0.208
     - 0.000
     - not timed
     - 48 tracks on 38 gcells
     - 
     - 452,950 (netlist), 557,928 placed
   * - `r03 <r03_first_signoff.rst>`_
     - 5722f6a
     - routed, GDS, whole sign-off run
     - +0.230
     - 0.000
     - +0.085 (fast)
     - 1 edge
     - 0 router, 1,927 deck
     - 599,478
   * - `r04 <r04_grid_and_freeze.rst>`_
     - 8149f19
     - routed, GDS, whole sign-off run on the frozen outline
     - see record
     - 0.000
     - see record
     - 4 edges
     - 0 router
     - see record

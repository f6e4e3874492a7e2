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
     - +0.232
     - 0.000
     - +0.078 (fast)
     - 4 edges
     - 0 router, 0 deck; 1 antenna net
     - 597,821
   * - `r05 <r05_signoff_pass.rst>`_
     - 21a3050
     - routed, GDS, SIGNOFF PASS; current-density script fails
     - +0.232
     - 0.000
     - +0.078 (fast)
     - 4 edges
     - 0 router, 0 deck
     - 597,821

RTL freeze
----------

The RTL is frozen at commit ``6abaa5d``, the last change to ``rtl/``. The outline was frozen from run r03's measured standard-cell area with scan flops, clock tree and repair (599,478 um2) and the macro area (1,801,229 um2) at 53% utilization: core 2,459.52 x 1,844.64 um, die 2,499.84 x 1,874.88 um, die_area_um2 4,686,900, 4:3. The supply taps of each rail are on the north and south edges at x = 416.64, 1,249.92 and 2,083.20 um, with the VDD spine 20 um west and the VSS spine 20 um east of each tap. From freeze on, an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI.

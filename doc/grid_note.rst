Power grid note
===============

The block's grid uses Metal5 and TopMetal1 and is fed from the chip's TopMetal2 grid through six taps a rail. The taps are the ends of the TopMetal1 spines on the north and south edges, at one-sixth, one-half and five-sixths of the die's width. The figures below are those of run r05 (see ``runs/r05_signoff_pass.rst``) on the frozen outline, die 2,499.84 x 1,874.88 um.

Shapes
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch or place
   * - TopMetal1
     - VDD and VSS spines, north edge to south edge; their ends are the supply pins
     - 30 um
     - VDD at x = 396.64, 1,229.92 and 2,063.20 um, VSS at x = 436.64, 1,269.92 and 2,103.20 um
   * - TopMetal1
     - VDD/VSS strap pairs between the spines, 2 um apart, kept 5 um from the other net
     - 10 um
     - 100 um; pairs that would crowd a spine are left out
   * - Metal5
     - VDD/VSS strap pairs east-west across the core, each on a rail of its own net
     - 3.3 um
     - 52.92 um (14 rows)
   * - Metal5
     - VDD/VSS strap pairs over the macro columns, on the macros' VSS! and VDDARRAY! stripes
     - 4 um
     - 44.96 um (four stripe pitches)
   * - Metal1
     - Standard-cell rails
     - 0.44 um
     - 3.78 um rows

Rails reach TopMetal1 through stacks of 1 x 4 cuts a layer. Where a Metal5 strap of the rail's net lies on the rail, the stack ends at Metal5 and the strap's own TopVia1 array (4 x 11 on the core straps, 5 x 11 on the macro straps) carries the current up. Every macro supply pin (VDD!, VDDARRAY!, VSS!) has a via stack to a Metal5 strap.

Results
-------

The workload is the back-to-back 4096-QAM data symbols of the testbench's sustained run (``test=sustained``, 387.5 to 539.0 us of the run), with update, commit and export overlapping.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Power of the workload
     - 89.9 mW (51.5 mW in the macros)
     - 
     - 
   * - Static IR drop at that power
     - 0.67% (8.0 mV)
     - 0.91% (10.9 mV)
     - 1.6%, which is 2% at 1.25 times the power
   * - Worst current density, metal, at 1.25 times the power
     - 0.75 of 70% of the limit (Metal1)
     - 0.67 (Metal1)
     - 1
   * - Worst current density, TopVia1
     - 0.79
     - 0.80
     - 1
   * - Worst current density, Via1 to Via4, per square micron of cut
     - 4.29 (rail stacks at the spines)
     - 4.82 (Via4 over a macro)
     - 1
   * - The same, per via
     - 0.16
     - 0.17
     - 1

The drop is computed by the sign-off command from the six taps a rail. The current density comes from the project's own check (``make check-current``) on the drop analysis' per-segment currents. The technology LEF gives the cut layers' limits in its unit of current per square micron of cut, and under that reading the rail stacks next to the spines carry more than four times their share, so the grid margin for current density is not met. Read per via, as the kit's process specification states the same numbers, every via passes. More cuts in the stacks under the spines would lower the density, at the cost of vertical Metal2 and Metal4 tracks under each spine.

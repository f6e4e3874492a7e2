Power grid note
===============

The block's grid uses Metal5 and TopMetal1 and is fed from the chip's TopMetal2 grid through six taps a rail. The taps are the ends of the TopMetal1 spines on the north and south edges, at one-sixth, one-half and five-sixths of the die's width. The figures below are those of run r12 (see ``runs/r12_final_signoff.rst``), commit ``ac28a31``, on the frozen outline, die 2,499.84 x 1,874.88 um.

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
   * - Metal5
     - Bridges that join the macro straps of neighbouring columns across the 30 um channels, on a rail of their own net
     - 3.3 um in the channel, 4 um at the jogs
     - 229 of the 272 strap pairs' ends; 43 would come within 0.48 um of the other net
   * - Metal1
     - Standard-cell rails
     - 0.44 um
     - 3.78 um rows

Rails reach TopMetal1 through stacks of 1 x 4 cuts a layer. Where a Metal5 strap of the rail's net lies on the rail, the stack ends at Metal5 and the strap's own TopVia1 array (4 x 11 on the core straps, 5 x 11 on the macro straps) carries the current up. Every macro supply pin (VDD!, VDDARRAY!, VSS!) has a via stack to a Metal5 strap, and each strap-to-stripe overlap holds a full-length Via4 array (6 x 399 cuts on a VSS! or VDDARRAY! stripe, 6 x 81 on a VDD! stripe of the pin band). Only the middle column of each group lies under a spine, and the bridges carry the other columns' current along Metal5 from it.

Results
-------

The workload is the back-to-back 4096-QAM data symbols of the testbench's sustained run (``test=sustained``, 387.5 to 539.0 us of the run), with update, commit and export overlapping. The drop is computed by the sign-off command from the six taps a rail. The current density comes from the project's own check (``make check-current``) on the drop analysis' per-segment currents, at 1.25 times the workload's power, as a ratio to 70% of the technology LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Power of the workload
     - 90.2 mW (51.5 mW in the macros)
     - 
     - 
   * - Static IR drop at that power
     - 0.44% (5.3 mV)
     - 0.46% (5.5 mV)
     - 1.6%, which is 2% at 1.25 times the power
   * - Metal1 to TopMetal1, worst segment
     - 0.64 (Metal4 stripe of a pin band)
     - 0.47 (Metal1)
     - 1
   * - TopVia1
     - 0.88
     - 0.81
     - 1
   * - Via1 to Via3, rail stacks, per square micron of cut (the LEF's reading)
     - 2.47 (under the spine at x = 2,063.20, next to the north taps)
     - 2.69 (under the spine at x = 2,103.20, next to the north taps)
     - 1
   * - Via4, per square micron of cut
     - 5.10 (a pin-band array, its centre row)
     - 5.16 (a macro strap of u_pend0, its centre row)
     - 1
   * - Every via, per via (the kit's process specification)
     - 0.18
     - 0.19
     - 1

.. image:: images/drop_vdd.png
   :width: 48%
   :alt: Static drop map of VDD

.. image:: images/drop_vss.png
   :width: 48%
   :alt: Static drop map of VSS

The maps give the worst drop of the cell and macro pins in each 10 um square, from no drop (pale) to the rail's worst (dark red), with the macros outlined and the scale bar below. Macro supply pins are single points there.

The drop is a quarter of the limit, and the metal and TopVia1 pass. The cut layers do not pass under the LEF's reading of current per square micron of cut, so the grid margin for current density is not met and the block is not accepted. Read per via, as the kit's process specification states the same numbers, every via passes with five times to spare. Two causes remain (runs r07 to r11). The rail stacks under the spines over the middle columns, in the rows next to the north and south edges, take current sideways into the rails, since the rails there run beside the core straps, and four cuts carry it. The worst Via4 rows lie at the centre of a macro's supply stripe, where the drop analysis joins one row of about 10 cuts to the strap's node line and loads it with 0.43 to 0.49 mA, while the whole array of 2,394 cuts carries 0.0014 mA a cut. More cuts in every rail stack closed the routing, and longer stacks only under the spines drew more current into the row nearest the spine's feed.

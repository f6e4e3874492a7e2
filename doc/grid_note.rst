Power grid note
===============

The block's grid uses Metal5 and TopMetal1 and is fed from the chip's TopMetal2 grid through six taps a rail. The taps are the ends of the TopMetal1 spines on the north and south edges, at one-sixth, one-half and five-sixths of the die's width. The figures below are those of run r17 (see ``runs/r17_release.rst``), commit ``526e373``, on the frozen outline, die 2,499.84 x 1,874.88 um.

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
     - 100 um, 50 um over the center; pairs that would crowd a spine are left out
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
     - 226 of the 272 strap pairs' ends; 46 would come within 0.48 um of the other net
   * - Metal5
     - A strap on every rail of the strips between the column groups and the core's north and south edges
     - 1.6 um in the west, 3.3 um in the east
     - every rail, 53 straps
   * - Metal5
     - VDD straps on the pin band's short VDD! stripes near the middle columns' ends
     - 4 um
     - within 60 um (west) and 100 um (east) of the core's edge, 20 straps
   * - Metal1
     - Standard-cell rails
     - 0.44 um
     - 3.78 um rows

Rails reach TopMetal1 through stacks of 1 x 4 cuts a layer, which carry about 0.032 mA at the workload's power. Each rail has a stack under every TopMetal1 strap, three under a strap over the center and in the mid-height band, and one every 5 um across a spine except over a channel. In the strips every rail is tied to its Metal5 strap every 5 um outside the channels' mouths. The stacks in the channels' rows, and those of the strips within 8 um of a mouth or 20 um of a spine, have 8 cuts a layer. Where a Metal5 strap of the rail's net lies on the rail, the stack ends at Metal5 and the strap's own TopVia1 array carries the current up. Every macro supply pin (VDD!, VDDARRAY!, VSS!) has a via stack to a Metal5 strap, and each strap-to-stripe overlap holds a full-length Via4 array (6 x 399 cuts on a VSS! or full-length VDD stripe, 6 x 304 on a VDDARRAY! stripe, 6 x 81 on a VDD! stripe of the pin band). Only the middle column of each group lies under a spine, and the bridges carry the other columns' current along Metal5 from it.

Results
-------

The workload is the back-to-back 4096-QAM data symbols of the testbench's sustained run (``test=sustained``, 387.5 to 539.0 us of the run), with update, commit and export overlapping. The drop is computed by the sign-off command from the six taps a rail. The current density comes from the project's own check (``make check-current``) on the drop analysis' per-segment currents, at 1.25 times the workload's power, as a ratio to 70% of the technology LEF's DC limit. Metal, TopVia1 and the rail stacks are read segment by segment and row by row. The SRAMs' Via4 arrays are read as their mean cut current times the largest cut-to-mean ratio that a resistor-network solve of each kind found (run r15): 6.9 for VSS!, 11.1 for the VDD stripes, 2.2 for the pin band. The drop analysis draws each SRAM pin's current at one node of each stripe and joins an array to its strap in rows, which the solve showed to put 13 times the array's mean on the cuts at that node, against 3 to 6 times with the current drawn along the stripe; the row reading is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Power of the workload
     - 90.1 mW (51.5 mW in the macros)
     - 
     - 
   * - Static IR drop at that power
     - 0.33% (4.0 mV)
     - 0.35% (4.2 mV)
     - 1.6%, which is 2% at 1.25 times the power
   * - Metal1
     - 1.04 (a rail's share of the north strip's current crossing the west middle-inner channel's mouth)
     - 0.94
     - 1
   * - Metal2 to TopMetal1, worst segment
     - 0.31 (Metal4 stripe of a pin band)
     - 0.28
     - 1
   * - Rail stacks, Via1 to Via4
     - 0.82
     - 0.96
     - 1
   * - TopVia1
     - 0.69
     - 0.86
     - 1
   * - SRAM Via4 arrays, mean times the solve's ratio
     - 1.04 (a VDDARRAY! array of u_est1), pin band 1.006
     - 0.96 or less
     - 1
   * - SRAM Via4 arrays, the analysis' worst row
     - 3.94 (a pin-band array, 0.0042 mA a cut over the array)
     - 4.79 (u_pend0, its centre row; 0.0013 mA a cut over the array)
     - 1
   * - Every via, per via (the kit's process specification)
     - 0.14
     - 0.17
     - 1

.. image:: images/drop_vdd.png
   :width: 48%
   :alt: Static drop map of VDD

.. image:: images/drop_vss.png
   :width: 48%
   :alt: Static drop map of VSS

The maps give the worst drop of the cell and macro pins in each 10 um square, from no drop (pale) to the rail's worst (dark red), with the macros outlined and the scale bar below. Macro supply pins are single points there.

The drop is a fifth of the limit. Three items stay just over the current-density bar, so the grid margin is not met and the block is not accepted: the Metal1 piece where the rails of the north strip cross the mouth of the west middle-inner channel, which is left free of stacks for its vertical tracks; one VDDARRAY! array read with the largest ratio that the solve found for any VDD array, which came from the end of an array with a mean a third of this one's; and the worst pin-band array, at 1.006. Every rail stack, TopVia1 array and other metal passes. Read per via, as the kit's process specification states the same numbers, every via passes with at least five times to spare.

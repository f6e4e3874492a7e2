Power grid note
===============

The block's grid uses Metal5 and TopMetal1 and is fed from the chip's TopMetal2 grid through six taps a rail. The taps are the ends of the TopMetal1 spines on the north and south edges, at one-sixth, one-half and five-sixths of the die's width. The figures below are those of release 3.0's layout in run r33 (*r32 and r33: Release 3.0 with the second strap slit*), commit ``7138c71``, on the frozen outline, die 2,499.84 x 1,874.88 um, unless a row names an earlier run. Release 3.0's peak workload draws 38% more power than release 2.0's, because its update pass runs at the full lane rate, so the grid of release 1.2 is strengthened where the current enters: bars along the core's north and south edges, more macro straps near the east taps, stacks inside two channel mouths (run r30), and a second VDD strap beside the east VDD spine (runs r31 and r32). Every item meets the current-density target.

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
     - 100 um, 50 um over the center and over the macro columns; pairs that would crowd a spine are left out
   * - TopMetal1
     - A second VDD strap beside the VDD spine at 5W/6, the core's height, with stacks to the strips' rails every 5 um as under a spine; fed through the Metal5 straps below it, its ends 5.78 um short of the bars, and in the GDS a column of 108 slits along its middle (2.8 um wide, at most 20 um long, 1 um clear of every TopVia1 cut)
     - 37.5 um
     - 13.22 um west of the spine (x = 1,997.48 to 2,034.98 um), between the channel's VSS strap and the regular pair over the east inner column
   * - TopMetal1
     - Bars along the core's north and south edges, VDD west and VSS east of their spines and of the second VDD strap, joined to the straps of their net that end over them
     - 10.85 um (VDD) and 14.63 um (VSS, reaching 1.15 um into the core), 2 um from the other net's strap ends and 1.64 um from the die's edge
     - to the core's west or east edge, or halfway to the facing spine of the other net, 10 um from that net's bar; the second VDD strap's bars overlap the spine's
   * - Metal5
     - VDD/VSS strap pairs east-west across the core, each on a rail of its own net
     - 3.3 um
     - 52.92 um (14 rows)
   * - Metal5
     - VDD/VSS strap pairs over the macro columns, on the macros' VSS! and VDDARRAY! stripes
     - 4 um
     - 44.96 um (four stripe pitches)
   * - Metal5
     - VDD and VSS straps on the full-length stripes of the east middle and inner columns near the core's north and south edges, and on the four full-width VDD! stripes over the middle of each east middle-column macro
     - 4 um
     - every stripe of either net within 100 um of the core's edge, 54 straps
   * - Metal5
     - Bridges that join the macro straps of neighbouring columns across the 30 um channels, on a rail of their own net
     - 3.3 um in the channel, 4 um at the jogs
     - 194 of the 272 strap pairs' ends; 58 would come within 0.48 um of the other net, and the 20 within 100 um of the north and south edges are left out
   * - Metal5
     - A strap on every rail of the strips between the column groups and the core's north and south edges
     - 1.6 um in the west, 3.3 um in the east and across the mouths of the channels beside the spines
     - every rail, 53 straps
   * - Metal5
     - VDD straps on the pin band's short VDD! stripes near the middle columns' ends; further in, the east middle column's short VDD! stripes have no Via4 array, also under a macro strap (26 arrays left out)
     - 4 um
     - within 80 um (west) and 140 um (east) of the core's edge, 29 straps
   * - Metal1
     - Standard-cell rails
     - 0.44 um
     - 3.78 um rows

Rails reach TopMetal1 through stacks of 1 x 4 cuts a layer, which carry about 0.032 mA at the workload's power. Each rail has a stack under every TopMetal1 strap, three under a strap over the center and in the mid-height band, and one every 5 um across a spine except over a channel. In the strips every rail is tied to its Metal5 strap every 5 um outside the channels' mouths, and in the two mouths under a spine at the channel's center and 5 and 10 um each side, 157 stacks in all. The stacks in the channels' rows, every stack of the strips, a spine's own stacks over a mouth and the stacks within 6 um of a strap in the mid-height band have 8 cuts a layer. A Via4 array that cannot widen beside another Metal5 shape gets a second row of four cuts, or a filler to the shape where it is of its own net. Where a Metal5 strap of the rail's net lies on the rail, the stack ends at Metal5 and the strap's own TopVia1 array carries the current up. Every macro supply pin (VDD!, VDDARRAY!, VSS!) has a via stack to a Metal5 strap, and each strap-to-stripe overlap holds a full-length Via4 array (6 x 399 cuts on a VSS! or full-length VDD stripe, 6 x 304 on a VDDARRAY! stripe, 6 x 81 on a VDD! stripe of the pin band). Only the middle column of each group lies under a spine, and the bridges carry the other columns' current along Metal5 from it, except near the taps. There the drop analysis, which joins all the stripes of a macro pin at one node, fed a whole macro through the one array nearest the tap, so those straps take their current from the TopMetal1 straps over their own column.

Results
-------

The workload is the back-to-back 4096-QAM data symbols of the testbench's sustained run (``test=sustained``, 385.5 to 502.7 us of the run), with update, commit and export overlapping. The drop is computed by the sign-off command from the six taps a rail. The current density comes from the project's own check (``make check-current``) on the drop analysis' per-segment currents, at 1.25 times the workload's power, as a ratio to 70% of the technology LEF's DC limit. Metal, TopVia1 and the rail stacks are read segment by segment and row by row. The SRAMs' Via4 arrays are read as their mean cut current times the largest cut-to-mean ratio that a resistor-network solve of each kind found (run r15): 6.9 for VSS!, 11.1 for the VDD stripes, 2.2 for the pin band. The drop analysis joins all the stripes of an SRAM pin at one node, draws the pin's current there and joins an array to its strap in rows, which the solve showed to put 13 times the array's mean on the cuts at the stripe's centre, against 3 to 6 times with the current drawn along the stripe; the row reading is given beside it. A row that joins a cell's finger to the rail it crosses is read at the wire that takes its current on (run r19), or on the rail when a rail row within 2.5 um carries at least half of its current, since the analysis' table leaves out rows there (run r25).

The specification's targets hold at the slow corner (1.08 V, 125 C), so the grid is judged there and at the typical corner (1.20 V, 25 C), each with the cells' and the SRAMs' Liberty of its corner (``make check-current-corner`` runs the slow one).

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Power of the workload, typical / slow corner
     - 126.37 mW (75.80 mW in the macros) / 102.71 mW (60.26 mW)
     - 
     - 
   * - Static IR drop at that power, typical
     - 0.33% (4.0 mV)
     - 0.34% (4.1 mV)
     - 1.6%, which is 2% at 1.25 times the power
   * - Static IR drop at that power, slow
     - 0.35% (3.7 mV)
     - 0.35% (3.8 mV)
     - 1.6% of 1.08 V
   * - Metal1, typical
     - 0.96 (a rail of the south strip under the VSS spine at W/6, beside the west channel's mouth)
     - 0.86 (a rail of the north strip under the second VDD strap)
     - 1
   * - Metal2 to TopMetal1, worst segment, typical
     - 0.33 (a Metal5 strap of the south strip)
     - 0.21 (a Metal5 strap)
     - 1
   * - Rail stacks, Via1 to Via4, typical
     - 0.82 (in the north mouth of the east channel)
     - 0.70 (in the same mouth)
     - 1
   * - TopVia1, typical
     - 0.56
     - 0.74
     - 1
   * - SRAM Via4 arrays, mean times the solve's ratio, typical
     - 0.96 and 0.89 (the pin-band arrays of ``u_pend0`` and ``u_pend1`` nearest the east taps); 0.88 (``u_est0``'s VDDARRAY! array nearest the south tap)
     - 0.65 (a VSS! array)
     - 1
   * - Worst item at the slow corner
     - 0.87 (the Metal1 rail at W/6); pin-band array 0.85, rail stacks 0.74
     - Metal1 0.77, rail stacks 0.68, VSS! arrays 0.58
     - 1
   * - SRAM Via4 arrays, the analysis' worst row, typical (run r31, the same layout)
     - 2.72 (a full-width VDD! array)
     - 4.42 (a VSS! array)
     - 1
   * - Every via, per via (the kit's process specification), typical (run r20)
     - 0.13 (a Via4 row)
     - 0.13 (a Via4 row)
     - 1

.. image:: images/drop_vdd.png
   :width: 48%
   :alt: Static drop map of VDD

.. image:: images/drop_vss.png
   :width: 48%
   :alt: Static drop map of VSS

The maps, of release 3.0's layout in run r32 (the same layout as run r33's), give the worst drop of the cell and macro pins in each 10 um square, from no drop (pale) to the rail's worst (dark red), with the macros outlined and the scale bar below. Macro supply pins are single points there.

The drop is under a quarter of the limit, and every item of the grid meets the current-density target. The worst items are a Metal1 rail of the south strip at W/6 and the pin-band VDD! array of ``u_pend0`` nearest the south tap at 5W/6. The drop analysis joins all the stripes of an SRAM pin at one node, so a pin beside a spine acts as a wire without resistance: in run r30's layout ``u_pend0``'s VDD! pin took 8.8 mA in through its six pin-band arrays nearest the south tap while it draws 3.35 mA, and gave the rest back further in (run r31). The second VDD strap lowers the east VDD grid's resistance along the column, and the pin band's arrays beyond 140 um, which only handed current back, are left out. Run r30's layout also had 208 supply wires and vias laid twice, which the analysis took as extra paths, so its reading of 1.189 was flattered: without the copies its worst array read 1.240 at the clock-tree stage, and ``make check-copies`` now refuses any copy (run r31). Every item depends somewhat on the placement, since the rails near the channels' mouths carry the current of the cells beside them: narrower or slotted versions of the strap, each with its own placement, read 1.01 to 1.13 (run r31). At the fast corner, for information, the block draws 163.99 mW, drops 0.33% (VDD) and 0.34% (VSS), and the current check reads 1.163 on the same pin-band array, 1.123 on the Metal1 rail at W/6 and 1.035 on a VSS rail of the north strip (run r32); the fast corner is not a target of the grid. Read per via, as the kit's process specification states the same numbers, every via passed with several times to spare (run r20; not repeated).

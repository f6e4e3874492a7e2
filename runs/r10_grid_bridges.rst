r10: Macro straps joined across the channels
============================================

r07 traced the rail current to the macros of the outer and inner columns, which no spine crosses: their Metal5 straps ended at each macro, so their current came from the spines through the rows above, below and between the macros, half of it on the rails. The third attempt joins the Metal5 straps of neighbouring columns across the 30 um channels, so that each column group's straps run from the spine over the middle column to both other columns. In a channel a bridge runs on the nearest rail of its own net, like the core straps, and jogs to the macro strap inside the halo; a bridge that would come closer than 0.48 um to the other net, the core pairs' own spacing, is left out. 229 of 272 bridges fit, and the grid passes the design rule check. Judged like r08, at first on commit ``d667fd6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r05 placed)
     - After
   * - Rail stacks, worst row, VDD / VSS
     - 3.36 / 3.20
     - 1.61 / 1.84
   * - Macro Via4 arrays, VDD / VSS
     - 4.10 / 4.83
     - 4.92 / 5.07
   * - Static drop, VDD / VSS
     - 0.66% / 0.89%
     - 0.32% / 0.32%
   * - Global-route overflow
     - 0 / 62 / 55
     - 0 / 43 / 32

The drop halved and the rail stacks' worst row fell by half, to the stacks under the spines over the middle columns in the rows next to the north and south edges and in the mid-height channel (VDD 2,063.20, 858.06; VSS 2,103.20, 1,821.96). The macro arrays did not improve. Their worst rows are still the single rows that meet a strap's node line at the centre of a stripe (VSS 2,161.57, 71.77 on u_pend0, 0.43 mA in one row of 10.4 cuts, 2.65 mA over the array's 2,394 cuts), now fed along the bridged straps. The current-density script had to learn one case: the analysis puts a via's node at the corner of a bridge that merges with the via's pad, up to 1.5 um from the cuts, or one joining shape away.

Kept. The bridges are in ``flow/grid.tcl`` from commit on; run r12 routes and signs off the layout with them.

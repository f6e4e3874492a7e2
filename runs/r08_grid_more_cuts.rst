r08: More cuts in every rail stack
==================================

The first attempt at the rail stacks of r07 gave every stack from a Metal1 rail to TopMetal1 as many cuts as the TopMetal1 shape above it holds along the rail, instead of four (``rail_via_columns`` 60 in place of 4, commit ``d667fd6`` otherwise). Judged at placement with ``make grid-ir`` and global routing, against r05's placed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r05 placed)
     - After
   * - Rail stacks, worst row, VDD / VSS (ratio to 70% of the LEF limit at 1.25 times)
     - 3.36 / 3.20
     - 2.08 / 2.30 (Via1; Via2 and Via3 1.21 / 1.49)
   * - Macro Via4 arrays, VDD / VSS
     - 4.10 / 4.83
     - 4.16 / 5.03
   * - Static drop, VDD / VSS
     - 0.66% / 0.89%
     - 0.59% / 0.80%
   * - Global-route overflow, horizontal / vertical tracks, gcell edges
     - 0 / 62 / 55
     - 460 / 3,156 / 1,765

The stacks took more current as their resistance fell, and the drop analysis joins a long array at several rows and loads the row nearest the current's source: the worst row of a 60-cut stack under a spine carried 0.021 mA a cut against 0.0048 over all its cuts. A row of Metal2, Metal3 and Metal4 pads under every strap on every rail closed the vertical tracks of the center and the channels, so routing could not have followed. Rejected.

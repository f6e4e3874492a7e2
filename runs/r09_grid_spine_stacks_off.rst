r09: No rail stacks under the spines
====================================

Since r07 found the rail current entering at the spines, the second attempt took away the rail stacks under the spines wherever the rail runs on to other straps on both sides, 627 stacks, and kept those of the short rails in the channels, which have no other feed (a first try without that exception left 210 rail pieces cut off). Commit ``d667fd6`` otherwise, judged like r08.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r05 placed)
     - After
   * - Rail stacks, worst row, VDD / VSS
     - 3.36 / 3.20
     - 3.14 / 3.05
   * - Macro Via4 arrays, VDD / VSS
     - 4.10 / 4.83
     - 4.09 / 4.84
   * - TopVia1, VSS
     - 0.81
     - 0.98
   * - Static drop, VDD / VSS
     - 0.66% / 0.89%
     - 0.68% / 0.92%
   * - Global-route overflow
     - 0 / 62 / 55
     - 0 / 41 / 29

The current entered the rails one strap farther out instead, at the stacks next to the spines (VDD 2,175.16, 858.06 in the mid-height channel), and the TopVia1 arrays at the spines took what the rails no longer carried. The rails still run beside the only Metal5 that reaches the outer and inner columns, so their share of that current stayed. Rejected.

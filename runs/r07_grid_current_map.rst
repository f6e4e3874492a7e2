r07: Where the grid's current density fails
===========================================

Run r05 passed sign-off, but the current-density script failed on the via stacks from the Metal1 rails to TopMetal1 (4.29 times 70% of the LEF's per-area limit on VDD, 4.22 on VSS) and on the Via4 arrays from the macros' Metal4 stripes to the Metal5 straps (4.10 on VDD, 4.82 on VSS). This record maps where the current comes from before anything was changed. The drop analysis of r05's layout was repeated with the sign-off command's power and IR checks alone (commit ``d667fd6``, the layout of r05, ``--only power,ir``), which gave the same drop as r05 (0.67% and 0.91%). ``scripts/grid_map.py`` then read the segment currents.

Rail stacks
-----------

For each stack the map gives its current, the current of all the cells on its rail between the neighbouring stacks, which is the most it can feed locally, and the rest, which must pass along the rail to another stack. The twenty worst stacks of each rail are all under the spines over the middle macro columns (x = 396.64 and 2,063.20 for VDD, 436.64 and 2,103.20 for VSS), in the rows above and below the macros within 60 um of the north and south edges, or in the mid-height channel. Excerpt, currents in mA at the workload's power::

    VDD        x         y            under   stack  ratio   cells  passed  to west  to east
         2063.07   1848.42    30 um at 2063  0.1388   4.29  0.0040  0.1348     89.3    112.1
         2063.07     26.46    30 um at 2063  0.1374   4.25  0.0038  0.1336     87.9    111.3
         2063.20   1833.30    30 um at 2063  0.1349   4.17  0.0529  0.0820     88.0    112.0
    VSS  2103.20   1844.64    30 um at 2103  0.1366   4.22  0.0258  0.1108     61.8     84.0
         2103.20     30.24    30 um at 2103  0.1317   4.07  0.0218  0.1099     61.9     84.0
    VDD: 4312 rail stacks carry 51.51 mA, of which at least 26.14 mA pass along a rail to another stack
    VSS: 4200 rail stacks carry 52.70 mA, of which at least 26.49 mA pass along a rail to another stack

At least half of the rail stacks' current is not for the cells on their rails. It enters the rails at a spine and leaves them at a strap 60 to 150 um away. The cause is in the floorplan of the grid. The macro straps on Metal5 covered one macro each, so the macros of the outer and inner columns, which have no spine above them, were fed only through the rows above, below and between the macros: their core Metal5 pairs and their rails, which run parallel on Metal1. The rails there carry about 40% of that current, because seven rails of 0.44 um lie beside each 3.3 um Metal5 strap, and they take it in and give it back through stacks of four cuts. On average a stack carried 0.37 of the limit, and 842 of the 8,512 stacks were over it.

Macro Via4 arrays
-----------------

Each macro strap lies along a supply stripe of its macro with a full-length Via4 array: 6 x 399 cuts over a VSS! or VDDARRAY! stripe, 6 x 81 over a VDD! stripe of the pin band. The drop analysis joins such an array to its strap at one node every 0.7 to 1 um, 230 to 260 rows for 2,394 cuts, and the script shares each row's current over cuts / rows, 9 to 10 cuts. The worst rows lie at the centre of a stripe, where one row meets the strap's own node line and takes 0.36 mA (VSS, u_pend2 next to the mid-height channel) while the rows beside it take 0.05 to 0.15 mA. The array as a whole carries 1.34 mA, 0.0006 mA a cut::

    array                                    x0       y0       x1       y1  cuts  rows   total     row  ratio  peak row at
    via4_5_191340_2810_6_399_480_480    2288.22   809.90  2479.44   812.49  2394   260  1.3386  0.3588   4.82  (2383.83, 810.00)
    via4_5_38825_2810_6_81_480_480      2066.51    64.85  2105.11    67.44   486    41  3.0606  0.3989   4.16  (2085.81, 66.14)

These rows are set by how the analysis lumps an array into nodes, not by a shortage of cuts: every strap-to-stripe overlap already holds the largest array that fits. The Metal4 stripe beside the strap also carries current along the macro, 0.54 mA into that node from the east.

What followed
-------------

Runs r08 to r11 each try one cause: more cuts in every rail stack, no rail stacks under the spines, Metal5 bridges that join the macro straps of neighbouring columns, and longer stacks where the rails still carry current sideways. Each was judged at placement with ``make grid-ir``, which repeats the analysis on the placed DEF with r05's instance power (the clock tree's 9.7 mW missing before the tree), and by global routing. The same analysis of r05's own placed layout is the baseline: rail stacks 3.36 (VDD) and 3.20 (VSS), Via4 4.10 and 4.83, drop 0.66% and 0.89%, and 62 tracks of vertical overflow on 55 gcell edges.

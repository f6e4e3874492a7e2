r04: Supply via fix and the frozen outline
==========================================

The kit deck's 1,927 markers in r03 were all on supply vias. The core's Metal5 straps are a grid of their own, so the rail stacks from Metal1 to TopMetal1 did not see them. Each Metal5 strap lies on a rail of its own net, and where that rail crossed a TopMetal1 strap, the rail stack's 1x4 TopVia1 array landed half a pitch off the strap's 3x11 array. That gave 7,752 cut shorts in the router's checker (1,284 TV1.a and 640 TV1.b in the deck) and three Metal5 notches beside strap ends in the column channels.

The grid stage now ends a rail stack at Metal5 wherever a strap of its net lies on the rail under the same TopMetal1 shape (1,032 stacks), joins the nine stacks that sat beside a strap with a Metal5 patch, and redraws every strap's TopVia1 array as large as both straps allow (4x11 on the core straps, 5x11 on the macro straps). The stage runs the router's rule check on the grid alone and stops on any marker; with the stack ending switched off it stopped on 243.

.. list-table::
   :header-rows: 1

   * - 
     - r03
     - r04
   * - Router's checker, placed database, supply nets
     - 8,311
     - 0
   * - Kit deck, TopVia1 and Metal5 rules, final GDS
     - 1,927
     - 0
   * - Setup slack, slow corner, final stage
     - +0.174 ns
     - +0.189 ns
   * - Hold slack, fast corner, final stage
     - +0.092 ns
     - +0.095 ns

The outline was then frozen from r03's routed cell area with scan, tree and repair, 599,478 um2: (599,478 + 1,801,229) / 0.53 = 4,529,636 um2 of core, rounded up to whole sites and rows at 4:3, gives a core of 2,459.52 x 1,844.64 um and a die of 2,499.84 x 1,874.88 um. The supply taps move with it, to x = 416.64, 1,249.92 and 2,083.20 um. On the frozen outline the flow's final stage gives 53% utilization, setup +0.178 ns at the slow corner and hold +0.075 ns at the fast corner, insertion 2.088 ns and skew 0.239 ns.

Still open: the rail via stacks' current density, which more cuts would lower only by taking signal tracks (eight columns gave eight congested edges in global routing, and detailed routing did not start).

The whole sign-off run on this layout gave SIGNOFF FAIL with 27 checks passed, among them drc with 0 markers. Three failed. The bench caught 23 of the 30 drawn mutants, under the 26 required. One antenna net remained, ``u_memories.u_rx1.u_macro/A_ADDR[2]`` at a ratio of 238 against 200: the sign-off check counts the Metal2 at that pin, which the router's own check starts to count only at Metal3, so the flow's repair never saw it. The record was not yet written. The next run, r05, answers each of the three.

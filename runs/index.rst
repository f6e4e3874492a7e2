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
   * - `r06 <r06_core_reset_symbols.rst>`_
     - 95f641f
     - testbench on the RTL, before and after the symbol numbers
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r07 <r07_grid_current_map.rst>`_
     - d667fd6
     - drop analysis of r05's layout, current map
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r08 <r08_grid_more_cuts.rst>`_
     - d667fd6
     - placement, global route; more cuts in every rail stack, rejected
     - 
     - 
     - 
     - 3,156 tracks on 1,765 edges
     - 
     - 
   * - `r09 <r09_grid_spine_stacks_off.rst>`_
     - d667fd6
     - placement, global route; no rail stacks under the spines, rejected
     - 
     - 
     - 
     - 41 tracks on 29 edges
     - 
     - 
   * - `r10 <r10_grid_bridges.rst>`_
     - b7192be
     - placement, global route; macro straps bridged across the channels, kept
     - 
     - 
     - 
     - 43 tracks on 32 edges
     - 
     - 
   * - `r11 <r11_grid_longer_stacks.rst>`_
     - ef4b17a
     - placement, global route, one routed; longer rail stacks, rejected
     - 
     - 
     - 
     - 7 edges at route (variant D)
     - 0 router
     - 
   * - `r12 <r12_final_signoff.rst>`_
     - ac28a31
     - clean checkout to GDS, SIGNOFF PASS; current-density script fails
     - +0.215
     - 0.000
     - +0.097 (fast)
     - 7 edges
     - 0 router, 0 deck
     - 602,811
   * - `r13 <r13_release.rst>`_
     - db232e5
     - clean checkout to GDS, release run, SIGNOFF PASS; current-density script fails
     - +0.215
     - 0.000
     - +0.097 (fast)
     - 7 edges
     - 0 router, 0 deck
     - 602,811
   * - `r14 <r14_grid_judged_at_cts.rst>`_
     - 5de75ca
     - drop analysis of r13's placement, clock tree stage and routed layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r15 <r15_cut_currents.rst>`_
     - 526e373
     - resistor-network solve of r13's worst via arrays
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r16 <r16_grid_rail_feeds.rst>`_
     - 526e373
     - clock tree stage and routing of nine grid steps; kept
     - +0.265 (flow, last step)
     - 0.000
     - +0.254 (flow, slow)
     - 7 to 41 edges
     - 0 router
     - 
   * - `r17 <r17_release.rst>`_
     - 526e373
     - clean checkout to GDS, SIGNOFF PASS, release run; current-density script fails on three items
     - +0.313
     - 0.000
     - +0.053 (fast)
     - 41 edges
     - 0 router, 0 deck
     - 598,451
   * - `r18 <r18_hold_fast_corner.rst>`_
     - 29852e5
     - hold paths of r12 and r17 at the fast corner, read again
     - 
     - 
     - +0.097 (r12), +0.053 (r17)
     - 
     - 
     - 
   * - `r19 <r19_grid_margins.rst>`_
     - f539a3f
     - clock tree stage of eleven grid steps, two routed; kept
     - +0.247 (flow, kept step)
     - 0.000
     - +0.096 (flow, fast)
     - 59 and 68 edges
     - 0 router
     - 
   * - `r20 <r20_release.rst>`_
     - f539a3f
     - clean checkout to GDS, SIGNOFF PASS, every script passes at the typical and the slow corner; release run
     - +0.277
     - 0.000
     - +0.090 (fast)
     - 68 edges
     - 0 router, 0 deck
     - 600,704

   * - `r21 <r21_eco.rst>`_
     - cfe42b8
     - ECO stage on r20's final database: 52 cells added, 9 removed, none moved; sign-off of the ECO layout
     - +0.277
     - 0.000
     - +0.090 (fast)
     - not counted by the incremental route
     - 0 router, 0 deck
     - 601,555
   * - `r22 <r22_release.rst>`_
     - 05e81f9
     - clean checkout to GDS for release 1.2 and its ECO: SIGNOFF PASS for the block, SIGNOFF OPEN for the ECO (nets rerouted 103 against 89); release run of the ECO
     - +0.277
     - 0.000
     - +0.090 (fast)
     - 0 recounted on both final databases, withdrawn in r23 (the session routed no net)
     - 0 router, 0 deck
     - 601,555 (ECO), 600,704
   * - `r23 <r23_release.rst>`_
     - 8f2346f
     - clean checkout to GDS for release 1.2 and its ECO, with the ECO's cells on free sites: SIGNOFF PASS for both (nets rerouted 89 against 89); release run of the ECO
     - +0.277
     - 0.000
     - +0.090 (fast)
     - 57 (ECO), 66, on a global route of each final placement
     - 0 router, 0 deck
     - 601,555 (ECO), 600,704
   * - `r24 <r24_spare_pool.rst>`_
     - 891e1c1, d90f32b
     - development builds of release 2.0: release 1.3's change in the sources, the spare pool, release 1.2's pins placed again; sign-off's logic, layout and timing checks only
     - +0.271
     - 0.000
     - +0.066 (fast)
     - 16 before detailed routing
     - 0 router
     - 617,790
   * - `r25 <r25_release.rst>`_
     - d90f32b, e99beb0
     - clean checkout to GDS for release 2.0, with the spare pool: SIGNOFF PASS and every project script; release run
     - +0.271
     - 0.000
     - +0.066 (fast)
     - 16 before detailed routing
     - 0 router, 0 deck
     - 617,790
   * - `r26 <r26_signoff.rst>`_
     - 0507c10
     - clean checkout to GDS for release 2.0 in one run: SIGNOFF PASS with 30 checks and every project script
     - +0.271
     - 0.000
     - +0.066 (fast)
     - 16 before detailed routing
     - 0 router, 0 deck
     - 617,790
   * - `r27 <r27_skip_recovery_eco.rst>`_
     - 184b2f9, 31a2ded
     - release 2.1: release 2.0 rebuilt from a clean checkout (SIGNOFF PASS, 29 checks) and the skip recovery made on its routed layout with 23 spares in metal and vias alone (SIGNOFF PASS, 30 checks, frozen goals met); every project script on both; release run of the ECO configuration
     - +0.271
     - 0.000
     - +0.066 (fast)
     - not reported by the ECO stage's incremental global route of the 50 changed nets
     - 0 router, 0 deck
     - 617,790
   * - `r28 <r28_rtl_repairs.rst>`_
     - 353762c to f0acc8c
     - RTL repairs after release 2.1: masked export, full-rate remapper, takeover at a skip, reset-safe latency assertion; testbench at two and four lanes, synthesis
     - 
     - 
     - 
     - 
     - 
     - 472,254 (synthesis)
   * - `r29 <r29_release_3_0.rst>`_
     - 6d507a2
     - release 3.0 from a clean checkout to GDS: SIGNOFF PASS with 29 checks; the current check fails at 1.361 (typical) and 1.215 (slow) at 126.3 mW
     - +0.298
     - 0.000
     - +0.075 (fast)
     - 22 congested gcell edges before detailed routing
     - 0 router, 0 deck
     - 642,158
   * - `r30 <r30_grid_3_0.rst>`_
     - 7d965e5
     - release 3.0's grid strengthened near the taps after four attempts at the clock-tree stage, then from a clean checkout to GDS: SIGNOFF PASS with 29 checks; the current check fails only on three pin-band VDD! arrays, 1.189 (typical) and 1.061 (slow)
     - +0.342
     - 0.000
     - +0.089 (fast)
     - 32 congested gcell edges before detailed routing
     - 0 router, 0 deck
     - 646,944

RTL freeze
----------

The RTL is frozen at commit ``6abaa5d``, the last change to ``rtl/``. The outline was frozen from run r03's measured standard-cell area with scan flops, clock tree and repair (599,478 um2) and the macro area (1,801,229 um2) at 53% utilization: core 2,459.52 x 1,844.64 um, die 2,499.84 x 1,874.88 um, die_area_um2 4,686,900, 4:3. The supply taps of each rail are on the north and south edges at x = 416.64, 1,249.92 and 2,083.20 um, with the VDD spine 20 um west and the VSS spine 20 um east of each tap. From freeze on, an RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI.

Release 1.3 left ``rtl/`` as it was, with its change as the patch ``eco/rtl.patch`` applied to a copy and brought to the layout by the ECO stage (run r21). Release 2.0 takes that change into ``rtl/``, ``model/`` and ``tb/`` (commit ``14fc818``), an RTL change after freeze whose reason is release 1.3's change of the specification, and runs the flow again from synthesis with the outline, taps, macro placement and pins of release 1.2 (run r25).

r32 and r33: Release 3.0 with the second strap slit
===================================================

Run r31 met the current-density target with a 37.5 um VDD TopMetal1 strap beside the VDD spine at 5W/6, but the sign-off command failed that layout on the kit's rule Slt.c.TM1: TopMetal1 wider than 30 um needs slits. Narrower and slotted versions of the strap missed the target (run r31). These runs keep the strap whole in the layout and cut the slits that the rule asks for in the GDS. Run r32 found the first slits' ends off the drawing grid; run r33 signs off the same layout with the slits on it.

The change
----------

Commit ``134db02`` brings back the grid of commit ``563e03f`` (the strap, the pin band's VDD! arrays of the east middle column only within 140 um of the core's edge, five rail stacks in each mouth under a spine, and no supply wire or via laid twice) and makes the GDS merge cut a column of slits (GDS layer 126/24) along the middle of every north-south TopMetal1 shape wider than 30 um:

- each slit 2.8 um wide and at most 20 um long, with 2 um bridges between slits in a longer gap;
- 1 um inside the metal at the strap's ends, and 1 um from every TopVia1 cut, so that the slits stand in the gaps between the TopVia1 arrays over the Metal5 straps below;
- the merge stops if the metal between the slits still holds an area wider than 30 um in both directions, read as the kit's deck reads it, or if a wide shape runs east-west.

The strap gets 108 slits, and commit ``7138c71`` keeps every slit edge on the 5 nm drawing grid. The DEF and the drop analysis do not carry them, so the analysis sees the strap at its full width; the slits take 2.8 of its 37.5 um over part of its length.

The layout is run r31's: the DEF and the netlist of runs r32 and r33 are byte for byte those of run r31, since the grid, placement and routing scripts are the same and only the GDS merge changed.

Run r32
-------

``make signoff`` ran on a clean clone of commit ``134db02`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 8 --record``. The merge cut 108 slits. The sign-off command failed on one rule of the deck::

    FAIL  drc          3 of 4 items passed, 3296 s
            fail rule/topmetal1_slit_Offgrid: 26 of '3.1 topmetal1_slit_Offgrid: topmetal1_slit layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2014.83, 1424.16) in channel_estimator, (2017.63, 1424.16) in channel_estimator, (2014.83, 1426.16) in channel_estimator and 23 more

The slits' ends had been split evenly in 1 nm steps. Every other rule of the deck passed, the slit rules Slt.a to Slt.h3 among them, and so did LVS and every other check of the command. ``make clock-corners``, ``make picture``, ``make drop-maps`` and the fast corner's information run (``make check-current-corner POWER_CORNER=fast_1p32V_m40C``) ran on this layout.

Run r33
-------

Commit ``7138c71`` snaps every slit edge inward to the grid. ``make signoff`` ran on a clean clone of it with the sign-off command given ``-j 8 --record``; its build folder held a copy of run r32's synthesis and layout stages, whose inputs are the same by content, so the flow redid the stages from the routed DEF on (with the same DEF) and the merge, and the sign-off command and the project's checks ran in full.

The sign-off command's last lines::

    PASS  lvs          10 of 10 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 3115 s
    PASS  power        4 of 4 items passed, 3247 s
    PASS  ir           2 of 2 items passed, 3349 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks (``make views`` and ``make -k checks``)::

    scan: PASS, 8 chains of 151 to 657 flops shift intact
    xcheck: PASS, no control output is X after the reset in build/synth/channel_estimator.v
    clock: PASS
    utilization: PASS
    spares: PASS
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current

The two current lines are the typical and the slow corner (the slow one from the sign-off command's power and drop checks at that corner alone, which pass). The worst items are 0.961 (typical) and 0.870 (slow), as in run r31.
    check_views: every item passed
    copies: PASS, no supply wire or via repeats another

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r30
     - Run r33
   * - Setup slack func, slow / typical / fast
     - +0.342 / +1.655 / +2.291 ns
     - +0.327 / +1.729 / +2.309 ns
   * - Hold slack, fast / slow
     - +0.089 / +0.342 ns
     - +0.096 / +0.315 ns
   * - Setup slack shift, slow
     - +0.889 ns
     - +1.974 ns
   * - Standard cells placed, area, utilization
     - 41,348, 646,944 um2, 53.96%
     - 40,820, 641,392 um2, 53.84%
   * - Clock insertion, skew (own script); skew (sign-off)
     - 2.132, 0.386 ns; 0.376 ns
     - 2.391, 0.513 ns; 0.526 ns
   * - Congested gcell edges before detailed routing
     - 32
     - 31
   * - Power, typical / slow
     - 126.47 / 102.78 mW
     - 126.37 / 102.71 mW
   * - Drop VDD / VSS, typical
     - 0.46% / 0.34%
     - 0.33% / 0.34%
   * - Drop VDD / VSS, slow
     - 0.48% / 0.35%
     - 0.35% / 0.35%
   * - Current density, typical / slow, worst
     - 1.189 / 1.061 (with 208 copied shapes)
     - 0.961 / 0.870
   * - Supply wires and vias laid twice
     - 208
     - 0
   * - Router violations, DRC, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0

The clock tree is longer and wider than run r30's (2.391 ns and 0.513 ns against 3.0 and 0.6 ns), since the grid change moved the placement; every SRAM clock pin stays 0.050 to 0.107 ns before the registers' mean, and the port registers' arrivals (``make clock-corners``) are in the integration notes.

What the figures leave out
--------------------------

- The slits are in the GDS only. They take 2.8 um of the strap's 37.5 um over 1,374 um of its 1,838 um, so the strap's metal has about 6% more resistance along its length than the drop analysis and the current check see. By the what-if solves of run r31, where halving the whole east VDD spine's resistance cut the worst pin-band array's current by a quarter, that is worth about 1% on that array; it was not analysed.
- The worst items (0.961 and 0.955) have 4% of margin, and run r31 showed that a change of the grid which moves the placement can move the worst item onto the rails of the strips near the channels' mouths, up to 1.13.
- The ``tool:`` row of the drop analysis (per-row reading of the SRAMs' Via4 arrays) stands: run r31 read 2.72 (VDD) and 4.42 (VSS) on this layout.
- The release run of the sign-off command (``--release``) was not made on release 3.0's final commit. Capture patterns must be made from release 3.0's netlist by the chip's test flow.

CI (``bash .ci/run`` on a clean clone with an empty home folder) passed 8 of 8 steps on commit ``7138c71``, which has this run's flow, and on ``134db02``.

r25: Release 2.0 from a clean checkout, and its release run
===========================================================

Release 2.0 carries release 1.3's count of masked symbols in its sources and a pool of 1,055 spare cells in its base layers. ``make signoff`` ran on a clean clone of commit ``d90f32b`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 8 --record``. The flow ran from synthesis to GDS in 12 minutes, and the sign-off command took 64 minutes, of which the kit's DRC deck took 3,848 s. The flow's figures equal those of the second development build of run r24.

Verdict
-------

SIGNOFF PASS with 29 checks, and the rows of ``channel_estimator`` recorded in ``runs/signoff.csv``. ::

    PASS  lvs          10 of 10 items passed, 1971 s
    PASS  gatesim      24 of 24 items passed, 1974 s
    PASS  ir           2 of 2 items passed, 2129 s
    PASS  drc          3 of 3 items passed, 3848 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The comparison of the RTL with the netlist proves 4,183 of the 4,455 registers' next states and leaves 272 compare points to 64 random runs of 20,000 cycles, the lanes' products as before. The structure, crossings and register comparison pass with the spare cells in place, because every spare input is tied and every spare output is open or reaches only a scan input.

The abstract
------------

``make views`` wrote the abstract and the timing views from the final database, and ``check_views`` read every view back against the layout and the interface page's pin order. Compared line by line with release 1.2's abstract of run r23, which release 1.3 kept, the new abstract differs only in the pins' ``ANTENNA`` lines: the outline, every pin's layer, shape and place, the twelve supply taps and the obstructions are the same. ::

    PASS LEF pin order: west: 144 in order; east: 99 in order; south: 122 in order
    PASS LEF supply taps: VDD POWER, 6 of 6 TopMetal1 taps at x = 396.64N, 396.64S, 1229.92N, 1229.92S, 2063.20N, 2063.20S, 6 on spine ends; ...
    check_views: every item passed

The current check
-----------------

The project's checks that ``make signoff`` ran next all passed but one. The current check failed at the typical and the slow corner on one item, the same at both::

    current: VSS  Metal1      232702   1.221  FAIL Metal1 (498.68, 29.95) to (498.91, 30.24), 0.222 mA on 0.26 um

The row runs from a node in a VSS finger of the scan flop ``u_memories.u_rx0.rdata[15]``, 0.075 um below the edge of the rail that the finger crosses in the west south strip, to the rail's centre line, and carries 0.178 mA. The finger is a stub that carries only its cell's current, about 2 uA, so the row's current is the rail's: the rail rows that cross the next fingers carry 0.104 to 0.157 mA, and the strip's rails near the west VSS spine carry up to 0.18 mA in parallel with its 1.6 um Metal5 straps. The drop analysis' table keeps no row that takes the current on at either end of the joint, and the rail row 1.8 um on carries 0.157 mA, 12% less than the joint, since a rail stack's via takes 0.031 mA between them. The check found no row within 5% and read the joint at the finger's width. Read on the 0.44 um rail, it is 0.72.

Commit ``e99beb0`` reads such a joint on the rail when a row within 2.5 um that lies wholly on the wider of the joint's shapes carries at least half of its current, the bound that a row sharing the joint's node already had, and adds two cases from ``joint_gap``'s rows with the rail at 80% and at 46% of the joint's current, which must pass and fail. Every earlier case keeps its verdict. The change touches no flow script, so the layout stays that of ``d90f32b``. In the same clone, updated to commit ``83b17c8``, ``make -k checks check-spares-case`` then ran again on this run's layout, and every script passed::

    scan: PASS, 8 chains of 151 to 629 flops shift intact
    xcheck: PASS, no control output is X after the reset in build/synth/channel_estimator.v
    clock: ok   insertion delay 2.105 ns, at most 3.00 ns
    clock: ok   skew 0.320 ns over registers and macros, at most 0.60 ns
    utilization: 53.32% of the core, accepted from 52% to 54%
    spares: PASS
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    check_views: every item passed
    check-spares-case: the broken layout was refused for each break

The current check gives 0.926 at worst at the typical corner (the pin-band Via4 array of ``u_pend0`` nearest the south tap) and 0.828 at the slow corner (the same array, and a VSS rail stack near the east VSS spine). The worst Metal1 item is now 0.852 (typical), a VSS joint into a finger in the east north strip, read on the finger.

Spare pool
----------

``make check-spares`` lists 1,055 spare cells in 30 islands as planned, 14,586 um², 0.321 points of the core, each island locked, every input on a tie net of its island, every gate output open, and every flop on its domain's clock, synchronized reset, scan enable and chain::

    spares: 1055 spare cells of 1055 planned, 38092 other standard cells
    spares: ok   farthest cell output7595 is 393.4 um from island 19, at most 433 um
    spares: ok   14586.0 um2 of spare cells, 0.321 points of the core's utilization, at most 0.5
    spares: register and control logic centered at 1076.2 355.8, islands within 433 um: 00 01 04 29
    spares: ok   15 sg13g2_inv_2 in clk islands within reach, release 1.3's change takes 15
    spares: ok   9 sg13g2_a22oi_1 in clk islands within reach, release 1.3's change takes 8
    spares: PASS

Three ``clk`` islands lie within the reach of the register and control logic, whose center came out at (1,076.2, 355.8) um, and they hold release 1.3's change by kind, with exactly the 15 inverters, 6 NAND2, 3 AND2 and 3 XOR that it takes. Island 03 lies 435 um away, just beyond the reach.

``make check-spares-case`` swaps ``spare_00_nand2_1_0`` for a nand2_2, removes ``spare_02_xor2_1_0`` and puts the output of ``spare_03_and2_1_0`` on a functional net in a copy of the final DEF, and the check refuses the copy for each of the three, and for the NAND2 that the release-1.3 case then lacks.

The latest clock sink is a spare flop, ``spare_22_flop_0`` in the west middle-inner channel at 2.105 ns, which sets the insertion delay, 0.088 ns more than release 1.3's; the earliest is ``spare_11_flop_1`` at 1.785 ns.

The drop analysis, tried again
------------------------------

The ``tool:`` row was tried again: ``scripts/check_current.py`` without ``--cut-spread`` reads the SRAMs' Via4 arrays row by row as the analysis gives them. The same arrays still fail, so the fault stands and the row stays. ::

    current: VDD  Via4         69151   3.546  FAIL Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 77.39), 0.0358 mA a cut (0.0038 over all 486), limit 0.0101 mA
    current: VSS  Via4         69901   3.720  FAIL Via4 via4_5_191340_2810_6_399_480_480 at (2162.07, 70.56), 0.0376 mA a cut (0.0013 over all 2394), limit 0.0101 mA

The fast corner, for information
--------------------------------

``make check-current-corner POWER_CORNER=fast_1p32V_m40C`` ran the power and drop analysis at the fast corner (1.32 V, cells at −40 C, the SRAM's view at −55 C) and read its current. The fast corner is not a target of the grid. The block draws 119.2 mW there (71.34 mW in the macros), the drop is 0.33% on VDD and 0.34% on VSS, and six rail and layer pairs read over the bar: the pin-band array of ``u_pend0`` at 1.13, as in run r20 (1.12), the rail stack near the east VSS spine at (2069.64, 30.24) um at 1.09 on Via1 to Via4, and a VSS finger joint at (2062.77, 1829.19) um in the east north strip at 1.03, read on the finger because no rail row within reach takes on half of its current. This ran with the check of ``e99beb0``. ::

    current: VDD  Via4         21295   1.132  FAIL Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0114 mA a cut (0.0052 over all 486 times 2.2), limit 0.0101 mA
    current: VSS  Metal1      232702   1.028  FAIL Metal1 (2062.77, 1829.19) to (2062.85, 1830.02), 0.187 mA on 0.26 um
    current: VSS  Via1         21003   1.089  FAIL Via1 via1_2_10000_440_1_4_410_410_wide8 at (2069.64, 30.24), 0.0110 mA a cut (0.0110 over all 8), limit 0.0101 mA

Before and after
----------------

Release 1.3's ECO layout (run r23) against release 2.0's layout of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, ECO layout (r23)
     - Release 2.0 (r25)
   * - Setup slack func, slow / typical / fast
     - +0.277 / +1.803 / +2.362 ns
     - +0.271 / +1.801 / +2.358 ns
   * - Setup slack shift, slow / typical / fast
     - +1.603 / +4.093 / +5.517 ns
     - +2.423 / +4.574 / +5.795 ns
   * - Hold slack func, slow / typical / fast
     - +0.323 / +0.185 / +0.090 ns
     - +0.339 / +0.185 / +0.066 ns
   * - Hold slack shift, slow / typical / fast
     - +0.323 / +0.185 / +0.090 ns
     - +0.339 / +0.185 / +0.066 ns
   * - Clock insertion and skew, own script, slow
     - 2.017 / 0.301 ns
     - 2.105 / 0.320 ns
   * - Clock latency and skew, sign-off
     - 1.783 / 0.404 ns
     - 1.851 / 0.324 ns
   * - Power, typical (macros) / slow
     - 90.35 (51.46) / 73.56 mW
     - 91.28 (51.50) / 74.32 mW
   * - Drop VDD / VSS, typical
     - 4.50 / 3.97 mV (0.38% / 0.33%)
     - 3.97 / 4.02 mV (0.33% / 0.34%)
   * - Drop VDD / VSS, slow
     - 4.19 / 3.68 mV (0.39% / 0.34%)
     - 3.68 / 3.73 mV (0.34% / 0.35%)
   * - Worst current density, typical / slow
     - 0.914 / 0.817
     - 0.926 / 0.828
   * - Global route, gcell edges over
     - 57 on a fresh global route of the final placement
     - 41 on a fresh global route of the final placement, 16 at the routing stage's last global route (gate 80)
   * - Router violations, antenna violations, DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Cells placed, standard-cell area, utilization
     - 38,311, 601,555 um2, 52.96%
     - 39,147, 617,790 um2, 53.32%
   * - Spare pool
     - none
     - 1,055 cells in 30 islands, 14,586 um2, 0.32 points
   * - Scan flops, chains
     - 4,455; 614 to 623 and 143
     - 4,550 (95 spare); 628 to 629 and 151

The fresh global route removes every signal wire of the final database and routes globally with the routing stage's layer adjustments, as run r23 did. The setup slack in shift rose because the chains were stitched again by location with the spare flops among them.

Release run
-----------

``signoff run signoff/channel_estimator.toml -j 8 --release`` ran once on commit ``da81576``, the release commit, the one that added this record, with this run's build, in 40 minutes. Nothing is open, the record of this run passes, and the kit's extra DRC rules are left out for a release of over 10,000 cells. Last lines::

    PASS  drc          3 of 3 items passed, 2308 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 2413 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``bash .ci/run``) ran on clean clones with an empty home folder: 8 steps passed, 0 failed, on commit ``d90f32b`` (38 minutes) and on the release commit ``da81576`` (37 minutes). The ECO bench is left out while ``eco/`` holds no patch.

Not run or not checked
----------------------

The hand mutants of release 1.3's lines (``make eco-mutants``) and the per-via reading of the grid note were not run again. The timing, antenna check and register proof of a change made with spare cells are left to that change.

r27: Release 2.1, skip recovery as a metal-only change on release 2.0's spares
==============================================================================

Release 2.1 recovers from a decision stream that skips a captured data symbol (see the interface page, Decisions). It is the first change made on release 2.0's spare cells. Release 2.0's sources, flow and layout stay as they are. The change is a patch in ``eco/`` to a copy of the sources, an edit of release 2.0's netlist in the spare pool's kinds, a map of that edit onto spares, and the ECO stage that makes the edit on release 2.0's routed database by rewiring alone.

The run: ``make signoff-block`` on a clean clone of commit ``184b2f9`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 7 --record``, which rebuilt release 2.0 from synthesis; and, once that clone's flow had written its final layout, ``make eco-signoff`` with ``-j 7 --record`` on a second clean clone of the same commit whose build folder started from a copy of the first clone's synthesis and layout, so that the two sign-off runs went side by side. The committed spare map came out again from this run's release 2.0 DEF (``make eco-map-check``), so the cells and their places are release 2.0's. The development builds of the change ran in a separate build folder from a copy of run r26's layout; their trials are given below.

Sizing the change
-----------------

The patch finder compares the frozen and the patched synthesis at every endpoint. Fourteen data pins change (the impulse detector's ``masked`` and thirteen registers of the remapper: ``read_position``, ``beat_seen``, ``beat_last``, ``short_seen``, ``dropping``, ``dec_ready`` and ``stream_dropped``) and one register is new, ``u_remapper.skipped``. Copying the patched synthesis's cones behind them takes 625 gates (93 AOI22, 78 inverters, 67 NOR2, 65 OAI21, 65 NAND2, 42 AOI21 and others), while the islands within reach of the remapper hold 24 gates each. ::

    eco_patch: 17074 endpoints compared on 4096 random patterns: 14 changed, 3 added, 0 removed
    eco_patch: 14 data pins change, 1 registers and 625 gates are new, reading 135 leaves

Most of those cones are the frozen logic resynthesized. The change itself moves a few signals: the old stale flag must no longer undo, drop and count a stream that follows the queue, the pass start must not clear a held beat, a skip must set ``short_seen``, and the mask must also follow the skip flag. ``eco/skip_recovery.edit`` writes that as 22 gates and one flop of the pool's kinds, and nine pins of release 2.0's cells that move to them. The patch finder's edit mode applies it to release 2.0's synthesis and compares every endpoint with the patched synthesis::

    eco_patch: applying eco/skip_recovery.edit: 22 gates, 1 registers, 9 pins moved
    eco_patch: PASS, every one of 17074 endpoints of the edited netlist equals the patched one

Without its last move (the mask) it fails on ``u_impulse.masked`` (``make eco-edit-case``).

Mapping
-------

Only island 06 lies within the pool's 433 um of the number registers ``beat_symbol``, and island 03 is the only other island within reach of every release 2.0 cell that a cell of the edit joins, outside the ``pclk`` island, which a ``clk`` change must not take. Island 06 holds two XNOR2, one XOR2 and one MUX2, so the edit compares bit 2 with the XOR2 and bit 3 with the MUX2 and a spare inverter. ``scripts/spare_map.py`` then took 17 cells from island 06 and 6 from island 03.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - In islands 06 and 03
   * - sg13g2_inv_2
     - 6
     - 10
   * - sg13g2_nor2_1
     - 4
     - 4
   * - sg13g2_nand2_1
     - 2
     - 4
   * - sg13g2_xnor2_1, sg13g2_xor2_1, sg13g2_mux2_1
     - 2, 1, 1
     - 4, 2, 2
   * - sg13g2_and2_1, sg13g2_or2_1
     - 2, 2
     - 2, 2
   * - sg13g2_a22oi_1, sg13g2_o21ai_1
     - 1, 1
     - 6, 2
   * - sg13g2_sdfrbpq_1
     - 1
     - 6

The longest new net is the new stale flag from island 03 to ``u_remapper.stream_dropped`` (about 740 um, 0.128 pF on an AND2 against 0.15 pF of wire and 0.300 pF at the transition limit), and the farthest cell stands 421 um from a release 2.0 cell that it joins. The old stale flag gains about 435 um of wire (0.075 pF). Every output is within its wire and transition limits. Run again from this run's release 2.0 DEF, the map came out equal to the committed one (``make eco-map-check``).

The ECO stage
-------------

``flow/eco.tcl`` opened release 2.0's final database, took the 23 spares, moved the nine pins after checking the signal on each, and routed the 50 changed nets (23 new outputs, 20 release 2.0 nets whose loads changed, 7 tie nets). The spare flop's clock and reset trace to the same roots as ``u_remapper.beat_first``'s: the ``clk`` port and ``_2797_/X``. The stage takes about two minutes. The development trials of its routing:

.. list-table::
   :header-rows: 1

   * - Routing settings
     - Detailed router's violations
     - Changed nets on Metal5
     - Unchanged nets moved
   * - Routing layers Metal1 to Metal4 in both routers
     - 29,882 at the first iteration, 2,100 at the end, and 354 faults in extraction
     - 
     - most nets with Metal5 wire
   * - Metal1 to Metal5, Metal5's global-route capacity cut by 1.0, neighbours first
     - 12, then 0
     - 12
     - 7, a clock net among them
   * - The same, every unchanged net held by dont_touch, without timing
     - 9, then 0
     - 14
     - not counted
   * - Held, Metal1 to Metal4 in the global route alone, without timing
     - 10, then 0
     - 17, although no guide was on Metal5
     - not counted
   * - Held, changed nets first, without timing
     - 21, then 0
     - 25
     - 6
   * - Held, Metal1 to Metal5, with timing
     - 0
     - 11
     - 4, a clock net among them
   * - Held, Metal1 to Metal5, changed nets first, with timing (kept)
     - 17, then 0
     - 25
     - 6, no clock net

Limiting the routing layers to Metal4 makes the detailed router route every net with Metal5 wire anew, which wrecked the layout, so the changed nets keep Metal1 to Metal5. Even with guides wholly below Metal5 the detailed router takes Metal5 for some of them, and two of the changed nets, ``_1529_`` and ``_2092_``, had Metal5 wire in release 2.0, so the change needs the Metal5 and Via4 masks in any case. Holding every other net with dont_touch does not stop the router from moving a few neighbours beside the moved pins in the remapper's dense rows. With the changed nets first and timing on, it moved 6 and no clock net, and that setting is kept. The sign-off goal on rerouted nets was set at 56, the 50 changed nets and those 6, before this run.

A used spare first took the name of the cell that it stands for. The sign-off command's comparison with the start then counted 23 cells removed and 23 added, and failed placement and the clock tree, while base layers passed. The spares now keep their names, the map gives the cell each stands for, and the netlist proof pairs the spare flop through the map. The sign-off command's register compare pairs it by itself.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (release 2.0)
     - r27 (release 2.1)
   * - Setup slack, func, slow / typical / fast
     - +0.271 / +1.801 / +2.358 ns
     - +0.271 / +1.801 / +2.358 ns
   * - Setup and recovery slack, shift, slow / typical / fast
     - +2.423 / +4.574 / +5.795 ns
     - +2.419 / +4.572 / +5.794 ns (the same ``rst_n`` recovery path, beside a rerouted net)
   * - Hold slack, func, slow / typical / fast
     - +0.339 / +0.185 / +0.066 ns
     - +0.339 / +0.185 / +0.066 ns
   * - Hold slack, shift, slow / typical / fast
     - +0.339 / +0.185 / +0.066 ns
     - +0.339 / +0.185 / +0.066 ns
   * - Changed paths (ECO stage, extracted)
     - 
     - worst setup +1.894 ns at ``read_position[5]``, worst hold +0.121 ns at ``beat_last``; ``stream_dropped`` +5.99 / +0.235, ``short_seen`` +2.73 / +0.205, ``masked`` +4.05 / +0.236, the skip flag +5.55 / +0.246 ns. Spares in their cones, traced on the ECO layout's netlist, with the map's estimate of each output's wire: ``read_position`` and ``beat_last`` behind ``spare_06_or2_1_0`` and ``spare_06_inv_2_2`` (the pass restart, 104 and 86 um) and ``spare_03_inv_2_1`` (the new stale flag inverted, 421 um); ``stream_dropped`` behind ``spare_03_and2_1_0`` (the new stale flag, 742 um, 0.128 pF); ``short_seen`` behind ``spare_06_o21ai_1_0`` (98 um); ``masked`` behind ``spare_03_or2_1_0`` (369 um); the skip flag ``spare_06_flop_1`` behind ``spare_06_inv_2_1`` and ``spare_06_a22oi_1_0``; all behind the number compare of island 06 (two XNOR2, one XOR2, one MUX2)
   * - Clock insertion / skew, slow (own script)
     - 2.105 / 0.320 ns
     - 2.105 / 0.320 ns
   * - Clock latency / skew, slow (sign-off)
     - 1.851 / 0.324 ns
     - 1.851 / 0.324 ns
   * - Power, sustained run, typical / slow
     - 91.28 / 74.32 mW
     - 91.28 / 74.32 mW
   * - Drop VDD / VSS, typical
     - 3.97 / 4.02 mV (0.33 / 0.34%)
     - 3.97 / 4.02 mV (0.33 / 0.34%)
   * - Drop VDD / VSS, slow
     - 3.68 / 3.73 mV (0.34 / 0.35%)
     - 3.68 / 3.73 mV (0.34 / 0.35%)
   * - Current density, typical / slow (own script)
     - 0.926 / 0.828
     - 0.926 / 0.828, the same items
   * - Router, antenna, DRC violations; LVS
     - 0, 0, 0; clean
     - 0, 0, 0; clean
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 56: the 50 changed nets and 6 neighbours
   * - Layers changed
     - 
     - Metal1 to Metal5, Via1 to Via4 (83, 213, 187, 134 and 65 metal shapes, 94, 234, 144 and 140 via shapes)
   * - Spares used / left
     - 0 / 1,055
     - 23 / 1,032 (06: 17 used, 18 left; 03: 6 used, 29 left)
   * - ``FIGURE finish_cycles``, worst run
     - 1,909 (``test=core_reset``)
     - 2,059 (``test=core_reset``, whose skip cases include a one-beat stream held across a pass)

Verdicts
--------

Release 2.0, rebuilt: SIGNOFF PASS with 29 checks and every project script passing, in 53 minutes for the whole ``make signoff-block``, of which the kit's DRC deck took 2,101 s (shift through all eight chains, the four-state check, the clock script, utilization, the spare pool, current density at the typical and the slow corner, the views' read-back). Its recorded figures equal run r25's, so ``runs/signoff.csv`` kept its rows for ``channel_estimator``. ::

    PASS  drc          3 of 3 items passed, 2101 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO layout: SIGNOFF PASS with 30 checks, the frozen comparison and every goal among them, in 4,528 s of ``make eco-signoff`` with its scripts, the DRC deck taking 3,202 s beside the other run. The rows of ``channel_estimator_eco`` were added to ``runs/signoff.csv``. ::

    PASS  frozen       9 of 9 items passed, 614 s
    PASS  drc          3 of 3 items passed, 3202 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS channel_estimator_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goals read ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 (at most 0) and ``nets_rerouted`` 56 (at most 56), and the frozen items ``ports``, ``placement``, ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``, ``layer/TopMetal1`` and ``layer/TopVia1`` 0 changes. Every project script passed on the ECO layout (``make eco-checks``)::

    scan: PASS, 8 chains of 151 to 629 flops shift intact
    xcheck: PASS, no control output is X after the reset in build/eco/synth/channel_estimator.v
    xcheck: PASS, no control output is X after the reset in build/eco/flow/final.v
    clock: ok   insertion delay 2.105 ns, at most 3.00 ns
    clock: ok   skew 0.320 ns over registers and macros, at most 0.60 ns
    spares: PASS
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    check_views: every item passed
    equiv_registers: PASS, 4456 registers and 152 outputs equal to the RTL in every cycle from reset
    equiv_netlists: PASS, 4456 flops and 152 outputs equal in every cycle from reset
    compare_gds: masks to change: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

and each case was refused as it must be: the spare check on a copy with ``spare_03_or2_1_0`` left on its tie net, the netlist proof on the planted buffer (``Verdict: NOT-EQUIVALENT (exit 1)``), the edit without its last move, the map without island 06, and the GDS comparison on a copy with one ``sg13g2_inv_2`` moved by 2 um, which failed on Activ, GatPoly, Cont, pSD and NWell (``compare_gds: FAIL, 5 front-end or contact layers differ``). ``make eco-mutants`` then caught 68 of 68 hand mutants, and the mutant script and the patch finder refused their cases.

At the fast corner, which is not a target of the grid and was run for information after the release commit (``make check-current-corner POWER_CORNER=fast_1p32V_m40C`` with the ECO layout's files), the ECO layout draws 119.2 mW, drops 0.33% / 0.34%, and the current check fails as release 2.0's did in run r25, on the same items: 1.132 on the pin-band Via4 array of ``u_pend0``, 1.089 on a VSS rail stack and 1.028 on a VSS finger joint. ::

    current: VDD  Via4         21295   1.132  FAIL Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0114 mA a cut (0.0052 over all 486 times 2.2), limit 0.0101 mA
    current: FAIL, 6 rail and layer pairs over 70% of the limit at 1.25 times the current

The patched testbench's ``FIGURE finish_cycles`` rose from 1,909 to 2,059 in ``test=core_reset``, whose skip cases release 2.1 adds. The bench counts a one-beat stream held across a skipped symbol's pass from the end of that symbol's export, which is a few cycles before the next pass takes the beat, so the figure errs long against the rule of the specification.

Release run
-----------

``signoff run signoff/channel_estimator_eco.toml -j 8 --release`` ran once on commit ``31a2ded``, the release commit, the one that added this record, in the second clone with this run's build, in 37 minutes. Nothing is open for the ECO configuration, the record of this run passes against the rows of ``runs/signoff.csv``, and the kit's extra DRC rules are left out for a release of over 10,000 cells. Last lines::

    PASS  drc          3 of 3 items passed, 2097 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator_eco: 31 passed; not applicable: rebuilt, levels, faults

CI (``bash .ci/run`` with an empty home folder) ran on clean clones: 9 steps passed, 0 failed, the ECO bench among them, on commit ``184b2f9`` and on the release commit ``31a2ded`` (32 minutes).

What was not done
-----------------

The direct proof of the ECO layout's netlist against the patched RTL (``make eco-equiv-direct``) ended without an answer after 1,200 s on 64 points of the update lanes' products, as in release 1.3, so the register proof stands on the two steps that meet at the patched synthesis. The testbench does not run the false skip that a decoder which keeps a lost symbol's stream past 16 symbols causes after ``rst_n``; a scratch run of the testbench reproduced it. Capture patterns for the used spare flop are not made by the project.

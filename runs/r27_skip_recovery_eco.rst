r27: Release 2.1, skip recovery as a metal-only change on release 2.0's spares
==============================================================================

Release 2.1 recovers from a decision stream that skips a captured data symbol (see the interface page, Decisions). It is the first change made on release 2.0's spare cells. Release 2.0's sources, flow and layout stay as they are. The change is a patch in ``eco/`` to a copy of the sources, an edit of release 2.0's netlist in the spare pool's kinds, a map of that edit onto spares, and the ECO stage that makes the edit on release 2.0's routed database by rewiring alone.

The run: ``make signoff-block`` on a clean clone of commit ``a7e145d`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 7 --record``, which rebuilt release 2.0; then, in the same clone updated to commit ``e12e427``, whose new commits touch only ``eco/``, the documents and the project's check scripts, ``make eco-signoff`` with ``-j 7 --record``. Release 2.0's final DEF came out equal byte for byte to those of runs r25 and r26. The development builds of the change ran in a separate build folder from a copy of run r26's layout; their trials are given below.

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
   * - Hold slack, func, fast / slow
     - +0.066 / +0.339 ns
     - +0.066 / +0.339 ns
   * - Changed paths (ECO stage, extracted)
     - 
     - worst setup +1.894 ns at ``read_position[5]``, worst hold +0.121 ns at ``beat_last``; ``stream_dropped`` +5.99 / +0.235, ``short_seen`` +2.73 / +0.205, ``masked`` +4.05 / +0.236, the skip flag +5.55 / +0.246 ns
   * - Clock insertion / skew, slow (own script)
     - 2.105 / 0.320 ns
     - 2.105 / 0.320 ns
   * - Power, sustained run, typical
     - 91.28 mW
     - 91.28 mW
   * - Drop, typical, VDD / VSS
     - 0.33 / 0.34%
     - 0.33 / 0.34%
   * - Current density, typical / slow (own script)
     - 0.926 / 0.828
     - CURRENT_FIGURES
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
     - 1,909
     - 1,911

VERDICTS

What was not done
-----------------

The direct proof of the ECO layout's netlist against the patched RTL (``make eco-equiv-direct``) ended without an answer after 1,200 s on 64 points of the update lanes' products, as in release 1.3, so the register proof stands on the two steps that meet at the patched synthesis. The testbench does not run the false skip that a decoder which keeps a lost symbol's stream past 16 symbols causes after ``rst_n``; a scratch run of the testbench reproduced it. Capture patterns for the used spare flop are not made by the project. The 2,200-cycle finish bound for a held beat is stated but measured only in runs without skips, since ``finish_cycles`` is printed only by runs whose sinks are always ready.

r21: The masked-symbol count as an ECO on release 1.2
=====================================================

Release 1.3 adds ``STATUS[31:24]``, the count of masked symbols since the last core reset. The frozen design is release 1.2: its RTL, bench and scripts are unchanged, and ``make`` still builds and signs off its database. The change is a set of patches in ``eco/`` that ``make eco-source`` applies to a copy in ``build/eco/src``, and a stage, ``flow/eco.tcl``, that edits release 1.2's final database (``build/flow/final.odb``). The run started from the database of run r20, copied into a new build folder. The ECO stage ran first as in commit ``0ac5859`` and then with the changes of commit ``cfe42b8``, which are kept; the figures below are those of the second pass unless the text says otherwise.

Finding the cells
-----------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it from two syntheses with the frozen script: release 1.2's RTL and the patched RTL. Synthesis keeps every register's name, so the two netlists name the same registers, ports and macro pins. The script gives every register output, input port and macro output the same random value in both netlists, 4,096 patterns at once, and compares the function of every endpoint: register and macro inputs and output ports, 17,071 in all. An endpoint whose value differs in any pattern is changed, and one that only the patched netlist has is new. For each changed or new data pin it copies the patched netlist's fan-in cone, gate by gate, down to the registers it reads, and names those registers as the leaves. ::

    eco_patch: 17071 endpoints compared on 4096 random patterns: 8 changed, 24 added, 0 removed
    eco_patch: 8 data pins change, 8 registers and 43 gates are new, reading 22 leaves

The 8 changed pins are the data pins of ``u_crossing.result[31:24]``, the register that carries a core answer to the APB side. The 24 new endpoints are the D, clock and reset pins of ``u_core_registers.masked_count[7:0]``. The cones read 22 registers: ``command_code[3:0]``, ``decided_count[7:0]``, the count itself and the impulse detector's ``decided`` and ``masked``. The script stops on a removed endpoint, a changed output port, a changed pin that is not a data pin, and two netlists that are equal everywhere (seen on the frozen netlist against itself: ``FAIL the two netlists are equal at every endpoint: there is nothing to patch``).

This is safe for three reasons. A difference found on random values is a real difference, so nothing that changed is missed unless it differs in none of 4,096 patterns, and such a miss would fail sign-off's ``equiv`` check, which proves every register of the ECO netlist against the patched synthesis. The copied gates are synthesis's own mapping of the patched RTL, so no logic is written by hand. The leaves are registers whose names and polarity synthesis keeps, so each copy reads the same signal in the layout as in the patched netlist.

The stage
---------

``flow/eco.tcl`` opens ``final.odb`` with both corners and runs these steps.

1. Creates the 43 gates and the 8 flops, the flops as ``sg13g2_sdfrbpq_1``, their scan twins.
2. Places each new cell at the mean of the pins it joins, the leaves' registers and the register whose data pin it drives, relaxed over the new nets.
3. Connects each leaf to the register's output net or to a copy of it behind plain buffers, whichever is nearest with fewer than 8 loads, the kit's fanout limit.
4. Moves the 8 changed data pins to their new nets and removes the logic that then drives nothing: 8 ``sg13g2_and2_1`` and one ``sg13g2_buf_1``.
5. Hangs each new flop's clock, reset and scan enable on the nearest net of the same tree as the registers of ``u_core_registers`` that share its clock and reset, among those with fewer than 8 loads. The clock pins join the leaf nets ``clknet_leaf_75`` and ``clknet_leaf_76`` of the center's tree, 27 to 86 um from their buffers.
6. Inserts the 8 flops into the scan link nearest them, between ``u_crossing.result[27]`` and ``u_core_registers.decided_count[3]`` on chain 1, which grows from 615 to 623 flops (the seven chains of clk stay within 1.5% of each other).
7. Times the changed paths on the placement estimate and puts a delay cell before each end whose hold slack at the fast corner is under the flow's margin of 0.1 ns. One end was short: ``masked_count[1]`` scan input at +0.074 ns, +0.314 ns after one ``sg13g2_dlygate4sd3_1``.
8. Lifts the fill cells within 30 um of each new cell, legalizes the new cells alone with every other cell locked, and puts back each lifted fill cell that no new cell covers. 967 fill cells were lifted, 878 put back and 89 removed. The new cells landed at most 27.9 um from their positions.
9. Destroys the wires of the 80 nets whose pins changed and routes them globally and in detail with the flow's settings. The 661 unchanged nets of the cells within 30 um of the new ones are routed first and give way last (a router option, set in its hook). Then checks antennas.

The stage took about 2 minutes. The detailed router's first pass left 58 violations and its second 0, and the antenna check found 0. The file takes the name of the routed stage, ``route.odb``, in ``build/eco/flow``, so that the flow's antenna list, antenna repair and finishing stages run on it unchanged (``make eco``). Antenna repair found nothing to repair, and the finishing stage filled the gaps with 78 new fill cells.

Changed paths
-------------

Slack of every end of a changed path, from ``eco_timing.rpt``, setup at the slow corner and hold at the fast corner, on the extracted layout in the ECO stage:

.. list-table::
   :header-rows: 1

   * - Ends
     - Setup (ns)
     - Hold (ns)
   * - ``u_crossing.result[31:24]`` data
     - +5.18 to +5.45
     - +0.28 to +0.38
   * - ``masked_count[7:0]`` data
     - +4.70 to +6.14
     - +0.27 to +0.28
   * - scan inputs of the new flops and of ``decided_count[3]``
     - +6.40 to +6.96
     - +0.20 to +0.33

The finishing stage's report of the whole layout: setup WNS +0.247 ns at the slow corner, hold WNS +0.090 ns at the fast corner, as in release 1.2's final stage (+0.247 / +0.096); 4,312 clock sinks on ``clk``, insertion 2.017 ns and skew 0.302 ns, as before; 0 slew, capacitance and fanout violations.

Unchanged nets that the router moved
------------------------------------

The sign-off command's ``frozen`` figures count a net as rerouted when its wiring differs from the start. The change needs 89: 52 new nets, the 28 nets whose pins change and the 9 nets of the removed cells. A comparison of the NETS sections of the two DEF files, which gives the same count as sign-off, found more:

.. list-table::
   :header-rows: 1

   * - Stage settings
     - Nets rerouted
     - Unchanged nets moved
     - Farthest new cell from its place
   * - Fill lifted within 15 um (commit ``0ac5859``)
     - 112
     - 23, three clock nets among them
     - 65.5 um
   * - Fill lifted within 30 um
     - 106
     - 17
     - 27.9 um
   * - Within 30 um, and the 661 nets around the new cells routed first and moved last (kept)
     - 103
     - 14, ``clknet_2_2__f_pclk`` among them
     - 27.9 um

The router's first pass routes the new wires into conflicts with their neighbours, 82 and 58 violations in the first and the last setting, and its second pass clears them by moving both. The nets it moves are the outputs and scan links of ``u_crossing.result`` and the APB read logic in the crowded rows beside it. A third attempt held every other net. The ECO stage's database after its global route was written as DEF, and a script turned the 39,154 routed nets that the change does not touch into special nets with their wires and patches as special wiring, each wire drawn half a width longer at each end, which is stricter than the layout's own; the 121 changed or unrouted nets stayed ordinary nets. A routing session of its own read that DEF, routed globally and in detail, and was to have its changed nets' wiring spliced back into the layout. The router's violations stopped at 19 (16 Metal1 and Metal2 spacing, 2 shorts, 1 cut spacing) from its second iteration to its seventh, where it was stopped, so nothing was spliced. With its neighbours fixed the router finds no clean route for the new wires in these rows.

``nets_rerouted`` therefore misses its goal of 89 and stays in ``signoff/pending`` at 103.

Testbench and mutants
---------------------

The patched bench compares ``STATUS[31:24]`` with the model at every ``STATUS`` read of its 12 runs, which together take 17.4 s against 9.9 s before; ``test=training`` grew from 0.5 s to 7.5 s with about 300 symbols at ``k`` = 16 and ``count_limit`` = 64 that take the count through its wrap. With the model and bench patches but release 1.2's RTL, every run fails, for instance::

    core_reset: ERROR at cycle 13994: STATUS before the core reset reads 00000106, expected 02000006 (mask fffffcff)
    training: ERROR at cycle 620459: STATUS after 255 masked symbols reads 00000006, expected ff000006

The first sign-off of the ECO layout in this run used the frozen bench on the patched RTL, which failed as it should (``STATUS after the run reads 01000005, expected 00000005``), also on both netlists, so bench, gate simulation and the power of its sustained run were judged again with the patched bench: bench 16 of 16, gate simulation 24 of 24, power and drop passed.

``make eco-mutants`` applies each of 31 hand mutants of the changed lines to a fresh copy (the count's reset value and a lost reset, five enables, four increments, two stuck count bits, the field swapped with ``dropped_streams``, each bit of ``STATUS[31:24]`` stuck at 0 and at 1) and runs ``test=core_reset``, ``test=apb_reset`` and ``test=training`` until one fails: 31 of 31 caught. ``make eco-mutants-case`` gives it a patch that changes only a comment, which it reports as not caught with exit status 1.

A masked symbol takes about 2,100 cycles in ``test=training``, since the update of the next symbol waits for the masked symbol's export, which still reads the state. The specification allows the update to start at the mask decision; the wait is within the 5,200-cycle symbol period and was not changed.

Register proof of the ECO netlist
---------------------------------

The project's proof of the final netlist against the RTL (``tools/equiv.sh``, then a probe for every register) passes on release 1.2's final netlist against its RTL with its synthesis's stages as hints, in about 4 minutes. On the ECO layout's final netlist against the patched RTL it stays undecided:

.. list-table::
   :header-rows: 1

   * - Hints
     - Budget
     - Points not decided
   * - the patched synthesis's stages
     - 1,200 s and 3,000 s
     - 205 and 203, ``g_lane[0].u_lane.stage4_error_i`` and the other lane products
   * - release 1.2's synthesis's stages
     - 1,200 s
     - 203
   * - both
     - 1,500 s and 3,600 s
     - 64 each time

The ECO netlist's lanes are release 1.2's synthesis, whose stages lead from the frozen RTL, while the patched RTL was synthesized anew and its lanes came out differently, so no ladder of stages leads from the patched RTL to them. ``make eco-equiv-synth`` proves every register (4,455) and the 152 outputs of the patched synthesis equal to the patched RTL from reset, and the sign-off command's ``equiv`` check proves every register of the ECO netlist against the patched synthesis, so the two join. The direct proof stays in ``signoff/pending``.

r23: The ECO's cells on free sites, and release run of release 1.3
==================================================================

Run r22 left the ECO layout one goal short: the sign-off command counted 103 rerouted nets against the 89 that the change needs, because the router moved 14 unchanged nets beside the new cells. The project's register proof of the ECO netlist also stayed undecided. This run changes the ECO stage's placement of the new cells (commit ``341e9d2``) and proves the ECO netlist against the patched RTL in two steps (commits ``3fe9457`` and ``baaedc9``). ``make -j2 signoff`` then ran on a clean clone of commit ``8f2346f`` with ``build/`` linked to an empty cache folder, each sign-off command with ``-j 7 --record``, as in run r22. It took 112 minutes, of which the kit's DRC deck took 4,499 s on release 1.2's layout and 4,326 s on the ECO layout, side by side.

Unchanged nets that the router moved
------------------------------------

In run r22 the stage legalized the new cells with every other cell locked, and 20 of the 52 landed on sites that an unchanged net's Metal1 or Via1 crosses, or under its Metal2. The router's first pass then routed the new pins into those wires, and its repair pass moved both, so 14 unchanged nets were rerouted.

The stage now chooses the sites itself. It marks every site within reach of the new cells that an unchanged net's Metal1 or Via1 covers, with a 0.2 um spacing margin and the rails' 0.3 um edges left out, and every site under an unchanged net's Metal2. Each new cell then takes the nearest run of free sites within 30 um of its position, where a site under Metal2 counts as 10 um further and a site under Metal1 as 1,000 um, and takes the row's orientation. The fill cells are lifted and put back as before. ::

    ECO: 11748 sites under unchanged Metal1 and 16439 under unchanged Metal2 near the new cells
    ECO: 0 sites of new cells lie under unchanged Metal1
    ECO: new cells legalized at most 50.2 um from their positions
    ECO: 873 fill cells put back, 94 removed under new cells

The detailed router's first pass left 21 violations (18 Metal2 shorts, 2 Metal2 spacing, 1 Metal1 non-sufficient metal overlap) among the changed nets, and its second pass 0. A comparison of the NETS sections of release 1.2's and the ECO's final DEF finds 89 nets whose wiring differs: the 28 nets whose pins change, the 52 new ones and the 9 of the removed cells, and no other net. The cells stay up to 50.2 um (x plus y) from the mean of the pins they join, against 27.9 um before, and every changed path still has 4.7 ns of setup slack or more.

.. list-table::
   :header-rows: 1

   * - Placement of the new cells
     - Nets rerouted
     - Unchanged nets moved
     - Farthest new cell from its place
   * - Legalized with every other cell locked (run r22)
     - 103
     - 14
     - 27.9 um
   * - Free sites chosen by the stage (this run)
     - 89
     - 0
     - 50.2 um

Register proof of the ECO netlist
---------------------------------

The direct proof of the ECO netlist against the patched RTL stays undecided on the update lanes' products (run r21), and it is kept as ``make eco-equiv-direct``, which this run did not repeat. ``make eco-equiv-registers`` now proves the same claim in two steps that meet at the patched synthesis. ``make eco-equiv-synth`` proves every register of the patched synthesis equal to the patched RTL, with the registers paired through the synthesis stages. A new script then proves the ECO netlist equal to the patched synthesis: it takes ``scan_out`` off both netlists, pairs each flop with the flop of the same instance name in the other (the ECO stage gives each new flop its name in the patched synthesis, and a flop without a namesake stops the run), gives each pair one output in both, and has the checker compare the 152 outputs and 4,455 probes in every cycle from reset with ``scan_en`` at 0 and the registers free. Both steps start from the same reset with the same constant, and each pairs all 4,455 flops, so together they prove every register of the ECO netlist equal to its RTL register in every cycle from reset. ::

    equiv_registers: PASS, 4455 registers and 152 outputs equal to the RTL in every cycle from reset
    equiv_netlists: PASS, 4455 flops and 152 outputs equal in every cycle from reset

The netlist step takes about a minute. ``make eco-equiv-netlists-case`` turns the first new two-input NAND of the ECO netlist (``eco_cell_27``) into a NOR and expects the script to fail. It does, but the checker ends without an answer (exit status 2) rather than with a difference (exit status 1): it names the data pins of ``masked_count[0]`` to ``[7]`` as differing under a pairing and ``eco_cell_27`` as the cell to mend, and finds no trace from reset within its 600 s search. The script counts exit 2 as a failure, so the case is refused, but a real difference in the ECO's cells may end as no answer rather than as a counterexample.

Verdicts
--------

Release 1.2's layout: SIGNOFF PASS, 29 checks passed, and every project script passes. Its figures equal run r20's. ::

    PASS  drc          3 of 3 items passed, 4499 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO layout: SIGNOFF PASS, 30 checks passed, every goal met, and the rows of ``channel_estimator_eco`` recorded in ``runs/signoff.csv`` (the power and the wire length changed in the fourth digit). ::

    PASS  frozen       3 of 3 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 4326 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS channel_estimator_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check keeps the pins, the pin order and the outline, and gives cells_added 52, cells_removed 9, cells_resized 0, cells_moved 0 and nets_rerouted 89, each at its goal.

The project's scripts on the ECO layout all pass: the shift simulation through all eight chains (614 to 623 flops on ``clk``, chain 1 with the 8 new flops, and 143 on ``pclk``), the four-state check on the patched synthesis, the clock script (insertion 2.017 ns and skew 0.301 ns over 4,312 registers and the 12 SRAM clock pins, which sit 0.045 to 0.082 ns before the registers' mean), utilization at 52.96%, current density at the typical and the slow corner (0.914 and 0.817 at worst, the pin-band Via4 array of ``u_pend0``), the read-back of every hand-off view, the two-step register proof, and its failing case. ::

    scan: PASS, 8 chains of 143 to 623 flops shift intact
    clock: ok   insertion delay 2.017 ns, at most 3.00 ns
    clock: ok   skew 0.301 ns over registers and macros, at most 0.60 ns
    current: VDD  Via4         21295   0.914  ok   Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), ...
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    check_views: every item passed
    eco-equiv-netlists-case: the netlist with a NAND made a NOR was refused

Before and after
----------------

Release 1.2's layout (run r20, equal in this run) against the ECO layout of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20, r23)
     - ECO layout (r23)
   * - Setup slack func, slow / typical / fast
     - +0.277 / +1.803 / +2.362 ns
     - +0.277 / +1.803 / +2.362 ns
   * - Setup slack shift, slow / typical / fast
     - +1.603 / +4.093 / +5.517 ns
     - +1.603 / +4.093 / +5.517 ns
   * - Hold slack func, slow / typical / fast
     - +0.323 / +0.185 / +0.090 ns
     - +0.323 / +0.185 / +0.090 ns
   * - Hold slack shift, slow / typical / fast
     - +0.323 / +0.185 / +0.090 ns
     - +0.323 / +0.185 / +0.090 ns
   * - Clock insertion and skew, own script, slow
     - 2.017 / 0.301 ns
     - 2.017 / 0.301 ns
   * - Clock latency and skew, sign-off
     - 1.783 / 0.404 ns
     - 1.783 / 0.404 ns
   * - Power, typical (macros) / slow
     - 90.30 (51.46) / 73.52 mW
     - 90.35 (51.46) / 73.56 mW
   * - Drop VDD / VSS, typical
     - 4.50 / 3.96 mV (0.38% / 0.33%)
     - 4.50 / 3.97 mV (0.38% / 0.33%)
   * - Drop VDD / VSS, slow
     - 4.18 / 3.68 mV (0.39% / 0.34%)
     - 4.19 / 3.68 mV (0.39% / 0.34%)
   * - Worst current density, typical / slow
     - 0.914 / 0.817
     - 0.914 / 0.817
   * - Metal1 at the narrower end of a joint (release 1.1's reading), typical
     - 1.274 VSS, 0.745 VDD
     - 1.275 VSS, 0.746 VDD
   * - Global route of the final placement, gcell edges over
     - 66
     - 57
   * - Router violations, antenna violations, DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Standard-cell area, utilization
     - 600,704 um2, 52.94%
     - 601,555 um2, 52.96%
   * - Scan flops, chains
     - 4,447; 614 to 615 and 143
     - 4,455; 614 to 623 and 143
   * - Nets rerouted against release 1.2
     - 
     - 89 (103 in run r22)

The global-route counts come from a routing session of its own on each final database that removes every signal wire and routes globally with the routing stage's layer adjustments. Both are under the flow's gate of 80 edges, which release 1.2's routing stage met at 68. The count of 0 that run r22 gave for both databases came from a session that kept the routed wires and so routed no net, and it is withdrawn. The Metal1 row under release 1.1's reading stays over the bar at the same VSS joint into a cell's 0.25 um finger at (481.25, 30.24) um in the south strip, far from the ECO's cells; the check's own reading gives 0.73 there.

The drop analysis, tried again
------------------------------

The ``tool:`` row for the drop analysis was tried again with this run's analysis of the ECO layout: ``make check-current`` with ``CURRENT_SPREAD`` empty reads the SRAMs' Via4 arrays row by row as the analysis gives them. The same arrays still fail, so the fault stands and the row stays. ::

    current: VDD  Via4  69151  3.501  FAIL Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 77.39), 0.0354 mA a cut (0.0037 over all 486), limit 0.0101 mA
    current: VSS  Via4  69901  3.666  FAIL Via4 via4_5_191340_2810_6_399_480_480 at (2162.07, 70.56), 0.0371 mA a cut (0.0012 over all 2394), limit 0.0101 mA

Release run
-----------

``signoff run signoff/channel_estimator_eco.toml -j 8 --release`` ran once on commit ``ccdf9e5``, the release commit, with this run's build, in 42 minutes. Nothing is open, the record of this run passes, and the kit's extra DRC rules are left out for a release of over 10,000 cells. Last lines::

    PASS  drc          3 of 3 items passed, 2495 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 2559 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator_eco: 31 passed; not applicable: rebuilt, levels, faults

CI (``bash .ci/run``) ran on a clean clone of commit ``7be9513`` with an empty home folder: 9 steps passed, 0 failed, in 41 minutes.

Not run or not checked
----------------------

The fast corner's power and drop were not run again; run r20's figures stand for release 1.2's layout. The hand mutants of the changed lines (``make eco-mutants``) were not run again, since the patched RTL and bench did not change after run r21. The direct proof ``make eco-equiv-direct`` was not run again. The per-via reading and the drop maps of the grid note were not redone.

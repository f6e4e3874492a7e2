r22: Release run of release 1.3
================================

``make -j2 signoff`` ran on a clean clone of commit ``05e81f9`` with ``build/`` linked to an empty cache folder. It built release 1.2's layout from the frozen RTL with release 1.2's flow and, beside that layout's sign-off, the patched copy of the sources, the patched synthesis, the patch, the ECO stage on release 1.2's final database and the ECO layout's finishing stages and views. Each sign-off command ran with ``-j 7 --record``, and then the project's scripts ran on each layout. Both layouts came out byte for byte the same as in the working build of run r21, which ran the same stages at the same thread count. The run took 127 minutes: 8 for both syntheses and release 1.2's flow, 2 for the ECO's stages, finishing and views, about 83 for the two sign-off runs side by side, whose slowest check was the kit's DRC deck (4,678 s on release 1.2's layout and 4,774 s on the ECO layout), and the rest for the scripts, of which the proof of the ECO layout's netlist took its whole budget.

Verdicts
--------

Release 1.2's layout: SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and record not applicable, and every project script passes. Its figures equal run r20's, and ``runs/signoff.csv`` keeps its rows. ::

    PASS  drc          3 of 3 items passed, 4678 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO layout: SIGNOFF OPEN, 29 checks passed, the goals open, and the rows of ``channel_estimator_eco`` recorded in ``runs/signoff.csv``::

    PASS  frozen       3 of 3 items passed, 800 s
    PASS  drc          3 of 3 items passed, 4774 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 103 (at most 89) [open: 103 nets rerouted against the 89 that the change needs: ...]
    SIGNOFF OPEN channel_estimator_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check keeps the pins, the pin order and the outline unchanged, and gives cells_added 52, cells_removed 9, cells_resized 0, cells_moved 0 and nets_rerouted 103. The goals of ``signoff/channel_estimator_eco.toml`` allow 0, 52, 9 and 89, the last being what the change needs (run r21): 52 new nets, 28 whose pins change and 9 that go with the removed cells. The other 14 are unchanged nets that the router moved.

The project's scripts on the ECO layout: the shift simulation passes all eight chains (614 to 623 flops on ``clk``, chain 1 with the 8 new flops, 143 on ``pclk``), the four-state check passes on the patched synthesis, the clock script gives an insertion delay of 2.017 ns and a skew of 0.301 ns over 4,312 registers and the 12 SRAM clock pins (0.045 to 0.082 ns before the registers' mean), utilization is 52.96%, the current check passes at the typical and at the slow corner (0.914 and 0.817 at worst, the pin-band array of ``u_pend0``), the read-back of every hand-off view passes, and ``make eco-equiv-synth`` proves all 4,455 registers and the 152 outputs of the patched synthesis equal to the patched RTL. ``make eco-equiv-registers``, the proof of the ECO layout's own netlist, ended undecided after its 1,200 s on the update lanes' products, as in run r21, and ``make signoff`` ends with its failure. ::

    scan: PASS, 8 chains of 143 to 623 flops shift intact
    clock: ok   insertion delay 2.017 ns, at most 3.00 ns
    clock: ok   skew 0.301 ns over registers and macros, at most 0.60 ns
    current: VDD  Via4         21295   0.914  ok   Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), ...
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    equiv_registers: PASS, 4455 registers and 152 outputs equal to the RTL in every cycle from reset
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 64 compare points are not decided: _3393_[0]@1, _3393_[10]@1, ...
    equiv: FAIL (exit 2), see .../eco/equiv/equiv.log

Before and after
----------------

Release 1.2's layout against the ECO layout, both from this run; the release 1.2 column equals run r20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20, r22)
     - ECO layout (r22)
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
   * - Port registers' mean arrival, slow / typical / fast
     - 1.809 / 1.165 / 0.798 ns
     - 1.809 / 1.165 / 0.798 ns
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
   * - Global route, gcell edges over, recounted on the final database
     - 0
     - 0
   * - Router violations, antenna violations, DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Standard-cell area, utilization
     - 600,704 um2, 52.94%
     - 601,555 um2, 52.96%
   * - Scan flops, chains
     - 4,447; 614 to 615 and 143
     - 4,455; 614 to 623 and 143
   * - Coverage, mutants
     - 98.3% / 97.9%, 90% / 80%
     - 98.3% / 97.9%, 90% / 80%, the same survivors

The global-route counts come from a routing session of its own on each final database with the routing stage's layer adjustments; the flow's gate of 80 edges applies to release 1.2's routing stage, which counted 68, and the ECO's incremental route reports no count. The Metal1 row under release 1.1's reading is over the bar on both layouts, at a VSS joint into a cell's 0.25 um finger at (481.25, 30.24) um in the south strip, far from the ECO's cells; the check's own reading gives 0.73 there.

Release run
-----------

``signoff run signoff/channel_estimator_eco.toml -j 8 --release`` ran once on commit ``c528f07``, the release commit, with this run's build, in 46 minutes. In release mode an open item fails, so the goal on rerouted nets fails the run; the record of r22 passes, and the kit's extra DRC rules are left out for a release of over 10,000 cells. Last lines::

    PASS  drc          3 of 3 items passed, 2603 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 103 (at most 89) [open: 103 nets rerouted against the 89 that the change needs: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL channel_estimator_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Not run or not checked
----------------------

The fast corner's power and drop were not run again on either layout; run r20's figures stand for release 1.2's. The analysis' per-row SRAM array figures and the per-via reading were not read again. The drop maps of the grid note are of release 1.2's layout.

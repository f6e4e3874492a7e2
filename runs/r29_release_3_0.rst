r29: Release 3.0 from a clean checkout
======================================

Release 3.0 carries the RTL repairs of run r28 and is placed and routed again from synthesis with release 1.2's outline, taps, macro placement and pins. ``make signoff`` ran on a clean clone of commit ``6d507a2`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 8 --record``. The flow ran from synthesis to GDS in about 5 minutes, and the sign-off command took about 50. The later commits change only the four-lane look-ahead, whose two-lane synthesis is byte for byte the same, the testbench and the documents.

The sign-off command's last lines::

    PASS  slack        39 of 39 items passed, 2570 s
    PASS  power        4 of 4 items passed, 2631 s
    PASS  ir           2 of 2 items passed, 2730 s
    PASS  lvs          10 of 10 items passed, 2804 s
    PASS  mutants      2 of 2 items passed, 2805 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script passed but the current check: the shift simulation through all eight chains, the four-state check, the clock script (2.100 ns insertion, 0.347 ns skew), utilization (53.86%), the spare pool and the views' read-back. The current check failed at both corners::

    current: VDD  Via1   20840   1.224  FAIL Via1 via1_2_30000_440_1_4_410_410_wide8 at (2063.20, 1848.42), 0.0124 mA a cut
    current: VDD  Via4   21295   1.361  FAIL Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0138 mA a cut (0.0063 over all 486 times 2.2)
    current: VSS  Via4   21207   1.281  FAIL Via4 via4_5_191340_2810_6_399_480_480 at (2162.07, 71.76), 0.0129 mA a cut (0.0019 over all 2394 times 6.9)
    current: VDD  Metal1 243905  1.132  FAIL Metal1 (420.41, 1840.86) to (420.67, 1840.86), 0.349 mA on 0.44 um
    current: FAIL, 10 rail and layer pairs over 70% of the limit at 1.25 times the current

Cause: the full-rate remapper shortened the sustained run's symbol period from 1,391 to 1,046 cycles, so the peak workload, which the specification takes from that run, draws 38% more power (126.30 against 91.28 mW at the typical corner, 102.65 against 74.32 mW at the slow corner). The grid is release 1.2's, sized for the old power with 0.926 at worst, and every item scales with the power. The worst items lie where the current gathers near the taps: the pin-band and VSS! Via4 arrays of the east outer column at its south end, the rail stacks under the spines' ends and the Metal1 rails beside the spines at the north and south edges. The drop stays at 0.44% (typical) and 0.45% (slow) against 1.6%. The grid was not strengthened in this run; the miss stands in ``signoff/pending``. One attempt followed on a copy of this build, judged by ``make grid-ir`` on the clock-tree stage at this run's instance power (125.7 mW) and not routed: TopMetal1 bars in the 15 um die margins from each spine (VDD westward, VSS eastward, ending 10 um apart), with the VDD straps extended to them, and Metal5 straps on every VSS! stripe of the east middle column and every full-length stripe of the east inner column within 100 um of the core's edge (35 straps; free Metal5 tracks over those columns 53% and 72%). Its figures against this run's:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r29
     - Attempt
   * - Rail stacks, VDD / VSS
     - 1.22 / 1.10
     - 0.76 / 0.93
   * - VSS! and VDDARRAY! arrays
     - 1.28 / 1.13
     - 0.93 / 0.90
   * - Pin-band VDD! arrays of ``u_pend0`` and ``u_pend1``
     - 1.36
     - 1.19
   * - Full-length VDD! array of the same macros
     - 1.09
     - 1.12
   * - Metal1, VDD / VSS
     - 1.13 / 1.05
     - 1.04 / 0.93
   * - Drop
     - 0.43%
     - 0.34%

The pin-band arrays stay over the bar because the drop analysis joins all of a macro's VDD! stripes at one node: the column's current enters through the arrays nearest the tap (about 9.5 mA between y = 66 and 122 um) and each array is held to 6 cut rows by its 2.81 um stripe. The attempt is not in the committed flow.

The ``tool:`` row, tried again: read row by row (``make check-current CURRENT_SPREAD=``), the SRAM Via4 arrays give 5.22 (VDD) and 5.53 (VSS) times the bar, so the row stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r27 (release 2.1)
     - Run r29 (release 3.0)
   * - Setup slack func, slow / typical / fast
     - +0.271 / +1.801 / +2.358 ns
     - +0.298 / +1.721 / +2.297 ns
   * - Hold slack, fast / slow
     - +0.066 / +0.339 ns
     - +0.075 / +0.332 ns
   * - Setup slack shift, slow
     - +2.419 ns (recovery of ``rst_n``)
     - +1.608 ns
   * - Cells after synthesis, registers
     - 29,987, 4,455
     - 31,104, 4,653
   * - Standard-cell area placed, utilization
     - 617,790 um2, 53.32%
     - 642,158 um2, 53.86%
   * - Clock insertion, skew (own script)
     - 2.105, 0.320 ns
     - 2.100, 0.347 ns
   * - ``FIGURE symbol_cycles``
     - 1,391
     - 1,046
   * - Power, typical / slow
     - 91.28 / 74.32 mW
     - 126.30 / 102.65 mW
   * - Drop, typical / slow
     - 0.33% / 0.34%
     - 0.44% / 0.45%
   * - Current density, typical / slow, worst
     - 0.926 / 0.828
     - 1.361 / 1.215
   * - Coverage, lines / branches
     - 98.4% / 97.9%
     - 99.2% / 98.9%
   * - Mutants, all / control
     - 90% / 80%
     - 90% / 85%
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

CI (``bash .ci/run`` on clean clones with an empty home folder): 8 passed, 0 failed on commits ``f0acc8c`` and ``1fc50dd``; the function step took about 44 minutes on a machine loaded by other runs.

Not run: the fast corner's power and current, and the release run of the sign-off command.

r30: Release 3.0's grid strengthened for 126 mW
================================================

Run r29 left release 3.0 with the grid of release 1.2, sized for a peak workload of 91.3 mW, while the full-rate update pass raised that workload to 126.3 mW (typical corner). The current check failed at 1.361 of its bar. This run records four grid attempts, judged by ``make grid-ir`` on the clock-tree stage at run r29's instance power, and the layout made with the last of them. ``make signoff`` ran on a clean clone of commit ``7d965e5`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 8 --record``: about 8 minutes from synthesis to GDS, 51 minutes for the sign-off command and 20 for the project's checks.

Cause
-----

The items over the bar in run r29 all lay near the taps, and most of them near the two taps at 5W/6. The east columns hold eight of the twelve macros and draw 49.6 of the macros' 75.8 mW, so the east spines carry the most current, and each spine took its tap's whole current into the core at its end. Besides, the drop analysis joins all the stripes of an SRAM supply pin at one node. ``u_pend0``'s VDD arrays carry 32 mA in and out at the workload's power while the macro draws about 6.7 mA: the pin acts as a wire without resistance beside the spine, takes current in through the pin-band arrays nearest the tap and gives it back to the grid further north.

Attempts
--------

Each attempt was placed and given its clock tree on a copy of the build. Figures are ratios to 70% of the LEF's limit at 1.25 times the current, typical corner.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst item
     - Pin-band VDD! array at the south tap
     - Other items over the bar
   * - Run r29's grid (routed)
     - 1.361
     - 1.361
     - VSS! arrays 1.28, rail stacks 1.22, Metal1 1.13, full-width VDD! array 1.09
   * - 1: TopMetal1 bars beyond the north and south core edges from each spine, the straps of their net joined to them; Metal5 straps on every VSS! stripe of the east middle column and every full-length stripe of the east inner column within 100 um of the core's edge
     - 1.185
     - 1.185
     - full-width VDD! array 1.12, Metal1 at the west mouth 1.04
   * - 2: attempt 1, and VDD straps on every stripe of the east middle column within the same reach
     - 1.325
     - 1.157
     - VSS Metal1 and a rail stack at the east channel's north mouth, 1.33 and 1.16
   * - 3: attempt 2, a second, 8 um TopMetal1 pair between the pairs over the east columns, and rail stacks inside the two mouths under a spine (four cuts, then eight); in a second version also the four full-width VDD! stripes strapped
     - 1.464, then 1.244
     - 1.094, then 1.126
     - the mouth stacks 1.46 with four cuts, a rail stack beside a new VSS strap 1.24, the full-width VDD! array 1.25 without its three neighbours strapped
   * - 4: attempt 2, the four full-width VDD! stripes strapped, eight-cut mouth stacks, no second TopMetal1 pair, and no stack laid twice
     - 1.182
     - 1.182
     - the pin-band arrays at the north tap, 1.10, and beside the south one, 1.04

The denser TopMetal1 of attempt 3 lowered the pin-band arrays but moved the macro's return current onto the one strapped full-width VDD! array and the rail stacks under the new straps, so it was left out. Attempt 4 also fixes a fault found by a review of the change: the strips' rail stacks had been laid twice at 688 rail positions, in release 1.2's grid too, and 16 mouth stacks twice, because a rail met in two strip spans was looked up under a height that differed in its last digit. The drop analysis counted each copy as a second path, so the copied stacks drew twice their share. With that mended the mouth stacks fell from 1.13 to 0.72.

Results
-------

The sign-off command's last lines::

    PASS  power        4 of 4 items passed, 2702 s
    PASS  ir           2 of 2 items passed, 2808 s
    PASS  drc          3 of 3 items passed, 3020 s
    PASS  mutants      2 of 2 items passed, 3069 s
    PASS  gatesim      24 of 24 items passed, 3084 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script passed but the current check: the shift simulation through all eight chains, the four-state check, the clock script (2.132 ns insertion, 0.386 ns skew), utilization (53.96%), the spare pool and the views' read-back (six taps a rail on the spines' ends, abstract and Liberty read back). The current check fails on one rail and layer pair at each corner::

    current: VDD  Via4   21382   1.189  FAIL Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0120 mA a cut (0.0055 over all 486 times 2.2)
    current: VDD  Metal1 245667  0.957  ok   Metal1 (463.13, 26.46) to (463.39, 26.46), 0.295 mA on 0.44 um
    current: VSS  TopVia1 30892  0.802  ok   TopVia1 via5_6_10000_440_1_4_840_840 at (1987.16, 1859.49)
    current: FAIL, 1 rail and layer pairs over 70% of the limit at 1.25 times the current

The three items over the bar are the pin-band VDD! arrays of ``u_pend0`` and ``u_pend1`` nearest the taps at 5W/6: 1.189 and 1.049 at the south tap, 1.109 at the north one (1.061, 0.935 and 0.988 at the slow corner). Every other item is at or below 0.957 (typical) and 0.866 (slow). Four attempts have missed these arrays, so they stay in ``signoff/pending`` with this figure and cause.

The ``tool:`` row, tried again: read row by row (``make check-current CURRENT_SPREAD=``), the SRAM Via4 arrays give 2.89 (VDD) and 4.41 (VSS) times the bar, so the row stays.

The fast corner, not a target of the grid, ran for information (``make check-current-corner POWER_CORNER=fast_1p32V_m40C``): 164.15 mW (103.21 mW in the macros), drop 0.46% (VDD) and 0.34% (VSS), current 1.434 on the same pin-band array, 1.117 on the VDD Metal1 rail at the west mouth and 1.033 on a VSS rail at the east channel's north mouth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29
     - Run r30
   * - Setup slack func, slow / typical / fast
     - +0.298 / +1.721 / +2.297 ns
     - +0.342 / +1.655 / +2.291 ns
   * - Hold slack, fast / slow
     - +0.075 / +0.332 ns
     - +0.089 / +0.342 ns
   * - Setup slack shift, slow
     - +1.608 ns
     - +0.889 ns
   * - Standard cells placed, area, utilization
     - 40,742, 642,158 um2, 53.86%
     - 41,348, 646,944 um2, 53.96%
   * - Clock insertion, skew (own script); skew (sign-off)
     - 2.100, 0.347 ns; 0.323 ns
     - 2.132, 0.386 ns; 0.376 ns
   * - Congested gcell edges before detailed routing
     - 22
     - 32
   * - Power, typical / slow
     - 126.30 / 102.65 mW
     - 126.47 / 102.78 mW
   * - Drop VDD / VSS, typical
     - 0.44% / 0.44%
     - 0.46% / 0.34%
   * - Drop VDD / VSS, slow
     - 0.45% / 0.45%
     - 0.48% / 0.35%
   * - Current density, typical / slow, worst
     - 1.361 / 1.215
     - 1.189 / 1.061
   * - Items over the bar, typical
     - 10 rail and layer pairs
     - 1 (three pin-band arrays)
   * - Router violations, DRC, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0

The VDD drop rose by 0.02 points and the VSS drop fell by 0.10, both far inside the 1.6% that sign-off holds. The mutant draw left the survivors of run r29 but one: the window-write flag's mutant is now caught by ``test=banks``, and mutant 20, which the command had judged equivalent in run r29, is undecided in this run. It sets bit 3 of the loading that ``update_control`` gives a window slot when no queued entry holds it. Such a slot has ``window_available`` at 0, because a slot is available only when its quad is below ``fifo_count`` (which never exceeds ``DEPTH``, so an entry matches) or arriving (which overrides the loading). The remapper takes a slot only when it and every earlier slot are ready, so the loading is never used. With the mutation in a copy of the RTL, all twelve runs of the testbench pass.

The synthesis, the testbench figures (``FIGURE symbol_cycles`` 1,046, ``FIGURE finish_cycles`` 1,039 and 2,070 worst), coverage (99.2% / 98.9%) and mutants (90% / 85%) are those of run r29, since the RTL did not change.

CI (``bash .ci/run`` on clean clones with an empty home folder) passed 8 of 8 steps on commits ``2a7c1fb`` and ``21cfe6a``, which have this run's flow; the function step took about 42 and 45 minutes.

The release run of the sign-off command (``signoff run signoff/channel_estimator.toml -j 8 --release``) on a clean clone of commit ``8e81a04``, after ``make gds`` there, gave SIGNOFF PASS with 30 checks, the record of this run among them (19 of 19 figures within 2%), in 46 minutes. In release mode the command leaves out the kit's extra DRC rules for a block of over 10,000 cells; this run's own sign-off ran them and found nothing. ``make clock-corners`` ran on this run's layout (figures in the integration notes).

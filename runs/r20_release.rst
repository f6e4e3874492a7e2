r20: Release run of release 1.2
================================

``make signoff`` ran on a clean clone of commit ``f539a3f`` with ``build/`` linked to an empty cache folder, and rebuilt synthesis, the layout with the grid of run r19 and the GDS before the sign-off command (``-j 8 --record``), the hand-off views and the project's scripts, the current-density check at the slow corner among them. The RTL, the outline, the taps and the macro placement are those of release 1.0. The run took 101 minutes: 14 for the flow, 71 for the sign-off command, whose slowest check was the kit's DRC deck with its extra rules, and 16 for the views and the scripts, the slow corner's power and drop among them.

Verdict: SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and record not applicable (the run recorded ``runs/signoff.csv``). Last lines::

    PASS  lvs          10 of 10 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 4253 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts then ran with ``-k``. Every one passes, and ``make signoff`` ends with status 0: the scan shift through all eight chains (614 to 615 flops on ``clk``, 143 on ``pclk``), the four-state check of the control outputs, the clock script (insertion 2.017 ns, skew 0.301 ns, SRAM clock pins 0.045 to 0.082 ns before the registers' mean), utilization (52.94%), the read-back of every hand-off view, and the current-density check at the typical and at the slow corner::

    current: VDD  Via4         21295   0.914  ok   Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0092 mA a cut (0.0042 over all 486 times 2.2), limit 0.0101 mA
    current: VSS  Via4         21207   0.851  ok   Via4 via4_5_191340_2810_6_399_480_480 at (2162.07, 71.76), 0.0086 mA a cut (0.0013 over all 2394 times 6.9), limit 0.0101 mA
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current
    ...
    current: VDD  Via4         21295   0.817  ok   Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0083 mA a cut (0.0038 over all 486 times 2.2), limit 0.0101 mA
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current

Corners
-------

The sign-off command's power and drop checks ran again at the slow corner with ``signoff/channel_estimator_corner.toml`` (``make check-current-corner``, its own output folder), and once at the fast corner for information (``-D power_corner=fast_1p32V_m40C``, on the same layout routed from this commit's flow in a build of its own). The workload, the activity window and the taps are the same at every corner; the cells and the SRAMs take each corner's Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C), information
   * - SRAM Liberty
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C``
     - the kit's typical view
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C``
   * - Power of the workload (macros)
     - 73.5 mW (41.0 mW)
     - 90.3 mW (51.5 mW)
     - 118.0 mW (71.3 mW)
   * - Leakage
     - 0.067 mW
     - 0.013 mW
     - 0.029 mW
   * - Supply current, about
     - 68 mA
     - 75 mA
     - 89 mA
   * - Drop VDD / VSS at the power
     - 0.39% / 0.34% (4.2 / 3.7 mV)
     - 0.38% / 0.33% (4.5 / 4.0 mV)
     - 0.38% / 0.33% (5.0 / 4.4 mV)
   * - Rail stacks VDD / VSS
     - 0.62 / 0.72
     - 0.68 / 0.80
     - 0.81 / 0.96
   * - SRAM Via4 arrays VDD / VSS
     - 0.82 / 0.76
     - 0.91 / 0.85
     - 1.12 / 1.05
   * - TopVia1 VDD / VSS
     - 0.49 / 0.58
     - 0.54 / 0.64
     - 0.66 / 0.77
   * - Metal1 VDD / VSS
     - 0.65 / 0.66
     - 0.71 / 0.73
     - 0.84 / 0.86

The fast corner draws the most current. The cells and the SRAMs switch their loads at 1.32 V, so their internal and switching energy is higher, and the SRAMs' fast view gives 71.3 mW against 51.5 mW at the typical corner. Leakage is small at every corner, 0.067 mW at 125 C, so the slow corner, with the lowest supply, draws the least. The current-density margins therefore hold at the slow corner with more room than at the typical one. The fast corner is not a target of the grid, and at its power two SRAM arrays of ``u_pend0`` read over the bar under the check's reading.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.1)
     - r20 (release 1.2)
   * - Setup slack func, slow / typical / fast
     - +0.313 / +1.803 / +2.367 ns
     - +0.277 / +1.803 / +2.362 ns
   * - Setup slack shift, slow / fast
     - +1.686 / +5.578 ns
     - +1.603 / +5.517 ns
   * - Hold slack, fast corner, func and shift
     - +0.053 ns
     - +0.090 ns
   * - Clock latency, skew, port skew (sign-off); clock slew at typical
     - 1.820, 0.311, 0.085 ns; 90 ps
     - 1.783, 0.404, 0.111 ns; 78 ps
   * - Standard-cell area, utilization
     - 598,451 um2, 52.89%
     - 600,704 um2, 52.94%
   * - Global route edges over, router violations
     - 41, 0
     - 68, 0
   * - Power, drop VDD / VSS (typical)
     - 90.06 mW, 0.33% / 0.35%
     - 90.30 mW, 0.38% / 0.33%
   * - Current density, worst item (typical)
     - 1.040 (VDDARRAY! array), 1.036 (Metal1, old reading)
     - 0.914 (pin-band array)
   * - Coverage, mutants
     - 98.3 / 97.9%, 90 / 80%
     - 98.3 / 97.9%, 90 / 80%

Not checked
-----------

The fast corner's figures come from a sign-off run of its own (``--only power,ir``) on the layout that the same flow built in another folder, and its current density was read for information only. The current density at the slow corner uses the ratios of the network solve, which was made at the typical corner's currents. The drop analysis is static. The per-via reading of the kit's process specification was taken at the typical corner: every via at 0.13 of its limit at most. Density was not checked by the DRC deck, as in earlier runs.

The release run of the sign-off command (``signoff run signoff/channel_estimator.toml -j 8 --release``) ran on the release commit ``0982a96``, which records this run, in the same clone and build, and took 34 minutes. It passes every check, the record of this run among them. Last lines::

    PASS  mutants      2 of 2 items passed, 2015 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

r05: Whole sign-off run on the frozen layout
============================================

The sign-off command ran every check on the layout of commit ``21a3050``: the frozen outline of r04, the antenna ECO stage, and the testbench that catches 26 of the 30 drawn mutants. Power and the grid were judged on the span of the sustained run's back-to-back 4096-QAM data symbols (387.5 us to 539.0 us of the run), which the bench now prints.

Verdict: SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and record not applicable (the run recorded ``runs/signoff.csv``). The report's last lines::

    PASS  power        4 of 4 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 775 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 824 s
    PASS  lvs          10 of 10 items passed, 914 s
    PASS  drc          3 of 3 items passed, 2133 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, slow / typical / fast corner
     - +0.232 / +1.720 / +2.292 ns
     - +1.899 (slow), +5.624 (fast) ns
   * - Hold slack, fast / typical / slow corner
     - +0.078 / +0.204 / +0.345 ns
     - +0.078 (fast), +0.345 (slow) ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency and skew (sign-off's figures)
     - 1.904 ns, 0.245 ns
   * - Insertion and skew over registers and SRAM clock pins, slow corner (own script)
     - 2.088 ns, 0.239 ns; SRAM pins 0.039 to 0.075 ns before the registers' mean
   * - Port skew, clock slew at typical
     - 0.119 ns, 70 ps
   * - Power over the back-to-back span (macros)
     - 89.9 mW (51.5 mW)
   * - Static IR drop at that power, VDD / VSS
     - 0.67% / 0.91% (8.0 mV / 10.9 mV), against 1.6%
   * - Utilization, own script
     - 52.9% (597,821 um2 of cells)
   * - Line and branch coverage
     - 98.3%, 97.8%
   * - Mutants caught, all / control
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - Router violations, kit DRC, antennas, LVS
     - 0, 0, 0, clean

The project's own scripts on the same layout: the scan shift through all eight chains of the final netlist, the four-state check of the control outputs, clock insertion and skew, and utilization pass. The current-density script fails. Its first version could not place three TopVia1 rows at the spines on any via, since the drop analysis ties a wide strap's far node to its centre line; the matching rule was corrected and shown on a case of its own. At 1.25 times the power of the back-to-back span, as a ratio to 70% of the technology LEF's limit:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1, Metal4, Metal5
     - 0.75, 0.53, 0.53
     - 0.67, 0.31, 0.65
   * - TopVia1, TopMetal1
     - 0.79, 0.06
     - 0.80, 0.06
   * - Via1 to Via3 (rail stacks under the spines)
     - 4.29
     - 4.22
   * - Via4
     - 4.29
     - 4.82

The vias are read per square micron of cut, the LEF's unit; read per via, as the kit's process specification gives the same numbers, every via passes (worst 0.17). The worst rail stacks are the 1x4 arrays where the rails meet the spines next to the supply taps. The grid margins are therefore not met under the LEF's reading, and the block is not accepted yet.

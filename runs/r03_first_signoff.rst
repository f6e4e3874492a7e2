r03: First pass to GDS and the first whole sign-off run
=======================================================

The LANES 2 netlist went from the floorplan to a routed, filled database, DEF, netlist and merged GDS in about two minutes, through the clock tree, routing and finishing stages of commit ``5722f6a``. The sign-off command then ran every check on that layout.

The clock tree is a trunk of 13 placed ``buf_16`` from the south pin to taps at the middle column channels and the center, with leaf trees of at most eight sinks. The SRAM clock pins are taken off the taps and get buffer chains of their own, sized to arrive about 0.075 ns before the registers' mean. At the final stage, with extracted parasitics, insertion was 2.048 ns and skew 0.257 ns over registers and SRAM pins, and the SRAM pins arrived 0.007 to 0.097 ns before the registers' mean.

Verdict: SIGNOFF FAIL, 24 checks passed. The failing classes were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause
   * - bench, coverage, mutants, gatesim
     - ``fail run/test=core_reset: BENCH FAIL (2 errors), after: ERROR at cycle 13349: read of 014: pslverr 1, expected 0``
     - The register file refuses core accesses for a guard of 16 core cycles after ``rst_n`` ends, so that a short pulse is not missed; the testbench expected an access in the first cycle after the release to wait. The interface page now states the guard, and the testbench expects the refusal and then an access that waits for the sweep and replay.
   * - drc
     - ``TV1.a: 1284``, ``TV1.b: 640``, ``M5.b: 3``
     - Two TopVia1 arrays overlapped at each crossing of a Metal5 strap and a TopMetal1 strap over a rail. See r04.
   * - record
     - ``runs/signoff.csv has no row for channel_estimator``
     - Not recorded yet.

Figures that passed, from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.230 / +1.634 / +2.256 ns
   * - Setup slack, shift, slow
     - +2.154 ns
   * - Hold slack, func and shift, fast
     - +0.085 ns
   * - Clock latency and skew (sign-off's figures)
     - 1.876 ns, 0.252 ns
   * - Port skew
     - 0.126 ns
   * - Power on the sustained run
     - 29.0 mW (11.3 mW in the macros)
   * - Static IR drop at the workload's power
     - 0.27% (3.2 mV), VDD and VSS
   * - Utilization
     - 54.7%
   * - Router violations, antennas, LVS
     - 0, 0, clean

The project's current-density check on the run's per-segment currents, at 1.25 times the workload's power, found the rail via stacks over 70% of the technology LEF's limit: Via1 to Via3 1.68 (VDD) and 1.75 (VSS) times, Via4 up to 2.99 times, at the stacks next to the spine ends. Metal layers and TopVia1 stay under. The LEF states cut limits per square micron of cut, and the check reads them so; read per via, as the kit's process specification gives the same numbers, every via passes.

Not run: the fast-corner drop, and any check of the outline against the frozen figures, since the outline was not frozen yet.

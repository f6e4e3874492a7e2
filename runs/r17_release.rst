r17: Release run of release 1.1
================================

``make signoff`` ran on a clean clone of commit ``526e373`` with ``build/`` linked to an empty cache folder, and rebuilt synthesis, the layout with the grid of r16, and the GDS before the sign-off command (``-j 8 --record``) and the project's scripts. The RTL, the outline, the taps and the macro placement are those of release 1.0. The run took 69 minutes, 4 of them for the flow and 61 for the sign-off command, whose slowest check was the kit's DRC deck with its extra rules (60 minutes).

Verdict: SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and record not applicable (the run recorded ``runs/signoff.csv``). Last lines::

    PASS  lvs          10 of 10 items passed, 1973 s
    PASS  mutants      2 of 2 items passed, 2076 s
    PASS  drc          3 of 3 items passed, 3617 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts then ran with ``-k``. The scan shift through all eight chains (614 to 615 flops on ``clk``, 143 on ``pclk``), the four-state check of the control outputs, the clock script (insertion 2.073 ns, skew 0.321 ns, SRAM clock pins 0.060 to 0.102 ns before the registers' mean), utilization (52.89%) and the read-back of every hand-off view, antenna figures included, pass. The current-density script fails on two rail and layer pairs, so ``make signoff`` ends with an error and the block is not accepted::

    current: VDD  Metal1      232061   1.036  FAIL Metal1 (439.27, 1856.31) to (439.50, 1855.98), 0.189 mA on 0.26 um
    current: VDD  Via4         20965   1.040  FAIL Via4 via4_5_145875_2810_6_304_480_480 at (1963.05, 1773.26), 0.0105 mA a cut (0.0009 over all 1824 times 11.1), limit 0.0101 mA
    current: VSS  Via1         20733   0.963  ok   Via1 via1_2_10000_440_1_4_410_410 at (500.16, 1844.64), 0.0097 mA a cut (0.0097 over all 4), limit 0.0101 mA
    current: VSS  TopVia1      28463   0.864  ok   TopVia1 via5_6_10000_440_1_4_840_840 at (1987.16, 1859.49), 0.1494 mA a cut (0.1012 over all 4), limit 0.1729 mA
    current: FAIL, 2 rail and layer pairs over 70% of the limit at 1.25 times the current

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 / r13 (release 1.0)
     - r17 (release 1.1)
   * - Setup slack func, slow / typical / fast
     - +0.215 / +1.757 / +2.334 ns
     - +0.313 / +1.803 / +2.367 ns
   * - Setup slack shift, slow / fast
     - +1.800 / +5.583 ns
     - +1.686 / +5.578 ns
   * - Hold slack, fast corner, func and shift
     - +0.097 ns
     - +0.053 ns
   * - Clock latency, skew, port skew (sign-off); clock slew at typical
     - 1.805, 0.312, 0.089 ns; 90 ps
     - 1.820, 0.311, 0.085 ns; 90 ps
   * - Standard-cell area, utilization
     - 602,811 um2, 53.0%
     - 598,451 um2, 52.9%
   * - Power over the back-to-back span (macros)
     - 90.2 mW (51.5 mW)
     - 90.1 mW (51.5 mW)
   * - Static drop VDD / VSS
     - 0.44% / 0.46%
     - 0.33% / 0.35%
   * - Rail stacks VDD / VSS, row reading
     - 2.47 / 2.69
     - 0.82 / 0.96
   * - SRAM Via4 arrays, mean times the solve's ratio (VDD / VSS)
     - not read so (rows 5.10 / 5.16)
     - 1.04 / 0.96 or less (rows 3.94 / 4.79)
   * - Pin-band arrays, over the whole array
     - 0.95
     - 0.46 (1.006 with the ratio 2.2)
   * - Metal worst, VDD / VSS
     - 0.64 / 0.47
     - 1.04 / 0.94
   * - TopVia1 VDD / VSS
     - 0.88 / 0.81
     - 0.69 / 0.86
   * - Every via, per via
     - 0.19
     - 0.17
   * - Global route, edges over; router violations
     - 7; 0
     - 41; 0
   * - Coverage, lines / branches; mutants all / control
     - 98.3% / 97.9%; 90% / 80%
     - 98.3% / 97.9%; 90% / 80%

The hold slack at the fast corner fell from +0.097 to +0.053 ns. Its worst paths end at SRAM data inputs (``u_pend0`` at +0.053 ns from a lane's ``stage9_snr``, ``u_rx1`` at +0.085 ns from capture's write data), which the flow's hold repair meets with its margin at the slow and fast corners; the cause of the smaller slack in this placement was not looked into.

Current density
---------------

Three items stay over the bar. The Metal1 piece lies where the VDD rail of the north strip's top row crosses the mouth of the west middle-inner channel, which was left free of stacks to keep its vertical tracks (r16, step F): the rail's share of the strip's sideways current, 0.189 mA, passes there through a 0.26 um piece of a cell's rail that the script takes as the segment's width. The VDDARRAY! array of ``u_est1`` is read with 11.1, the largest ratio that the solve found for any VDD array, which came from the end of an array whose mean was a third of this one's (0.0009 mA a cut). The pin-band array of ``u_pend0`` at (2085.81, 66.15) is at 1.006 under its ratio of 2.2. They stay in ``signoff/pending`` with these figures and causes. The per-row figures of the SRAM arrays, which the drop analysis gives, stand in a ``tool:`` row with the solve of r15.

Antenna figures in the abstract
-------------------------------

Every signal pin of the abstract now carries the antenna figures of the routed cells on its net, on the layer of the pin's shape: ``ANTENNAGATEAREA`` on 197 inputs (0.1092 to 1.4508 um2), ``ANTENNADIFFAREA`` on the outputs and on the inputs with a diode, 176 pins (0.7086 to 2.8272 um2). Eight inputs reach no cell (``apb_paddr[1:0]``, ``apb_pwdata[15:14]``, ``apb_pwdata[31:28]``) and carry none. The place-and-route tool's own abstract writer had put the same gate and diffusion sums on the highest layer of each pin's inner wiring, on 95 pins another layer than the pin's; the views step replaces those statements. ``make check-views`` recomputes every figure from the layout and the cells' LEF: it fails on a copy of the real abstract with ``fft_data[19]`` edited (``has ANTENNAGATEAREA 0.108000 on Metal3 where the cells give 0.180700 on Metal3``) and on the new cases ``antenna_value``, ``antenna_layer`` and ``antenna_missing`` of ``make check-views-case``.

Mutant survivors
----------------

The draw of this run is that of r13, since the RTL is unchanged. Its survivors are settled as follows; the patches and proofs are in ``tests/cases/mutants``, and every proof fails on a mutant that the bench catches or on a false lemma of its own.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 2
     - ``out_flag`` of a lane never reset
     - Proven equivalent (r13)
   * - 17
     - ``is_final[4]`` stuck at 0
     - Proven equivalent (r13)
   * - 19
     - ``queue_type`` never reset
     - Proven equivalent (r13)
   * - 94
     - ``u_remapper.short_seen`` never reset
     - Proven equivalent by the equivalence checker on the remapper's window view (43 s); the caught mutant c97 and a lost reset that changes ``dec_ready`` are found different
   * - 95
     - ``update_buffer == 1'(macro / 2)`` stuck at 1 in the request of ``u_rx0``
     - Proven equivalent by a property proof of the rules of a pass (3 s) and a proof of the two memories side by side behind one update path (23 s); the caught mutant c106 and the false lemma ``ALWAYS_EQUAL`` fail at step 9
   * - 101
     - ``~core_up`` stuck at 0 in ``config_local``
     - Proven equivalent by a property proof with free clocks (1 s): ``core_ready`` is never 1 while ``core_up`` is 0; the false lemmas fail at steps 40 and 95
   * - 103
     - ``3'(entry + 1) < fifo_count`` stuck at 1 for entry 1 of the symbol queue
     - Proven equivalent by a proof of the remapper with loadings that differ only in slots not available (8 s) and a proof of the two update controls side by side (50 s); the caught mutant c26 and the false lemma ``EVERY_ENTRY`` fail at steps 15 and 17

The proofs of 95 and 103 each join their parts at a reader argued from the RTL text, not proven (``rx0_rdata`` is read only at queue pushes; a lane's group fields are used only with ``group_valid``), and they hold for two lanes.

Register compare
----------------

The sign-off command's register compare leaves 271 of 4,447 registers to 20,000 random cycles (``rtl/points.txt``): the lanes' ``stage4_error``, ``stage5_correlation``, ``stage5_energy``, ``stage5_threshold``, ``stage7_power`` and two bits of ``stage6_var``, and the remapper's ``dec_ready``. Synthesis builds each lane product with the sums around it as one radix-4 tree, which shares no inner node with the RTL's operators. ``make equiv`` did not decide them, since its compare points are the outputs and the SRAM pins: with one of those registers inverted in a copy of the netlist it gave no answer in 17 minutes. ``make equiv-registers`` adds one compare point for each register, paired through the synthesis ladder, and proves all 4,447 equal to the RTL from reset on the placed netlist of the release in 30 s (exit 0); with the polarity of one pairing flipped it fails (exit 1) at that register.

Release run
-----------

The sign-off command then ran once in its release mode (``signoff run signoff/channel_estimator.toml -j 8 --release``) on the release commit ``dc29e7a``, which adds only documents and ``runs/signoff.csv`` to ``526e373``, on the layout that the run above built. It took 31 minutes. In release mode the kit's extra DRC rules are not run on a design of over 10,000 cells and density is not checked; the run above ran the deck with its extra rules and found nothing. Last lines::

    PASS  lvs          10 of 10 items passed, 1739 s
    PASS  mutants      2 of 2 items passed, 1858 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check holds every main figure within 2% of ``runs/signoff.csv``. CI on ``dc29e7a`` passed: 8 passed, 0 failed, in 27 minutes, the register equivalence among them (52 s).

Not checked
-----------

Power and drop were computed at the typical corner only. The grid's figures rest on the drop analysis' model of the SRAMs, whose own grid the LEF does not give. No chip-level antenna check was run with the new abstract.

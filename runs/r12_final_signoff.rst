r12: Sign-off of the final layout from a clean checkout
=======================================================

``make signoff`` ran on a clean clone of commit ``ac28a31`` with ``build/`` linked to an empty cache folder, and rebuilt synthesis, the layout and the GDS before the sign-off command (``-j 8 --record``) and the project's scripts. The layout has the symbol-number pins of r06, the pin order of the interface page, the Metal5 bridges of r10, the SRAM clock chains kept on every try, and a buffer on every functional input. A first clean run of commit ``7cd2a34``, before that last fix, failed one item, ``port_buffers``: setup repair had removed the buffer of ``presetn``. The run took 62 minutes.

Verdict: SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and record not applicable (the run recorded ``runs/signoff.csv``). Last lines::

    PASS  lvs          10 of 10 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 1872 s
    PASS  drc          3 of 3 items passed, 3307 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS channel_estimator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts then ran with ``-k``: the scan shift through all eight chains (614 to 615 flops on ``clk``, 143 on ``pclk``), the four-state check of the control outputs, clock insertion 2.051 ns and skew 0.307 ns, utilization 53.02%, and the read-back of every hand-off view pass. The current-density script fails, as listed in ``signoff/pending`` (see the grid note), so ``make signoff`` ends with an error and the block is not accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r12
   * - Setup slack func, slow / typical / fast
     - +0.232 / +1.720 / +2.292 ns
     - +0.215 / +1.757 / +2.334 ns
   * - Setup slack shift, slow / fast
     - +1.899 / +5.624 ns
     - +1.800 / +5.583 ns
   * - Hold slack, fast corner, func and shift
     - +0.078 ns
     - +0.097 ns
   * - Clock latency, skew, port skew (sign-off); clock slew at typical
     - 1.904, 0.245, 0.119 ns; 70 ps
     - 1.805, 0.312, 0.089 ns; 90 ps
   * - Cells after synthesis, registers
     - 29,879
     - 29,995, 4,447
   * - Standard-cell area, utilization
     - 597,821 um2, 52.9%
     - 602,811 um2, 53.0%
   * - Power over the back-to-back span (macros)
     - 89.9 mW (51.5)
     - 90.2 mW (51.5)
   * - Static drop, VDD / VSS
     - 0.67% / 0.91%
     - 0.44% / 0.46%
   * - Rail stacks, Via1 to Via3, LEF reading, VDD / VSS
     - 4.29 / 4.22
     - 2.47 / 2.69
   * - Via4, LEF reading, VDD / VSS
     - 4.10 / 4.82
     - 5.10 / 5.16
   * - Every via, per-via reading
     - 0.17
     - 0.19
   * - Coverage, lines / branches
     - 98.3% / 97.8%
     - 98.3% / 97.9%
   * - Mutants caught, all / control
     - 86.7% / 80%
     - 86.7% / 80%
   * - Router violations, kit DRC, antennas, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean

Worst paths
-----------

From the sign-off command's reports of this run (slack in ns).

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - What limits it
   * - func setup, slow
     - ``u_memories.u_rx2.u_macro`` (SRAM clock)
     - ``u_memories.u_rx2.rdata[24]`` D
     - +0.215
     - The SRAM's clock-to-output, 6.80 ns at the slow corner, then a buffer that repair put on the 114 fF wire from the outer west column's pins to its read-data register (0.39 ns), 0.43 ns setup of the scan flop and 0.25 ns uncertainty. The register's clock arrives 0.08 ns after the SRAM's.
   * - 
     - ``u_memories.u_rx2.u_macro``
     - ``u_memories.u_rx2.rdata[27]`` D
     - +0.244
     - The same read path of the same macro, another bit.
   * - 
     - ``u_memories.u_rx2.u_macro``
     - ``u_memories.u_rx2.rdata[26]`` D
     - +0.250
     - As above.
   * - shift setup, slow
     - ``rst_n`` (port)
     - ``u_memories.u_rx3.rdata[28]`` RESET_B
     - +1.800
     - The 8.0 ns bound on ``rst_n``. With ``scan_mode`` at 1 the port reaches every flop's reset through the bypass mux and the reset buffer tree, 5.92 ns to the outer west column's read-data registers, against 0.28 ns of recovery.
   * - 
     - ``rst_n``
     - ``u_memories.u_rx3.rdata[53]`` RESET_B
     - +1.806
     - As above.
   * - 
     - ``rst_n``
     - ``u_memories.u_rx3.rdata[48]`` RESET_B
     - +1.806
     - As above.
   * - hold, fast (func and shift alike)
     - ``u_remapper.carry_bits[4]``
     - ``u_memories.u_rx3.rdata[12]`` SCD
     - +0.097
     - A scan-chain hop with almost no wire between flops on different clock branches: the capture clock arrives 0.18 ns after the launch clock, as much as the launching flop's clock-to-output. The SCD hold time of -0.10 ns and the pessimism removal leave 0.10 ns after the 0.05 ns uncertainty.
   * - 
     - ``u_capture.capture_wdata[1]``
     - ``u_memories.u_rx1.u_macro`` write data
     - +0.098
     - The SRAM's input hold of 0.33 ns at the fast corner, met by 0.34 ns of delay cells on the data side, as the specification plans.
   * - 
     - ``u_capture.capture_req``
     - ``u_capture.capture_addr[7]`` SCD
     - +0.102
     - A scan-chain hop, as the first.

The scan-data (SCD) hold checks stay timed in the functional mode, because the timer keeps the scan flop's hold check on SCD under the case analysis of ``scan_en``.

Timing exceptions
-----------------

The constraints hold ten exceptions, each with its reason in ``constraints/channel_estimator.sdc``, and sign-off counts 9,086 of 30,245 timed endpoints as excepted. ``scripts/exception_cover.tcl`` counted the endpoints of the paths that start at each exception's start point on this layout, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Exceptions
     - Mode
     - Endpoints
     - Why
   * - ``set_max_delay 8.0`` and ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - func
     - 7 (the two synchronizers' RESET_B pins and their bypass muxes)
     - Both resets are asynchronous and released through synchronizers, so only a bound on their arrival means anything.
   * - the same
     - shift
     - 4,376 (RESET_B of 4,374 flops, 2 clock-gate pins)
     - With ``scan_mode`` at 1 the ports drive every flop's reset through the bypass, and the tester changes them only while the clocks are stopped.
   * - ``set_max_delay 8.0`` and ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
     - both
     - 80 (38 D pins in the ``pclk`` domain, 42 in the ``clk`` domain)
     - The clocks are asynchronous, and every such path starts or ends in the configuration crossing, at a synchronizer or at a word that the handshake holds stable.
   * - ``set_max_delay`` of one shift period and ``set_false_path -hold`` from ``scan_en`` and ``scan_mode``
     - shift
     - 4,493 by the netlist (the SCE pins of 4,447 scan flops and the test enables of 46 clock gates)
     - Capture is launch on capture, so neither changes between two functional edges. The timer counts none of these paths itself, since case analysis holds both ports in each mode.
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``, 0 in func and 1 in shift
     - both
     - the scan-data and functional-data arcs that each mode switches off
     - Each mode is timed with its own test controls.

The three timed groups and the scan-enable fan-out give 8,956 endpoints; sign-off's 9,086 includes about 130 more that reach the same exceptions only through arcs that case analysis removes. The crossing's multi-flop synchronizers and the handshake hold are the crossing check's (``crossings``, 84 crossings, passed).

Hand-off views
--------------

``make views`` wrote the abstract, the Liberty of the slow and fast corners and the constraints from r12's database, and ``make check-views`` read each back against the routed design: size, 365 signal pins on their edges, layers and in the interface page's order, six TopMetal1 taps a rail at the spine ends, obstructions up to TopMetal1, 1,406 setup, hold and clock-to-output values a corner within 0.7 ps on the optimistic side and 38.4 ps on the pessimistic (limits 5 and 50 ps), the netlist's instances and nets, the SPEF, the constraints and the GDS's top cell and box. Every item passed. The check was seen to fail on a hand-written abstract with a moved pin, a missing tap, a reversed bus and a missing pin-order table (``make check-views-case``), and on copies of the real views with ``eq_valid`` moved to the south edge and a VSS tap deleted (``eq_valid on the south edge on Metal2, not east on Metal3``, ``VSS GROUND, 5 of 6``), a slow Liberty without ``eq_valid`` (``356 of 357 ... missing eq_valid``) and constraints naming a port that does not exist. Its first run found the clock-to-output arcs of both Liberty views written without the block's 5% derate, 189 ps optimistic at the slow corner; the integration notes tell the chip to put the derate on the instance, and the check reads the views that way.

r24: Release 1.3's change in the sources, the spare pool, and release 1.2's pins
===============================================================================

Development runs for release 2.0 on commits ahead of ``14fc818``, each from synthesis to GDS in a build folder of its own, with the project's checks and the sign-off command's logic, layout and timing checks (``--only``, without power, drop, DRC and LVS). They decided three things before the clean-checkout run r25.

Release 1.3's patches were applied to ``rtl/``, ``model/`` and ``tb/``. This is an RTL change after freeze, and its reason is release 1.3's change of the specification, which added ``STATUS.masked_symbols``. Synthesis gives 29,999 cells and 4,455 registers, as the patched synthesis of run r23 did, and the testbench, coverage and mutants pass on the new RTL through the sign-off command (16 runs, mutants 90% of 30 and 80% of 20, the draw and survivors of release 1.2), in 29 minutes.

Pins
----

The first build placed the spare pool and routed with no violation, but its pins were not release 1.2's. ``place_pins`` spreads each edge's group within its band, and with the new netlist it spread them differently: 364 of the 367 pins of the DEF moved, the APB group by 78.7 um to the east. A block whose pins move does not fit where release 1.3's abstract stood. The pins stage now places each signal pin at the layer, position and size that ``scripts/pin_positions.py`` wrote from release 1.2's final DEF of run r23 (``flow/pin_positions.tsv``, commit ``891e1c1``), and keeps its check of the pin order. A comparison of the PINS sections finds all 365 signal pins of the new pins stage equal to release 1.2's, and the supply pins come from the unchanged grid stage. ::

    Placed 365 pins where release 1.2 placed them
    Every edge keeps its pin order, with clk at x 1249.92 um

Spare pool
----------

The review of the spare-cell plan found nine faults (see *Design review*, the last nine rows). Four changed the pool before it was built again: an antenna diode pair in each island, gates for a new 8-bit register in the ``pclk`` island, spare flops kept off the last place of a chain, and a numbered list of the islands. The pool's check then counted, on the second build, only three ``clk`` islands within the 433 um reach of the register and control logic, whose center had moved to (1,139.5, 321.2) um. Three islands of the first mix held 6 AOI22, 3 XNOR and 12 inverters, short of release 1.3's 8, 4 and 15. The island now holds 5 inverters, 3 AOI22 and 2 XNOR, so that any three islands hold that change, and the check counts the cells by kind instead of flops and gates alone. The pool grew from 822 to 1,055 cells and from 0.28 to 0.32 points of utilization.

With the sign-off command's logic, layout and timing checks, the first build passed all 18 that ran: the spare flops left the register comparison, the structure check and the crossings as they were, since their outputs reach only scan inputs and their inputs are tied. ::

    PASS  structure    7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    6 of 6 items passed, 68 s
    PASS  rtl          7 of 7 items passed, 409 s
    SIGNOFF PARTIAL channel_estimator (not signed off): 18 passed; not run: lock, design, bench, ...

The pool's check first failed every spare flop of the routed layout, because the repairs drive ``scan_en`` through chains of inverters and the check allowed buffers only. It now traces through inverters on every pin and requires an even count, so an inverted enable, reset, clock or scan path still fails.

.. list-table::
   :header-rows: 1

   * - Figure, by the flow's own estimate
     - First build (pins not release 1.2's, first mix)
     - Second build (release 1.2's pins, final mix)
   * - Spare pool
     - 939 cells, 0.296 points
     - 1,055 cells, 0.321 points
   * - Setup slack after placement, ideal clocks
     - +0.177 ns
     - +0.157 ns
   * - Clock insertion and skew after the tree
     - 2.061 / 0.291 ns
     - 2.108 / 0.319 ns
   * - Global route, gcell edges over, first and final
     - 26, 11
     - 48, 16
   * - Setup slack slow, hold slack fast, final
     - +0.210 / +0.076 ns
     - +0.238 / +0.084 ns
   * - Antenna diodes added after routing
     - 0
     - 1
   * - Utilization
     - 53.23%
     - 53.32%

Not run in these builds: the sign-off command's power, drop, DRC and LVS, and the current-density check, which run r25 ran.

r15: Cut currents of the failing via arrays
===========================================

Release 1.0 failed the current-density script on its cut layers only, and the worst figures were single rows of arrays, not arrays: a macro strap's Via4 array of 2,394 cuts carried 0.0014 mA a cut while the row at the strap's node line took 0.43 to 0.49 mA. This record solves the worst items as resistor networks of their own, independent of the sign-off command's drop analysis, on the release layout of r13 (commit ``db232e5``) and its analysis currents. Every cut is a resistor of 20 ohm (4 ohm for TopVia1), the metal above and below is meshed as sheet segments at the analysis' resistances (Metal1 0.135, Metal2 to Metal5 0.103, TopMetal1 0.021 ohm/sq), and the current of an array is the sum of the analysis' rows for it. The solver is ``scripts/cut_solve.py``; ``make check-current-case`` runs its hand-worked cases.

Hand-worked cases
-----------------

A ladder of 40 cuts of 20 ohm between two strips with 0.1 ohm between neighbouring cuts in each, fed and drained at the same end, has the closed form of the test cases' README. The solve matches it to eight digits (cut 1 0.09519235 mA, cut 20 0.01448021, cut 40 0.00367505, largest over mean 3.807694 for 1 mA), and three cuts of 20, 20 and 4 ohm between two ideal plates give 0.142857, 0.142857 and 0.714286 mA. With one expected figure changed to 0.01458021 the test ends ``8 passed, 1 failed`` and exits 1.

Macro arrays
------------

Along the VSS! stripe of ``u_pend0`` at y = 71.77 the analysis' Metal4 currents converge on one node at the centre of the pin shape, where about 1.94 mA of the stripe's current enters: the analysis draws a macro's current from one point of each stripe. Solved with the current drawn there, the network follows the analysis' profile along the stripe (correlation 0.89 over 9.6 um bins) and peaks at the same place, and the row of 10.4 cuts that the analysis joins there raises that peak another 2.6 to 3.6 times. Drawn along the stripe, as the bit cells and the periphery draw it, the peak moves to the end under the spine's TopVia1 array and falls to a sixth of the analysis' row.

.. list-table:: VSS array of u_pend0 at (2162.07, 71.77), mA a cut at 1.25 times the power
   :header-rows: 1

   * - Current drawn
     - Largest cut
     - Mean
     - Largest / mean
     - Of the limit
   * - Uniformly along the stripe
     - 0.0058
     - 0.0014
     - 4.04
     - 0.57
   * - Along the stripe, half in the pin band
     - 0.0050
     - 0.0015
     - 3.42
     - 0.49
   * - All in the pin band
     - 0.0089
     - 0.0015
     - 5.85
     - 0.88
   * - At the stripe's centre, as the analysis draws it
     - 0.0200
     - 0.0015
     - 13.1
     - 1.98
   * - The analysis, worst row
     - 0.0521
     - 0.0014
     - 36.9
     - 5.16

The SRAM's own grid is not in its LEF, so how it spreads its current along a stripe was assumed, and the solve was repeated for a pin-band share of 0, 50 and 100%. The largest ratios that the solves found for each kind of array are these. The VDDARRAY! figure comes from the end of an array whose mean is only 0.0006 mA a cut, where the stripe hands the strap's current back up.

.. list-table::
   :header-rows: 1

   * - Kind
     - Largest cut over the array's mean
   * - VSS! arrays, 6 x 399 cuts
     - 6.9
   * - VDD arrays on the full-length stripes, 6 x 399 and 6 x 304 cuts
     - 11.1
   * - VDD! pin-band arrays, 6 x 81 cuts
     - 2.2
   * - Rail stacks, 4 cuts / 12 cuts
     - 1.02 / 1.17
   * - TopVia1 feed arrays
     - 3.87

Rail stacks and pin band
------------------------

A stack of four cuts shares its current evenly, to 1.5% on Via1 and 0.1% above: the worst VSS stack at (2103.20, 1852.20) carries 0.0276 mA in its worst cut against the analysis' 0.0272 for the whole stack, so its 2.69 times the limit is real, and so are the other stacks' figures. The pin-band VDD! arrays fail without any spread, since their mean cut current is 0.95 of the limit at the worst array (2085.81, 66.14), and solved uniformly their worst cut carries 0.0209 mA, 2.07 times the limit.

What followed
-------------

The macro arrays' per-row figures come from how the analysis draws an SRAM pin's current at one node of each stripe and joins an array in rows, so that item stands in ``signoff/pending`` with a reason that starts with ``tool:``. ``make check-current`` reads each SRAM Via4 array as its mean cut current times the largest ratio of its kind above (VSS 6.9, VDD 11.1, pin band 2.2), and every other via, the rail stacks and TopVia1 among them, row by row as before. Read so, the release layout still fails on eight VSS! arrays (up to 1.08 with 6.9), on two VDDARRAY! arrays (1.39) and on the pin-band arrays (2.09), besides its rail stacks. A four-cut array with too much current for its cuts (``few_cuts/``) fails that reading in ``make check-current-case`` and passes row by row. The rail stacks and the pin band were then fixed in the grid (r16).

Not checked
-----------

The SRAM's internal grid and its current along a stripe are not known from its LEF. The analysis gives currents without sign, so a bridge was taken as a draw on straps under a spine and as a feed elsewhere. The 12-cut stack is a what-if on the release geometry. Solving two of the arrays that the ratio reading flags one by one gave 0.76 and 0.97 of the limit, so the reading is the more severe one.

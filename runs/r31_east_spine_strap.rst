r31: A second VDD strap beside the east spine
=============================================

Run r30 left release 3.0 over the current-density target on three pin-band VDD! Via4 arrays of ``u_pend0`` and ``u_pend1`` next to the taps at 5W/6. This run looks for the cause again, finds a fault of the grid that flattered run r30's reading, and tries a grid change that meets the target but breaks one of the kit's layout rules. The change was taken back here (commit ``b4d381b``) and came back with slits in runs r32 and r33.

Cause
-----

The drop analysis' resistor network of run r30's routed layout was written out (OpenROAD's ``write_pg_spice``) and solved again with ngspice, outside the flow and with scripts that are not committed, keeping every node's voltage so that each via's current has a direction. The analysis joins all the Metal4 stripes of an SRAM supply pin at one node, with 1 mOhm to the centre of each stripe. ``u_pend0``'s VDD! pin draws 3.35 mA at the workload's power, but its six pin-band arrays nearest the south tap take 8.8 mA in (2.05 mA the nearest, 0.97 mA the sixth), and the pin gives the difference back through the far pin-band arrays (0.44 to 0.66 mA each) and the four full-width stripes (0.75 to 0.79 mA each). Most pin-band stripes between y = 220 and 415 um carry 0.01 to 0.04 mA. The pin is a wire without resistance beside the VDD spine, and the spine's drop between the arrays near the tap and those further in drives current through it.

What-if solves of the same network, with the resistance of a group of segments scaled, gave the nearest array's current (2.12 mA as laid):

.. list-table::
   :header-rows: 1

   * - Change to the network
     - Nearest pin-band array
   * - east VDD spine at half its resistance over the whole height
     - 1.64 mA
   * - the same, at a third
     - 1.37 mA
   * - the spine at half its resistance over the first 600 um only
     - 1.77 mA
   * - the spine at a quarter of its resistance over the first 150 um only
     - 1.83 mA
   * - every TopMetal1 shape east of x = 1,600 um at half its resistance
     - 1.51 mA
   * - Metal5 east of the spine near the south edge at half its resistance
     - 2.23 mA
   * - the VDD bar at half its resistance
     - 2.03 mA
   * - ``u_pend0``'s VDD! pin cut off from its nine pin-band stripes nearest the tap
     - 0.55 mA, but ``u_est0``'s VDDARRAY! array nearest the tap then carries 1.32 mA (0.995 of the bar)

So the lever is the VDD spine's resistance along the whole column, not the metal near the tap alone, and every SRAM pin near the tap is such a wire: cutting one off hands the current to the next.

A fault of the grid
-------------------

Run r30's layout has 39 Metal5 pieces (the strips' straps and the widened straps across the mouths) and 169 TopVia1 arrays (the refill) laid twice where the spans that lay them meet. The review of run r30 counted the rail stacks only. The drop analysis takes each copy as a path of its own, so a copied array reads half its current. With the copies removed, run r30's grid reads 1.240 on the worst pin-band array at the clock-tree stage, where it read 1.182 with them (both by ``make grid-ir`` at run r30's instance power). Run r30's figure of 1.189 is therefore flattered; the fault stays in release 3.0's layout and is a row of the review table.

Attempts
--------

Each attempt was placed and given its clock tree on a copy of the build, then judged by ``make grid-ir`` at run r30's instance power, typical corner, as a ratio to 70% of the LEF's limit at 1.25 times the current. The first group keeps the copies, the second removes them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst item
   * - Pin-band arrays only within 100 um of the core's edge on the east middle column
     - 1.076 (the north pin-band array)
   * - Pin-band straps within 100 um, arrays kept elsewhere
     - 1.225
   * - Pin-band arrays removed beyond 400 um only
     - 1.102
   * - VDD straps on every east middle-column stripe within 400 um
     - 1.217
   * - A 37.5 um VDD TopMetal1 strap beside the VDD spine at 5W/6
     - 1.018
   * - The same strap, with arrays only within 100 um
     - 0.998 (a Metal1 rail in the west channel's south mouth)
   * - A 60 um strap in place of the pair at x = 1,970 um
     - 1.268 (a VSS TopVia1 array of the next pair west, which took the removed pair's current)
   * - No copies, run r30's grid
     - 1.240
   * - No copies, the 37.5 um strap, arrays within 100 um
     - 0.984
   * - and five stacks in each mouth under a spine, every 5 um (three before)
     - 0.985; every Metal1 rail at or below 0.936
   * - the same with arrays within 60, 140, 200 and 260 um
     - 1.139, 0.956, 1.008 and 1.073
   * - arrays within 140 um, three stacks in the mouths
     - 0.971 (the rail in the west mouth)

The attempt with arrays within 140 um and five mouth stacks (0.956 at the clock-tree stage, every other item at or below 0.894) went to a full run as commit ``563e03f``. Routed on a copy of the build, it read 0.953, routing was clean, and the flow's own setup slack was +0.264 ns.

The run
-------

``make signoff`` ran on a clean clone of commit ``563e03f`` with ``build/`` linked to an empty cache folder and the sign-off command given ``-j 8 --record``. The command's verdict::

    FAIL  drc          3 of 4 items passed, 2690 s
            fail rule/Slt.c.TM1: 1 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (2016.23, 937.44) in channel_estimator
    SIGNOFF FAIL channel_estimator (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The kit's deck wants slits, drawn on their own layer, in TopMetal1 wider than 30 um; the 37.5 um strap has none. The spines are 30 um wide and pass. Every other check of the sign-off command passed: setup slack +0.327 ns, hold slack +0.096 ns, 126.37 mW, drop 0.333% (VDD) and 0.341% (VSS), where run r30 dropped 0.46% on VDD.

``make views`` and ``make -k checks`` then ran on that layout, and every project script passed: the shift simulation through all eight chains, the four-state check, the clock script (2.391 ns insertion, 0.513 ns skew, every SRAM clock pin 0.050 to 0.107 ns before the registers' mean), utilization, the spare pool and the views' read-back (six taps a rail on the spines' ends). The current check passed at both corners::

    current: VDD  Metal1      243282   0.961  ok   Metal1 (429.53, 18.90) to (429.79, 18.90), 0.296 mA on 0.44 um
    current: VDD  Via4         21525   0.955  ok   Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0097 mA a cut (0.0044 over all 486 times 2.2), limit 0.0101 mA
    current: VSS  Metal1      239299   0.857  ok   Metal1 (2028.89, 1837.08) to (2029.15, 1837.08), 0.264 mA on 0.44 um
    current: PASS, every segment and via within 70% of the LEF limit at 1.25 times the current

At the slow corner the worst item is 0.870. ``make check-copies``, added after the run, finds no supply wire or via that repeats another on this layout, and 208 on run r30's.

Versions within the slit rule
-----------------------------

Judged at the clock-tree stage as above, with no copies, arrays within 140 um and five mouth stacks:

.. list-table::
   :header-rows: 1

   * - Strap beside the VDD spine
     - Worst item
   * - 30 um wide, the widest without a slit
     - 1.122 (a VSS rail in the east channel's north mouth)
   * - two 17.25 um pieces with a 3 um gap, read as straps
     - 1.128 (a VSS rail at the north edge); the pin-band array 1.026
   * - two 17.75 um pieces with a 2 um gap, read as straps
     - 1.048 (a VSS rail at the north edge); the pin-band array 1.022
   * - the same pieces, each read as a spine (stacks every 5 um, a bar at each end)
     - 1.039 (the pin-band array)
   * - and joined to the bars
     - 1.010 (the pin-band array)
   * - and a 29.5 um VDD strap east of the VSS spine
     - 1.074 (a VSS rail in the east channel's south mouth)
   * - joined pieces, arrays within 180 um
     - 1.130 (a VSS rail at the north edge beside the east channel)

Without the strap's full width the pin-band arrays stay at about 1.01 to 1.04. Each change of the grid also moves the placement, and with it the lanes' logic next to the east channel's mouths, whose VSS rails then read between 0.86 and 1.13. The grid change was therefore taken back. Two ways remain open: slits on the kit's TopMetal1 slit layer, clear of every TopVia1 array under the strap (1 um, rule Slt.h3), so that the strap keeps its full width; and stronger ties of the VSS rails in the strips under the VDD spine and the strap, so that the mouths' rails do not depend on where the placer puts the lanes. Runs r32 and r33 took the first way (*r32 and r33: Release 3.0 with the second strap slit*).

The ``tool:`` row, tried again on this layout (``make check-current CURRENT_SPREAD=``): read row by row, the SRAMs' Via4 arrays give 2.72 (VDD, a full-width array) and 4.42 (VSS) times the bar, so the row stays.

CI (``bash .ci/run`` on a clean clone with an empty home folder) passed 8 of 8 steps on commit ``563e03f``.

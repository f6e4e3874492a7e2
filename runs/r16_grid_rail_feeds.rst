r16: Feeding the rails where their stacks were over the limit
==============================================================

r14 moved the judging of the grid to the clock tree stage, and r15 showed that the rail stacks and the pin-band arrays fail for real. This record is the attempt that fixed them, in steps, each judged with ``make grid-ir`` at the clock tree stage with r13's instance power (98.6 to 99.7% of it on the layout) and routed with ``make final`` (about two minutes). The figures are ratios to 70% of the LEF's per-area limit at 1.25 times the power; rail stacks, TopVia1 and metal are read row by row, the Via4 column is the row reading of the macro arrays (which r15 put under a ``tool:`` row) until the last line, where it is the reading of ``make check-current``.

The map of the baseline (``scripts/grid_map.py``) put 307 rail stacks over the limit, in three groups. Under the center spines and straps at every height the stacks carried the current of their own cells, 0.04 to 0.06 mA for 100 um of rail. Under the spines over the middle columns, in the strips between the macros and the core's edge, they carried the cells' current and the current that the rails take sideways from the spine to the straps over the other columns. In the channels' rows one stack a row fed each rail from one side::

    VDD   2063.19   1848.42   30 um at 2063  stack 0.0799  ratio 2.47  cells 0.0292  passed 0.0506   (north strip)
    VSS   1269.84   1035.72   30 um at 1270  stack 0.0541  ratio 1.67  cells 0.0020  passed 0.0520   (center)
    VDD    457.82   1470.42    2 um at 458   stack 0.0467  ratio 1.44  cells 0.0459  passed 0.0008   (channel, after B)

.. list-table::
   :header-rows: 1

   * - Step, each on top of the one before
     - Rail stacks VDD / VSS
     - Via4 VDD / VSS
     - TopVia1
     - Metal
     - Drop
     - Global route edges over
   * - Baseline, r13's grid at its clock tree stage
     - 2.72 / 2.97
     - 5.13 / 5.17
     - 0.89 / 0.81
     - 0.65 / 0.47
     - 0.46% / 0.46%
     - 7 (r13, routed)
   * - A: TopMetal1 pairs at half pitch over the center, two more stacks under each spine
     - 2.54 / 2.07
     - 5.02 / 5.17
     - 0.87 / 0.78
     - 0.63 / 0.73
     - 0.39% / 0.39%
     - 
   * - B: as many stacks as each spine holds at 5 um, out of the channels
     - 1.85 / 1.59
     - 5.15 / 5.20
     - 0.84 / 0.79
     - 0.65 / 0.83
     - 0.39% / 0.37%
     - 7, routed with no violation
   * - C: Metal5 straps on the strips' rails from each spine to the next strap of its net
     - 1.52 / 1.56
     - 4.68 / 5.37
     - 0.76 / 0.70
     - 0.59 / 0.54
     - 0.35% / 0.37%
     - 
   * - D: the strips' straps over the whole strip, tied to their rails every 10 um; 8 cuts in the channels' stacks
     - 1.39 / 1.29
     - 4.53 / 5.03
     - 0.74 / 0.68
     - 0.57 / 0.74
     - 0.36% / 0.36%
     - 
   * - E: one more stack each side of a strap's in the center and the mid-height band
     - 0.86 / 1.19
     - 4.54 / 4.92
     - 0.74 / 0.66
     - 0.59 / 0.95
     - 0.41% / 0.35%
     - 
   * - F: stacks inside the channels' mouths (rejected)
     - 1.77 / 1.37
     - 4.53 / 4.92
     - 0.74 / 0.66
     - 
     - 0.35% / 0.35%
     - 41, vertical, at the mouths
   * - G: F taken back; strips tied every 5 um; 8 cuts beside the mouths and the spines
     - 1.00 / 0.85
     - 4.52 / 4.90
     - 0.74 / 0.66
     - 0.87 / 1.25
     - 0.33% / 0.34%
     - 9
   * - H: east strips' straps at 3.3 um
     - 0.91 / 0.75
     - 4.17 / 4.74
     - 0.78 / 0.84
     - 0.73 / 0.85
     - 0.33% / 0.32%
     - 13, routed with no violation
   * - I: VDD! pin-band straps near the middle columns' ends, kept (the layout of r17)
     - 0.82 / 0.95
     - 1.03 / 1.02 (the check's reading)
     - 0.69 / 0.85
     - 1.01 / 0.99
     - 0.32% / 0.34%
     - 41, routed with no violation

What each step did and why
--------------------------

A and B add stacks where the map put them over the limit. The TopMetal1 pairs at half pitch over the center halve the rail that each stack feeds there (10 pairs, the center's Metal2 to Metal4 below them included). Under a spine the rails get as many stacks as the spine holds at a 5 um pitch, but none over a channel, which keeps the channels' mouths open. The worst stacks then lay under the spines over the middle columns in the strips, where the spines overhang the channels and only one or two more stacks fit.

C to E give the strips' sideways current a path of its own. Each rail of the strips gets a Metal5 strap (1.6 um, so that half of the Metal5 tracks stay free for the west pins' wires), with a TopVia1 array under every TopMetal1 shape of its net and a stack down to the rail every 10 um outside the mouths, so that the rails carry only their share of that current and give it back close to where it enters. The Metal5 straps first reached only the first strap of their net on either side of the spine, and the current went on along the rails beyond it (VSS 1,987.16, 1,837.08 at 1.87); over the whole strip it did not. The channels' rail stacks, fed from one side, get eight cuts a layer. In the center and the mid-height band each strap's stack gets one more stack 3.5 um to each side, with a TopVia1 array of two cuts.

F put three stacks of eight cuts inside each mouth, for the cells there. The mouths' cells draw only 70 uW together, but those stacks drew the rails' share of the strips' current across the mouth, and global routing counted 41 to 51 edges over at the mouths of the west channels. G takes them back and widens the strips' stacks within 8 um of a mouth and within 20 um of a spine instead; the rails' share now crosses each mouth on Metal1 (0.18 mA on one rail, which is the 1.25 of the metal column in G). H widens the east strips' straps to the core straps' 3.3 um, since those strips carry almost no Metal5 wires (2 mm against 47 mm in the west strips on r13's routing).

I adds Metal5 VDD straps over the VDD! stripes of the pin band within 100 um (east) and 60 um (west) of the middle columns' ends, the arrays that r15 found near the limit as whole arrays. The worst pin-band array falls from 0.95 to 0.46 of the limit over the whole array. Reaching 100 um on the west columns too blocked the west pins' Metal5 wires near the corners (51 edges over).

Tracks taken
------------

Over the center, the columns of rail stacks rose from 24 to 136, each a pad of about 1.5 um (3.1 um with eight cuts) on Metal2 to Metal4 at every row, which takes about four vertical tracks a column: about 540 of the center's 2,480 Metal2 tracks, against about 100 before. In the channels the eight-cut stacks take about four more of the 60 Metal2 and Metal4 tracks. The strips' Metal5 straps take half of the Metal5 tracks of the west strips and all of those of the east strips around the spines, and the pin-band straps take 1.5 and 2.6 points of the Metal5 tracks over the west and east middle columns (67.1 to 65.6%, 67.6 to 65.0% free). Three bridges fewer fit across the channels (226 of 272).

Global routing counts from 7 to 41 gcell edges over the adjusted capacity from run to run with these grids, each one to four tracks over, at the west pins near the core's corners and at the north and south ends of the west middle-inner channel, whose west half lies under the VSS spine. The detailed router routed every one of them with no violation, so the flow's gate on global-route overflow moved from 8 to 60 edges (``route_overflow_limit``), with the reason in the settings.

Not checked
-----------

Each step was judged once, at the clock tree stage of one placement; the grid changes the placement, and the worst figures of a step move by up to 0.2 from one placement to the next (F against E and G). The figures of the kept layout after routing, with its own power, are those of the release run r17.

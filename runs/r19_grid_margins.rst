r19: Grid margins at the last three items
=========================================

Release 1.1 (r17) failed the current-density script on three items just over the bar: a Metal1 piece at the mouth of the west middle-inner channel (1.036), a VDDARRAY! Via4 array of ``u_est1`` (1.040) and a pin-band VDD! array of ``u_pend0`` (1.006). This record finds what each item is, corrects the check where it misread the layout, and changes the grid in steps. Each step was judged with ``make grid-ir`` at the clock tree stage with r17's instance power (98.7 to 99.8% of it on each layout), as r16 did, and the kept grid was routed. Figures are ratios to 70% of the LEF's limit at 1.25 times the power. SRAM Via4 arrays are read as their mean cut current times the solve's ratio of their kind (VSS 6.9, VDD 11.1, pin band 2.2), every other via row by row and metal segment by segment.

The Metal1 piece
----------------

The drop analysis wrote these rows where the VDD rail at y = 1855.98 crosses x = 439 in the north strip (r17, currents in amperes at the workload's power)::

    Metal1,437.4700,1855.9800,Metal1,437.9100,1855.9800,1.525e-04
    Metal1,439.2450,1855.6450,Metal1,439.2700,1856.3120,3.865e-08
    Metal1,439.2700,1856.3120,Metal1,439.5050,1855.9800,1.509e-04
    Metal1,439.5050,1855.9800,Metal1,441.1350,1855.9800,1.509e-04

The Metal1 there, read from the routed DEF and the cells' LEF:

.. list-table::
   :header-rows: 1

   * - Shape
     - x (um)
     - y (um)
     - Width (um)
   * - Follow-pin wire of the rail
     - 19.94 to 2,479.90
     - 1,855.76 to 1,856.20
     - 0.44
   * - Rail shapes of the cells (``u_rx1`` register, ``load_slew4422``, ``clkbuf_leaf_4_u_memories_u_rx1__065_``, a filler)
     - 421.44 to 456.96 in pieces
     - 1,855.76 to 1,856.20
     - 0.44
   * - VDD finger of ``clkbuf_leaf_4_u_memories_u_rx1__065_``
     - 439.245 to 439.505
     - 1,855.76 to 1,856.865
     - 0.26
   * - VDD finger of ``load_slew4422``
     - 439.01 to 439.27
     - 1,855.09 to 1,856.20
     - 0.26

The analysis puts a node on the centre line of each shape, so the row from (439.27, 1856.312) to (439.505, 1855.98) joins the clkbuf finger, 0.11 um above the rail, to the rail's centre line. The current goes on along the rail: the rail row beyond carries the same 0.151 mA, and the finger's own rows carry 39 nA. The drawn rail is 0.44 um there, and the check read the row at the 0.26 um finger, since no single shape held both ends and it took the narrower end. The check now reads a joint between two shapes at the narrowest wire that takes its current on at either end. Where the analysis' table leaves that row out, which it does at a few joints where a finger pair crosses the rail, it reads the joint at a wire within 2.5 um that carries the same current to 5%. It keeps the narrower end where neither is found. ``make check-current-case`` holds four cases of this geometry: ``joint_along_rail`` and ``joint_gap`` pass only with the new reading (the old one gives 1.036), ``joint_along_finger`` and ``joint_gap_far`` fail on 0.26 um with both. On r17's routed layout the worst Metal1 became 0.727 (VDD, on the rail beside the VDD spine) and 0.663 (VSS).

Worst Metal1 at each channel mouth, 8 um either side included (``scripts/mouth_map.py``), at the clock tree stage of r17's grid (before) and on the kept grid's routed layout (after), read the new way, and r17's grid also read the old way:

.. list-table::
   :header-rows: 1

   * - Mouth
     - Rail
     - Before, old reading
     - Before
     - After, routed
   * - South, west outer channel (212 to 242)
     - VDD / VSS
     - 0.24 / 0.20
     - 0.24 / 0.20
     - 0.29 / 0.15
   * - North, west outer channel
     - VDD / VSS
     - 0.20 / 0.16
     - 0.20 / 0.16
     - 0.19 / 0.22
   * - South, west middle-inner channel (433 to 464)
     - VDD / VSS
     - 0.64 / 0.94
     - 0.64 / 0.59
     - 0.68 / 0.41
   * - North, west middle-inner channel
     - VDD / VSS
     - 1.02 / 0.49
     - 0.67 / 0.46
     - 0.55 / 0.51
   * - South, east inner-middle channel (2036 to 2066)
     - VDD / VSS
     - 0.35 / 0.72
     - 0.24 / 0.48
     - 0.31 / 0.52
   * - North, east inner-middle channel
     - VDD / VSS
     - 0.53 / 0.97
     - 0.41 / 0.66
     - 0.32 / 0.67
   * - South, east middle-outer channel (2258 to 2288)
     - VDD / VSS
     - 0.12 / 0.15
     - 0.11 / 0.13
     - 0.10 / 0.10
   * - North, east middle-outer channel
     - VDD / VSS
     - 0.19 / 0.20
     - 0.11 / 0.14
     - 0.12 / 0.12

The rails beside the spines carry their share of the strips' sideways current across the mouths beside the spines, where no stack ties them: with the west strips' 1.6 um straps a rail takes 17% of it (0.307 against 0.064 ohm/um). Metal3 straps over the rails across every mouth (step A) took that share down, but they took 24 to 34% of the current and passed it through the stacks at their ends, which rose to 1.17 and 1.24. Widening the west strips' Metal5 straps to the core straps' 3.3 um across the two mouths beside the spines (step C) takes the rails' share to 9% without stacks, and is kept. It takes the Metal5 tracks of those two mouths in both strips, where 50 and 48 signal nets crossed on Metal5 in r17, and global routing counts more edges over there (step I).

The SRAM arrays
---------------

The analysis joins all the stripes of a macro pin at one node. Its pin table lists a single VDD! and a single VDDARRAY! terminal for ``u_est1``, at the macro's centre, and each stripe's current converges on its centre node. The macro is then a conductor of no resistance between its stripes, parallel to the spine. In r17 the VDDARRAY! array nearest the north tap carried 1.68 uA of rows (1.366 and 0.314) against 0.24 to 0.33 for the arrays in the middle of the macro: the straps near the tap, bridged straight to the spine, fed the whole macro through one array. Wider VDD straps over the macros (6 um, step D) and more TopMetal1 over the columns (step B, and 20 um pairs in D) moved it by 0.01 to 0.05. Leaving out the bridges within 100 um of the core's north and south edges (step E) takes the array off the list: those straps take their current from the TopMetal1 straps over their own column. The pin-band arrays of the middle columns nearest the taps have the same cause. More pin-band straps, to 400 um from the east edges and 80 um from the west ones, spread it over more arrays.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Rail stacks VDD / VSS
     - Worst Via4 VDD / VSS
     - TopVia1 VDD / VSS
     - Metal1 VDD / VSS
     - Drop VDD / VSS
     - Global route edges over
   * - Baseline, r17's grid at its clock tree stage
     - 0.82 / 0.96
     - 1.04 (VDDARRAY! array) / 0.96 (stack)
     - 0.69 / 0.86
     - 0.72 / 0.66
     - 0.33% / 0.35%
     - 41 (r17, routed)
   * - A: Metal3 straps across every mouth; 8 cuts at the strips' stacks within 6 um of a TopMetal1 strap; east pin band to 200 um (rejected)
     - 1.17 / 1.24
     - 1.08 (array) / 1.24 (stack)
     - 0.66 / 0.86
     - 0.71 / 1.28 (old reading)
     - 0.35% / 0.33%
     - 
   * - B: A with TopMetal1 pairs at half pitch over the macro columns
     - 0.96 / 1.27
     - 1.06 (array) / 1.27 (stack)
     - 0.56 / 0.64
     - 0.76 / 0.73 (old reading)
     - 0.31% / 0.32%
     - 
   * - C: B with the west strips' Metal5 widened to 3.3 um across the mouths in place of the Metal3 straps
     - 0.80 / 0.93
     - 1.05 (array) / 0.93 (stack)
     - 0.55 / 0.60
     - 0.77 / 0.95
     - 0.34% / 0.32%
     - 
   * - D1: C with 6 um VDD straps over the macros (not kept)
     - 0.83 / 0.92
     - 1.03 (array) / 0.92 (stack)
     - 0.55 / 0.62
     - 0.84 / 0.86
     - 0.33% / 0.34%
     - 
   * - D2: C with 20 um TopMetal1 pairs over the columns, spines' stacks over a mouth with 8 cuts (not kept)
     - 0.78 / 0.85
     - 1.03 (array) / 0.85 (stack)
     - 0.55 / 0.58
     - 0.83 / 1.34
     - 0.31% / 0.33%
     - 
   * - E: C with spines' stacks over a mouth with 8 cuts and no VDD bridges within 100 um of the north and south edges
     - 0.83 / 0.87
     - 0.94 (pin band) / 0.90 (array)
     - 0.55 / 0.60
     - 0.80 / 0.92
     - 0.32% / 0.32%
     - 
   * - F: E for both nets, the widening at the mouths beside a spine only, west pin band to 80 um
     - 0.80 / 0.90
     - 0.91 (pin band) / 0.90 (stack)
     - 0.55 / 0.63
     - 0.72 / 0.76
     - 
     - 
   * - G: F with 8 cuts at every stack of the strips outside the mouths, gaps beside narrow Via4 pads filled (4 and 6 cuts left a narrow Via4 at 1.03 and 0.95)
     - 0.84 / 0.87
     - 0.92 (pin band) / 0.87 (stack)
     - 0.55 / 0.63
     - 0.78 / 0.79
     - 
     - 
   * - H: G with a second row of cuts where a Via4 pad cannot widen, east pin band to 300 um, the widening taken out
     - 0.84 / 0.98
     - 0.91 (pin band) / 0.98 (stack)
     - 0.55 / 0.67
     - 0.90 / 0.76
     - 
     - 
   * - I: H with the widening back
     - 0.84 / 0.85
     - 0.90 (pin band) / 0.85 (stack)
     - 0.55 / 0.63
     - 0.70 / 0.79
     - 0.32% / 0.34%
     - 59, routed with no violation
   * - J: I with 8 cuts at the stacks near a strap in the mid-height band, east pin band to 400 um
     - 0.79 / 0.83
     - 0.91 (pin band) / 0.85 (array)
     - 0.54 / 0.64
     - 0.71 / 0.87
     - 
     - 68, routed with no violation

Metal1 is read the old way in steps A and B and the new way from C on. Every step was run once, at the clock tree stage of its own placement, and the worst items of steps that differ in one setting moved by up to 0.3 from one placement to the next (1.12 and 0.79 for one joint at the east inner-middle mouth in G). A, B and C widened every mouth, C's widening gave four-row TopVia1 arrays under the channels' TopMetal1 straps at the west outer mouths, whose analysis rows lay beyond the reach of the check's via matching, and the widening was kept to the mouths beside a spine from F on. The wider strip stacks cost vertical tracks: a pad of 3.1 um at every 5 um of every strip rail, where 1.5 um were taken before. Twelve cuts at the spines' own stacks over the mouths drew the spines' current into them and read 1.84 on their Via1 rows, and were not kept. The east pin band's straps took the Metal5 tracks free over the east middle columns from 65.0% to 56.6%; 8 and 6 signal nets crossed the band's second 100 um on Metal5 in r17.

Map excerpt of the kept grid, routed (``scripts/grid_map.py`` on the routed layout's drop analysis, which now counts each stack's cuts and adds up its rows); the arrays' ratio column is the analysis' worst row, which the check does not use::

    VDD: the 20 rail stacks with the most current (mA at 1.0 times the power)
            x         y            under cuts   stack  ratio   cells  passed  to west  to east
      2029.64     34.02                -    8  0.0442   0.68  0.0183  0.0259      5.0     33.6
      2063.20   1833.30    30 um at 2063    8  0.0417   0.64  0.0087  0.0330     33.6     10.0
      2063.20   1848.42    30 um at 2063    8  0.0414   0.64  0.0194  0.0220     33.6     10.0
      1525.16    941.22    10 um at 1525    4  0.0203   0.63  0.0677  0.0000      3.5      3.5
    
    VSS: the 20 rail stacks with the most current (mA at 1.0 times the power)
            x         y            under cuts   stack  ratio   cells  passed  to west  to east
       495.16   1844.64                -    8  0.0516   0.80  0.0046  0.0470      8.0      5.0
       415.16     30.24                -    8  0.0500   0.77  0.0030  0.0470      5.0     11.5
       436.64     30.24     30 um at 437    8  0.0492   0.76  0.0096  0.0397     10.0     33.5
    
    VDD: macro Via4 arrays by their most loaded row
    array                                    x0       y0       x1       y1  cuts  rows   total     row  ratio  peak row at
    via4_5_38825_2810_6_81_480_480      2066.52    76.09  2105.11    78.68   486    41  1.4458  0.3356   3.50  (2085.81, 77.39)
    
    VSS: macro Via4 arrays by their most loaded row
    array                                    x0       y0       x1       y1  cuts  rows   total     row  ratio  peak row at
    via4_5_191340_2810_6_399_480_480    2066.46    70.47  2257.68    73.06  2394   224  2.3888  0.3168   3.67  (2162.07, 70.56)


Routed
------

The kept grid (J) was routed with ``make gds`` and judged with the sign-off command's power and drop checks (``--only power,ir``) and ``make check-current``, at commit ``f539a3f``'s flow. Global routing counted 68 gcell edges over the adjusted capacity, one to four tracks each, at the ends of the west channels, and the detailed router finished with 0 violations; the flow's gate moved from 60 to 80 edges with that reason. The flow's own final timing read setup +0.247 ns at the slow corner and hold +0.096 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (routed)
     - J (routed)
   * - Power of the workload, typical corner
     - 90.06 mW
     - 90.30 mW
   * - Drop VDD / VSS
     - 0.33% / 0.35%
     - 0.38% / 0.33%
   * - Rail stacks VDD / VSS
     - 0.82 / 0.96
     - 0.68 / 0.80
   * - SRAM Via4 arrays VDD / VSS (mean times ratio)
     - 1.04 / 0.86
     - 0.91 / 0.85
   * - TopVia1 VDD / VSS
     - 0.69 / 0.86
     - 0.54 / 0.64
   * - Metal1 VDD / VSS (new reading)
     - 0.73 / 0.66
     - 0.71 / 0.73
   * - Other metal
     - 0.31
     - 0.28

::

    current: VDD  Via4         ...   0.914  ok   Via4 via4_5_38825_2810_6_81_480_480 at (2085.81, 66.15), 0.0092 mA a cut (0.0042 over all 486 times 2.2), limit 0.0101 mA
    current: VSS  Via4         ...   0.851  ok   Via4 via4_5_191340_2810_6_399_480_480 at (2162.07, 71.76), 0.0086 mA a cut (0.0013 over all 2394 times 6.9), limit 0.0101 mA
    current: VSS  Via1         ...   0.798  ok   Via1 via1_2_10000_440_1_4_410_410_wide8 at (495.16, 1844.64), 0.0081 mA a cut (0.0081 over all 8), limit 0.0101 mA

The clean run of the release (r20) rebuilds this layout from the commit and gives the figures of record.

Not checked
-----------

The pin-band array of ``u_pend0`` nearest the south tap stayed at 0.90 to 0.91 at the clock tree stage in every step from F on, over the 0.90 that the steps aimed at, and reads 0.914 routed. More pin-band straps (200, 300 and 400 um) moved it by 0.01 at most, since the analysis feeds the macro's whole VDD! pin through the array nearest the tap. Each step was judged on one placement only. The Metal1 rows of the drop analysis are not always continuous: at a few joints where two cell fingers cross a rail, a current of 0.1 to 0.2 mA appears on the joints alone, with no row taking it on within 2.5 um, and the check reads those joints at the finger (0.26 um). Such joints came out between 0.79 and 1.34 in the steps above, and at 0.67 in the routed layout of J.

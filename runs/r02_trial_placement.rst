r02: First placement on the designed floorplan
==============================================

The LANES 2 netlist of r01 was placed on the planned floorplan: six macro columns, three a side with their pins toward the center, 30 um channels, a 183 um mid-height channel and a 1,147 um center. The core came out 2,416.80 x 1,814.40 um and the die 2,457.12 x 1,844.64 um, from the netlist's cell area times a growth allowance of 1.15 at 53% utilization. Scan flops were swapped in after the floorplan and eight chains stitched by location after global placement (seven of 609 to 610 flops on ``clk``, one of 143 on ``pclk``).

Before timing repair the worst setup slack was -3.21 ns, total -366 ns. The failing paths were control logic in commit and export, from the tone-map buffer's count through the quad issue logic to ``read_quad``: minimum-size gates drove long wires with slews of 1.4 to 1.7 ns.

::

     3    0.183    1.702    1.667    2.732 v _2369_/Y (sg13g2_nand2_1)
     5    0.104    1.433    1.166    4.808 v _2442_/Y (sg13g2_nand3_1)
     4    0.121    1.663    1.913    6.722 ^ _2457_/Y (sg13g2_nor2_1)
                                    10.582   data arrival time
                                    -3.213   slack (VIOLATED)

Buffering and sizing in the placement stage's repair took the worst slack to +0.208 ns with no failing endpoint, so no RTL change was needed at this stage. The placed cell area is 557,928 um2 against the 520,893 um2 that the floorplan allowed for, which puts utilization at 53.8% before the clock tree. The outline is to be frozen from the measured area.

Global routing of the placed design left 48 tracks of overflow on 38 gcells after nine rip-up passes, nearly all vertical, in the west channels: 18 and 11 between the outer and middle west columns, 7 in the west mid-height channel, 7 in the center and 3 between the middle and inner west columns. The east side is clean. The receive buffers' write data reach the outer west macros north-south through the channel, where the plan has them leave the center east-west. This is the next thing to fix in the floorplan.

Not run here: the clock tree, hold timing and the fast corner.

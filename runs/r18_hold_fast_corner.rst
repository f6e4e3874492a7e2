r18: Hold slack at the fast corner, release 1.0 against release 1.1
===================================================================

The worst hold slack at the fast corner (1.32 V, -40 C) fell from +0.097 ns in r12 (commit ``ac28a31``) to +0.053 ns in r17 (commit ``526e373``), in both modes. Sign-off asks for 0 ns, so both pass. This record finds the cause from the paths of both runs. Nothing was rerun: the sign-off command's ``hold.rpt`` of each run was read, and each run's signed-off database was timed again with its own fast-corner SPEF, the functional constraints, propagated clocks and the 5% derates, which reproduced +0.0973 and +0.0527 ns. Cell swaps were tried on those databases in memory only.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Slack (ns)
     - Endpoint
     - Startpoint
     - Hold cells on the path
   * - r12
     - +0.097
     - ``u_memories.u_rx3.rdata[12]`` scan data
     - ``u_remapper.carry_bits[4]``
     - none
   * - r12
     - +0.098
     - ``u_memories.u_rx1.u_macro/A_DIN[1]``
     - ``u_capture.capture_wdata[1]``
     - none
   * - r17
     - +0.053
     - ``u_memories.u_pend0.u_macro/A_DIN[55]``
     - ``g_lane[0].u_lane.stage9_snr[7]``
     - one, ``hold10205`` (dlygate4sd1_1)
   * - r17
     - +0.085
     - ``u_memories.u_rx1.u_macro/A_DIN[4]``
     - ``u_capture.capture_wdata[4]``
     - none

Nine endpoints lie under +0.1 ns in r17, against two in r12. Six of the nine are SRAM data pins.

The same ``u_pend0`` endpoint in both layouts:

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - r12
     - r17
   * - Launch clock at the flop
     - 0.751
     - 0.740
   * - Delay cell on the path
     - dlygate4sd3_1, 0.325
     - dlygate4sd1_1, 0.155
   * - Data arrival
     - 1.425
     - 1.243
   * - SRAM clock arrival and slew, driver
     - 0.798, 0.068, buf_16
     - 0.800, 0.108, buf_8
   * - SRAM hold requirement
     - 0.359
     - 0.367
   * - Slack
     - +0.246
     - +0.053

From the r17 report::

    2   24.0894    0.0670    0.1690    1.1412 ^ hold10205/X (sg13g2_dlygate4sd1_1)
    1  110.7883    0.0390    0.0694    0.7631 ^ sram_clock7869/X (sg13g2_buf_8)
                             0.3667    1.1901   library hold time
                                       0.0527   slack (MET)

Cause
-----

The drop comes from one delay cell. The clock tree stage's hold repair put a dlygate4sd3_1 (0.325 ns) on the output of ``stage9_snr[7]`` in r12 and a dlygate4sd1_1 (0.155 ns) in r17. That is 0.17 of the 0.19 ns that the endpoint lost. With the cells swapped in memory, r12 reads +0.068 ns there and r17 +0.231 ns. The rest comes from the routing stage's SRAM clock balance, which sized the clock buffers of ``u_pend0``, ``u_pend1`` and ``u_rx1`` down to buf_8 in r17 to bring their slow-corner arrival to its aim. The slower clock edge raises the SRAM's hold requirement, and restoring buf_16 gives back 12 ps at ``u_pend0`` and 9 ps at ``u_rx1``. The launching flop and the delay cell stand at the same places in both layouts, and the SRAM clock pins arrive within 12 ps of each other.

The repair took the smaller cell because its estimate said that it was enough. At the clock tree stage the path reads +0.177 ns with placement parasitics, which put 96 fF on the flop's output where extraction finds 68 fF, and the global-route repair saw +0.101 ns or more and added nothing. The larger cell of r12 gave 0.2 ns more than the flow asked for, so r12's slack on this path was never a target of the flow. The change follows from the new grid, which moved the tree and the repair's choices. It is not a defect, and the flow is unchanged. Note that the flow's 0.1 ns hold margin is held on estimates only. Its final report read +0.079 ns in r12 and +0.067 ns in r17, and no step repairs hold on the extracted layout.

Not checked
-----------

Why r12's repair chose the larger cell was not traced, since the state before the repair is not saved. The gap between the flow's final report and sign-off (up to 29 ps either way by endpoint) was not split between extraction and the timer.

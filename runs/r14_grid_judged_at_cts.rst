r14: Why the placed grid figures missed the routed ones
=======================================================

The bridges of r10 read 1.61 (VDD) and 1.84 (VSS) on the rail stacks when judged at placement, and the routed layout of r12 read 2.47 and 2.69 with the same bridges. This record finds the difference before any new attempt. No layout was changed: the same drop analysis (``make grid-ir``, which repeats the sign-off command's analysis with the kit's resistances and six taps a rail) ran on the stages of release run r13 (commit ``db232e5``, whose layout is r12's) with two power tables, r05's and the routed run's own (``instances.tsv`` of r13's power check, 90.19 mW).

.. list-table:: Rail stacks and macro Via4 arrays, times 70% of the LEF's per-area limit at 1.25 times the power, row reading
   :header-rows: 1

   * - Layout
     - Power on the layout
     - Rail stacks VDD / VSS
     - Via4 VDD / VSS
     - Drop VDD / VSS
   * - r13 placement, r05's table (the method of r08 to r11)
     - 77.9 mW, 12.0 mW of the table on no instance
     - 1.56 / 1.82
     - 4.84 / 5.00
     - 0.31% / 0.31%
   * - r13 placement, r13's table
     - 80.0 mW, 10.2 mW on no instance
     - 1.58 / 2.38
     - 4.90 / 5.05
     - 0.33% / 0.33%
   * - r13 clock tree stage, r13's table by name
     - 89.2 mW, 0.98 mW on no instance
     - 2.47 / 2.73
     - 5.07 / 5.13
     - 0.46% / 0.46%
   * - r13 routed layout, r13's table
     - 90.2 mW
     - 2.47 / 2.69
     - 5.11 / 5.16
     - 0.44% / 0.46%

The routed row equals the sign-off command's own analysis of r12 to the last digit, so the script and the analysis agree. The placement of r06's RTL changed little (r05's table on r10's placement read 1.61 / 1.84, on r13's 1.56 / 1.82), and the routed DEF's stacks are those of the clock tree stage (2.47 against 2.47). The difference is the clock tree stage: it adds the tree's 1,512 buffers, about 10 mW, and the hold, slew and rebuffer cells of its repair. Under the VDD spine at x = 2,063 in the rows next to the north edge, placement had two tie cells and the clock tree stage has 91 cells (leaf buffers of lane 1, hold buffers on the ``u_pend1`` inputs, slew buffers). Their current lands on the same rails whose stacks already carried the spine's current sideways::

    VDD stack (2063.19, 1848.42)   placement: stack 0.0460 mA, cells 0.0000, passed 0.0460
                                   clock tree: stack 0.0799 mA, cells 0.0292, passed 0.0506
    VSS stack (2103.20, 1852.20)   placement: stack 0.0578 mA, cells 0.0000, passed 0.0578
                                   clock tree: stack 0.0851 mA, cells 0.0429, passed 0.0422

How each attempt is judged from now on
--------------------------------------

``make grid-ir`` now reads the clock tree stage (``build/flow/cts.def``, written by the flow) with the routed run's instance power. An instance that the table lacks takes the median power of its cell in the table, since the clock tree stage names its repair buffers differently from the routed layout; the median keeps a data buffer from taking the power of the tree's large buffers of the same cell (the mean gave 2.76 / 3.00). The script stops when the layout's power differs from the table's by more than 5%: r13's clock tree stage draws 99.7% of it, its placement 90.5%, which is refused.

The clock tree stage reads 2.72 / 2.97 where the routed layout reads 2.47 / 2.69. Five rebuffer cells under the VSS spine near the north edge exist at the clock tree stage and are removed by the routing stage's repair, so the clock tree stage is about 10% pessimistic at its worst stacks. A grid that passes there passes after routing unless routing moves cells under a stack; the release run of the new grid (r16) is the check of that.

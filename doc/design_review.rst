Design review
=============

Before design work the plan of the channel estimator was checked by working concrete cases through it, and six rows come from a second reading of it. Nine rows come from the review of release 2.0's spare-cell plan, six from the review of release 2.1's change and its metal-only realisation, one from a probe of release 2.1's testbench, three from the review of release 3.0's takeover at a skip, full-rate remapper and masked export, and the last four from the review of release 3.0's grid change (the margin bars, the east columns' straps and the stacks in the mouths), each review worked from the specification, the interface page, the RTL or the layout, and the plan alone. Each row gives a failing case, its severity, the fix that the specification now carries or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - After reset the sweep left every estimate and variance at 0. The first channel-estimation symbol then had an error on every carrier larger than k/4 times a variance of 0, all 2,048 carriers were flagged and the symbol was masked. Each later symbol was masked the same way, so the block did not train.
     - high
     - Fixed. The sweep writes the variance code 0x7FFF, and a carrier at that code is never flagged. Channel-estimation symbols are judged by the count limit like data symbols, with this reset-code exemption only (see the row on an impulse during a channel-estimation symbol).
     - ``test=training``: from reset with ``count_limit`` at 64, a channel-estimation symbol and then data symbols, each export beat checked and the masked status read.
   * - Software rewrote a loading through the window while the remapper was unpacking a symbol with that table, so part of the symbol used the old loadings. The remapper then expected 384 beats where the decoder sent 352, took beats of the next symbol, and the later symbols stayed out of step.
     - high
     - Fixed. Each carrier has two loading banks, and the FFT's type tag selects one for each symbol. ``dec_last`` ends each symbol's decisions. A stream of the wrong length masks its symbol, sets ``STATUS.length_error`` and realigns at ``dec_last``. The notch bit moved into the variance word.
     - ``test=banks``, which rewrites the idle bank and switches banks while symbols flow, and sends decision streams one beat short, one long and two long.
   * - ``rst_n`` alone returned the core's copies of the configuration to their reset values and cleared the carrier tables, while the register file still read back the programmed values and nothing sent them again.
     - high
     - Fixed. After the sweep the register file replays every configuration register into the core and sets ``STATUS.tables_cleared``. The core takes no FFT beat until both have ended.
     - ``test=core_reset``: ``rst_n`` alone in mid-traffic after programming, then an APB access and an FFT beat in the first cycle after the reset ends, with export and register reads checked.
   * - ``presetn`` asserted one core cycle after a configuration write had raised its request cleared the held address and data, and the core then wrote 0 to address 0.
     - medium
     - Fixed. ``presetn`` clears only the crossing's request, not its held address and data, so a cut access leaves the old or the new value.
     - ``test=apb_reset``: ``presetn`` 0 to 3 core cycles after configuration and window writes, the core holding the old or the new value.
   * - The 12-cycle bound from decision to pending write did not hold for the last carrier of a beat. Two lanes wrote the last of six 4096-QAM carriers after 14 cycles, a 1-bit beat of 64 carriers took 43, and the first beat of a symbol waited about 25 cycles for commit.
     - high
     - Fixed. The pipeline is ten cycles a carrier, so every carrier of a 4096-QAM beat is written within 12 cycles at two lanes, and a lane group is issued partly filled. The lane-slot wait of low-loading beats is stated apart. At a symbol boundary ``dec_ready`` stays low until the next symbol's first receive and state reads have returned.
     - RTL assertion on each carrier's latency, in every run. ``test=training`` at loadings of 1, 2 and 12 bits, and ``test=sustained`` at its symbol boundaries.
   * - After a masked symbol commit wrote no state, so the rule that the next update reads a carrier only after commit has written it did not release. ``dec_ready`` and then ``fft_ready`` stayed low for good.
     - high
     - Fixed. Ordering rule 1 lets the update of symbol k+1 start at the mask decision when k is masked.
     - ``test=sustained``, with one symbol over the impulse limit followed by data symbols, ``symbol_cycles`` and each export beat checked. RTL assertion of rule 1.
   * - The rules that a write is never delayed and that the older symbol goes first conflicted on ``u_pend``. A lane write that lost to a commit read would have been dropped, and with writes first, commit fell far behind.
     - medium
     - Fixed. Writes beat reads whatever symbol they belong to. The lanes' distance from state read to pending write is odd, so at two lanes their writes and commit's reads fall on opposite ``u_pend`` pairs.
     - RTL assertions that every write request is granted in its cycle, in every run. Every export beat of an accepted symbol carries its pending word, so ``test=sustained`` checks the pending contents through the export. No collision count per macro is reported, since the testbench does not reach inside the block.
   * - SRAM clock pins 0.3 ns early used half of the 0.6 ns skew limit, while gated and free branches alone spread about 0.3 ns on a block of this size. The read path closes without the early clock.
     - medium
     - Fixed. The SRAM clock pins arrive at most 0.15 ns before the registers' mean. Hold into the SRAM inputs is met by delay on the data side.
     - Clock tree stage, with the project's insertion and skew script over every register and ``A_CLK`` pin at the slow corner. Sign-off hold on the SRAM pins at the fast corner.
   * - Capture in the mid-height channel drove the receive buffers' write buses north-south through 30 um channels of about 62 Metal2 and 62 Metal4 tracks, against about 80 nets at the channel's mouth, and more with the bit masks in use.
     - medium
     - Fixed. Every macro bus leaves its pins east-west on Metal5 at its own height. Capture's write registers sit at the west side of the center, and the receive buffers' bit masks are tied.
     - Global route of the first floorplan with macros and pins placed, with overflow reported for each channel.
   * - The plan counted 80% of Metal5 free over the columns, but straps and via-stack pads leave about two thirds. VDD! has only four full-length stripes, so a strap at an arbitrary pitch reached VDD! through one via stack.
     - medium
     - Fixed. Metal5 straps over the columns are at 44.96 um, four stripe pitches, so their via stacks land on every fourth VSS! and VDDARRAY! stripe. A TopMetal1 VDD strap over each column's pin band reaches the short VDD! stripes.
     - Floorplan check script counting free Metal5 tracks over each column. Supply connection check on every macro. Sign-off grid and IR checks.
   * - ``rst_n`` alone pulses while a symbol is buffered and the decoder still holds its decisions, and the FFT and decoder keep running. After the sweep and replay the next symbol is captured, and the remapper takes the lost symbol's decisions for it. Each later symbol is then paired with the decisions of the one before. Once software has reloaded the loading tables the lengths match and no error is raised, so data symbols are masked for good or corrupt the estimates.
     - high
     - Fixed by a symbol number on both ports. The FFT numbers its symbols modulo 16 on ``fft_symbol``, and capture keeps the number with the receive buffer and its type tag. The decoder names the symbol of each stream on ``dec_symbol``. A stream whose number is not that of the oldest waiting data symbol is taken and dropped through ``dec_last``, the symbol keeps waiting, and ``STATUS.dropped_streams`` counts the stream. The decoder sends each symbol's decisions before the FFT sends the symbol 16 later, so a stale number cannot alias.
     - ``test=core_reset``: ``rst_n`` alone while the decoder model still holds a buffered symbol's decisions, with the stale stream dropped, the count read and the next symbols' exports checked. RTL assertions on the first beat of each stream, in every run.
   * - An impulse hit a channel-estimation symbol of a trained block, with ``count_limit`` at 100 and about 1,500 carriers flagged. Channel-estimation symbols were never masked, so all 2,048 updates were committed, and damaged estimates and variances went to the equalizer and stayed in state.
     - high
     - Fixed in the specification and the RTL. The count limit applies to channel-estimation symbols too, keeping only the reset-code exemption, which is enough for training. To retrain after a change of channel, software raises ``count_limit`` to 2,048.
     - ``test=pacing`` and ``test=random +seed=1`` each mask channel-estimation symbols whose impulses flag more carriers than ``count_limit``, and check the unchanged state on export.
   * - No rule kept the update from reading a receive word before capture had written it. A channel-estimation symbol has no decisions to hold its update back. With FFT beats about five cycles apart, the lanes overtook capture within a few cycles, read carriers of an older symbol, and the result was committed. Early reads for the next data symbol had the same hazard.
     - high
     - Fixed by ordering rule 4, under which the update of a symbol reads its receive buffer only after capture has written all 1,024 beats of it.
     - RTL assertion of rule 4, in every run. ``test=pacing`` with FFT beats 4 to 6 cycles apart.
   * - Carriers went to the lanes ``LANES`` at a time, so a carrier completed by one beat waited for its partner in the next. At 4096-QAM with two lanes the first beat completes carriers 0 to 4, and carrier 5 needs the second beat. At 384 beats in 5,200 cycles that beat comes about 13 cycles later, and carrier 4 is written about 23 cycles after its beat. One lane, which sizing could choose, writes the last of six carriers after 15.
     - high
     - Fixed. A lane group is issued partly filled as soon as its first carrier has its bits, with a valid bit for each lane. ``LANES`` is limited to 2 or 4.
     - RTL assertion on each carrier's latency, in every run. ``test=pacing`` with decoder beats 13 cycles apart, and ``test=training`` at loadings of 1, 2 and 12 bits.
   * - Symbol 20 used loading bank 0 and symbol 21 bank 1. Once the switch was seen at the FFT, software took bank 0 as idle and rewrote it while symbol 20 was still buffered, with its decisions up to 5,200 cycles away. The remapper then read a mixture of old and new loadings. When two carriers' loadings are swapped the beat count still matches, so no length error showed and wrong updates could be committed.
     - medium
     - Fixed. ``STATUS.bank0_busy`` and ``STATUS.bank1_busy`` are set from the capture of a data symbol's first beat on that bank until its update ends. Software rewrites a bank only after switching away from it and reading its busy bit as 0.
     - ``test=banks``: a bank switch while symbols flow, the idle bank rewritten once its busy bit reads 0, and the bit checked against the model.
   * - A window write waited in the core for an idle ``u_tone`` cycle, which can take hundreds of cycles while commit and update overlap. ``presetn`` then cleared only the request, and the first access after it overwrote the held address and data. The core either completed the old write and acknowledged it as the new one, which was lost, or read the held registers while they changed and wrote a wrong carrier.
     - medium
     - Fixed in the specification and the RTL. The core reports a synchronized busy level while an access is pending. After ``presetn`` the register file holds ``apb_pready`` low and leaves the held registers alone until busy and acknowledge are both low, then replays its configuration.
     - ``test=apb_reset``: ``presetn`` into a window write and 0 to 3 core cycles after writes, then an access in the first cycle after the reset ends.
   * - A change of release 1.3's size needs four islands (8 flops, 8 AOI22 and 4 XNOR, at 3, 2 and 1 an island), but the reach is stated only to the nearest island. At the ``u_tone`` read-data registers, at (660, 100) um, two islands lie within 433 um and the next is 565 um away.
     - high
     - Fixed in the specification and the island's mix. The pool is sized for a change of that size near the register and control logic, where release 1.3 made it, and the mix now holds that change in any three islands (5 inverters, 3 AOI22 and 2 XNOR an island), since the placement moves that logic by some 100 um and a fourth island can fall out of reach. The reach is stated for a fix of a few gates from the nearest island. A change of that size elsewhere takes islands beyond the reach, and its timing decides whether it can be made in metal.
     - ``make check-spares``: the farthest standard cell from its nearest island, and the cells by kind in the islands within reach of the register and control logic against release 1.3's change (run r25).
   * - The 433 um reach is a load bound, not a timing budget. A flop and three X1 stages, each into 0.15 pF, take 7.53 ns at the slow corner with the derate, and the wire adds 0.55 ns, past the 7.75 ns that the period leaves.
     - medium
     - Fixed in the specification, which calls the reach an electrical bound, gives the stage delays at the slow corner, and sends a fix on a path with less slack to a nearer island or to a spare buf_2 or inv_2. No timing figure is tied to the reach, since a change's paths are not known in advance.
     - Sign-off timing of each later change. None before one is made.
   * - The ``pclk`` island had flops only. A new 8-bit ``pclk`` register needs 8 load multiplexers and 8 read terms, and only one or two ``clk`` islands lie within reach of the APB pins, with 2 mux2_1 and 4 a22oi_1 between them.
     - medium
     - Fixed. The ``pclk`` island also holds 8 mux2_1, 8 a22oi_1, 4 inv_2, 2 antenna diodes and 10 tie cells, 0.007 points of utilization more.
     - ``make check-spares`` lists the ``pclk`` island's cells on the final layout (run r25).
   * - The register proofs pair registers by name. After a change, a register that lives in a spare flop has no namesake in the RTL, so both stay unpaired and the change goes unproven.
     - medium
     - Fixed in release 2.1, in another way than planned. A used spare keeps its name, because the sign-off command's comparison with the start counts a renamed cell as removed and added. The change's map names the register that the spare flop stands for, and the project's netlist proof pairs the two through it.
     - ``make eco-equiv-netlists`` and its planted case, and the sign-off command's ``equiv`` check, on release 2.1's layout (run r27).
   * - ``make check-spares`` fails a spare that is joined to functional logic, so it fails on every layout after a change that uses spares.
     - medium
     - Fixed in release 2.1. Given the change's map and edit, the check takes the used spares as used, checks each of their pins against the edit and counts the pool left by island.
     - ``make check-spares`` and ``make check-spares-used-case`` on release 2.1's layout (run r27).
   * - A change's nets reach up to 867 um and end on gate inputs of 0.24 um², and antenna diodes are base-layer cells, so a change in metal could not repair an antenna violation except by jumpers.
     - medium
     - Fixed. Each island holds two antenna diodes (sg13g2_antennanp), tied low, which a change can move onto its long nets.
     - ``make check-spares`` lists them on the final layout (run r25). The antenna check of each later change.
   * - Nothing kept a spare flop from the last place of a chain. Its output would then drive ``scan_out`` in functional mode with a constant, so the claim that spare outputs reach no output would not hold.
     - low
     - Fixed. Stitching keeps spare flops, like synchronizer first stages, off the last place of a chain.
     - ``make check-scan`` and ``make check-spares``, and the sign-off command's structure check, on the final layout (run r25).
   * - The spare flops in the north strips are the clock sinks farthest from the ``clk`` pin, about 2,750 um of Manhattan wire against 2,400 um for the farthest ``A_CLK`` pin, so they may set the insertion delay.
     - low
     - None to the plan. Release 1.3's tree had 2.017 ns of insertion against the limit of 3.0 ns, and the clock check measures insertion and skew with the spare flops among the sinks.
     - ``make check-clock`` and the sign-off command's clock check (run r25).
   * - The island numbers 15 to 28 were given as the regions in the order of their names, which could be read as the table's order or as alphabetical order.
     - low
     - Fixed. The specification lists the islands by number.
     - ``make check-spares`` expects the names in the same order (run r25).
   * - Release 2.1. The reach rule gives an X1 output 0.15 pF of wire, but the slow library's transition limit of 2.5074 ns binds first: an OAI21 at the full reach with seven loads of 3.1 fF reaches 2.55 ns, and the map script checked the wire alone.
     - medium
     - Fixed. The map script reads each kind's load at the transition limit from the Liberty tables (0.169 pF for OAI21) and checks the wire and the loads against it. The specification gives the figures.
     - ``make spare-map`` and ``make eco-map-check`` (every output of the change within both limits, run r27).
   * - Release 2.1. Capture patterns made for release 2.0 expect the spare flop to capture the 0 of its tie net. With the change it captures the skip flag's next state, and its output reaches the remapper's and the impulse detector's registers, so those patterns fail on good silicon.
     - medium
     - Stated in the specification and the integration notes: the chains keep their order and length, and capture patterns must be made again from the ECO layout's netlist. The block holds no pattern set of its own.
     - ``make check-scan`` shifts through every chain of the ECO layout's netlist (run r27). Pattern generation is not run by the project.
   * - Release 2.1. The map estimated only the new cells' outputs. Sixteen nets of release 2.0 gain loads, such as the old stale flag, whose new branch to island 03 is at least 255 um long.
     - low
     - Fixed. The map script estimates the wire that each release 2.0 net gains to its new loads and holds it to its driver's limits. The longest, the old stale flag, gains about 435 um (0.075 pF).
     - ``make spare-map`` (run r27), and the sign-off command's slew, capacitance and timing checks on the ECO layout.
   * - Release 2.1. The 2,200-cycle finish bound was not amended for a held beat. A one-beat stream that skips a symbol would end about 3,100 cycles after its beat.
     - low
     - Fixed in the RTL after release 2.1: the queued symbol takes over the pass in the cycle of the comparison, the skipped symbol is decided at once and its masked export runs beside the next pass, so the bound and the 12-cycle latency hold from the beat's transfer. The pass's first quads take their received carriers from a copy that capture writes.
     - ``FIGURE finish_cycles``, counted from each stream's last beat, of the runs with always-ready outputs, among them ``test=core_reset`` with one-beat streams that skip a symbol at 4096-QAM and at one and two bits, and the RTL's latency assertion on the skipping beat.
   * - Release 2.1. The interface page said that a stale stream belongs to a symbol 1 to 15 symbols older than the waiting one. With a skip, the stream of a symbol cut short between the waiting and the queued symbol is newer than the waiting one.
     - low
     - Fixed in the interface page. The argument that no stale stream carries the queued symbol's number covers every symbol from n' − 15 to n' − 1 but the waiting one.
     - The bench's skip cases.
   * - Release 2.1. The specification's table of the edit's groups gave two NAND2 to the number compare, 23 gates against the edit's 22.
     - low
     - Fixed in the table.
     - Read against ``eco/skip_recovery.edit``.
   * - Release 2.1. After ``rst_n`` the decoder still holds the stream of a lost data symbol x, ``dec_ready`` stays 0 while 14 channel-estimation symbols pass, and data symbols x + 15 and x + 16 are then captured. The stream of x carries the number of x + 16, the queued symbol, so it is taken as a skip: x + 15 is masked and x + 16 is updated with the decisions of x. The proof that no stale stream carries the queued number assumed that the decoder could send every stream in time.
     - medium
     - Fixed in the interface page, not in the RTL: a stream that the decoder could not send in time it must discard once the FFT has sent the first beat of symbol n + 16, and the page states what happens when it does not. The block cannot tell such a stream from a skip by its 4-bit number. Release 2.0 drops it.
     - A scratch run of the testbench that reproduces the case (not one of the bench's runs, since the bench's decoder keeps the rule). Open as a weakness of the change.
   * - Release 3.0. A skip while an older masked symbol's export is held by a sink: the skipped symbol's decision waits in commit's slot, and since a stalled masked export no longer holds the update, the next symbol's pass ends about 1,030 cycles later with both commit slots full, so one masked export is lost.
     - high
     - Fixed. The pass issues no read while a decision waits in commit's slot, which happens only after a takeover.
     - ``test=backpressure``, a skip behind a masked export that the equalizer holds for 3,000 cycles.
   * - Release 3.0. The idle bank is written through the window while the waiting symbol's pass holds its first quads, and the next symbol, on that bank, skips the waiting one. The kept quads carry the bank's loadings from before the write, so carrier 2 takes the old loading and every later field is misaligned.
     - medium
     - Fixed. A window write to a quad that the pass holds before its first beat makes the pass read its quads again, and no first beat is taken in the cycle after the write.
     - ``test=banks``, a write to bank 1 while the waiting symbol's pass holds its quads, then a skip onto bank 1.
   * - Release 3.0. The specification said that a copy held the first two quads at two lanes, where the RTL copies one and reads the second again in the takeover's cycle.
     - low
     - Fixed in the specification's Decision remapping section.
     - Read against ``update_control``.
   * - Release 3.0 grid. The mouth stacks were laid twice at 16 of their 90 places, and the strips' stacks at 688 rail positions, because a rail met in two strip spans was looked up under a key that differed in its last digit. The drop analysis took each copy as a second path, and the copied mouth stacks became the worst VSS items (1.13).
     - medium
     - Fixed. Every stack laid joins the index that the next ones keep clear of, and the rails are looked up by their height to 1 nm.
     - Run r30: no rail stack lies twice in the layout; the mouth stacks stay at or below 0.72 of the bar. That count covered the stacks from Metal1 up, not the TopVia1 arrays or the wires (see the row on shapes laid twice below).
   * - Release 3.0 grid. The specification said that the channels' mouths get no stacks, and the grid note gave 35 edge straps without the east middle column's VDD straps; the layout has stacks in two mouths and 54 edge straps.
     - low
     - Fixed in the specification's power grid section and the grid note.
     - Read against ``grid.log`` of run r30.
   * - Release 3.0 grid. A supply pin is 1.64 um tall (the TopMetal1 minimum width), and a TopVia2 of the chip needs 1.9 um of TopMetal1, so the chip's via reaches past the pin onto metal that the abstract marks as an obstruction. This holds since release 1.0 and is not caused by the change.
     - low
     - None in the layout. The integration notes tell the chip to land its TopVia2 arrays on the spine within 30 um of the edge, which is the same net; the abstract is left as it is so that it stays equal to release 1.2's.
     - Read against the abstract of run r30.
   * - Release 3.0 grid. The bars were said to lie beyond the core's edges, but the VSS bars reach 1.15 um into the core.
     - low
     - Fixed in the grid note. They stay clear of the first row's Metal5 strap and of the other net's strap ends.
     - The grid stage's design rule check.
   * - Release 3.0 grid. Shapes other than the rail stacks were still laid twice in run r30's layout: 39 Metal5 pieces of the strips' straps and the widened straps across the mouths, and 169 TopVia1 arrays of the refill, where the spans that lay them meet. The drop analysis took each copy as a path of its own, so a copied array read half its current, and the worst pin-band array read 1.182 at the clock-tree stage where it carried 1.240.
     - medium
     - Fixed. The grid stage removes every supply wire and via that lies exactly on another of its net, and its log gives the count by kind (commit ``134db02``; first in ``563e03f``, taken back and laid again).
     - ``make check-copies``, which reads every supply wire and via of the final DEF and fails on any that repeats another exactly: 208 on run r30's layout, none on those of runs r31 to r33; ``make check-copies-case`` shows it refusing a wire and a via laid twice and wiring it cannot read.
   * - Release 3.0 grid. The second VDD strap beside the east spine is 37.5 um of TopMetal1, and the kit wants slits in TopMetal1 wider than 30 um (Slt.c.TM1). The first slits had ends off the 5 nm drawing grid.
     - medium
     - Fixed. The GDS merge cuts a column of slits along the middle of every north-south TopMetal1 shape wider than 30 um, 2.8 um wide, at most 20 um long, 1 um inside the metal and from every TopVia1 cut, every edge on the grid, and stops if an area wider than 30 um is left between them. The DEF and the drop analysis do not carry the slits.
     - The sign-off command's design rule check: Slt.c.TM1 in run r31, 26 off-grid slit edges in run r32, every rule passed in run r33.

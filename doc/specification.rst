Channel estimator specification
===============================

The channel estimator keeps an estimate of the channel, a noise variance and an SNR for each of the 2,048 carriers of a 50 MHz G.hn powerline modem. It sits between the FFT and the equalizer. For every received symbol it rebuilds the transmitted carrier, either from the decoder's re-encoded decisions (data symbols) or from a regenerated reference sequence (channel-estimation symbols), forms the error against the received carrier, and steps its tables by least mean squares. A symbol hit by impulse noise is masked and leaves the tables alone. After each symbol the estimates and variances stream to the equalizer and the SNRs to the tone-map generator.

The block is ``channel_estimator`` in IHP SG13G2, one flat hardened level, with twelve 512x64 single-port SRAMs and about 31,000 cells. The core clock is 125 MHz. Ports and registers are specified in the interface page; this page specifies the function, the memories, the timing plan and the floorplan.

Symbol flow
-----------

A symbol passes through four steps.

1. Capture writes its 1,024 FFT beats into a free receive buffer and keeps the symbol's type and number with it.
2. The update pass reads the buffer and the carrier state, takes the decision stream that carries the symbol's number, and writes one pending word per carrier. It counts flagged carriers.
3. At the end of the pass the impulse detector decides: the symbol is masked when it has a length error or more flagged carriers than ``IMPULSE.count_limit``; otherwise it is accepted.
4. Commit copies the pending words of an accepted symbol into the state, and export streams the result.

Up to two symbols are buffered. Capture of one symbol overlaps the update of the one before, and the update of one symbol overlaps the commit and export of the one before. The update pass starts once capture of its symbol has written all 1,024 beats.

The update of a symbol processes carriers in index order, ``LANES`` at a time. Lane i takes the carriers with c mod ``LANES`` = i. ``LANES`` is a parameter of the top, 2 or 4; with two lanes a pass takes 1,024 cycles.

Carrier arithmetic
------------------

All values are two's complement unless marked unsigned. ``x >>> s`` is an arithmetic shift right (rounding toward minus infinity). ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s``. ``sat16(x)`` clamps x to -32,768 and 32,767.

Inputs of carrier c:

- Y = (yI, yQ), 16 bits each, the received carrier;
- H = (hI, hQ), 16 bits each, the estimate;
- V, 15 bits unsigned, the variance; N, the notch bit; S, 8 bits unsigned, the SNR;
- X = (xI, xQ), 7 bits each, the transmitted point from the remapper, in units of 1/64;
- u, the update bit: on a channel-estimation symbol u = not N; on a data symbol u = not N and b(c) > 0, and 0 for carriers after a short decision stream.

Expected carrier and error:

- pI = hI·xI − hQ·xQ and pQ = hI·xQ + hQ·xI;
- eI = yI − (pI >>> 6) and eQ = yQ − (pQ >>> 6), exact (18 bits);
- sI = sat16(eI) and sQ = sat16(eQ).

Correlation and squared error:

- gI = sI·xI + sQ·xQ and gQ = sQ·xI − sI·xQ;
- E = min((sI² + sQ²) >> 4, 32,767), unsigned.

Steps, with m = ``EST_STEP.ce_shift`` on channel-estimation symbols and ``EST_STEP.data_shift`` on data symbols, and v = ``VAR_STEP.var_shift``:

- H' = (sat16(hI + rnd(gI, 6 + m)), sat16(hQ + rnd(gQ, 6 + m)));
- V' = V + ((E − V) >>> v), where E − V is taken as a signed 16-bit value; V' stays within 0 to 32,767;
- the impulse flag F = 1 when V ≠ 32,767 and 4·E > k·V, with k = ``IMPULSE.k``.

When u = 0, H' = H, V' = V, S' = S and F = 0.

SNR, when u = 1:

- A = hI'² + hQ'², unsigned;
- L(x) is the log2 of x in units of 1/32: for x ≥ 1, with n the index of the highest set bit and j the five bits below it (zero-filled where n < 5), L(x) = 32·n + T[j], where T[j] = round(32·log2(1 + j/32)); L(0) = 0;
- D = L(A) − L(max(V', 1)) − 128, signed; the 128 accounts for the variance's unit of 16 squared LSBs;
- S' = 0 if A = 0, else min(max((D·385 + 512) >>> 10, 0), 255), in units of 0.25 dB.

T is 0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31.

Decision remapping
------------------

Carrier c of a data symbol takes the next b = b(c) bits of the decision stream as the value w, whose bit 0 came first. The I axis takes mI = ceil(b/2) bits and the Q axis mQ = b − mI bits: wI = w[mI−1:0] and wQ = w[b−1:mI]. Each axis value is Gray-decoded to an index i (i[m−1] = w[m−1], i[j] = i[j+1] xor w[j]), and the point is (2·i − (2^m − 1))·2^(6−m). An axis with m = 0 is 0. A carrier with b = 0 takes no bits.

A data symbol takes only the decision stream whose ``dec_symbol`` equals the number that ``fft_symbol`` gave it. The pass of a data symbol takes no carrier before the first beat of a stream, also none with b = 0. The remapper registers the first beat together with its number, as it does any beat, and compares the number with that of the symbol in the pass in the next cycle. When they are equal, carriers are taken from the beat in that cycle. A stream with another number is stale: no carrier is taken, the remapper returns to the state before the beat and drops the rest of the stream through ``dec_last`` at one beat a cycle, and the pass waits for the next stream. So a symbol lost to a core reset never lends its decisions to a later symbol. The interface page gives the rule and the bound on the decoder that keeps a 4-bit number from aliasing.

The same comparison also looks at the data symbol queued behind the pass. When the number differs from the pass's symbol but equals the queued symbol's, the decoder has skipped the pass's symbol, and the queued symbol takes over the pass in that cycle. The skipped symbol is decided at once as masked with no carrier updated and 0 flagged, its receive buffer is freed, and commit exports it as a masked symbol. The pass goes on with the queued symbol's buffer, bank and number, and takes carriers from the beat in the same cycle, as for a stream whose number matches. The pass's first two quads (four at four lanes) are kept. Their state words do not depend on the symbol, and each quad carries the loadings of both banks. The received carriers of the first quad (of all four at four lanes) come from a copy that capture writes of every symbol, because the queued symbol is always the latest one captured. At two lanes the second quad's received carriers are read again from the new buffer in the cycle of the takeover, two cycles before the lanes need them. Later quads are dropped and read again. A stream's first beat is therefore taken only once the pass holds its kept quads. A table-window write to one of the quads that the pass holds before its first beat makes the pass read them again, so that the kept loadings and notch bits are those that the queued symbol must see, and no first beat is taken in the cycle after such a write. The skipped symbol's decision goes to commit's waiting slot when an older symbol is still being exported. The pass then issues no read until that slot is free, since commit holds one decision beside the one that it exports. The interface page gives the rule, why no stale stream can take it, and the cases that it does not recover.

On a channel-estimation symbol the point comes from a 15-bit sequence generator with the polynomial x^15 + x^14 + 1. It starts from all ones at the first carrier of each channel-estimation symbol. Each step computes the new bit r = s[14] xor s[13] and shifts it in at s[0]. Carrier c takes the bits of steps 2c and 2c+1 (first and second): xI = −45 if the first is 1, else 45, and xQ likewise from the second.

Impulse detector and decision
-----------------------------

The detector counts the flags F of a symbol's carriers. At the end of the update pass the symbol is masked if it had a length error or if the count exceeds ``IMPULSE.count_limit``. A skipped symbol is masked at the skip. Both symbol types are judged alike. From release 1.3 the core register file also counts the masked symbols, modulo 256, in ``STATUS.masked_symbols``. The decision that sets ``STATUS.masked`` adds one, whatever the reason, and only ``rst_n`` clears the count. Software that adapts ``IMPULSE.k`` and ``count_limit`` reads it for the rate of masked symbols. In release 1.2 bits 31:24 of ``STATUS`` read 0. Training from reset works because a carrier whose variance is still 32,767 is never flagged. To retrain after a change of channel, software raises ``count_limit`` to 2,048 for a few symbols.

Memories
--------

Every macro is RM_IHPSG13_1P_512x64_c2_bm_bist behind the wrapper ``sram_512x64``, 512 words of 64 bits with a bit mask, one access a cycle. Carriers are grouped in quads: quad q holds carriers 4q to 4q+3, and every table keeps quad q at word q, so one address reaches a quad in all six state and receive macros at once.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Word q
   * - ``u_rx0``, ``u_rx1``
     - receive buffer A
     - ``u_rx0``: carriers 4q, 4q+1; ``u_rx1``: carriers 4q+2, 4q+3; each carrier {Q, I}, the lower carrier in [31:0]
   * - ``u_rx2``, ``u_rx3``
     - receive buffer B
     - as buffer A
   * - ``u_est0``, ``u_est1``
     - estimate
     - as the receive buffers
   * - ``u_var``
     - notch and variance
     - carrier 4q+i in [16i+15:16i] as {N, V}
   * - ``u_tone``
     - SNR and loadings
     - carrier 4q+i in [16i+15:16i] as {bank 1 loading [15:12], bank 0 loading [11:8], SNR [7:0]}
   * - ``u_pend0`` to ``u_pend3``
     - pending update
     - ``u_pendi`` holds carrier 4q+i: {flags [63:56], S' [55:48], N [47], V' [46:32], hQ' [31:16], hI' [15:0]}; flags bit 0 is F, bit 1 is u

Writes use the bit mask so that each writer changes only its own fields. Commit writes the estimate words whole, the variance bits and the SNR bytes; the window writes one loading field or one notch bit.

Inside the block each macro has one arbiter. A requester presents request, write, address, data and mask in a cycle; the arbiter grants one requester in the same cycle and drives the macro's pins. Read data are registered at the macro and are valid two cycles after the grant. A unit that reads the state macros takes the data in that cycle, because the next read by another unit replaces them. Export of a masked symbol therefore reads a quad only when the export buffers are expected to have room for it by then. If a sink stalls in the meantime, the quad and the read behind it are dropped and read again later. The priority is: write; then the read of commit and export; then the read of the update; then the table window. The sweep after reset owns every macro.

Ordering rules
--------------

1. The update of symbol k+1 reads the state of quad q only after commit of symbol k has written quad q. If k is masked, commit writes nothing, and the update of k+1 may start at the mask decision.
2. Capture of a symbol into a receive buffer waits until the update of the symbol that used it has read it.
3. The mask decision for symbol k precedes any commit or export of k.
4. The update of a symbol reads its receive buffer only after capture has written all 1,024 beats of it.

Each rule has an assertion in the RTL.

Update pipeline
---------------

A carrier takes ten cycles from the cycle its last decision beat enters the west input register to its pending write.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - West input register (``dec_*``)
   * - 2
     - Bit extraction and mapping to points
   * - 3
     - Points and carrier data into the lanes
   * - 4
     - Expected carrier and error
   * - 5
     - Correlation and squared error
   * - 6
     - Estimate and variance steps, impulse compare
   * - 7
     - A, log of the variance
   * - 8
     - Log of A
   * - 9
     - SNR, clamped to 8 bits
   * - 10
     - Pending write

Receive and state reads depend only on the carrier index, so they are issued ahead of the decisions. A lane group is issued as soon as its first carrier has all its bits, with a valid bit for each lane; a carrier still waiting for bits goes in a later group. A group can hold the last carriers of one beat and the first of the next, so the lanes take ``LANES`` carriers in every cycle while the decoder keeps up. A beat that completes carriers in G lane groups has its last carrier written within 10 + G − 1 cycles, unless a sink or the ordering rules hold the pass (see the pipeline budget below for G). At 4096-QAM every carrier is written within 12 cycles with two lanes. The first beat of a stream that skips a symbol keeps the same bound, counted from the cycle in which it entered the west input register, because the queued symbol takes over the pass in the cycle of the comparison.

The remapper checks the bound at each beat's last carrier. From the cycle after the beat enters to that carrier, every lane group must be full except the last, unless a carrier of the window still waits for its receive and state data. The first of these groups must take a bit of the beat, so a beat that enters early fails the check. A stream's first beat is the exception: it is offered once the pass is primed, and its first groups can hold carriers with b = 0, which the bound counts as the beat's. A beat replaced before all its carriers are taken leaves them in the carry, and they go in the first group of the next beat, where the check is made.

Throughput
----------

With two lanes, capture takes 1,024 cycles for a symbol, the update pass 1,024 cycles plus the pipeline at every loading, and commit and export 1,024 cycles, each at one quad every two cycles. With four lanes the pass alone takes 512 cycles plus the pipeline. A decoder that offers its beats back to back has the last beat of a symbol taken at most 1,024 cycles after the first with two lanes. At four lanes this takes 512 cycles when no commit runs beside the pass, and up to about 1,180 when one does. Update and commit share the state macros: commit writes and the update reads, each in half of the cycles. The pending macros see one lane write and one commit read every two cycles each. A symbol every 5,200 cycles leaves the block idle most of the time. With two lanes, update, commit and export end within 2,200 cycles of the last decision beat: the tail of the pass, the pipeline and the 1,024 commit cycles. At four lanes they end up to about 2,500 cycles after it, because a symbol's export can wait for a masked export before it and then be slowed by the next pass. After a skip the skipped symbol's masked export runs beside the next symbol's pass, so a one-beat stream that skips a symbol ends within the same bound: the pass of 1,024 cycles, then the next symbol's commit and export.

Clocks, resets and modes
------------------------

The block has two clocks, asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Logic
   * - ``clk``
     - 8.0 ns (125 MHz)
     - 40.0 ns (25 MHz)
     - every unit but the register file
   * - ``pclk``
     - 20.0 ns (50 MHz)
     - 40.0 ns (25 MHz)
     - ``apb_registers`` and the ``pclk`` side of ``config_crossing``

Signals pass between the two clocks only through ``config_crossing`` and ``sync_cell``. The crossing paths and both asynchronous reset inputs are bounded by a maximum delay of 8.0 ns, one core period, and have no hold check.

Timing is signed off in two modes, which case analysis on the test ports selects.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Timed paths
   * - ``func``
     - 0
     - 0
     - every functional path, which includes the launch and capture cycles of the at-speed test
   * - ``shift``
     - 1
     - 1
     - the scan chains from ``scan_in`` to ``scan_out``, and every port at 40% of the period

The at-speed test is launch on capture. The tester shifts a pattern in at 25 MHz with ``scan_en`` at 1, sets ``scan_en`` to 0, gives two ``clk`` pulses at the functional period (launch and capture), and sets ``scan_en`` back to 1 to shift the result out. Because ``scan_en`` changes only between slow shift cycles, it needs a buffer tree timed at the shift period. Launch on shift would need ``scan_en`` to reach every scan cell within one fast period, routed and timed like a clock (*Launch-on-capture and launch-on-shift*, section "Cost"). The launch and capture paths are the functional paths with ``scan_en`` at 0, so ``func`` times them. The one difference is ``scan_mode`` at 1, which switches the reset synchronizers to bypass, and the tester holds ``rst_n`` and ``presetn`` at 1 while it captures. A pattern pulses one clock at a time, so the crossings need no at-speed timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - Clock uncertainty, both clocks, both modes
     - 0.25 ns
     - 0.05 ns
   * - On-chip variation, on cells (macros included) and nets
     - late delays × 1.05
     - early delays × 0.95
   * - Corners, with extracted parasitics
     - slow (1.08 V, 125 C)
     - slow and fast

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted asynchronously and released through a ``reset_sync``, two flops on the domain's clock. The synchronized reset reaches the flops of its domain on a buffer tree, and its release meets recovery and removal at the domain's period. While ``scan_mode`` is 1, each ``reset_sync`` passes its input straight through. The tester then drives the flops' resets directly, and shifting through the synchronizer's flops does not reset the domain. What a reset of one domain alone does is given in the interface page. A core reset empties the receive buffers while the FFT and the decoder keep running, and the symbol numbers on both ports keep the decoder's remaining decisions of lost symbols from being paired with the symbols captured after it.

Port budgets
------------

Each streaming port is registered at the block's edge, with nothing but buffers between a pin and its register, except that ``dec_valid`` and ``dec_last`` also reach the ``dec_ready`` register through the remapper's beat-load and drop logic, which is timed against the decoder's 4.0 ns input delay. The APB is the exception: a read of a register that lives in the ``pclk`` domain returns ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` in the access phase, through the address decode and read multiplexer from ``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``, so those paths pass through the block from pin to pin within the ``pclk`` period less both 40% budgets. Inputs are driven by sg13g2_buf_4 and outputs see 20 fF. An interface's delay applies to its signals in both directions and counts from the mean clock arrival at the block's registers, since the FFT and the equalizer are balanced to the same clock root. What is left inside the block is the period less the setup uncertainty and the delay outside.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside
     - Left inside
   * - FFT input (``fft_*``)
     - west
     - 3.6 ns
     - 8.0 − 0.25 − 3.6 = 4.15 ns
   * - Decoder decisions (``dec_*``)
     - west
     - 4.0 ns
     - 8.0 − 0.25 − 4.0 = 3.75 ns
   * - Equalizer (``eq_*``)
     - east
     - 3.2 ns
     - 8.0 − 0.25 − 3.2 = 4.55 ns
   * - Tone-map generator (``tm_*``)
     - south
     - 4.4 ns
     - 8.0 − 0.25 − 4.4 = 3.35 ns
   * - APB3 (``apb_*``)
     - south
     - 8.0 ns, 40% of 20.0 ns
     - 20.0 − 0.25 − 8.0 = 11.75 ns
   * - Scan ports in ``func``, chains 0 to 6
     - south
     - 3.2 ns, 40% of 8.0 ns
     - 8.0 − 0.25 − 3.2 = 4.55 ns
   * - Scan ports in ``func``, chain 7
     - south
     - 8.0 ns, 40% of 20.0 ns
     - 20.0 − 0.25 − 8.0 = 11.75 ns
   * - Every port in ``shift``
     - 
     - 16.0 ns, 40% of 40.0 ns
     - 40.0 − 0.25 − 16.0 = 23.75 ns
   * - ``rst_n``, ``presetn``
     - south
     - asynchronous
     - at most 8.0 ns to the reset synchronizers

An input path inside holds the wire and buffers from the pin and the register's setup, about 0.32 ns for a scan flop at the slow corner. An output path holds the register's clock-to-output, about 0.5 ns before the derate, then the wire and the output buffer. The tone-map outputs are the tightest, with 3.35 − 1.05 × 0.5 ≈ 2.8 ns left for the wire from register to pin, so their registers are placed next to the south pins. The west and east port registers are placed in the mid-height channel next to their pins. The interface page fixes the order of the pins on each edge. A port register whose clock arrives d after the mean gains d on an input path and loses d on an output path, and sign-off bounds d at the port registers. When you integrate the block, the outside delays are the most that the chip's logic and wiring beyond each pin may take.

Derived sizes and margins
-------------------------

Outline
~~~~~~~

Utilization is standard-cell area plus macro area over the core area, 53%, and the outline is 4:3, wider east-west.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Sum
     - Value
   * - Macro area
     - 12 × 150,102.4 um²
     - 1,801,229 um²
   * - Standard cells
     - estimate
     - 550,000 um²
   * - Core area
     - (1,801,229 + 550,000) / 0.53
     - 4,436,281 um², about 4.44 mm²
   * - Core width
     - sqrt(4/3 × 4,436,281)
     - 2,432 um
   * - Core height
     - 3/4 × 2,432
     - 1,824 um

The planned core is about 2,430 um wide by 1,820 um tall, and the figures below use that size. The die adds 20.16 um at the west and east and 15.12 um at the north and south, a margin in the same 4:3 ratio and on the track grid, so the planned die is 2,470.32 by 1,850.24 um. At RTL freeze you recompute the outline by the same sums from the measured standard-cell area, with scan flops, clock gates, clock tree and repair cells, and the outline is then frozen.

Column fit
~~~~~~~~~~

The macro is 784.48 by 191.34 um. Rotated, it stands 191.34 um wide and 784.48 um tall.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Used
     - Available
     - Left
   * - North-south
     - 2 × 784.48 + 180
     - 1,748.96 um
     - 1,820 um
     - 71.04 um, 35.52 um at each end
   * - East-west, one column group
     - 3 × 191.34 + 2 × 30
     - 634.02 um
     - 
     - 
   * - East-west, both groups
     - 2 × 634.02
     - 1,268.04 um
     - 2,430 um
     - 1,161.96 um for the center

The columns fit while the core is at least 1,748.96 um tall. At 53% that holds while the measured standard-cell area stays above 4/3 × 1,748.96² × 0.53 − 1,801,229 ≈ 360,000 um². A smaller area would leave too little height for the 180 um channel.

SRAM read path
~~~~~~~~~~~~~~

The macro's read data leave the pins 6.6 ns after its clock at the slow corner, near the Liberty table's largest load. The register behind them needs the rest of the cycle:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.0
   * - Setup uncertainty
     - −0.25
   * - Clock-to-output, derated, 1.05 × 6.6
     - −6.93
   * - Scan-flop setup at the slow corner
     - −0.32
   * - Left for wire
     - 0.50

The register's pin and a short wire load the output far less than the table's largest load, and the SRAM clock may arrive up to 0.15 ns early. Both add some margin, but 0.5 ns leaves no room for a gate or a long wire. Each read-data register is therefore placed within 30 um of its pins, and ``A_DOUT`` drives nothing else.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Limit on ``clk`` at the slow corner
     - Value
   * - Insertion delay, over every register and all twelve ``A_CLK`` pins
     - at most 3.0 ns
   * - Skew, over the same pins
     - at most 0.6 ns
   * - ``A_CLK`` arrival
     - at most 0.15 ns before the registers' mean, and not after it

An early SRAM clock lengthens the read path and eases hold into the SRAM inputs, which need about 1 ns of hold in the slow Liberty. It shortens the paths into those inputs, whose setup is at most about 0.4 ns. Hold into the SRAM inputs is met by delay on the data side. The skew limit is divided as follows:

.. list-table::
   :header-rows: 1

   * - Part of the skew
     - ns
   * - Limit
     - 0.60
   * - Spread between gated and free branches, estimated for a block of this size
     - −0.30
   * - SRAM clock offset
     - −0.15
   * - Left for the rest of the tree
     - 0.15

The farthest ``A_CLK`` pins, on the north outer macros, are about 1,024 + 1,390 ≈ 2,400 um of Manhattan wire from the ``clk`` pin.

Pipeline
~~~~~~~~

A carrier takes ten cycles from the entry of the beat that completes it to its pending write. The next beat enters in the cycle before the first lane group that needs its bits, never earlier, and the whole carriers that the beat before leaves over go in that same group. A beat that completes carriers c0 to c1 (n = c1 − c0 + 1 carriers) thus fills G = floor(c1 / ``LANES``) − floor(c0 / ``LANES``) + 1 lane groups in consecutive cycles from its entry, so its last carrier is written after 10 + G − 1 cycles. The groups of neighbouring beats overlap by at most one, and no group waits for a beat, so a pass takes 2,048 / ``LANES`` cycles at any loading. Groups are aligned, group g holding carriers g × ``LANES`` to g × ``LANES`` + ``LANES`` − 1, which keeps each cycle's lane writes on one ``u_pend`` pair at two lanes. A cycle with fewer carriers (a late beat, a held pass, or at four lanes the cycle after a stream's first beat, whose number is judged first) shifts the groups that follow, and G then counts the groups as they fall. G is ceil(n / ``LANES``) when c0 starts a group, and can be one more otherwise. The lane-slot wait, G − 1 cycles, is stated apart from the pipeline.

Because a beat must be offered one cycle before it enters, the remapper looks three lane groups ahead (3 × ``LANES`` carriers) to find the first carrier that needs the next beat. At four lanes, where two groups can take more than a beat, a cycle that loads a beat also counts its bits over the two groups after the carriers taken in that cycle. That window starts up to 3 + ``LANES`` carriers into the head of the quad queue, whose head quad stays until the lanes have read it, and the quad read last is still two cycles from the macros. The queue therefore holds three quads at two lanes and six at four, and the window also sees the quad that arrives from the macros in the same cycle. The whole carriers that a beat leaves over and the partial carrier after them take at most 12 × ``LANES`` − 1 bits, which sets the size of the carry register beside the west input register (23 bits at two lanes).

.. list-table::
   :header-rows: 1

   * - Loading of every carrier
     - Carriers a beat completes
     - ``LANES`` = 1
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - 12 bits (4096-QAM)
     - 5 or 6
     - 15
     - 12
     - 11
   * - 2 bits
     - 32
     - 41
     - 25
     - 17
   * - 1 bit
     - 64
     - 73
     - 41
     - 25

When every carrier has 12 bits, a beat that completes six carriers starts at c0 = 16m + 10, an even carrier, so G is at most 3 at two lanes and 2 at four, also with the groups shifted by one carrier at four lanes. The carriers of the peak workload are then written within 12 cycles of their beats, and a beat enters every 8/3 cycles on average at two lanes. One lane would take 15, which is why ``LANES`` is 2 or 4. The receive and state reads are issued ahead of the decisions, so the SRAM read is not on this path.

Memory bandwidth
~~~~~~~~~~~~~~~~

Each macro takes one access a cycle. The update reads one quad every 4 / ``LANES`` cycles at every loading, with one read in each of the two receive macros of its buffer, ``u_est0``, ``u_est1``, ``u_var`` and ``u_tone``. At two lanes commit and export handle one quad every two cycles, because export sends two carriers a beat. At four lanes the lane writes take the pending macros first and ordering rule 1 holds the pass to commit's pace, so while a pass overlaps commit and export each slows the other. An export can then take up to about 1,460 cycles, and back-to-back 4096-QAM symbols take passes of about 1,150 cycles and come every 1,176 cycles, slower than with two lanes. The table gives the accesses a cycle that each macro sees from each source at full rate.

.. list-table::
   :header-rows: 1

   * - Source
     - Macros
     - ``LANES`` = 1
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - Capture writes, one FFT beat a cycle
     - the two macros of the buffer being filled
     - 0.5
     - 0.5
     - 0.5
   * - Update reads
     - the two macros of the buffer being read, and the four state macros
     - 0.25
     - 0.5
     - 1.0
   * - Lane writes
     - ``u_pend0`` to ``u_pend3``
     - 0.25
     - 0.5
     - 1.0
   * - Commit reads, accepted symbol
     - ``u_pend0`` to ``u_pend3``
     - 0.5
     - 0.5
     - 0.5
   * - Commit writes, accepted symbol
     - state macros
     - 0.5
     - 0.5
     - 0.5
   * - Export reads, masked symbol
     - state macros
     - 0.5
     - 0.5
     - 0.5

Ordering rules 2 and 4 keep capture and the update on different buffers, so no receive macro serves both at once. While the update of symbol k+1 overlaps the commit and export of symbol k, the other macros see the sums below.

.. list-table::
   :header-rows: 1

   * - Macros, during the overlap
     - ``LANES`` = 1
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - State, k accepted (commit writes and update reads)
     - 0.75
     - 1.0
     - 1.5
   * - State, k masked (export reads and update reads)
     - 0.75
     - 1.0
     - 1.5
   * - Pending, k accepted (lane writes and commit reads)
     - 0.75
     - 1.0
     - 1.5
   * - Pending, k masked (lane writes)
     - 0.25
     - 0.5
     - 1.0
   * - Update pass alone, cycles
     - 2,048
     - 1,024
     - 512

At two lanes the state and pending macros have no idle cycle during the overlap. The odd read-to-write distance of the lanes puts their writes and commit's reads on opposite ``u_pend`` pairs, so neither waits. At four lanes the state macros would need 1.5 accesses a cycle. Commit and export win, so the update gets 0.5 accesses a cycle on them, two carriers a cycle, and ordering rule 1 would hold it to commit's pace in any case. Commit and update therefore cannot overlap at full rate with four lanes. The table window takes idle cycles only, so at two lanes a window access can wait for the rest of an overlap, up to about 1,024 core cycles (about 410 ``pclk`` cycles). At four lanes it can also wait for the rest of the pass after commit has ended, up to about 1,536 core cycles (about 615 ``pclk`` cycles).

Power grid budget
~~~~~~~~~~~~~~~~~

Drop scales with current, so the limit of 2% a rail at 1.25 times the workload's power is 2 / 1.25 = 1.6% at the workload's power, which sign-off computes. At the typical supply of 1.20 V that is 19.2 mV a rail. The 2% is the block's share of the chip's limit, since the drops of the two levels add. The current density at 1.25 times the workload's power must stay under 70% of the technology LEF's DC limits, which is 0.70 / 1.25 = 56% of them at the workload's power.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - 70%
     - 56%, at the workload's power
   * - Metal1
     - 1 mA/um
     - 0.70 mA/um
     - 0.56 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.40 mA/um
     - 1.12 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - 8.4 mA/um
   * - Via1 to Via4
     - 0.4 mA/um² of cut
     - 0.28 mA/um²
     - 0.224 mA/um²
   * - TopVia1
     - 1.4 mA/um² of cut
     - 0.98 mA/um²
     - 0.784 mA/um²

At 70% a 30 um spine carries 315 mA, a 10 um TopMetal1 strap 105 mA, a 4 um Metal5 strap 5.6 mA and a macro's 2.81 um Metal4 stripe 3.9 mA. A 0.19 um Via4 cut carries 0.4 × 0.19² × 0.70 ≈ 0.010 mA and a 0.42 um TopVia1 cut 1.4 × 0.42² × 0.70 ≈ 0.17 mA, so the via arrays of the grid are sized by their cut count.

A spine fed from both ends with current drawn evenly along it drops I × R / 8 at its middle. For a 30 um TopMetal1 spine across the planned die, 1,850 um long, R = 0.021 × 1,850 / 30 = 1.30 Ω, so 19.2 mV allows I = 8 × 19.2 mV / 1.30 Ω ≈ 118 mA a spine. The three spines alone thus carry about 355 mA a rail, 0.43 W at 1.20 V, before the straps take their share of the drop. The workload's power comes from the sustained run.

Over one macro there are 784.48 / 0.42 ≈ 1,868 Metal5 tracks. The strap pairs take about 2 × (4 + 0.24) / 44.96 ≈ 19% of them, and the via-stack pads in the pin band take some more, so about two thirds stay free. An inner column is crossed by the buses of the two macros beyond it, 2 × (64 + 64 + 9 + 3) = 280 nets with the bit masks tied, and by scan and enable nets, about 300 in all, 16% of the tracks. The bit masks of the receive and pending macros are tied, since those words are always written whole.

Floorplan
---------

The macros stand in six north-south columns, three at the west edge and three at the east, each column holding one macro above and one below a mid-height channel. The receive buffers, ``u_tone`` and ``u_var`` are on the west, near the FFT, the decoder and the remapper, and the estimate and pending macros on the east, near commit, export and the equalizer. The positions below are for the planned 2,430 by 1,820 um core. The floorplan script computes them from the frozen outline, with the columns against the west and east core edges and the channel centered, and finds each macro by its instance name.

.. list-table::
   :header-rows: 1

   * - Column
     - x from the core's west edge (um)
     - Orientation
     - Pins face
     - North macro
     - South macro
   * - West outer
     - 0 to 191.34
     - R90
     - east
     - ``u_rx3``
     - ``u_rx2``
   * - West middle
     - 221.34 to 412.68
     - R90
     - east
     - ``u_rx1``
     - ``u_rx0``
   * - West inner
     - 442.68 to 634.02
     - R90
     - east
     - ``u_var``
     - ``u_tone``
   * - East inner
     - 1,795.98 to 1,987.32
     - R270
     - west
     - ``u_est1``
     - ``u_est0``
   * - East middle
     - 2,017.32 to 2,208.66
     - R270
     - west
     - ``u_pend1``
     - ``u_pend0``
   * - East outer
     - 2,238.66 to 2,430.00
     - R270
     - west
     - ``u_pend3``
     - ``u_pend2``

Measured from the core's south edge, the south macros span y = 35.52 to 820.00 um and the north macros y = 1,000.00 to 1,784.48 um. The script snaps each position to the placement grid, so the mid-height channel can come out a few um taller than 180 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - 30 um channels between columns
     - 30 um wide, four
     - the read-data registers of the outer and middle macros, their tie cells and clock gates
   * - Mid-height channel
     - about 180 um tall, across both column groups
     - the west port registers (FFT and decoder), the east port registers (equalizer), and buffers on the wires between them and the center
   * - North and south strips
     - 35.52 um above and below the columns
     - standard-cell rows, used like any other
   * - Center
     - 1,161.96 um wide, full height
     - the inner macros' read-data registers at its west and east sides, capture's write registers and the remapper near the west, the lanes and the impulse detector in the middle, commit and export near the east, the register file and the crossing at the south

The SRAM pins are all on one long edge in Metal2, and the macros block Metal1 to Metal4. A 30 um channel has only about 62 Metal2 and 62 Metal4 tracks (30 / 0.48), which is enough for clock, enables, scan and tie wiring but not for a 64-bit bus. Metal5 runs east-west over the macros, so every macro bus leaves its pin edge east-west on Metal5 at its pin's height and crosses the columns nearer the center on the way. Capture's write data therefore come from registers at the west side of the center, not from the mid-height channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Placement
   * - West
     - FFT input (73), decoder decisions (71)
     - 144
     - within the mid-height channel less 10 um at each end, 160 um, with pins at least two tracks (0.84 um) apart, 121 um in all
   * - East
     - equalizer (99)
     - 99
     - within the mid-height channel less 10 um at each end, 83 um in all
   * - South
     - tone-map (19), APB3 (81), clocks, resets and test (22)
     - 122
     - within the center's width less 10 um at each end, with ``clk`` fixed at the middle and the other pins on either side of it, at least 10 um away
   * - North
     - none
     - 0
     - supply pins only

Spare cells
~~~~~~~~~~~

From release 2.0 the base layers carry a pool of spare cells, so that a later change can be made in metal alone. The pool stands in islands. A ``clk`` island holds the cells below: gates weighted by the kinds that release 1.3's change needed (43 gates, of which 10 inverters, 8 AOI22, 7 XOR and XNOR, 11 NAND and NOR with their inverted-input forms and 5 buffers, and 8 flops), two antenna diodes for the long wires of a change, three scan flops on ``clk``, and the tie cells that hold every input low.

.. list-table::
   :header-rows: 1

   * - Cell
     - In one island
     - Inputs
     - Width (um)
   * - sg13g2_sdfrbpq_1 (scan flop, asynchronous reset)
     - 3
     - 3 (``D``)
     - 50.40
   * - sg13g2_inv_2
     - 5
     - 5
     - 9.60
   * - sg13g2_buf_2
     - 2
     - 2
     - 4.80
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 8
     - 7.68
   * - sg13g2_and2_1, sg13g2_or2_1
     - 1 each
     - 4
     - 4.80
   * - sg13g2_a21oi_1, sg13g2_o21ai_1 (AOI21, OAI21)
     - 1 each
     - 6
     - 4.80
   * - sg13g2_a22oi_1 (AOI22)
     - 3
     - 12
     - 8.64
   * - sg13g2_xor2_1
     - 1
     - 2
     - 3.84
   * - sg13g2_xnor2_1
     - 2
     - 4
     - 7.68
   * - sg13g2_mux2_1
     - 1
     - 3
     - 4.80
   * - sg13g2_antennanp (antenna diode)
     - 2
     - 2
     - 2.88
   * - sg13g2_tielo, at most 7 inputs each
     - 8
     - 
     - 15.36

An island thus holds 35 cells on 125.28 um of row, 473.6 um². The counts are set so that any three islands hold release 1.3's change. Inverted-input gates are built from a gate and a spare inverter, a three-input AND from two AND2, and a flop that must reset to 1 from a flop between two inverters.

Eight spare flops on ``pclk`` stand in an island of their own at the middle of the APB pins, 90 um into the core, beside the APB register file. A change of a ``pclk`` register needs flops on that clock near the register file, and the island holds what a new 8-bit register takes besides: a load multiplexer for each bit (8 mux2_1), the terms of its read multiplexer (8 a22oi_1), 4 inverters, 2 antenna diodes and 10 tie cells, 40 cells on 225.60 um of row, 852.8 um².

The farthest a standard cell may stand from its nearest island is set by the load that a spare gate takes on. A gate taken at a distance d from the logic that it joins adds up to 2d of wire, there and back. With 0.173 fF/um of signal wire and half of the 0.3 pF limit of an X1 output left for the wire, 2d ≤ 0.15 pF / 0.173 fF/um ≈ 867 um, so d ≤ 433 um, measured in Manhattan distance from the cell's center to the island's center. This is an electrical bound, not a timing budget. At the slow corner an X1 gate into 0.15 pF takes 1 to 2.3 ns (an AOI22 about 1.85 ns, an XNOR about 2.3 ns), and the wire adds about 0.13 ns. A fix of a few gates on a path with less slack than that takes a nearer island, or drives the long wire from a spare buf_2 or inv_2, whose limit is 0.6 pF. Every change is timed again at sign-off before it is taken.

The islands meet the reach in every region of the floorplan. Coordinates are die coordinates, in which the core starts at (20.16, 15.12) um.

.. list-table::
   :header-rows: 1

   * - Islands
     - Region
     - Where
     - Farthest cell (um)
   * - 00 to 14
     - Center, 1,189.62 by 1,844.64 um
     - a grid of 3 columns by 5 rows, at the middle of each cell of the grid (pitch 396.5 by 368.9 um), numbered by rows from the south-west: 00 at (853.3, 199.6), 01 at (1,249.8, 199.6), 03 at (853.3, 568.5)
     - 198.3 + 184.5 = 382.8
   * - 15 to 18
     - East 30 um channels: middle-inner north and south, outer-middle north and south
     - at the middle of each channel half, in rows of at most 20.5 um
     - 392.3 + 15.2 = 407.5
   * - 19, 20, 21
     - East mid-height channel, east north strip, east south strip
     - at the middle of each
     - 317.4 + 91.6 = 409.0 (mid-height channel), 317.4 + 22.7 = 340.1 (strips)
   * - 22 to 25
     - West 30 um channels: middle-inner north and south, outer-middle north and south
     - as 15 to 18
     - 407.5
   * - 26, 27, 28
     - West mid-height channel, west north strip, west south strip
     - as 19 to 21
     - 409.0, 340.1
   * - 29
     - Center, at the APB pins
     - the ``pclk`` island
     - not counted in the reach

The reach covers a fix of a few gates from the nearest island. A change of release 1.3's size is sized near the core's register and control logic, where release 1.3 made it: the register file, ``u_core_registers`` and ``u_crossing`` at the south of the center, around (1,050, 400) um in release 1.3's layout. Once each inverted-input gate is a gate and an inverter and its three-input AND two AND2, release 1.3's change takes 8 flops, 15 inverters, 8 AOI22, 6 NAND2, 5 NOR2, 5 buffers, 4 XNOR, 3 XOR, 3 AND2 and 1 AOI21, which any three islands hold. The four islands 00, 01, 03 and 04 lie within 365 to 400 um of that point, and the placement moves the logic by some 100 um from run to run, so at least three of them stay within reach. Elsewhere a change of that size takes cells from islands beyond the reach, and its timing decides whether it can be made in metal.

The pool holds 29 ``clk`` islands and the ``pclk`` island: 1,055 cells, of which 87 flops on ``clk``, 8 on ``pclk``, 658 gates, 60 antenna diodes and 242 tie cells, on 14,586 um². That is 0.32 points of utilization on the frozen core of 4,536,929 um², within the half point set aside for it, so the utilization check's band of 53 ± 1% keeps its room.

Every spare cell is named ``spare_NN_KIND_I``, where NN is the island of the table above, KIND the cell without its ``sg13g2_`` prefix (or ``flop`` and ``tie``) and I its number in the island. An ECO script finds them by that pattern. Every input is on a tie net, ``spare_NN_tie_I_low``, and every gate output is open. The spare stage of the flow places each island on whole rows around its point before global placement, and locks it. Gates, diodes, ties and tie nets are marked as not to be touched from then on, so that no repair removes, resizes or buffers them.

A spare flop is made usable by metal alone. Its clock pin is a sink of its domain's ungated tree, so the tree is built and balanced with it. Its reset pin is on its domain's synchronized reset, so in scan mode it follows the reset port through the synchronizer's bypass like every other flop. Its scan enable is on ``scan_en``, and its data input on a tie net. Stitching puts it in a chain of its own domain by location, never in the last place of a chain, where it would drive ``scan_out`` with a constant in functional mode. A metal-only change then moves only its data input from the tie to the new logic and adds loads to its output, which keeps driving the chain. The flops are marked as not to be touched once the last repair has run, in the routing stage, because the tree and the repairs must still rewire their clock, reset and scan pins. Until then they are on no path that a repair would resize, and the pool's check confirms their size on the final layout. A ``clk`` spare must never be used on ``pclk``, since that would mix the domains in a chain.

The other checks treat the spare flops as follows.

- The chains count them, so the seven ``clk`` chains hold 628 or 629 flops and the ``pclk`` chain 151, and the shift simulation flushes its patterns through them like any other flop.
- The four-state check simulates the synthesized netlist, which holds no spare cell. A spare flop is reset by its domain's reset and drives only the next flop's scan input, so it cannot make an output unknown.
- The register proofs pair the registers of the netlist with those of the RTL by name. Spare flops have no counterpart and are left unpaired. With ``scan_en`` held at 0, their outputs reach no output and no register's next state, so they cannot change a proof's result. A later ECO renames each spare that it uses to the name of the cell that it stands for, as the ECO stage names its new cells, so that the proofs pair it.
- The clock check counts their clock pins among the sinks of insertion and skew. The islands in the north strips are the sinks farthest from the ``clk`` pin, about 2,750 um of Manhattan wire against 2,400 um for the farthest ``A_CLK`` pin. In run r25 the latest sink was a spare flop of the west middle-inner channel's north island, at 2.105 ns against the limit of 3.0 ns.

A script of the project, ``make check-spares``, lists the pool from the final layout by kind and by island, with the farthest standard cell from its nearest island, the pool's area and the cells by kind in the islands within reach of the register and control logic against release 1.3's change, and fails when a spare cell is missing, resized or joined to functional logic. Given a change's map and netlist edit (``SPARES_MAP`` and ``SPARES_EDIT``), it takes each used spare under the name of the cell that it stands for, checks that every pin of the edit is on the net that the edit names and not on a tie net, checks the unused spares as before, and prints how many spares each island has used and left. ``make check-spares-used-case`` shows it refusing a changed layout in which one used spare still has an input on its tie net.

Release 2.1's metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 made the first form of the skip rule on release 2.0's routed layout with 23 of these spares and new masks of Metal1 to Metal5 and Via1 to Via4 (run r27). Its patches, netlist edit and spare map are kept in ``eco/release_2_1/``, and its stage and checks run at commit ``9043fa3``. The sources now hold the skip rule as the Decision remapping section states it, and the layout is made from them by the flow, with a fresh pool of spares.

Clock tree
----------

``clk`` enters at the middle of the south edge. A designed trunk runs north through the center to mid-height and splits there into a branch for the center logic and one along the mid-height channel to each column group. Each group branch feeds the port registers in the channel and runs north and south in the 30 um channels and along the inner columns to the ``A_CLK`` pins, which sit near each macro's mid-height, and to the read-data registers and clock gates beside them. The tree is built with the insertion, skew and ``A_CLK`` limits given above, and a script of the project measures them over every register and all twelve ``A_CLK`` pins at the slow corner.

``pclk`` has its own small tree from its south pin to the register file and the ``pclk`` side of the crossing. ``scan_en`` gets a buffer tree to the scan flops and clock gates. It is timed at the shift period only, because the at-speed test is launch on capture.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
     - Direction
     - Connection
   * - TopMetal1
     - a VDD and a VSS spine at each tap position
     - 30 um each
     - W/6, W/2, 5W/6
     - north-south, edge to edge
     - the spines' ends are the block's supply pins
   * - TopMetal1
     - VDD/VSS strap pairs between the spines
     - about 10 um
     - about 100 um, 50 um over the center and the columns
     - north-south
     - stacked vias to the Metal1 rails in logic and to the macros' Metal4 stripes over macros
   * - TopMetal1
     - a bar beyond the core's north and south edges from each spine, VDD west and VSS east
     - 10.85 um (VDD), 14.63 um (VSS)
     - to the core's west or east edge, or halfway to the facing spine of the other net
     - east-west, 1.64 um from the die's edge
     - the spine, and the straps of its net that end over it
   * - TopMetal1
     - a second VDD strap beside the VDD spine at 5W/6
     - 37.5 um
     - 13.22 um west of the spine, between the channel's VSS strap and the regular pair over the inner column
     - north-south, the core's height
     - TopVia1 arrays to the Metal5 straps below it and stacked vias to the Metal1 rails in the strips; its ends stop 5.78 um short of the bars, and its GDS has a column of slits along its middle
   * - TopMetal1
     - a VDD strap over each column's pin band
     - 
     - one a column
     - north-south
     - the 64 short VDD! stripes of each macro
   * - Metal5
     - VDD/VSS strap pairs over the column groups
     - about 4 um
     - 44.96 um, four stripe pitches
     - east-west
     - via stacks to every fourth VSS! and VDDARRAY! stripe, and to the TopMetal1 shapes above
   * - Metal5
     - bridges across the 30 um channels between columns
     - 3.3 um in the channel
     - on the macro straps of both columns, except within 100 um of the north and south edges
     - east-west
     - join each column group's macro straps, on a rail of their own net in the channel
   * - Metal5
     - VDD/VSS strap pairs over the center
     - about 4 um
     - about 50 um
     - east-west
     - the spines and TopMetal1 straps, and the Metal1 rails below
   * - Metal5
     - a strap on every rail of the strips between the column groups and the core's north and south edges
     - 1.6 um in the west, 3.3 um in the east and across the mouths beside the spines
     - every rail
     - east-west
     - the TopMetal1 shapes above, and the rail below every 5 um, and at three places in the mouths under a spine
   * - Metal5
     - VDD straps on the pin band's VDD! stripes near the middle columns' ends
     - 4 um
     - within 80 um (west) or 140 um (east) of the core's edge
     - east-west
     - the short VDD! stripe below and the TopMetal1 shapes above; further in, the east middle column's short VDD! stripes get no Via4 array, also where a macro strap crosses them
   * - Metal5
     - straps on every full-length stripe of the east middle and inner columns near their ends, and on the four full-width VDD! stripes of the east middle column
     - 4 um
     - within 100 um of the core's edge, every stripe of either net
     - east-west
     - every stripe of the net below and the TopMetal1 shapes above

The macros' supply stripes are at an 11.24 um pitch and run east-west once the macros are rotated, so the Metal5 straps over a column group lie along every fourth stripe and the via stacks land on them. VDD! has only four full-length stripes, and the strap over each pin band reaches its 64 short stripes. Only the middle column of each group lies under a spine, so the macro straps of neighbouring columns are joined across the channel by Metal5 bridges, and the outer and inner columns draw their current along Metal5 from the spine. Without them that current came through the rows above, below and between the macros, where the Metal1 rails beside the core straps carried half of it in and out of their via stacks. In the channel a bridge lies on a rail of its own net, as the core straps do, and jogs to the macro strap inside the halo, and a bridge that would come within 0.48 um of the other net is left out. The straps within 100 um of the north and south edges get no bridge. The drop analysis joins all the stripes of a macro pin at one node, so a strap bridged near a tap fed the whole macro through its one array, and these straps take their current from the TopMetal1 pairs over their own column, which stand at half the pitch there.

The east columns hold eight of the twelve macros and about two thirds of the macros' power, so the taps at 5W/6 carry the most current. There every full-length stripe of the middle and inner columns within 100 um of the core's edge has a strap, and so do the four full-width VDD! stripes over the middle of each middle-column macro. A second VDD strap, 37.5 um wide, runs beside the VDD spine there the whole core high, fed through the Metal5 straps below it, so that the VDD grid along the east spine drops less. The kit wants slits in TopMetal1 wider than 30 um, so the GDS of that strap has a column of slits along its middle, 2.8 um wide, at most 20 um long and 1 um clear of every TopVia1 cut, with bridges between them; the DEF and the drop analysis do not carry them. The drop analysis joins all the stripes of an SRAM pin at one node, so a pin next to a spine acts as a wire without resistance beside it: it took current in through the arrays nearest a tap and gave it back through those further in. The pin band's VDD! stripes of the east middle column therefore get arrays only within 140 um of the core's edge, where they carry the macro's own draw. The TopMetal1 bars beyond the core's north and south edges spread each tap's current over the straps of its net before it enters the core. A bar cannot cross the spine of the other net, so VDD bars run west of their spines and VSS bars east, and the bars of the two nets that face each other end 10 um apart halfway between the spines. The bars keep 1.64 um from the die's edge, so the spines' ends stay the only supply pins.

The rails reach TopMetal1 through via stacks of four cuts a layer, and a stack may carry about 0.032 mA at the workload's power, so the grid gives each rail enough of them. Over the center the TopMetal1 pairs stand at half the pitch, and each rail has three stacks under a strap. Under a spine a rail has a stack every 5 um across the spine, except over a channel. In the strips between the column groups and the core's edges every rail has a Metal5 strap and a stack down to it every 5 um, because the spines over the middle columns send current sideways through the strips to the straps over the other columns, and a rail alone took about 40% of it in at the spine. The stacks in the channels' rows, which feed each rail from one side, every stack of the strips, a spine's own stacks and those near a strap in the mid-height band have eight cuts a layer, and a Via4 array that cannot widen beside another Metal5 shape gets a second row. Where a spine lies over a channel, the rails of the strips get five stacks of eight cuts inside the channel's mouth, at its center and 5 and 10 um each side, in line across the rails so that the channel's wires keep the tracks between them (about 24 of the channel's 64 Metal2 tracks at a rail with stacks, against about 40 with three stacks). Without them the rails of the other net carried the current of the channel's end rows across the mouth. The other channels' mouths get no stacks, so that their vertical tracks stay free. Across the mouths of the channels beside the spines the west strips' straps widen to 3.3 um, so that the rails, whose Metal1 is five times as resistive a micron as a 1.6 um strap, take 9% of the sideways current there instead of 17%.

Each rail has six taps, where you connect the chip's TopMetal2 grid, three on the north edge and three on the south, at one-sixth, one-half and five-sixths of the die's width W. The VDD spine is centered 20 um west of the tap position and the VSS spine 20 um east, which leaves 10 um between them. In the table x is measured from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Tap position
     - x at W = 2,470.32 um
     - VDD spine
     - VSS spine
   * - W/6
     - 411.72 um
     - 376.72 to 406.72 um
     - 416.72 to 446.72 um
   * - W/2
     - 1,235.16 um
     - 1,200.16 to 1,230.16 um
     - 1,240.16 to 1,270.16 um
   * - 5W/6
     - 2,058.60 um
     - 2,023.60 to 2,053.60 um
     - 2,063.60 to 2,093.60 um

At the planned width the spines at W/6 and 5W/6 stand over the middle columns near their pin bands. There the grid script sets the pin-band strap where it clears the spines, or lets the VDD spine carry the via stacks to the short VDD! stripes beneath it. Sign-off computes the drop at the workload's power from these taps. The project's own script checks the current density of every segment and via from the drop analysis' per-segment currents, scaled to 1.25 times that power. The drop analysis joins all the Metal4 stripes of an SRAM supply pin at one node, draws the pin's current there and joins a Via4 array to its strap in rows, so the script reads the SRAMs' Via4 arrays as their mean cut current times the largest cut-to-mean ratio that a resistor-network solve of each kind found (6.9 for VSS!, 11.1 for the full-length VDD stripes, 2.2 for the pin band's VDD!), and every other via row by row. Sign-off and the script judge the grid at the typical and at the slow corner's power, each with its own Liberty.

Test
----

The block has full scan. Every flop is a scan flop (sg13g2_sdfrbpq) and the macros are not scanned. The wrapper ties their BIST pins inactive.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Contents
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - the ``clk`` domain, lengths within 10% of each other
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - the ``pclk`` domain alone

No chain mixes domains, and no chain ends on a synchronizer's first stage or a spare flop. The spare flops are stitched with the other flops of their domain (see Spare cells). Clock gates pass the clock while ``scan_en`` is 1. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched. Synthesis leaves plain flops, and the flow swaps them for scan flops after the floorplan and stitches the chains by location after the first global placement, before detailed placement. A shift simulation of the final netlist passes a pattern through every chain.

Verification
------------

The specification and a bit-exact reference model come before the RTL. The testbench is written from the specification, not from the RTL, and checks each export beat and register read against the model. A ``STATUS`` read while symbols are in flight may see ``masked_symbols`` before the decisions of the symbols still in export, so the testbench accepts a count that lags the model by at most the masked symbols among them. It has at most twelve runs, so each run combines several cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=sustained``
     - Reset and configuration, four channel-estimation symbols, then 14 back-to-back 4096-QAM data symbols with update, commit and export overlapping and both sinks always ready. One symbol inside the stream is over the impulse limit and ten follow it. It gives the activity for power and prints the figures below.
   * - ``test=training``
     - The register map at reset, then training from reset with ``count_limit`` at 64 on loadings of 1, 2 and 12 bits, with ``LAST`` and ``STATUS`` read after each symbol and window reads of the tables. From release 1.3 it ends with about 300 symbols at ``k`` = 16 and ``count_limit`` = 64, masked by impulses on both symbol types and by length errors between accepted ones, which take ``STATUS.masked_symbols`` through its wrap. The count is read exactly after 255, 256 and 260 masked symbols, and a write of ones to ``STATUS`` at 255 must leave it.
   * - ``test=banks``
     - A rewrite of the idle loading bank and a bank switch while symbols flow, the busy bits checked exactly while symbols of one bank are held, decision streams one beat short, one long and two long, each followed by a good symbol, and a stream sent twice, whose copy matches no waiting symbol and is dropped and counted. Batches of one-beat stale streams, each sent ahead of the stream of a waiting data symbol, then take ``STATUS.dropped_streams`` past 32 and through its wrap at 256, and the count is read exactly after 33, 200 and 260 drops.
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic after programming: core accesses refused during the reset and its guard, an APB access and an FFT beat in the first cycle after it ends, the cleared tables and the replayed configuration. The decoder still holds the decisions of a symbol lost to the reset, which must be dropped by number and counted in ``STATUS.dropped_streams`` while the next symbols' exports stay correct. It ends with a reset in scan mode, where ``rst_n`` reaches the core without the synchronizer. From release 1.3 both resets in traffic come while ``STATUS.masked_symbols`` is not 0, and ``STATUS`` is read in the first cycle after the second one ends. A two-cycle ``rst_n`` pulse comes in the middle of a 4096-QAM pass, with carriers in the lanes.
   * - ``test=apb_reset``
     - ``presetn`` alone in mid-traffic, 0 to 3 core cycles after configuration and window writes, and into a window write that waits in the core during an update and commit overlap, each followed by an access in the first cycle after the reset ends. From release 1.3 a data symbol masked by a length error comes first, and ``STATUS.masked_symbols`` must keep its count through every ``presetn``.
   * - ``test=pacing``
     - FFT beats 4 to 6 cycles apart and decision beats 13 cycles apart, a reserved symbol type, cut symbols, extra beats, a symbol with no loadings, saturating impulses that mask channel-estimation symbols, and the largest step shifts. Then one stream each at 12, 1, 2 and 7 bits and at mixed loadings, offered back to back, must have its last beat taken within 2,048 / ``LANES`` cycles of its first.
   * - ``test=backpressure``
     - Random ready on both sinks, with the equalizer held for 3,000 cycles and the tone-map generator for 4,500, ending with a masked symbol. Then masked exports held by the equalizer, by the tone-map generator and by both in bursts, each with a window read that must complete within 410 ``pclk`` cycles, a check that the next data symbol's first decision beat is taken before the masked export's last beat, and a skip behind a masked export that the equalizer holds for 3,000 cycles.
   * - ``test=random``, seeds 1 to 5
     - Random configuration, loadings, notches, symbol types, cut symbols, length errors, impulses, pacing, ready levels and bank switches.

You start the sustained run with the plusarg ``+test=sustained``, and it prints two figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``FIGURE symbol_cycles N``
     - mean cycles a symbol over the run's steady-state symbols
     - at most 5,200
   * - ``FIGURE finish_cycles N``
     - most cycles from a symbol's last decision beat to its last export beat on both streams
     - at most 2,200
   * - ``FIGURE peak_from_ns N``, ``FIGURE peak_to_ns N``
     - the span of the back-to-back data symbols, over which the power and the grid are judged
     - 

Only runs whose outputs are always ready print ``finish_cycles``.

The skip cases run inside these runs. ``test=banks`` skips a data symbol on each bank, skips past a type-3 symbol into a stream one beat short, drops a stale stream while the skipped symbol waits and then skips into a stream two beats long, and makes two skips with one symbol taken between them, then writes the idle bank while the waiting symbol's pass holds its first quads and skips onto that bank. ``test=core_reset`` skips the first data symbol after a core reset beside two lost symbols' streams, skips into a one-beat stream at 4096-QAM behind 300 unloaded carriers and into a one-beat stream of 30 carriers at one and two bits, and it works through the three unrecovered cases (two skips in a row, a channel-estimation symbol between, a stream before the next capture), checking for 6,000 cycles that the block stalls with ``fft_ready`` at 0 and then freeing it with ``rst_n``. Random seeds 2 and 3 skip about one data symbol in seven. After every skip the stream's second beat must be taken while the skipped symbol is still being exported. Every run holds ``fft_ready`` to the interface page's bound of 2,500 of the block's own cycles, except while the bench holds the decoder or a sink on purpose or expects a stall. ``finish_cycles`` counts every stream, a skipping one too, from the transfer of its last beat.

Assertions in the RTL check:

- each carrier's pending write within 10 + G − 1 cycles of its beat's entry while no sink or ordering rule holds the pass, at loadings of 1, 2 and 12 bits;
- ordering rules 1 to 4;
- the first beat of a decision stream arrives at a fresh bit position, and a stale stream is found only in a data pass that has taken no bit;
- a write by capture, the lanes or commit is granted in the cycle it is requested;
- no transfer on a port while the logic behind it is in reset.

A short four-state simulation from power-up, with the SRAM contents unknown, shows that no control output is unknown after reset. Mutants run once the testbench passes, and from RTL freeze on, line and branch coverage over all runs must reach 90%. The design review lists each fault found in the plan with the run or assertion that covers it.

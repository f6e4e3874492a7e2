Channel estimator specification
===============================

The channel estimator keeps an estimate of the channel, a noise variance and an SNR for each of the 2,048 carriers of a 50 MHz G.hn powerline modem. It sits between the FFT and the equalizer. For every received symbol it rebuilds the transmitted carrier, either from the decoder's re-encoded decisions (data symbols) or from a regenerated reference sequence (channel-estimation symbols), forms the error against the received carrier, and steps its tables by least mean squares. A symbol hit by impulse noise is masked and leaves the tables alone. After each symbol the estimates and variances stream to the equalizer and the SNRs to the tone-map generator.

The block is ``channel_estimator`` in IHP SG13G2, one flat hardened level, with twelve 512x64 single-port SRAMs and about 31,000 cells. The core clock is 125 MHz. Ports and registers are specified in the interface page; this page specifies the function, the memories, the timing plan and the floorplan.

Symbol flow
-----------

A symbol passes through four steps.

1. Capture writes its 1,024 FFT beats into a free receive buffer.
2. The update pass reads the buffer and the carrier state, takes the decisions, and writes one pending word per carrier. It counts flagged carriers.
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

On a channel-estimation symbol the point comes from a 15-bit sequence generator with the polynomial x^15 + x^14 + 1. It starts from all ones at the first carrier of each channel-estimation symbol. Each step computes the new bit r = s[14] xor s[13] and shifts it in at s[0]. Carrier c takes the bits of steps 2c and 2c+1 (first and second): xI = −45 if the first is 1, else 45, and xQ likewise from the second.

Impulse detector and decision
-----------------------------

The detector counts the flags F of a symbol's carriers. At the end of the update pass the symbol is masked if it had a length error or if the count exceeds ``IMPULSE.count_limit``. Both symbol types are judged alike. Training from reset works because a carrier whose variance is still 32,767 is never flagged. To retrain after a change of channel, software raises ``count_limit`` to 2,048 for a few symbols.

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

Inside the block each macro has one arbiter. A requester presents request, write, address, data and mask in a cycle; the arbiter grants one requester in the same cycle and drives the macro's pins. Read data are registered at the macro and are valid two cycles after the grant. The priority is: write; then the read of commit and export; then the read of the update; then the table window. The sweep after reset owns every macro.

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

Receive and state reads depend only on the carrier index, so they are issued ahead of the decisions. A lane group is issued as soon as its first carrier has all its bits, with a valid bit for each lane; a carrier still waiting for bits goes in a later group. A beat that completes n carriers has its last carrier written within 10 + ceil(n / LANES) − 1 cycles, unless a sink or the ordering rules hold the pass. At 4096-QAM a beat completes at most six carriers, so every carrier is written within 12 cycles with two lanes.

Throughput
----------

With two lanes, capture takes 1,024 cycles for a symbol, the update pass 1,024 cycles plus the pipeline, and commit and export 1,024 cycles, each at one quad every two cycles. Update and commit share the state macros: commit writes and the update reads, each in half of the cycles. The pending macros see one lane write and one commit read every two cycles each. A symbol every 5,200 cycles leaves the block idle most of the time. Update, commit and export end within 2,200 cycles of the last decision beat: the tail of the pass, the pipeline and the 1,024 commit cycles.

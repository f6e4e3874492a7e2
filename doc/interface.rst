Channel estimator interface
===========================

The channel estimator, ``channel_estimator``, has four streaming interfaces on the core clock ``clk``, an APB3 slave on its own clock ``pclk``, and the scan ports. This page gives every port and register, the transfer rules, and the outcome wherever two requests can meet on one resource. A testbench can be written from it and from the arithmetic in the specification.

Ports
-----

Every streaming transfer happens on a rising edge of ``clk`` where valid and ready are both 1. A source holds valid and its data stable until the transfer. A sink may change ready at any time.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``fft_valid``
     - in
     - 1
     - clk
     - FFT beat valid
   * - ``fft_ready``
     - out
     - 1
     - clk
     - Capture can take a beat
   * - ``fft_data``
     - in
     - 64
     - clk
     - Carrier 2n in [31:0], carrier 2n+1 in [63:32]; each carrier has I in its low 16 bits and Q in its high 16 bits, two's complement
   * - ``fft_type``
     - in
     - 2
     - clk
     - Symbol type, read on the beat with ``fft_first``: 0 data on loading bank 0, 1 data on loading bank 1, 2 channel estimation, 3 reserved
   * - ``fft_symbol``
     - in
     - 4
     - clk
     - Symbol number, read on the beat with ``fft_first``: one more, modulo 16, than that of the symbol before
   * - ``fft_first``
     - in
     - 1
     - clk
     - Marks the beat that carries carriers 0 and 1
   * - ``dec_valid``
     - in
     - 1
     - clk
     - Decision beat valid
   * - ``dec_ready``
     - out
     - 1
     - clk
     - The remapper can take a beat
   * - ``dec_bits``
     - in
     - 64
     - clk
     - Re-encoded codeword bits, first bit in bit 0
   * - ``dec_last``
     - in
     - 1
     - clk
     - Marks the last beat of a symbol's decisions
   * - ``dec_symbol``
     - in
     - 4
     - clk
     - Number of the FFT symbol whose decisions the stream carries, read on the first beat of each stream
   * - ``eq_valid``
     - out
     - 1
     - clk
     - Equalizer beat valid
   * - ``eq_ready``
     - in
     - 1
     - clk
     - The equalizer takes the beat
   * - ``eq_data``
     - out
     - 96
     - clk
     - Carrier 2n in [47:0], carrier 2n+1 in [95:48]; each carrier has estimate I [15:0], estimate Q [31:16] and its variance word [47:32]
   * - ``eq_first``
     - out
     - 1
     - clk
     - Marks the beat of carriers 0 and 1
   * - ``tm_valid``
     - out
     - 1
     - clk
     - Tone-map beat valid
   * - ``tm_ready``
     - in
     - 1
     - clk
     - The tone-map generator takes the beat
   * - ``tm_snr``
     - out
     - 16
     - clk
     - SNR of carrier 2n in [7:0] and of carrier 2n+1 in [15:8], in units of 0.25 dB
   * - ``tm_first``
     - out
     - 1
     - clk
     - Marks the beat of carriers 0 and 1
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the cycle where ``apb_pready`` is 1
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode; bypasses the reset synchronizers so that ``rst_n`` and ``presetn`` drive their domains directly
   * - ``scan_in``
     - in
     - 8
     - 
     - Chain inputs; chain 7 is the ``pclk`` domain, chains 0 to 6 the ``clk`` domain
   * - ``scan_out``
     - out
     - 8
     - 
     - Chain outputs; 0 in the RTL, connected when the chains are stitched

The variance word is ``{notch, variance[14:0]}``. In functional mode ``scan_en`` and ``scan_mode`` must be 0.

Pin order
---------

Every signal pin lies on the west, east or south edge, in the order below, grouped by interface, with the APB toward the register file west of ``clk`` and the tone-map outputs toward export east of it. A bus written as ``name[0:63]`` runs from bit 0 to bit 63 in the stated direction. The pins of an edge stand next to each other, at least two tracks apart, and the order fixes their sequence, not their exact positions. ``clk`` is fixed at the middle of the south edge. The south pins listed before it lie west of it and those listed after it east of it, each group at least 10 um from it. The north edge has supply pins only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Pins
   * - West
     - Metal3
     - south to north
     - ``fft_valid``, ``fft_ready``, ``fft_first``, ``fft_type[0:1]``, ``fft_symbol[0:3]``, ``fft_data[0:63]``, ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_symbol[0:3]``, ``dec_bits[0:63]``
   * - East
     - Metal3
     - south to north
     - ``eq_valid``, ``eq_ready``, ``eq_first``, ``eq_data[0:95]``
   * - South
     - Metal2 or Metal4
     - west to east
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``, ``tm_valid``, ``tm_ready``, ``tm_first``, ``tm_snr[0:15]``

FFT input
---------

A symbol is 1,024 beats, carriers 0 and 1 first, with ``fft_first`` on its first beat only. Capture writes the beats into a free receive buffer and tags the buffer with ``fft_type`` and ``fft_symbol``, which it reads on the beat with ``fft_first``. The FFT numbers every symbol it sends, whatever its type and whether it is sent in full, one more modulo 16 than the symbol before. The number wraps from 15 to 0, needs no particular start value and need not restart when the block is reset. A beat with ``fft_first`` always starts a new symbol; if the previous symbol had fewer than 1,024 beats, its beats are dropped and its buffer is reused. Beats that arrive after the 1,024th beat and before the next ``fft_first`` are taken and dropped. A symbol of type 3 is taken and dropped, and gets no update and no export.

``fft_ready`` is 0 only while both receive buffers hold symbols whose update has not read them, while ``rst_n`` is asserted, and until the table sweep and the configuration replay after it have ended. A receive buffer becomes free when the update of its symbol has read its last word.

While the decoder keeps its rules or skips single data symbols that the skip rule recovers (see Decisions), ``fft_ready`` is never 0 for more than 2,500 cycles in a row. The count leaves out the cycles in which a sink holds an export beat (``eq_valid`` or ``tm_valid`` at 1 with its ready at 0), those in which ``dec_ready`` is 1 and the decoder has no beat, and those in which the beats of a stale stream are dropped, since the block cannot go on in them.

Decisions
---------

For each data symbol (type 0 or 1) the decoder sends its re-encoded bits in carrier order. Carrier c takes the next b(c) bits of the stream, where b(c) is its loading (0 to 12) in the symbol's bank. Bits are taken from ``dec_bits`` starting at bit 0, and a carrier's field may span two beats. The symbol has B = max(1, ceil(S / 64)) beats, where S is the sum of the loadings over all 2,048 carriers; the last beat's unused high bits are ignored. ``dec_last`` marks beat B. Channel-estimation symbols have no decisions.

Each stream also carries on ``dec_symbol`` the number that the FFT gave its symbol, held from the first beat to the beat with ``dec_last``. The first beat of a stream is the first beat after a beat with ``dec_last``, or the first beat after ``rst_n``.

The decoder must send one stream for every data symbol that the FFT sends in full, in the FFT's order, and it must have sent the stream of symbol n before the FFT sends the first beat of symbol n + 16. It thus never holds the decisions of a symbol more than 15 symbols old. A stream that it could not send in time, because ``dec_ready`` stayed 0 while no data symbol was waiting (for instance through a run of channel-estimation symbols after ``rst_n``), it must discard once the FFT has sent the first beat of symbol n + 16. It withdraws such a stream's first beat even if it has offered it, the one case in which a source drops valid before the transfer. A stream that the decoder sends for a symbol that was cut short is dropped as below.

On the first beat of a stream the remapper compares ``dec_symbol`` with the number of the oldest captured data symbol that is waiting for decisions. When they are equal, the stream is that symbol's decisions and is used as described here. When they differ, the stream is stale. Its first beat is taken, and after one cycle with ``dec_ready`` at 0 every further beat up to and including the one with ``dec_last`` is taken at one beat a cycle. All of them are dropped. The waiting symbol keeps waiting for its own stream, the stale stream causes no length error and no mask, and ``STATUS.dropped_streams`` increments. While no data symbol is waiting, a stream waits, and it is compared once one has been captured. Under the decoder's bound above, a stale stream belongs to a symbol 1 to 15 symbols older than the waiting one, or to a symbol that was cut short between the waiting one and the next captured one, so its number can never equal the waiting symbol's.

A stream can also skip the waiting symbol. When the number on its first beat is not the waiting symbol's but equals that of the next captured data symbol in the queue, the decoder has skipped the waiting symbol. The waiting symbol is then ended without an update. It is decided as masked in the cycle after the comparison (``STATUS.masked`` and ``STATUS.masked_symbols`` as for any masked symbol, and ``LAST`` shows it masked with 0 flagged carriers), it is exported as a masked symbol, and its receive buffer is freed at once. ``STATUS.length_error`` and ``STATUS.dropped_streams`` do not change. The stream is the next symbol's decisions from its first beat on, and the pass takes that beat's carriers in the cycle of the comparison, so the stream's beats flow as for a stream whose number matches. The skipped symbol's export and the next symbol's update run side by side.

A stale stream can never carry the queued symbol's number. Let the waiting symbol be n and the queued one n'. Capture of n' has ended, so the FFT sent the first beat of n' more than 1,000 cycles before the comparison, and by then the decoder had sent the stream of every symbol n' − 16 or older. A stale stream compared now thus belongs to a symbol from n' − 15 to n' − 1 other than n, which differs from n' by 1 to 15 and so has another number modulo 16.

These cases are not recovered. The skipped symbol waits for good, the stream that follows is dropped as stale, both receive buffers stay held and ``fft_ready`` stays 0 until ``rst_n``:

- Two symbols skipped in a row. Both receive buffers hold the skipped symbols, so the stream after them names a symbol that was not captured. It is dropped as stale.
- A channel-estimation symbol queued between the skipped symbol and the next data symbol. The queue's next symbol is then not a data symbol, and the next data symbol cannot be captured while both buffers are held.
- A stream that comes before the next data symbol has been captured (its first beat taken in the cycle of that symbol's last FFT beat or earlier), for example one that waited through the table sweep after ``rst_n`` and is compared as soon as the first symbol after the reset is captured. The queue is empty at the comparison, so the stream is dropped as stale.

A symbol of type 3 between the two is taken and dropped by capture and never queued, so the skip is recovered. The stale streams of symbols lost to ``rst_n`` are dropped as before, also next to a skip, since their numbers differ from both symbols. A decoder that keeps a lost symbol's stream past symbol n + 16 breaks this: after ``rst_n`` and 15 or more symbols that are not data symbols, that stream can carry the number of the queued data symbol, and it is then taken as a skip, so the waiting symbol is masked and the queued one is updated with the lost symbol's decisions.

If ``dec_last`` comes before beat B, the remaining carriers get no update. If beat B comes without ``dec_last``, the beats that follow it are taken and dropped up to and including the next beat with ``dec_last``. Either case is a length error. The symbol is then masked, and ``STATUS.length_error`` is set.

``dec_ready`` is 0 while ``rst_n`` is asserted, while no data symbol is waiting for decisions, and at a symbol boundary until the reads of the next symbol's first two quads (four at four lanes) have returned. While a data symbol waits for its stream, a window write to one of carriers 0 to 11 (0 to 23 at four lanes) makes the pass read those quads again, and ``dec_ready`` is 0 from the cycle after the write until they have returned. A window read leaves it alone. It also falls while the lanes are full. While the rest of a stale stream is dropped it stays at 1.

Export
------

Every decided symbol, accepted or masked, is exported as 1,024 beats on each stream, carriers 0 and 1 first, with ``eq_first`` and ``tm_first`` on the first beat. An accepted symbol exports its new estimates, variances and SNRs. A masked symbol exports the state as it stands, which the symbol did not change. The two streams are independent. Either sink may hold ready low for any time, and commit of the symbol then waits for it. ``eq_valid`` and ``tm_valid`` are 0 while ``rst_n`` is asserted.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and ignore writes. An access to an address not listed completes at once with ``apb_pslverr`` = 1 and reads 0. A write to ``ID`` or ``LAST`` is ignored and completes at once with ``apb_pslverr`` = 0, also during a core reset. The configuration registers live in the ``pclk`` domain and read back at once. A configuration write waits up to six ``pclk`` cycles while an earlier configuration write or core access is still crossing into the core, also when an access to another register came between. An access marked "core" crosses into the ``clk`` domain and holds ``apb_pready`` low until the core answers, which takes about 10 ``pclk`` cycles, longer for a window access that waits for an idle memory cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x43450100
     - 0x43450100
   * - 0x004
     - ``EST_STEP``
     - RW
     - [3:0] ``ce_shift``, [11:8] ``data_shift``: the estimate step is 2^-shift on channel-estimation and data symbols
     - 0x0000_0402
   * - 0x008
     - ``VAR_STEP``
     - RW
     - [3:0] ``var_shift``: the variance step is 2^-var_shift
     - 0x0000_0003
   * - 0x00C
     - ``IMPULSE``
     - RW
     - [7:0] ``k``: a carrier is flagged when its squared error exceeds k/4 times its variance; [27:16] ``count_limit``: a symbol with more flagged carriers is masked
     - 0x0800_0040
   * - 0x010
     - ``STATUS``
     - RW1C, core
     - [0] ``tables_cleared`` (sticky), [1] ``length_error`` (sticky), [2] ``masked`` (sticky), [8] ``bank0_busy`` (live), [9] ``bank1_busy`` (live), [23:16] ``dropped_streams`` (count), [31:24] ``masked_symbols`` (count, release 1.3)
     - 0
   * - 0x014
     - ``LAST``
     - RO, core
     - [11:0] flagged carriers of the last decided symbol, [16] it was masked, [31:24] decided symbols, modulo 256
     - 0
   * - 0x018
     - ``WIN_ADDR``
     - RW
     - [10:0] carrier, [13:12] field: 0 loading bank 0, 1 loading bank 1, 2 notch, 3 SNR
     - 0
   * - 0x01C
     - ``WIN_DATA``
     - RW, core
     - [3:0] loading (0 to 12; 13 to 15 must not be written), [0] notch, or [7:0] SNR, by ``WIN_ADDR.field``; the carrier index in ``WIN_ADDR`` then increments, modulo 2,048
     - 

``tables_cleared`` is set when the configuration replay after a core reset has ended; it lives in the ``pclk`` domain. ``length_error`` and ``masked`` live in the core, are set when a symbol is decided with that outcome, and clear when software writes 1 to them. ``bankN_busy`` is 1 from the capture of the first beat of a data symbol on bank N until that symbol's update has ended or, for a symbol cut short, until the FFT's next first beat. ``dropped_streams`` is the number of stale decision streams dropped since the last core reset, modulo 256. It lives in the core, ignores writes and is cleared only by ``rst_n``. To learn how many streams were dropped over a span, you read it at both ends and take the difference modulo 256. After a core reset it counts the streams that the decoder still held for lost symbols. A rise at any other time means that the FFT and the decoder disagree on symbol numbers.

``masked_symbols`` came in release 1.3. It is the number of symbols masked since the last core reset, modulo 256, whether for a length error, for too many flagged carriers or for a skip. Each masked symbol adds one at the decision that sets ``masked``. Like ``dropped_streams``, it lives in the core, ignores writes and is cleared only by ``rst_n``, so a write of ones to ``STATUS`` clears the sticky bits and leaves both counts. Because ``masked`` is sticky and ``LAST`` shows only the last decided symbol, you read ``masked_symbols`` to learn how many symbols were masked between two reads, as the difference modulo 256, for instance when you adapt ``IMPULSE.k`` and ``IMPULSE.count_limit``. In release 1.2 bits 31:24 read 0.

A write of ``WIN_DATA`` with field 3 is refused at once, also during a core reset, the sweep or the replay, with ``apb_pslverr`` = 1 and changes nothing.

Software writes a loading bank only while its busy bit reads 0 after it has switched to the other bank. The decoder must switch banks on the same symbol.

Resets
------

``rst_n`` alone resets the ``clk`` domain. While it is asserted, ``fft_ready``, ``dec_ready``, ``eq_valid`` and ``tm_valid`` are 0, and an access marked "core" completes at once with ``apb_pslverr`` = 1 (a read returns 0). The register file learns of the reset through a synchronizer followed by a guard of 16 core cycles, so that even a short pulse is seen. An access marked "core" that starts within that guard and three ``pclk`` cycles after the release, such as one in the first cycle after the reset ends, still completes at once with ``apb_pslverr`` = 1 and changes nothing. A later one waits for the sweep and the replay. When the reset ends, the core clears the carrier tables in a 512-cycle sweep: estimate 0, variance 0x7FFF, SNR 0, both loading banks 0, notch 0. The receive buffers, pending updates and the symbol queue are emptied, and ``STATUS.dropped_streams`` and ``STATUS.masked_symbols`` return to 0. The register file then replays every configuration register into the core and sets ``STATUS.tables_cleared``. The core takes no FFT beat until the replay has ended. A core access that arrives during the sweep or the replay waits for them.

The FFT and the decoder need not be reset with the core. The FFT goes on numbering its symbols. The symbols that were buffered or being captured are lost, but the decoder may still hold their decisions. Each such stream is compared and dropped once the first data symbol after the reset is waiting, so that symbol takes only its own decisions. A stream cut by the reset goes on after it: the remapper takes its next beat as a stream's first, reads the number that the decoder still holds, which is a lost symbol's, and drops the rest through ``dec_last``.

``presetn`` alone resets the ``pclk`` domain. The configuration registers and ``WIN_ADDR`` return to their reset values, and ``tables_cleared`` clears. The core keeps running on the configuration it last took. A core access that was cut by the reset completes in the core or is dropped, and so leaves the old or the new value, never another. After the reset ends, the register file holds ``apb_pready`` low until the core reports no access pending, then replays its configuration registers into the core, so that the core and the register file agree again. Until the replay has ended, configuration writes and core accesses wait; other accesses complete as usual. The carrier tables and the counts in ``STATUS`` are not touched.

No port takes a transfer while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two requests on one memory macro in one cycle
     - A write goes first, whatever symbol it belongs to. Between reads, commit and export of the older symbol go before the update of the newer one. The table window takes only cycles that no unit uses. A unit that loses waits before issuing, never with a read in flight.
   * - A window write and a lane or commit access to the same carrier
     - The window writes only its own field through the bit mask, and commit writes only the estimate, the variance bits and the SNR byte, so neither undoes the other. Whether a symbol in flight sees the old or the new notch bit is free.
   * - A window write to the loading bank in use
     - Not allowed; see ``STATUS.bankN_busy``. A symbol whose loadings change during its update can end in a length error or a wrong update.
   * - A configuration write while a symbol is in flight
     - The core applies the new value from the next carrier group onward. Which carriers of that symbol see it is free.
   * - A configuration write during the replay
     - The APB access waits until the replay has ended, then goes to the core, so the core ends with the newest value.
   * - ``STATUS`` write of 1 in the cycle where a symbol sets the same bit
     - The bit stays set.
   * - ``rst_n`` while the decoder holds decisions of a buffered symbol
     - The symbol is lost. Its stream is dropped by number when the next data symbol is waiting, and ``STATUS.dropped_streams`` counts it.

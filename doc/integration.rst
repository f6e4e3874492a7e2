Channel estimator integration notes
===================================

The channel estimator, ``channel_estimator``, is a hard block in IHP SG13G2 that sits between the FFT and the equalizer. It runs on the core clock ``clk`` at 125 MHz and has an APB3 register file on its own clock ``pclk`` at 50 MHz. Twelve 512x64 SRAMs stand in six north-south columns, three at the west edge and three at the east, with the logic in the center and in a channel at mid-height. Signals use Metal1 to Metal5, the block's supply grid uses Metal5 and TopMetal1, and TopMetal2 is yours.

Release 3.0's layout was made in run r33 (*r32 and r33: Release 3.0 with the second strap slit*). It passes every check of the sign-off command and every project script, at the peak workload's power that release 3.0's faster update pass raised to 126.4 mW. Figures named for run r33 are release 3.0's, and so are those named for runs r31 and r32, whose layout run r33 made again byte for byte. Figures named for an earlier run are release 2.0's and were not measured again. Release 3.0 keeps the outline, the taps, the macro placement and the pins of release 1.2 (see Release 3.0 below).

Outline and orientation
-----------------------

The outline was frozen at RTL freeze (run r04) and is held by sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,499.84 x 1,874.88 um (4,686,900 um²), 4:3, wider east-west
   * - Core
     - 2,459.52 x 1,844.64 um, from (20.16, 15.12) to (2,479.68, 1,859.76) um
   * - Origin
     - the die's south-west corner, at (0, 0)
   * - Orientation
     - R0, north up, which every position on this page assumes
   * - West edge
     - FFT input and decoder decisions
   * - East edge
     - equalizer
   * - South edge
     - tone-map generator, APB3, clocks, resets and test ports, and the south supply taps
   * - North edge
     - the north supply taps only

If you place the block rotated or mirrored, the edges and the x positions on this page turn with it. The block leaves no room for chip wiring on Metal1 to TopMetal1, and its abstract is written to block every layer it occupies over the whole outline.

Pins
----

Every streaming port is registered at the block's edge, with only buffers between a pin and its register, except that ``dec_valid`` and ``dec_last`` also reach the ``dec_ready`` register through the remapper's beat-load and drop logic, which is timed against the decoder's 4.0 ns input delay. The APB read response of a register in the ``pclk`` domain is combinational from the address phase (``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite`` to ``apb_prdata``, ``apb_pready``, ``apb_pslverr``), and the timing views carry those arcs. The table gives each edge's interfaces in their order along the edge, with the layer and the span that the pins may take. The exact sequence of the pins and bits is given in *Channel estimator interface*, Pin order. Spans are measured from the die's origin on the layout of run r12, and the pins' exact positions are in the abstract. Every signal pin of release 2.0 stands where release 1.2 placed it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces, in order
     - Pins
     - Layer
     - Span
   * - West
     - south to north: FFT input (``fft_*``, 73 with ``fft_symbol[3:0]``), decoder decisions (``dec_*``, 71 with ``dec_symbol[3:0]``)
     - 144
     - Metal3
     - y = 865.20 to 985.32 um, inside the mid-height channel
   * - East
     - south to north: equalizer (``eq_*``)
     - 99
     - Metal3
     - y = 911.40 to 993.72 um
   * - South
     - west to east: APB3 (``apb_*``, 81), ``pclk``, ``presetn``, ``clk``, ``rst_n``, scan (``scan_*``, 18), tone-map (``tm_*``, 19)
     - 122
     - Metal2 or Metal4, ``clk`` on Metal2
     - x = 1,047.36 to 1,506.24 um, with ``clk`` fixed at x = 1,249.92 um and the other pins at least 10 um from it
   * - North
     - none, supply taps only
     - 0
     - 
     - 

Inputs are timed as driven by sg13g2_buf_4, and outputs into 20 fF. The chip's logic and wiring beyond each pin may take at most the delay below, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay, functional mode
   * - FFT input
     - 3.6 ns
   * - Decoder decisions
     - 4.0 ns
   * - Equalizer
     - 3.2 ns
   * - Tone-map generator
     - 4.4 ns
   * - APB3
     - 8.0 ns, 40% of the 20.0 ns ``pclk`` period
   * - Scan ports, chains 0 to 6 and chain 7
     - 3.2 ns and 8.0 ns, 40% of their clock's period
   * - ``rst_n``, ``presetn``
     - asynchronous, at most 8.0 ns from the pin to the reset synchronizers inside

In the shift mode every port has 16.0 ns, 40% of the 40.0 ns period.

Supply taps
-----------

Each rail has six taps, three on the north edge and three on the south, at one-sixth, one-half and five-sixths of the die's width. A tap is the end of a 30 um TopMetal1 spine that runs from the south edge to the north edge. The VDD spine is centered 20 um west of the tap position and the VSS spine 20 um east, so 10 um separates them.

.. list-table::
   :header-rows: 1

   * - Tap position
     - x
     - VDD spine
     - VSS spine
   * - W/6
     - 416.64 um
     - x = 381.64 to 411.64 um
     - x = 421.64 to 451.64 um
   * - W/2
     - 1,249.92 um
     - x = 1,214.92 to 1,244.92 um
     - x = 1,254.92 to 1,284.92 um
   * - 5W/6
     - 2,083.20 um
     - x = 2,048.20 to 2,078.20 um
     - x = 2,088.20 to 2,118.20 um

Your TopMetal2 grid reaches the block through TopVia2 arrays on the ends of the 30 um spines, at the north and the south edge of every spine, twelve arrays in all. The abstract's pin is the spine's last 1.64 um, less than the 1.9 um of TopMetal1 that a TopVia2 needs, so let the arrays reach up to 30 um into the spine: that metal is the pin's own net, although the abstract marks all of TopMetal1 as an obstruction. Sign-off feeds the drop analysis at y = 5.00 and 1,869.88 um on each spine, so the block's drop figures hold when your vias land there. The block draws nothing on TopMetal2, so you can run straps and signals anywhere on that layer over the block. The block's TopMetal1 is full of spines and straps, so no chip wiring may use TopMetal1 over it.

At the workload's power of run r33 (126.37 mW at 1.20 V, typical corner) a rail carries about 105 mA, and about 132 mA at 1.25 times that power. At the slow corner it carries about 95 mA (102.71 mW at 1.08 V), and at the fast corner about 124 mA (163.99 mW at 1.32 V, run r32). The taps do not share the current evenly: in run r12 the most loaded spine end carried 13.6 mA of VDD and 15.6 mA of VSS at the workload's power.

IR-drop budget
--------------

Drop is held at 2% a rail at 1.25 times the peak workload's power, the back-to-back 4096-QAM data symbols of the testbench's sustained run. That 2% is the block's share of the chip's limit. Sign-off judges it at the workload's power as 1.6%, and the 1.25 times column below is scaled from the measured drop, which is proportional to the current.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at the workload's power
     - At 1.25 times that power
     - Limit at 1.25 times
     - Run
   * - VDD, typical corner (1.20 V)
     - 0.33% (4.0 mV)
     - 0.42% (5.0 mV)
     - 2% (24 mV)
     - r33
   * - VSS, typical corner
     - 0.34% (4.1 mV)
     - 0.43% (5.1 mV)
     - 2% (24 mV)
     - r33
   * - VDD, slow corner (1.08 V)
     - 0.35% (3.7 mV)
     - 0.43% (4.7 mV)
     - 2% (21.6 mV)
     - r33
   * - VSS, slow corner
     - 0.35% (3.8 mV)
     - 0.44% (4.7 mV)
     - 2% (21.6 mV)
     - r33

The drop of your grid down to the taps adds to the block's own. Your grid therefore has the chip's limit less the block's 2% share. The analysis holds all six taps of a rail at the same voltage, so a feed that favours the north or the south taps moves current between the spines in a way that these figures do not cover.

Clock insertion delay
---------------------

The port budgets count from the mean clock arrival at the block's registers, and the FFT and the equalizer are balanced to the same clock root. You balance their clock trees to the mean arrival at the block's port registers at each corner you sign off, measured from the ``clk`` pin with extracted parasitics (``make clock-corners``, one corner a session).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the 250 port registers
     - Their spread
     - Latest arrival, all registers and SRAM clock pins
     - Run
   * - Slow (1.08 V, 125 C)
     - 1.969 ns
     - 1.926 to 2.011 ns
     - 2.391 ns
     - r32
   * - Typical (1.20 V, 25 C)
     - 1.264 ns
     - 1.234 to 1.294 ns
     - 1.553 ns
     - r32
   * - Fast (1.32 V, −40 C)
     - 0.864 ns
     - 0.837 to 0.886 ns
     - 1.074 ns
     - r32

At the slow corner the project's clock script gives an insertion delay of 2.391 ns and a skew of 0.513 ns over every register, the spare flops included, and all twelve SRAM clock pins, against limits of 3.0 and 0.6 ns, with the SRAM clock pins 0.050 to 0.107 ns before the registers' mean (run r33). ``pclk`` has its own small tree, whose 118 port registers see a mean arrival of 0.770 ns at the slow corner (sign-off, run r33), and the APB budget counts from that mean in the same way.

Resets
------

Both resets are active low and asserted asynchronously, and each is released through a two-flop synchronizer inside the block, so you do not synchronize them in the chip. What each one does alone is specified in *Channel estimator interface*, Resets.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the block does
     - What the chip must do
   * - ``rst_n``
     - Holds ``fft_ready``, ``dec_ready``, ``eq_valid`` and ``tm_valid`` at 0. Empties the receive buffers, pending updates and symbol queue, so every symbol in the block is lost, and clears ``STATUS.dropped_streams``. After the release it clears the carrier tables in a 512-cycle sweep (both loading banks and the notches to 0), the register file replays the configuration registers and sets ``STATUS.tables_cleared``, and only then does ``fft_ready`` rise.
     - The FFT and the decoder need not be reset with the core. The FFT goes on numbering its symbols, and the decoder may go on sending the streams it still holds for lost symbols, which the block drops by number (see below). The equalizer and the tone-map generator drop the beats of a symbol whose export the reset cut and wait for ``eq_first`` and ``tm_first``. Software reloads the loading tables and notches once ``STATUS.tables_cleared`` is set.
   * - ``presetn``
     - Returns the configuration registers and ``WIN_ADDR`` to their reset values and clears ``tables_cleared``. The core keeps running and the carrier tables are kept. After the release ``apb_pready`` stays low until the core has no access pending, and the register file then replays its configuration, now at reset values, into the core.
     - The FFT, the decoder and the sinks need do nothing. Software programs the configuration again.

Core accesses during ``rst_n`` are refused, as the APB section below describes.

The FFT numbers every symbol it sends on ``fft_symbol[3:0]``, one more modulo 16 than the symbol before, and the decoder sends that number on ``dec_symbol[3:0]`` with the symbol's decision stream. The block uses a stream only for the symbol whose number it carries, and drops a stale stream through ``dec_last`` and counts it in ``STATUS.dropped_streams``. The decoder must send one stream for every data symbol that the FFT sends in full, in the FFT's order, and must have sent the stream of symbol n before the FFT sends the first beat of symbol n + 16, so that a 4-bit number cannot alias. In release 2.0 a decoder that skips a captured symbol leaves it waiting, and every later stream is then dropped until ``rst_n``. From release 2.1 a single skip is recovered, and the decoder must discard a stream that it could not send before the FFT sent the symbol 16 numbers on, since such a stream can otherwise be taken as a skip (see Release 2.1). After a core reset the count gives the streams the decoder still held, and a rise at any other time means that the FFT and the decoder disagree on symbol numbers. The rules are given in *Channel estimator interface*, Decisions.

Scan
----

Every flop of the block is a scan flop, stitched by location into eight chains. No chain mixes the two clock domains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
     - Run
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 656 or 657 flops, 87 spare flops among them
     - r33
   * - 7
     - ``pclk`` alone
     - ``scan_in[7]``, ``scan_out[7]``
     - 151 flops, 8 spare flops among them
     - r33
   * - all
     - 
     - ``scan_en``, ``scan_mode``
     - 
     - 

The project's shift simulation of the final netlist of run r33 passes a pattern through all eight chains. The chains differ from those of every earlier release, so your test patterns for the block must be generated again. A spare flop is never the last of a chain, and a later change that uses spare flops leaves the chains as they are.

The tester shifts at 25 MHz (40 ns) on both clocks with ``scan_en`` and ``scan_mode`` at 1. The at-speed test is launch on capture: with ``scan_en`` at 0 the tester gives two ``clk`` pulses at the functional period of 8.0 ns, then sets ``scan_en`` to 1 again to shift the result out. A pattern pulses one clock at a time. ``scan_en`` has a buffer tree timed at the shift period only, so it may change only while the clocks are stopped. ``scan_mode`` at 1 bypasses both reset synchronizers, so ``rst_n`` and ``presetn`` drive the flops' resets directly, and the tester holds them at 1 while it captures. In functional mode ``scan_en`` and ``scan_mode`` must be 0.

In run r33 the shift mode has +1.974 ns of setup slack at the slow corner and +0.096 ns of hold slack at the fast corner. The SRAMs are not scanned, and their BIST pins are tied inactive inside the block, so the chip has no test access to the memories through the block's ports.

APB
---

The register file is an APB3 slave on ``pclk``, 50 MHz and asynchronous to ``clk``, with a 12-bit byte address whose bits [1:0] are ignored. The address map and every field are given in *Channel estimator interface*, Registers. An address that is not listed completes at once with ``apb_pslverr`` at 1 and reads 0.

Reads of the configuration registers answer at once. A configuration write waits up to six ``pclk`` cycles while an earlier configuration write or core access is still crossing into the core, also when an access to another register came between. An access marked "core" (``STATUS``, ``LAST``, ``WIN_DATA``) crosses into the ``clk`` domain and holds ``apb_pready`` low until the core answers, which takes about 10 ``pclk`` cycles. A table-window access waits for an idle memory cycle, which can take up to about 1,024 core cycles (about 410 ``pclk`` cycles) while an update overlaps a commit. At four lanes it can also wait for the rest of the pass after commit has ended, up to about 1,536 core cycles (about 615 ``pclk`` cycles). If your bus has a timeout, set it above that. While ``rst_n`` is asserted, and within its guard of 16 core cycles and three ``pclk`` cycles after the release, a core access completes at once with ``apb_pslverr`` at 1 and changes nothing. A later one waits for the sweep and the replay.

Release 1.3
-----------

Release 1.3 added ``STATUS[31:24]``, ``masked_symbols``: the count of masked symbols since the last core reset, modulo 256, which ``rst_n`` alone clears and writes leave alone (*Channel estimator interface*, Registers). In release 1.2 these bits read 0. It was made as an ECO on the routed layout of release 1.2 (commit ``ccdf9e5``). Release 2.0 carries the count in its sources and was placed and routed again, so its netlist, chains, views and GDS differ from release 1.3's, while its abstract keeps release 1.2's outline, taps and pins.

Release 2.1
-----------

Release 2.1 made the first form of the skip recovery on release 2.0's routed layout in metal and vias alone, with 23 of release 2.0's spare cells (run r27, commit ``31a2ded``). Release 3.0 replaces it.

Release 3.0
-----------

Release 3.0 is placed and routed again from synthesis, with the outline, the supply taps, the macro placement, every signal pin and the pin order of release 1.2, so the abstract fits where the earlier releases did. Its grid adds TopMetal1 bars along the core's north and south edges, joined to the spines 1.64 um from the die's edge, and a second VDD strap, 37.5 um wide with slits, beside the VDD spine at 5W/6 inside the core, so the spines' ends stay the only supply pins and the abstract's pins and obstructions are release 1.2's. The netlist, the scan chains, the timing views and every layer of the GDS are new, and capture patterns must be made from release 3.0's netlist. What changes at the ports:

- A skipped decision stream no longer costs a pass. When the first beat of a stream carries the number of the next captured data symbol, that symbol takes over the update pass in the cycle of the comparison, the skipped symbol is decided as masked in the next cycle and exported as masked beside the new pass, and the stream's beats flow as for a stream whose number matches. A one-beat stream that skips a symbol ends within the 2,200-cycle bound of its transfer.
- The update pass takes 1,024 cycles at every loading with two lanes when the decoder keeps up, against up to about 1,276 cycles at 4096-QAM before, so back-to-back 4096-QAM symbols come about every 1,050 cycles.
- A masked symbol's export no longer holds the table window or the next update off the state macros, so a window access waits no longer during a masked export than during an accepted one, whatever the sinks do.
- The first beat of a data symbol's stream is offered once the pass holds its first two quads, one cycle later than before, and no carrier of a data symbol is taken before that beat.

Spare cells
-----------

From release 2.0 the base layers carry 1,055 spare cells in 30 islands, so that a later change of the block can be made in metal and vias alone, with the base layers of this release. The plan and its figures are in *Channel estimator specification*, Floorplan, Spare cells.

.. list-table::
   :header-rows: 1

   * - What a metal-only change can use
     - Where
     - Connected as
   * - 29 ``clk`` islands, each with 3 scan flops (sg13g2_sdfrbpq_1), 5 inv_2, 2 buf_2, 2 nand2_1, 2 nor2_1, and2_1, or2_1, a21oi_1, 3 a22oi_1, o21ai_1, xor2_1, 2 xnor2_1, mux2_1 and 2 antenna diodes
     - a grid of 3 by 5 over the center, one in each half of the four 30 um channels, one in each north and south strip and one in each mid-height channel of the column groups, no standard cell farther than 433 um from one
     - every input on a tie-low net of its island, gate outputs open, flops clocked by the ungated ``clk`` tree, reset by the synchronized core reset and stitched into chains 0 to 6
   * - 1 ``pclk`` island with 8 scan flops, 8 mux2_1, 8 a22oi_1, 4 inv_2 and 2 antenna diodes
     - beside the APB register file, 90 um north of the middle of the APB pins
     - as above, on the ``pclk`` tree, the synchronized APB reset and chain 7

The cells are named ``spare_NN_KIND_I`` (``spare_04_a22oi_1_2``, ``spare_29_flop_5``) and are marked as not to be touched. A change rewires a spare gate's inputs from its tie net and its output to the logic, and a spare flop's data input from its tie net and loads onto its output, whose scan connection stays. A used spare keeps its name and place, and the change's map (``eco/spare_map.tsv``) gives the cell that it stands for. The change lifts the not-to-be-touched mark only on the spares that it uses. Because the flops are in the chains, the chains' lengths and order do not change with such a change.

The outline, the supply taps, the macro placement, every signal pin's layer, position and size, and the pin order are those of release 1.2, so the abstract of release 2.0 fits where release 1.3's stood. The pins stage places each pin where release 1.2's layout had it, and ``make check-views`` reads the abstract back against the layout and the pin order of *Channel estimator interface*. Compared line by line with release 1.2's abstract, which release 1.3 kept, release 2.0's differs only in the pins' antenna figures, which follow the cells that the new netlist puts behind each pin, so run your antenna check again with the new abstract. The spare cells take 14,586 um², 0.32 points of utilization.

Corners and views
-----------------

Sign-off times the block at three corners in two modes, ``func`` and ``shift``, on parasitics it extracts from the final layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM Liberty that the kit ships
     - Setup slack, func
     - Hold slack, func
     - Run
   * - Slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - +0.327 ns
     - +0.315 ns
     - r33
   * - Typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - +1.729 ns
     - +0.189 ns
     - r33
   * - Fast
     - 1.32 V, −40 C
     - 1.32 V, −55 C
     - +2.309 ns
     - +0.096 ns
     - r33

Power, drop and current density are judged at the typical and the slow corner, each with the SRAM Liberty of its corner (run r33). The fast corner is given for information (run r32).

The views are built from the final database. ``make gds`` writes the layout files and ``make views`` the hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Contents
   * - LEF abstract
     - ``build/flow/views/channel_estimator.lef``
     - ``make views``
     - the outline and the pins, with every occupied layer blocked over the outline
   * - Liberty, slow
     - ``build/flow/views/channel_estimator_slow.lib``
     - ``make views``
     - the ``func`` mode at the slow corner, with propagated clocks and extracted parasitics. The ports' driving cell is left out, since the chip's own drivers take its place.
   * - Liberty, fast
     - ``build/flow/views/channel_estimator_fast.lib``
     - ``make views``
     - as the slow view, at the fast corner
   * - Constraints, ``func``
     - ``build/flow/views/channel_estimator.sdc``
     - ``make views``
     - the ``func`` constraints as the timer wrote them, with the inputs' drive removed as in the Liberty views
   * - Constraints, both modes
     - ``constraints/channel_estimator.sdc``
     - 
     - ``constraint_mode`` set to ``func`` or ``shift`` selects the mode
   * - Netlist
     - ``build/flow/final.v``
     - ``make gds``
     - the routed netlist without fill cells
   * - SPEF
     - ``build/flow/final.spef``
     - ``make gds``
     - one extraction with the platform's rules, used by both Liberty views
   * - GDS
     - ``build/flow/final.gds``
     - ``make gds``
     - the routed block merged with the kit's cell and SRAM layouts

Every signal pin of the abstract carries the antenna figures of the routed cells on its net, on the layer of the pin's shape (Metal2 or Metal3), so your antenna check sees the gates and drivers behind the block's edge. An input has ``ANTENNAGATEAREA``, the summed gate area of the cells it drives, and also ``ANTENNADIFFAREA`` where an antenna diode sits on its net. An output has ``ANTENNADIFFAREA``, the diffusion area of its driver. Inputs that reach no cell, such as ``apb_paddr[1:0]``, carry none. ``make check-views`` recomputes every figure from the layout and the cells' LEF and compares it with the abstract.

No typical Liberty view is written, and the shift mode has no Liberty view. The timing views carry the block's 5% on-chip-variation derate in their setup and hold arcs but not in their clock-to-output arcs, which the timer writes without it. Put the block's derate on the instance in your constraints (``set_timing_derate -early 0.95 -late 1.05 -cell_delay`` on it), which makes its setup and hold arcs slightly pessimistic and its clock-to-output arcs right. ``make check-views`` reads every view back this way and compares it with the block's own timing of the same ports.

What was not checked
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Current density of the grid
     - Met on release 3.0 (run r33): at 1.25 times the power every segment and via stays within 70% of the technology LEF's limit, 0.961 (typical) and 0.870 (slow) at worst, on a Metal1 rail of the south strip at W/6 and on the pin-band VDD! Via4 array of ``u_pend0`` nearest the south tap at 5W/6 (0.955). The drop analysis joins all the stripes of an SRAM pin at one node, so a pin beside a spine carries current past its own draw; the second VDD strap beside the east spine and the pin band's arrays kept near the edge hold that current down. The SRAMs' Via4 arrays are read as their mean cut current times the largest cut-to-mean ratio that a network solve found for their kind, since the analysis' own per-row figures for those arrays are not used (``signoff/pending``). At the fast corner, for information, the same pin-band array reads 1.163, the Metal1 rail at W/6 1.123 and a VSS rail of the north strip 1.035 (run r32). The per-via reading of run r20 (0.13 at most) was not repeated (*Power grid note*, Results).
   * - SRAM power
     - The macros' power comes from the kit's SRAM Liberty of each corner, whose internal power is one scalar value for each pin and state, plus its cell leakage: 75.80 of 126.37 mW at the typical corner and 60.26 of 102.71 mW at the slow one (run r33). Power and drop are static, without glitches, and the 1.25 times figures are scaled, not analysed.
   * - Parasitics of the Liberty views
     - Both views use the one extraction of ``make gds``, where sign-off times the slow corner with maximum RC and the fast corner with minimum RC.
   * - SRAM views
     - The kit ships the SRAM's Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, −55 C). The fast view is 15 C colder than the cells' fast corner, and both the flow and sign-off pair the two (read from sign-off's timing scripts of run r12).
   * - SRAM LVS
     - The kit's macros are black boxes to sign-off's LVS, which compares their pins and checks spacing and shorts to their metal, not their transistors. The kit's DRC deck reads the merged GDS, SRAM layouts included, and found nothing in run r25, nor on the earlier releases' layouts (runs r20 and r23).
   * - SRAM abstract
     - Routing, the router's checks and the antenna check see each SRAM only through the kit's LEF abstract.
   * - Register compare of the update lanes
     - The sign-off command's comparison of the RTL with the netlist matches each register's next-state function and decides 4,183 of the 4,455 registers. For the other 272 it relies on 20,000 random cycles: ``stage4_error``, ``stage5_correlation``, ``stage5_energy``, ``stage5_threshold``, ``stage7_power`` and two bits of ``stage6_var`` in both update lanes, whose products synthesis builds as single radix-4 trees, and the remapper's ``dec_ready``. The project's own equivalence run (``make equiv-registers``) proves all 4,455 registers and the 152 outputs equal to the RTL in every cycle from reset, with ``scan_en`` at 0, on the placed netlist. The 95 spare flops have no counterpart in the RTL and are left unpaired. It does not compare next-state functions in states that cannot be reached from reset, and the scan shift is checked by simulation only.
   * - Spare cells
     - ``make check-spares`` holds the base layout, in which every spare is unused, and reads no list of the spares that a later change has used, which that change must add. The timing of a change made with spares, its antenna check and its register proof are the change's own work.

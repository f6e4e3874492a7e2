# Tenaya-CE channel estimator

The channel estimator of a G.hn powerline modem, as one hardened block (`channel_estimator`) in IHP SG13G2 at 125 MHz. It sits between the FFT and the equalizer. For each of the 2,048 carriers it keeps a channel estimate, a noise variance and an SNR, updates them by least mean squares from the decoder's decisions or from a regenerated reference, masks symbols hit by impulse noise, and streams the results to the equalizer and the tone-map generator. The block has two update lanes, about 31,000 cells and twelve 512x64 SRAMs, with an APB3 register file on its own clock. Release 3.0 is the current release: it mends three faults of release 2.1's RTL (a masked export that held the table window and the next update off the state macros, an update pass slower than 1,024 cycles at high loadings, and a latency assertion that failed after a short `rst_n`), lets the queued symbol take over the pass at a skip so that the finish bound and the 12-cycle latency hold from each beat's transfer, and is placed and routed again from synthesis with release 1.2's outline, taps, macro placement and pins, on a grid strengthened near the taps. **Release 3.0 is signed off** (run r33): the faster pass raised the peak workload's power to 126.4 mW, and the grid is strengthened near the taps for it, with a second VDD strap beside the east VDD spine whose GDS has the slits that the kit wants in wide TopMetal1.

<img src="doc/images/layout.png" width="560" alt="Floorplan of the block: twelve SRAM columns, standard cells, spare-cell islands, supply spines and pin groups">

The picture is the floorplan of release 3.0's layout in run r32, which run r33 made again byte for byte, drawn by `make picture` without the signal routing. It shows the twelve macros by instance name, the standard cells in gray, the 30 spare-cell islands as green squares, the TopMetal1 supply spines with their taps marked on the north and south edges (VDD red, VSS blue), and the pin groups of each edge in the color of their names.

## Targets and results

Figures are those of release 3.0's layout from run r33: `make signoff` on a clean checkout of commit `7138c71` with the sign-off command given `-j 8 --record`, its build folder holding the synthesis and layout stages of run r32, whose inputs are the same by content (run r32 ran from an empty build folder at commit `134db02`, and the two layouts' DEF and netlist are byte for byte run r31's). The sign-off command gives **SIGNOFF PASS** with 29 checks, and every project script passes: the shift simulation through all eight chains, the four-state check, the clock script, utilization, the spare pool, current density at the typical and the slow corner, the views' read-back and the check for supply shapes laid twice. **Release 3.0 is signed off.** The later commits change the documents and run records alone. `signoff/pending` lists, as a fault of the drop analysis (`tool:`), its per-row reading of the SRAMs' Via4 arrays: the analysis joins all the stripes of an SRAM pin at one node, so the project's check reads those arrays as their mean cut current times the largest cut-to-mean ratio that a resistor-network solve found for their kind (run r15). Tried again in runs r30 and r31, the analysis puts 2.89 and 2.72 (VDD) and 4.41 and 4.42 (VSS) times the bar on single rows of those arrays.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 125 MHz (8.0 ns), setup uncertainty 0.25 ns, hold 0.05 ns | met: setup slack +0.327 ns func at the slow corner (1.08 V, 125 C, 5% OCV, extracted) | r33 |
| APB clock `pclk`, asynchronous | 50 MHz (20.0 ns) | met; every crossing has its scheme | r33 |
| Scan shift | 25 MHz (40 ns) | met: setup slack +1.974 ns shift at the slow corner | r33 |
| Setup slack, func, slow / typical / fast | >= 0 | +0.327 / +1.729 / +2.309 ns | r33 |
| Hold slack, fast corner, func and shift | >= 0 | +0.096 ns (+0.315 ns at the slow corner) | r33 |
| Modes with full scan and clock gating | func and shift | 4,748 scan flops, 95 of them spare, in 8 chains (7 of 656 or 657 on `clk`, 1 of 151 on `pclk`), 54 clock gates with test enable; the shift simulation passes every chain | r33 |
| Input delays, FFT / decoder | 3.6 / 4.0 ns | in the constraints, met | r33 |
| Output delays, equalizer / tone-map | 3.2 / 4.4 ns | in the constraints, met | r33 |
| APB input and output delays | 40% of the period (8.0 ns) | in the constraints, met | r33 |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.391 ns over every register, spare flops included, and SRAM clock pin (own script) | r33 |
| Clock skew | <= 0.6 ns | 0.513 ns (own script), 0.526 ns (sign-off) | r33 |
| SRAM clock pins before the registers' mean | <= 0.15 ns | 0.050 to 0.107 ns | r33 |
| Outline | 4:3, wider east-west, 53% utilization, fixed at RTL freeze | die 2,499.84 x 1,874.88 um (4,686,900 um2), core 2,459.52 x 1,844.64 um, 53.84% | r33 |
| Pin edges | FFT and decoder west, equalizer east, tone-map and APB south | 144 west, 99 east, 122 south on the edges and in the order of the interface page, each pin where release 1.2 placed it; none north | r33, view check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 the chip's | no signal wire on TopMetal1 or TopMetal2; the abstract blocks Metal1 to TopMetal1 only | r33 |
| Supply taps | six a rail, north and south, at W/6, W/2, 5W/6 | 6 VDD and 6 VSS TopMetal1 spine ends at x = 396.64, 1,229.92, 2,063.20 (VDD) and 436.64, 1,269.92, 2,103.20 um (VSS) | r33, view check |
| Peak workload power | back-to-back 4096-QAM data symbols of `test=sustained` | 126.37 mW at the typical corner (75.80 mW of it in the macros), 102.71 mW at the slow corner | r33 |
| Static IR drop at 1.25 times that power | <= 2% a rail (1.6% at the power) | typical 0.33% VDD, 0.34% VSS; slow 0.35% VDD, 0.35% VSS, at the power | r33 |
| Current density at 1.25 times that power | < 70% of the LEF's DC limits | met: typical 0.961 at worst, on a Metal1 rail in the south mouth of the west channel under the VSS spine, with the pin-band VDD! Via4 array of `u_pend0` nearest the south tap at 5W/6 at 0.955; slow 0.870; no supply wire or via laid twice | r33, own scripts |
| Cells | about 31,000 | 31,104 after synthesis (LANES = 2), 4,653 registers; 40,820 placed with the tree, repair and 1,055 spare cells | r33 |
| Spare cells | a pool for a metal-only change, at most half a point of utilization | 1,055 cells in 30 islands (95 flops, 658 gates, 60 antenna diodes, 242 ties), 14,586 um2, 0.32 points; farthest standard cell 393 um from an island against the plan's 433 um | r33, own script |
| Symbol period, `FIGURE symbol_cycles` | <= 5,200 cycles | 1,046 | r33 |
| Last decision to last export, `FIGURE finish_cycles` | <= 2,200 cycles | 1,039 in `test=sustained`, 2,070 worst of all runs (`test=core_reset`), every beat counted from its transfer, one-beat streams that skip a symbol among them | r33 |
| Decision to pending write at 4096-QAM | <= 12 cycles | an RTL assertion, held in every run, a skipping stream's first beat included | r33 |
| Update pass with two lanes | 1,024 cycles | a stream offered back to back takes 1,021 / 992 / 1,008 / 1,019 / 1,018 cycles from first to last beat at 12 / 1 / 2 / 7 bits / mixed loadings (`test=pacing`, limit 1,024) | r28 |
| Coverage, lines / branches | | 99.2% / 98.9% | r33 |
| Mutants caught, all / control | | 90% / 85%; survivors 2, 20, 26, 94, 95 and 101 of the draw. The window-write flag's mutant, a survivor in run r29, is caught by `test=banks`; mutant 20 (bit 3 of the loading that update control gives a window slot no queued entry holds), judged equivalent in run r29, undecided in run r30 and surviving in runs r31 to r33, changes nothing at the ports: such a slot is not available, so neither it nor any later slot is taken, and the twelve runs pass with the mutation (run r30) | r30 |
| Routing, antennas, kit DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers (the kit's TopMetal1 slit rule met by 108 slits in the strap beside the east spine), LVS clean | r33 |

The fast corner is not a target of the grid. Run for information on run r32's layout, the same as run r33's, it draws 163.99 mW and drops 0.33% (VDD) and 0.34% (VSS), and the current check reads 1.163 on the pin-band array of `u_pend0` nearest the south tap at 5W/6, 1.123 on the Metal1 rail at W/6 and 1.035 on a VSS rail of the north strip.

RTL freeze is at commit `6abaa5d`. Two changes came after it: the symbol numbers on the FFT and decoder ports, for a case of the second design review (commit `95f641f`, run r06), and release 1.3's count of masked symbols, taken into the sources for release 2.0 because release 1.3 changed the specification (commit `14fc818`, run r24). Release 3.0's repairs are a third change after freeze (commits `17c5694`, `a2126df`, `abdf89a`, `6d507a2` and `9e45c08`, runs r28 and r29). The outline, the taps, the macro placement and the pins are those of release 1.2.

The sign-off command's comparison of the RTL with the netlist decides most registers by proof and leaves the products, squares and threshold product of both update lanes, two bits of the variance step and the remapper's `dec_ready` to 20,000 random cycles. `make equiv-registers`, the project's own equivalence run, proves every register and the 152 outputs equal to the RTL in every cycle from reset on the placed netlist, in about 30 s, and runs in CI. It does not compare next-state functions in states that cannot be reached from reset. The 95 spare flops have no counterpart in the RTL and are left unpaired; with `scan_en` at 0 they reach no output and no register.

## Release 3.0

Release 3.0 mends three faults of release 2.1's RTL and restores the count of the finish bound after a skip, and is placed and routed again from synthesis (runs r28 to r33). The outline, the taps, the macro placement, every signal pin and the pin order are release 1.2's.

- A masked symbol's export no longer holds the table window and the next update off the state macros. Commit reads a masked quad only when the export buffers will have room for it, and drops and reads it again after a stall, so a window read during a held masked export completes in 9 `pclk` cycles where it waited for the export's end, and the next update overlaps the masked export.
- The update pass runs at `LANES` carriers a cycle across decision-beat boundaries at every loading: a wider carry and a look-ahead of three lane groups. A stream offered back to back takes 1,021 cycles at 4096-QAM with two lanes, where it took 1,276, and `FIGURE symbol_cycles` falls from 1,391 to 1,046.
- `pending_write_timing` compares with a seven-cycle history that `rst_n` clears, so a short `rst_n` pulse in a pass no longer fails it.
- At a skip the queued data symbol takes over the pass in the cycle of the comparison, so a skipping stream keeps the 12-cycle latency and the 2,200-cycle finish bound from its transfer. `FIGURE finish_cycles` and the latency assertion count every beat from its transfer again; the worst finish of all runs is 2,070 cycles, in `test=core_reset`.

Each fault has a testbench case that fails before its mend and passes after it (run r28). A review of the change found three faults, now rows of the review table, whose two failing cases are in the testbench. The documents also carry the corrections and gaps found in the interface page, the integration notes and the specification's bandwidth section. The four-lane build passes all twelve runs too; it is not laid out.

The faster pass raised the peak workload's power from 91.3 to 126.3 mW, and release 1.2's grid then missed the current-density target at 1.361 (run r29). The grid is strengthened where the current enters (runs r30 to r33):

- TopMetal1 bars along the core's north and south edges spread each tap's current over the straps of its net, VDD west and VSS east of the spines, 1.64 um from the die's edge so that the spines' ends stay the only supply pins.
- Near the core's edges every full-length stripe of the east middle and inner columns has a Metal5 strap, and so do the four full-width VDD! stripes of each east middle-column macro. The east columns draw about two thirds of the macros' power.
- A second VDD strap, 37.5 um of TopMetal1 the core high, runs 13.22 um west of the VDD spine at 5W/6. The drop analysis joins all the stripes of an SRAM pin at one node, so `u_pend0`'s VDD! pin took 8.8 mA in near the south tap while it draws 3.35 mA, and only a lower resistance of the east VDD grid along the whole column moved that current much (run r31). The kit wants slits in TopMetal1 wider than 30 um, so the GDS merge cuts 108 slits along the strap's middle, clear of every TopVia1 cut and on the drawing grid (runs r32 and r33).
- The pin band's VDD! stripes of the east middle column have arrays only within 140 um of the core's edge, where they carry the macro's own draw; further in they only handed that current back.
- The strips' rails have eight-cut stacks every 5 um inside the two channel mouths under a spine, and no supply wire or via is laid twice. Run r30's layout had 208 copies, TopVia1 arrays and Metal5 pieces besides the 688 rail stacks mended in run r30, which the analysis took as extra paths, so its reading of 1.189 was flattered (1.240 without them at the clock-tree stage). `make check-copies` now fails on any copy.

Run r30 made a layout with the bars, the edge straps and three stacks in each mouth, and missed the current target on three pin-band arrays (1.189 typical). Run r31 found the cause and the copies, and its layout with every change of the list met the target but failed the sign-off command on the slit rule, so the change was taken back while narrower and slotted versions were tried (1.01 to 1.13). Run r32 put the slits in the GDS and failed only on 26 slit edges off the 5 nm grid; run r33, on the same layout, gives SIGNOFF PASS with 29 checks, and every project script passes on it. Capture patterns must be made from release 3.0's netlist by the chip's test flow. The release run of the sign-off command (`--release`) was not made on release 3.0's final commit.

## Release 2.1

Release 2.1 is commit `31a2ded` (*Record run r27: release 2.1 signed off from clean checkouts ...*). Its files now stand in `eco/release_2_1/`, and its make targets run at commit `9043fa3`. It recovers from a decision stream that skips a captured data symbol: the skipped symbol is masked without an update and exported as masked, its buffer is freed, and the stream becomes the next symbol's decisions (interface page, Decisions). In release 2.0 such a skip held `fft_ready` at 0 until `rst_n`. The change is made after release 2.0's masks, on its routed layout, in metal and vias alone:

- `eco/rtl.patch`, `eco/model.patch` and `eco/bench.patch` patch a copy of the frozen sources; the bench adds the skip cases and an `fft_ready` bound to its twelve runs, and 37 hand mutants of the changed lines are all caught, with release 1.3's 31 (`make eco-mutants`).
- `eco/skip_recovery.edit` makes the change on release 2.0's netlist with 22 gates and one flop of the spare pool's kinds and nine moved pins. Copying the patched synthesis's cones would take 625 gates. The patch finder finds the edited netlist equal to the patched synthesis at all 17,074 endpoints on 4,096 random patterns, and refuses it without its last move.
- `eco/spare_map.tsv`, generated by `scripts/spare_map.py`, maps the edit onto 17 spares of island 06 and 6 of island 03, each output within its wire and transition limits.
- `flow/eco.tcl` rewires those spares on release 2.0's final database, keeps every spare's name and place, and routes only the changed nets, holding all others.
- `signoff/channel_estimator_eco.toml` signs it off with a `[frozen]` table that keeps ports, placement, base layers, clock tree, pins, pin order and outline and holds TopMetal1 and TopVia1, and with goals of 0 cells added, removed, moved and resized and at most 56 nets rerouted.

Run r27 rebuilt release 2.0 from a clean checkout (SIGNOFF PASS, 29 checks, every project script passing, the committed spare map made again from its DEF) and made and signed off the ECO layout from that layout in a second clean checkout: SIGNOFF PASS with 30 checks, 0 cells added, removed, moved or resized, 56 nets rerouted, and every project script passing on it: the shift simulation through every chain, the four-state check on the patched synthesis and on the ECO layout's netlist, the clock script, utilization, the spare pool with the change's map and edit, current density at the typical and the slow corner, the views' read-back (the abstract equal to release 2.0's line by line, not even the antenna figures changed), the register proof in two steps that meet at the patched synthesis with its planted difference found, and the GDS comparison. The release run of the ECO configuration (`--release`) on commit `31a2ded` gave SIGNOFF PASS with 31 checks, its record check among them. **Release 2.1 is signed off.** The change needs new masks of Metal1 to Metal5 and Via1 to Via4; every front-end layer, the contact layer, TopVia1 and TopMetal1 are release 2.0's.

Closed in this release: the skip recovery, with its proof from the decoder's bound and its unrecovered cases in the interface page; the first use of the spare pool, with the pool's check reading the change's map and edit (`make check-spares`, `make check-spares-used-case`); the review of the change, whose six faults are rows of the review table.

Open: the `tool:` row of the drop analysis. The router moves 6 unchanged nets beside the remapper's moved pins although the stage holds them, so 56 nets are rerouted rather than the 50 that the change touches; the goal allows those 6 and no more. The detailed router puts some changed nets on Metal5 even with guides below it, so the Metal5 and Via4 masks change. A decoder that keeps a lost symbol's stream past 16 symbols after `rst_n` can have it taken as a skip; the interface page forbids that decoder behaviour, and only a scratch run of the bench shows the case. The direct proof of the ECO netlist against the patched RTL stays undecided on 64 points of the lanes' products, as in release 1.3. Capture patterns must be made again from release 2.1's netlist by the chip's test flow.

## Release 2.0

Release 2.0 is commit `da81576` (*Record run r25: release 2.0 from a clean checkout gives SIGNOFF PASS ...*). It takes release 1.3's change into `rtl/`, `model/` and `tb/` (commit `14fc818`) and adds a pool of spare cells to the base layers (commit `d90f32b`), with the plan in the specification's floorplan section and nine faults found by its review in the review table. The flow ran again from synthesis. The outline, the taps, the macro placement, every signal pin and the pin order are release 1.2's (commit `891e1c1`), so the abstract fits where release 1.3's did.

`make signoff` from a clean checkout (run r25, commit `d90f32b`, `--record`) gives SIGNOFF PASS with 29 checks. Its current check failed one finger joint at 1.221 under the check's fallback reading, a joint whose current is the rail's; commit `e99beb0` corrects that reading with two new cases, and `make checks` then passed every project script on the same layout: scan shift through every chain, the four-state check, the clock script with the spare flops among the sinks, utilization, the spare pool's check and its failing case, current density at the typical and the slow corner, and the views' read-back. The release run of the sign-off command on the release commit gives SIGNOFF PASS with 30 checks, the record of r25 among them, and CI passes on it (8 steps, 37 minutes). `make signoff` from a clean checkout of commit `0507c10` then ran in one piece (run r26): SIGNOFF PASS with 30 checks, the record of r25 among them, and every project script passes. **Release 2.0 is signed off.**

Closed in this release: release 1.3's change in the sources, stated in the specification and the interface page as part of the design since release 1.3; the spare pool, 29 `clk` islands of 3 scan flops, 22 gates, 2 antenna diodes and 8 tie cells and one `pclk` island for a new APB register, no standard cell farther than 433 um from an island, sized so that any three islands hold release 1.3's change, and checked on the final layout by `make check-spares` (and refused on a broken copy by `make check-spares-case`); the pins placed where release 1.2 placed them; the `clk` chains balanced again at 628 and 629 flops (release 1.3 left one at 623 against 614); the current check's reading of a finger joint whose current a nearby rail row takes on.

Open at release 2.0: the `tool:` row of the drop analysis, and the spare check's reading of a list of used spares, which release 2.1 added. `make` at release 2.0's commit builds its layout; from release 2.1 on, the same layout is built by `make` and the ECO on top of it by `make eco`.

## Release 1.3

Release 1.3 is commit `ccdf9e5`, from which `make signoff` builds release 1.2's layout and the ECO layout of release 1.3 (run r23). It adds `STATUS[31:24]`, `masked_symbols`, made as an ECO on release 1.2's routed layout with 52 cells added, 9 removed and 89 nets rerouted, signed off with its own configuration and a `[frozen]` table. SIGNOFF PASS for both layouts in run r23 and in the release run of the ECO configuration. **Release 1.3 is signed off.** The direct proof of the ECO netlist against the patched RTL stayed undecided and was replaced by a two-step proof.

## Release 1.2

Release 1.2 is commit `0982a96`: the RTL, outline, taps and macro placement of release 1.0 with the grid of run r19. `make signoff` from a clean checkout at commit `f539a3f` (run r20) gives SIGNOFF PASS with 29 checks, and every project script passes. The release run on the release commit gives SIGNOFF PASS with 30 checks. **Release 1.2 is signed off.**

## Release 1.1

Release 1.1 is commit `dc29e7a` (run r17): SIGNOFF PASS with 30 checks in release mode, not signed off, with three current-density items at 1.006 to 1.04.

## Release 1.0

Release 1.0 is commit `db232e5` (run r13): SIGNOFF PASS with 30 checks in release mode, not signed off, with the rail stacks at 2.47 / 2.69 and single rows of the SRAMs' Via4 arrays at 5.16 times the bar.

## Using the repository

You need the `signoff` command, which is the project's sign-off, the four tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator, Yosys and KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test: installs what it needs, then runs `make ci` and ends with a pass/fail count |
| `make synth` | Synthesis to `build/synth/` |
| `make place` | Floorplan, pins, scan swap, power grid, spare cells, placement and chain stitching, to `build/flow/` |
| `make gds` | Clock tree, routing, final database, DEF, netlist and merged GDS |
| `make views` | Hand-off views in `build/flow/views/`: LEF abstract with the six supply taps a rail, Liberty at the slow and fast corners, constraints (the netlist, SPEF and GDS are in `build/flow/`) |
| `make bench` | The testbench on the RTL, through the sign-off command |
| `make checks` | The project's own checks: scan shift, four-state outputs, clock, utilization, spare cells, current density at the typical and the slow corner (`POWER_CORNER`), hand-off views, supply wires and vias laid twice |
| `make check-spares-case`, `make check-current-case`, `make check-views-case`, `make check-copies-case` | The cases that the spare, current, view and copy checks must refuse or pass |
| `make signoff` | The block from a clean checkout to GDS, then the sign-off command, the views and the project's checks (and an ECO layout too while `eco/` holds a change) |
| `make eco-source`, `make eco`, `make eco-bench`, `make eco-signoff`, `make eco-checks` | A change after sign-off from the patches of `eco/`: the patched sources, the ECO layout in `build/eco/flow`, the patched testbench, and the ECO layout's sign-off and project checks. `eco/` holds no change now, so they stop with a message; release 2.1's change, in `eco/release_2_1/`, runs with them at commit `9043fa3` |
| `make spare-map`, `make eco-map-check`, `make spare-map-case`, `make eco-edit-case`, `make check-spares-used-case`, `make eco-equiv-netlists-case`, `make compare-gds`, `make compare-gds-case`, `make eco-mutants`, `make eco-mutants-case`, `make eco-patch-case` | Release 2.1's map, edit, netlist proof, GDS comparison and hand mutants, with their failing cases; they run at commit `9043fa3`, where release 2.1's files stood in `eco/` |
| `make grid-ir` | Drop analysis of the clock-tree stage (or `GRID_IR_DEF`) at the routed run's instance power, the current-density check and the map of rail stacks and macro via arrays |
| `make equiv`, `make equiv-registers` | Equivalence of the placed netlist with the RTL at the outputs and SRAM pins, then at every register |
| `make clock-corners`, `make exception-cover`, `make drop-maps`, `make picture` | Clock arrival at the port registers by corner, endpoints under each timing exception, drop maps for the grid note, the README's picture |

Documents are in `doc/` (specification, interface, design review, integration notes, grid note), run records in `runs/`, and tool notes in `tools/README.rst`.

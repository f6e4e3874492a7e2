# Tenaya-CE channel estimator

The channel estimator of a G.hn powerline modem, as one hardened block (`channel_estimator`) in IHP SG13G2 at 125 MHz. It sits between the FFT and the equalizer. For each of the 2,048 carriers it keeps a channel estimate, a noise variance and an SNR, updates them by least mean squares from the decoder's decisions or from a regenerated reference, masks symbols hit by impulse noise, and streams the results to the equalizer and the tone-map generator. The block has two update lanes, about 30,000 cells and twelve 512x64 SRAMs, with an APB3 register file on its own clock. Release 1.3 adds a count of masked symbols to the status register, made as an ECO on the signed-off layout of release 1.2.

<img src="doc/images/layout.png" width="560" alt="Floorplan of the block: twelve SRAM columns, standard cells, supply spines and pin groups">

The picture is the floorplan of the ECO layout of run r23, drawn by `make picture PICTURE_DEF=build/eco/flow/final.def` without the signal routing; the ECO's 52 cells lie among the center's cells. It shows the twelve macros by instance name, the standard cells in gray, the TopMetal1 supply spines with their taps marked on the north and south edges (VDD red, VSS blue), and the pin groups of each edge in the color of their names.

## Targets and results

Figures come from run r23 on commit `8f2346f`, a `make signoff` from a clean checkout that builds release 1.2's layout and then the ECO layout of release 1.3 from it, and they are those of the ECO layout unless the row names another run. The sign-off command gives **SIGNOFF PASS** on both layouts, the ECO's own goals included, and every project script passes on both: **release 1.2 and the ECO layout of release 1.3 are signed off** (see Release 1.3 below). One item stays open in `signoff/pending` as a fault of the drop analysis (`tool:`): it joins all the stripes of an SRAM pin at one node, so its per-row currents of the SRAMs' Via4 arrays are not used, and the project's check reads those arrays as their mean cut current times the largest cut-to-mean ratio that a resistor-network solve found for their kind (run r15). Tried again in run r23, the analysis still puts 3.5 times the bar on single rows of those arrays.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 125 MHz (8.0 ns), setup uncertainty 0.25 ns, hold 0.05 ns | met: setup slack +0.277 ns func at the slow corner (1.08 V, 125 C, 5% OCV, extracted) | r23 |
| APB clock `pclk`, asynchronous | 50 MHz (20.0 ns) | met; every crossing has its scheme | r23 |
| Scan shift | 25 MHz (40 ns) | met: setup slack +1.603 ns shift at the slow corner | r23 |
| Setup slack, func, slow / typical / fast | >= 0 | +0.277 / +1.803 / +2.362 ns | r23 |
| Hold slack, fast corner, func and shift | >= 0 | +0.090 ns (+0.323 ns at the slow corner) | r23 |
| Modes with full scan and clock gating | func and shift | 4,455 scan flops in 8 chains (7 of 614 to 623 on `clk`, 1 of 143 on `pclk`), 46 clock gates with test enable; the shift simulation passes every chain | r23 |
| Input delays, FFT / decoder | 3.6 / 4.0 ns | in the constraints, met | r23 |
| Output delays, equalizer / tone-map | 3.2 / 4.4 ns | in the constraints, met | r23 |
| APB input and output delays | 40% of the period (8.0 ns) | in the constraints, met | r23 |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.017 ns over every register and SRAM clock pin (own script) | r23 |
| Clock skew | <= 0.6 ns | 0.301 ns (own script), 0.404 ns (sign-off) | r23 |
| SRAM clock pins before the registers' mean | <= 0.15 ns | 0.045 to 0.082 ns | r23 |
| Outline | 4:3, wider east-west, 53% utilization, fixed at RTL freeze | die 2,499.84 x 1,874.88 um (4,686,900 um2), core 2,459.52 x 1,844.64 um, 52.96% | r23 |
| Pin edges | FFT and decoder west, equalizer east, tone-map and APB south | 144 west, 99 east, 122 south on the edges and in the order of the interface page; none north | r23, view check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 the chip's | no signal wire on TopMetal1 or TopMetal2; the abstract blocks Metal1 to TopMetal1 only | r23 |
| Supply taps | six a rail, north and south, at W/6, W/2, 5W/6 | 6 VDD and 6 VSS TopMetal1 spine ends at x = 396.64, 1,229.92, 2,063.20 (VDD) and 436.64, 1,269.92, 2,103.20 um (VSS) | r23, view check |
| Peak workload power | back-to-back 4096-QAM data symbols of `test=sustained` | 90.35 mW at the typical corner (51.46 mW of it in the macros), 73.56 mW at the slow corner (40.96 mW in the macros) | r23 |
| Static IR drop at 1.25 times that power | <= 2% a rail (1.6% at the power) | typical 0.38% VDD, 0.33% VSS; slow 0.39% VDD, 0.34% VSS, at the power | r23 |
| Current density at 1.25 times that power | < 70% of the LEF's DC limits | typical 0.914 at worst (a pin-band Via4 array of `u_pend0`), rail stacks 0.80, TopVia1 0.64, Metal1 0.73; slow 0.817 at worst (the same array); per via 0.13 at worst (the kit's per-via reading, run r20) | r23, own script |
| Cells | about 31,000 | 29,999 after synthesis of the patched RTL (LANES = 2), 4,455 registers | r23 |
| Symbol period, `FIGURE symbol_cycles` | <= 5,200 cycles | 1,391 | r23 |
| Last decision to last export, `FIGURE finish_cycles` | <= 2,200 cycles | 1,039 in `test=sustained`, 1,909 worst of all runs | r23 |
| Decision to pending write at 4096-QAM | <= 12 cycles | an RTL assertion, held in every run | r23 |
| Coverage, lines / branches | | 98.3% / 97.9% of the patched RTL | r23 |
| Mutants caught, all / control | | 90% / 80%, the draw of release 1.2, whose every survivor is proven to change no port; 31 of 31 hand mutants of the changed lines (run r21) | r23 |
| Routing, antennas, kit DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers, LVS clean | r23 |
| ECO: start cells moved | 0 | 0 | r23 |
| ECO: cells added, removed | no more than the change needs: 52 (43 gates, 8 flops, 1 delay cell), 9 | 52, 9; no cell resized | r23 |
| ECO: nets rerouted | no more than the change needs: 89 | 89: the changed, new and removed cells' nets, no other | r23 |
| ECO: pins, pin order, outline | as release 1.2 | unchanged | r23 |

The fast corner draws the most current, about 89 mA at 118.0 mW and 1.32 V, against 75 mA at the typical corner and 68 mA at the slow one, since the cells and the SRAMs switch their loads at 1.32 V; leakage at 125 C is 0.07 mW of the slow corner's power. The fast corner is not a target of the grid. At its power the worst pin-band array and a VSS! array of `u_pend0` read 1.12 and 1.05 of the bar, and the rest 0.96 at most (run r20, given for information).

RTL freeze is at commit `6abaa5d`. One change came after it, for a case of the second design review: the symbol numbers on the FFT and decoder ports that drop decisions of symbols lost to a core reset (commit `95f641f`, run r06). Release 1.3's change leaves `rtl/` as it is: it is the patch `eco/rtl.patch`, applied to a copy. The outline, the taps and the macro placement are unchanged since freeze.

The sign-off command's comparison of the RTL with the netlist decides 4,176 of the 4,447 registers by proof and leaves 271 to 20,000 random cycles: the products, squares and threshold product of both update lanes, two bits of the variance step, and the remapper's `dec_ready`. `make equiv-registers`, the project's own equivalence run, proves all 4,447 registers and the 152 outputs equal to the RTL in every cycle from reset on the placed netlist, in about 30 s, and runs in CI. It does not compare next-state functions in states that cannot be reached from reset. On the ECO layout the sign-off command leaves 272 of its compare points to random cycles, the same products and one more point. The project's direct proof of the ECO netlist against the patched RTL stays undecided on the lanes' products (`make eco-equiv-direct`, run r21), so `make eco-equiv-registers` proves it in two steps that meet at the patched synthesis: all 4,455 registers of the patched synthesis against the patched RTL, and every flop of the ECO netlist against its namesake in the patched synthesis, both in every cycle from reset (run r23).

## Release 1.3

Release 1.3 is commit `ccdf9e5` (*r23: The ECO's cells on free sites, and release run of release 1.3*). It adds `STATUS[31:24]`, `masked_symbols`, the count of symbols masked since the last core reset, as a change after sign-off: release 1.2's RTL, bench and scripts stay as they are, and `make` still builds and signs off its layout. The change of the RTL, the model and the testbench is a set of patches in `eco/` that `make eco-source` applies to a copy, and `make eco` applies a scripted stage, `flow/eco.tcl`, to release 1.2's final database (run r21). `scripts/eco_patch.py` finds what to add by comparing every endpoint of the frozen and the patched synthesis on random values: the data pins of `u_crossing.result[31:24]` change and `masked_count[7:0]` is new, so it copies their fan-in cones, 43 gates, from the patched synthesis. The stage places those cells and the 8 scan flops on free sites beside the logic they join that no unchanged net's Metal1 or Via1 crosses, with no start cell moved, hangs the flops on nearby clock leaves, reset and scan-enable nets with room, inserts them into scan chain 1, removes the 9 cells left without load, gives the one short hold path a delay cell, and routes the changed nets (run r23). Antenna repair, finishing and the views then run as in the flow. `signoff/channel_estimator_eco.toml` signs the ECO layout off with the block's limits, a `[frozen]` table that keeps the pins, the pin order and the outline, and goals on the frozen figures.

`make signoff` from a clean checkout (run r23, commit `8f2346f`) gives SIGNOFF PASS for release 1.2's layout and SIGNOFF PASS for the ECO layout, with 52 cells added, 9 removed, none resized or moved and 89 nets rerouted, each at the goal that the change needs. Every project script passes on the ECO layout: scan shift through every chain, the four-state check, the clock script with the new sinks, utilization, current density at the typical and the slow corner, the views' read-back, and the two-step register proof against the patched RTL. The release run of the ECO configuration on the release commit gives SIGNOFF PASS with 31 checks, the record of r23 among them. **The ECO of release 1.3 is signed off.**

Closed in this release: the count itself, stated in the interface page and the specification as a change of release 1.3 and followed by the model; the patched testbench, which checks the count against the model at every `STATUS` read, through its wrap at 256, after a write of ones, across a core reset in mid-count with an access in the first cycle after it, and across `presetn` alone, and whose every run fails on the frozen RTL; 31 hand mutants of the changed lines, all caught (`make eco-mutants`, run r21); the ECO stage and its sign-off configuration; the rerouted nets, down from 103 to the 89 that the change needs once the new cells keep off the sites that unchanged wires cross (run r23); the register proof of the ECO netlist against the patched RTL, in two steps (run r23); the fast corner's two temperatures in the grid note; and release 1.1's reading of Metal1 joints, kept as an option of the current check for the record (the ECO layout's worst Metal1 under that reading is 1.275 of the bar, a VSS finger joint at (481.25, 30.24) um in the south strip far from the ECO's cells, as on release 1.2's layout; the reading of release 1.2 gives 0.73).

Open: the `tool:` row of the drop analysis. The direct proof of the ECO netlist against the patched RTL stays undecided (`make eco-equiv-direct`, a listed miss), and the case that plants a difference in an ECO gate ends without an answer rather than with a counterexample, which the netlist script counts as a failure. The block carries no spare cells, so a change after masks needs base layers. Also open: the items of release 1.2 below.

## Release 1.2

Release 1.2 is commit `0982a96`: the RTL, outline, taps and macro placement of release 1.0 with the grid of run r19. `make signoff` from a clean checkout at commit `f539a3f` (run r20) gives SIGNOFF PASS with 29 checks, and every project script passes, the current-density check at the typical and the slow corner's power included. The release run of the sign-off command on the release commit gives SIGNOFF PASS with 30 checks, the record of r20 among them. **Release 1.2 is signed off.**

Closed in this release: the Metal1 item at the west middle-inner mouth, which the check read on a cell's 0.26 um finger while the current ran along the 0.44 um rail (the check now reads such a joint at the wire that takes its current on, with four new cases), and the rails' share of the strips' current across the mouths beside the spines, taken down by Metal5 widened to 3.3 um there; the VDDARRAY! and pin-band arrays near the taps, whose current came from the drop analysis joining a macro's stripes at one node, by leaving the straps within 100 um of the north and south edges unbridged, TopMetal1 pairs at half pitch over the columns and more pin-band straps (run r19); 8-cut stacks over the strips and near the mid-height band's straps, and a second row of cuts at Via4 pads that cannot widen; power, drop and current density at the slow corner, a configuration of its own run by `make checks`, with the fast corner's figures for information (run r20); and the cause of the smaller fast-corner hold slack of release 1.1, a smaller delay cell chosen by the clock tree stage's repair on its estimate, not a defect (run r18).

Open: the `tool:` row for the drop analysis' per-row SRAM array currents. The pin-band array of `u_pend0` nearest the south tap read 0.90 to 0.91 at the clock tree stage in every grid step, over the 0.90 that the steps aimed at, and 0.914 routed. Global routing counts 68 gcell edges over at the west channels' ends, which the router routes with no violation. Also open: the checks that the integration notes list as not done.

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
| `make place` | Floorplan, pins, scan swap, power grid, placement and chain stitching, to `build/flow/` |
| `make gds` | Clock tree, routing, final database, DEF, netlist and merged GDS |
| `make views` | Hand-off views in `build/flow/views/`: LEF abstract with the six supply taps a rail, Liberty at the slow and fast corners, constraints (the netlist, SPEF and GDS are in `build/flow/`) |
| `make bench` | The testbench on the RTL, through the sign-off command |
| `make checks` | The project's own checks: scan shift, four-state outputs, clock, utilization, current density at the typical and the slow corner (`POWER_CORNER`), hand-off views |
| `make signoff` | Release 1.2's layout and the ECO layout of release 1.3 from a clean checkout to GDS, then the sign-off command, the views and the project's checks on each (`make -j2 signoff` runs the two side by side) |
| `make eco-source`, `make eco-bench` | The copy of the sources with the patches of `eco/` in `build/eco/src`, and the patched testbench on it through the sign-off command |
| `make eco` | The ECO stage on release 1.2's final database, then antenna repair, finishing, GDS and views in `build/eco/flow/` |
| `make eco-signoff`, `make eco-checks` | The sign-off command with `signoff/channel_estimator_eco.toml`, and the project's checks on the ECO layout |
| `make eco-equiv-registers`, `make eco-equiv-netlists-case`, `make eco-equiv-direct` | The two-step register proof of the ECO netlist against the patched RTL, the case that it must refuse, and the direct proof that stays undecided |
| `make eco-mutants`, `make eco-mutants-case`, `make eco-patch-case` | The hand mutants of the changed lines, and the cases that the mutant script and the patch finder must refuse |
| `make grid-ir` | Drop analysis of the clock-tree stage (or `GRID_IR_DEF`) at the routed run's instance power, the current-density check and the map of rail stacks and macro via arrays |
| `make equiv`, `make equiv-registers` | Equivalence of the placed netlist with the RTL at the outputs and SRAM pins, then at every register |
| `make clock-corners`, `make exception-cover`, `make drop-maps` | Clock arrival at the port registers by corner, endpoints under each timing exception, drop maps for the grid note |

Documents are in `doc/` (specification, interface, design review, integration notes, grid note), run records in `runs/`, and tool notes in `tools/README.rst`.

# Tenaya-CE channel estimator

The channel estimator of a G.hn powerline modem, as one hardened block (`channel_estimator`) in IHP SG13G2 at 125 MHz. It sits between the FFT and the equalizer. For each of the 2,048 carriers it keeps a channel estimate, a noise variance and an SNR, updates them by least mean squares from the decoder's decisions or from a regenerated reference, masks symbols hit by impulse noise, and streams the results to the equalizer and the tone-map generator. The block has two update lanes, about 30,000 cells and twelve 512x64 SRAMs, with an APB3 register file on its own clock.

<img src="doc/images/layout.png" width="560" alt="Floorplan of the block: twelve SRAM columns, standard cells, supply spines and pin groups">

The picture is the floorplan of run r12, drawn by `make picture` from the final DEF (`PICTURE_DEF` names another) without the signal routing. It shows the twelve macros by instance name, the standard cells in gray, the TopMetal1 supply spines with their taps marked on the north and south edges (VDD red, VSS blue), and the pin groups of each edge in the color of their names.

## Targets and results

Figures come from run r12 on commit `ac28a31`, a `make signoff` from a clean checkout, unless the row names another run. The sign-off command gives **SIGNOFF PASS** on that layout in both modes, and every project script passes but one: the current density of the grid's vias, read per square micron of cut as the technology LEF defines it, is over 70% of the limit. The grid margins are therefore not met, and **the block is not signed off** (see `signoff/pending`, the grid note and runs r07 to r12).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 125 MHz (8.0 ns), setup uncertainty 0.25 ns, hold 0.05 ns | met: setup slack +0.215 ns func at the slow corner (1.08 V, 125 C, 5% OCV, extracted) | r12 |
| APB clock `pclk`, asynchronous | 50 MHz (20.0 ns) | met; 84 crossings checked | r12 |
| Scan shift | 25 MHz (40 ns) | met: setup slack +1.800 ns shift at the slow corner | r12 |
| Setup slack, func, slow / typical / fast | >= 0 | +0.215 / +1.757 / +2.334 ns | r12 |
| Hold slack, fast corner, func and shift | >= 0 | +0.097 ns (+0.338 ns at the slow corner) | r12 |
| Modes with full scan and clock gating | func and shift | 4,447 scan flops in 8 chains (7 of 614 to 615 on `clk`, 1 of 143 on `pclk`), 46 clock gates with test enable; the shift simulation passes every chain | r12 |
| Input delays, FFT / decoder | 3.6 / 4.0 ns | in the constraints, met | r12 |
| Output delays, equalizer / tone-map | 3.2 / 4.4 ns | in the constraints, met | r12 |
| APB input and output delays | 40% of the period (8.0 ns) | in the constraints, met | r12 |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.051 ns over every register and SRAM clock pin (own script) | r12 |
| Clock skew | <= 0.6 ns | 0.307 ns (own script), 0.312 ns (sign-off); port registers 0.089 ns | r12 |
| SRAM clock pins before the registers' mean | <= 0.15 ns | 0.044 to 0.079 ns | r12 |
| Outline | 4:3, wider east-west, 53% utilization, fixed at RTL freeze | die 2,499.84 x 1,874.88 um (4,686,900 um2), core 2,459.52 x 1,844.64 um, 53.0% | r12 |
| Pin edges | FFT and decoder west, equalizer east, tone-map and APB south | 144 west, 99 east, 122 south on the edges and in the order of the interface page; none north | r12, view check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 the chip's | no signal wire on TopMetal1 or TopMetal2; the abstract blocks Metal1 to TopMetal1 only | r12 |
| Supply taps | six a rail, north and south, at W/6, W/2, 5W/6 | 6 VDD and 6 VSS TopMetal1 spine ends at x = 396.64, 1,229.92, 2,063.20 (VDD) and 436.64, 1,269.92, 2,103.20 um (VSS) | r12, view check |
| Peak workload power | back-to-back 4096-QAM data symbols of `test=sustained` | 90.2 mW, 51.5 mW of it in the macros (typical corner, 151.5 us span) | r12 |
| Static IR drop at 1.25 times that power | <= 2% a rail (1.6% at the power) | 0.44% VDD, 0.46% VSS at the power | r12 |
| Current density at 1.25 times that power | < 70% of the LEF's DC limits | **not met**: rail stacks 2.47 (VDD) and 2.69 (VSS), Via4 rows 5.10 and 5.16 times the bar per um2 of cut; metal and TopVia1 at most 0.88; per via 0.19 at worst | r12, own script |
| Cells | about 31,000 | 29,995 after synthesis (LANES = 2), 4,447 registers | r12 |
| Symbol period, `FIGURE symbol_cycles` | <= 5,200 cycles | 1,391 | r12 |
| Last decision to last export, `FIGURE finish_cycles` | <= 2,200 cycles | 1,039 in `test=sustained`, 1,904 worst of all runs | r12 |
| Decision to pending write at 4096-QAM | <= 12 cycles | an RTL assertion, held in every run | r12 |
| Coverage, lines / branches | | 98.3% / 97.9% | r12 |
| Mutants caught, all / control | | 90% / 80% | r13 |
| Routing, antennas, kit DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers, LVS clean | r12 |

RTL freeze is at commit `6abaa5d`. One change came after it, for a case of the second design review: the symbol numbers on the FFT and decoder ports that drop decisions of symbols lost to a core reset (commit `95f641f`, run r06). The outline, the taps and the macro placement are unchanged since freeze.

## Release 1.0

Release 1.0 is commit `db232e5`: the layout of run r12 with the testbench that drives the dropped-stream count through its wrap. The sign-off command's release run on that commit (run r13) gives SIGNOFF PASS with 30 checks, but `make signoff` fails on the project's current-density script, so release 1.0 is **not signed off**: the acceptance rule asks for the grid margins, and the current density of the vias is not met under the LEF's reading.

Closed: the specification, interface, design review and reference model; the RTL with every unit and all twelve SRAMs; the self-checking testbench with twelve runs, coverage and mutants; constraints for both modes; synthesis, scan, floorplan, power grid, placement, clock tree, routing, antenna ECO, GDS merge and hand-off views; the case of decisions paired with the wrong symbols after a core reset alone (run r06); the survivors of the mutant draw, each caught by a test or proven to change no port (`tests/cases/mutants`); every hand-off view read back and compared with the routed design; the integration notes and the grid note.

Open: the current density of the grid under the LEF's per-area reading (`signoff/pending`). Four attempts missed (runs r08 to r11). The rail stacks under the spines over the middle columns still carry current sideways near the north and south taps, and the drop analysis loads one Via4 row of about ten cuts at the centre of each macro stripe. Every via passes when the limit is read per via, as the kit's process specification states it. Also open: three survivors of the mutant check's control-logic draw that were not analysed (run r13), and the checks that the integration notes list as not done.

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
| `make checks` | The project's own checks: scan shift, four-state outputs, clock, utilization, current density, hand-off views |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, the views and the project's checks |
| `make grid-ir` | Drop analysis of a placed or routed DEF, the current-density check and the map of rail stacks and macro via arrays |
| `make clock-corners`, `make exception-cover`, `make drop-maps` | Clock arrival at the port registers by corner, endpoints under each timing exception, drop maps for the grid note |

Documents are in `doc/` (specification, interface, design review, integration notes, grid note), run records in `runs/`, and tool notes in `tools/README.rst`.

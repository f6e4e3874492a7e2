# Tenaya-CE channel estimator

The channel estimator of a G.hn powerline modem, as one hardened block (`channel_estimator`) in IHP SG13G2 at 125 MHz. It sits between the FFT and the equalizer. For each of the 2,048 carriers it keeps a channel estimate, a noise variance and an SNR, updates them by least mean squares from the decoder's decisions or from a regenerated reference, masks symbols hit by impulse noise, and streams the results to the equalizer and the tone-map generator. The block has two update lanes, about 30,000 cells and twelve 512x64 SRAMs, with an APB3 register file on its own clock.

<img src="doc/images/layout.png" width="560" alt="Floorplan of the block: twelve SRAM columns, standard cells, supply spines and pin groups">

The picture is the floorplan of run r17, drawn by `make picture` from the final DEF (`PICTURE_DEF` names another) without the signal routing. It shows the twelve macros by instance name, the standard cells in gray, the TopMetal1 supply spines with their taps marked on the north and south edges (VDD red, VSS blue), and the pin groups of each edge in the color of their names.

## Targets and results

Figures come from run r17 on commit `526e373`, a `make signoff` from a clean checkout, unless the row names another run. The sign-off command gives **SIGNOFF PASS** on that layout in both modes, and every project script passes but one: three items of the grid's current density stay just over 70% of the technology LEF's limit, the worst at 1.04. The grid margins are therefore not met, and **the block is not signed off** (see `signoff/pending`, the grid note and runs r14 to r17).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 125 MHz (8.0 ns), setup uncertainty 0.25 ns, hold 0.05 ns | met: setup slack +0.313 ns func at the slow corner (1.08 V, 125 C, 5% OCV, extracted) | r17 |
| APB clock `pclk`, asynchronous | 50 MHz (20.0 ns) | met; 84 crossings checked | r17 |
| Scan shift | 25 MHz (40 ns) | met: setup slack +1.686 ns shift at the slow corner | r17 |
| Setup slack, func, slow / typical / fast | >= 0 | +0.313 / +1.803 / +2.367 ns | r17 |
| Hold slack, fast corner, func and shift | >= 0 | +0.053 ns (+0.351 ns at the slow corner) | r17 |
| Modes with full scan and clock gating | func and shift | 4,447 scan flops in 8 chains (7 of 614 to 615 on `clk`, 1 of 143 on `pclk`), 46 clock gates with test enable; the shift simulation passes every chain | r17 |
| Input delays, FFT / decoder | 3.6 / 4.0 ns | in the constraints, met | r17 |
| Output delays, equalizer / tone-map | 3.2 / 4.4 ns | in the constraints, met | r17 |
| APB input and output delays | 40% of the period (8.0 ns) | in the constraints, met | r17 |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.073 ns over every register and SRAM clock pin (own script) | r17 |
| Clock skew | <= 0.6 ns | 0.321 ns (own script), 0.311 ns (sign-off); port registers 0.085 ns | r17 |
| SRAM clock pins before the registers' mean | <= 0.15 ns | 0.060 to 0.102 ns | r17 |
| Outline | 4:3, wider east-west, 53% utilization, fixed at RTL freeze | die 2,499.84 x 1,874.88 um (4,686,900 um2), core 2,459.52 x 1,844.64 um, 52.9% | r17 |
| Pin edges | FFT and decoder west, equalizer east, tone-map and APB south | 144 west, 99 east, 122 south on the edges and in the order of the interface page; none north | r17, view check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 the chip's | no signal wire on TopMetal1 or TopMetal2; the abstract blocks Metal1 to TopMetal1 only | r17 |
| Supply taps | six a rail, north and south, at W/6, W/2, 5W/6 | 6 VDD and 6 VSS TopMetal1 spine ends at x = 396.64, 1,229.92, 2,063.20 (VDD) and 436.64, 1,269.92, 2,103.20 um (VSS) | r17, view check |
| Peak workload power | back-to-back 4096-QAM data symbols of `test=sustained` | 90.1 mW, 51.5 mW of it in the macros (typical corner, 151.5 us span) | r17 |
| Static IR drop at 1.25 times that power | <= 2% a rail (1.6% at the power) | 0.33% VDD, 0.35% VSS at the power | r17 |
| Current density at 1.25 times that power | < 70% of the LEF's DC limits | **not met**: a Metal1 piece 1.04, a VDDARRAY! Via4 array 1.04 and a pin-band array 1.006 times the bar; rail stacks at most 0.96, TopVia1 0.86; per via 0.17 at worst | r17, own script |
| Cells | about 31,000 | 29,995 after synthesis (LANES = 2), 4,447 registers | r17 |
| Symbol period, `FIGURE symbol_cycles` | <= 5,200 cycles | 1,391 | r17 |
| Last decision to last export, `FIGURE finish_cycles` | <= 2,200 cycles | 1,039 in `test=sustained`, 1,904 worst of all runs | r17 |
| Decision to pending write at 4096-QAM | <= 12 cycles | an RTL assertion, held in every run | r17 |
| Coverage, lines / branches | | 98.3% / 97.9% | r17 |
| Mutants caught, all / control | | 90% / 80%; every survivor proven to change no port | r17 |
| Routing, antennas, kit DRC, LVS | clean | 0 router violations, 0 antenna violations, 0 DRC markers, LVS clean | r17 |

RTL freeze is at commit `6abaa5d`. One change came after it, for a case of the second design review: the symbol numbers on the FFT and decoder ports that drop decisions of symbols lost to a core reset (commit `95f641f`, run r06). The outline, the taps and the macro placement are unchanged since freeze.

The sign-off command's comparison of the RTL with the netlist decides 4,176 of the 4,447 registers by proof and leaves 271 to 20,000 random cycles: the products, squares and threshold product of both update lanes, two bits of the variance step, and the remapper's `dec_ready`. `make equiv-registers`, the project's own equivalence run, proves all 4,447 registers and the 152 outputs equal to the RTL in every cycle from reset on the placed netlist, in about 30 s, and runs in CI. It does not compare next-state functions in states that cannot be reached from reset.

## Release 1.1

Release 1.1 is commit `dc29e7a`: the RTL, outline, taps and macro placement of release 1.0 with the grid of run r16. `make signoff` from a clean checkout (run r17) gives SIGNOFF PASS with 29 checks, and the release run of the sign-off command on the release commit gives SIGNOFF PASS with 30 checks, the record of r17 among them. `make signoff` still fails on the project's current-density script, so release 1.1 is **not signed off**.

Closed in this release: why the placed grid figures missed the routed ones, and the judging of every grid change at the clock-tree stage with the routed run's power (run r14); a resistor-network solve of the worst via arrays, which found the rail stacks' figures real and the SRAM arrays' per-row figures an effect of the drop analysis, with the project's check reading those arrays by mean and spread (run r15, a `tool:` row in `signoff/pending`); the rail stacks, from 2.47 / 2.69 to at most 0.96, and the pin-band arrays, from 0.95 to 0.46 over the whole array (run r16); antenna figures on every signal pin of the abstract, read back against the routed cells; proofs that the control draw's survivors 94, 95, 101 and 103 change no port; and the register equivalence above.

Open: three current-density items just over the bar (`signoff/pending`: the Metal1 rails crossing the mouth of the west middle-inner channel, 1.04; one VDDARRAY! array under the largest ratio of the solve, 1.04; one pin-band array, 1.006). The grid steps of run r16 took every other item under the bar. Also open: the checks that the integration notes list as not done.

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
| `make checks` | The project's own checks: scan shift, four-state outputs, clock, utilization, current density, hand-off views |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, the views and the project's checks |
| `make grid-ir` | Drop analysis of the clock-tree stage (or `GRID_IR_DEF`) at the routed run's instance power, the current-density check and the map of rail stacks and macro via arrays |
| `make equiv`, `make equiv-registers` | Equivalence of the placed netlist with the RTL at the outputs and SRAM pins, then at every register |
| `make clock-corners`, `make exception-cover`, `make drop-maps` | Clock arrival at the port registers by corner, endpoints under each timing exception, drop maps for the grid note |

Documents are in `doc/` (specification, interface, design review, integration notes, grid note), run records in `runs/`, and tool notes in `tools/README.rst`.

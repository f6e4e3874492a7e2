# Tenaya-CE channel estimator

The channel estimator of a G.hn powerline modem, as one hardened block (`channel_estimator`) in IHP SG13G2 at 125 MHz. It sits between the FFT and the equalizer. For each of the 2,048 carriers it keeps a channel estimate, a noise variance and an SNR, updates them by least mean squares from the decoder's decisions or from a regenerated reference, masks symbols hit by impulse noise, and streams the results to the equalizer and the tone-map generator. The block has two update lanes, about 30,000 cells and twelve 512x64 SRAMs, with an APB3 register file on its own clock.

<img src="doc/images/layout.png" width="400" alt="Routed layout of the block">

The picture is the floorplan of run r05, drawn by `make picture` from the final DEF (`PICTURE_DEF` names another) without the signal routing. It shows the twelve macros by instance name, the standard cells in gray, the TopMetal1 supply spines with their taps marked on the north and south edges (VDD red, VSS blue), and the pin groups of each edge in the color of their names.

## Targets and results

Figures come from run r05 on commit `21a3050`, the last whole sign-off run, unless the row says otherwise. The sign-off command gives **SIGNOFF PASS** on that layout. The block is **not accepted yet**: the project's current-density script, which holds the grid to the LEF's current limits, fails, so the grid margins are not shown to be met (see `signoff/pending` and `runs/r05_signoff_pass.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner, extracted, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.232 ns func (8.0 ns), +1.899 ns shift (40 ns) | r05 |
| Hold slack, fast corner, 0.05 ns uncertainty | >= 0 | +0.078 ns func and shift | r05 |
| Clock insertion delay, `clk`, slow corner | <= 3.0 ns | 2.088 ns | r05, own script |
| Clock skew over registers and SRAM clock pins | <= 0.6 ns | 0.239 ns | r05, own script |
| SRAM clock pins before the registers' mean | <= 0.15 ns | 0.039 to 0.075 ns | r05, flow report |
| Utilization (cells and macros over core) | 53% | 52.9% | r05, own script |
| Outline at RTL freeze | 4:3, wider east-west | core 2,459.52 x 1,844.64 um, die 2,499.84 x 1,874.88 um | r04 |
| Cells, LANES = 2 | about 31,000 | 29,879 after synthesis | r01 |
| Symbol period, sustained run (`FIGURE symbol_cycles`) | <= 5,200 cycles | 1,391 | r05 |
| Last decision to last export (`FIGURE finish_cycles`) | <= 2,200 cycles | 1,039 sustained, 1,904 worst run | r05 |
| Decision to pending write at 4096-QAM | <= 12 cycles | an RTL assertion, held in every run | r05 |
| Power, back-to-back data symbols of the sustained run | | 89.9 mW, 51.5 mW of it in the macros | r05 |
| Static IR drop at that power, VDD / VSS | <= 1.6% (2% at 1.25 times) | 0.67% / 0.91% | r05 |
| Current density at 1.25 times the power, VDD / VSS | < 70% of the LEF's DC limits | metal 0.75 / 0.67, TopVia1 0.79 / 0.80, rail via stacks 4.3 / 4.8 times over | r05, own script |
| Line and branch coverage | >= 90% | 98.3%, 97.8% | r05 |
| Mutants caught, all and control | >= 85%, >= 70% | 86.7%, 80% | r05 |
| Routing, antennas, kit DRC, LVS | clean | clean | r05 |

RTL freeze is declared at commit `6abaa5d`, the last change to `rtl/`. The measured standard-cell area with scan flops, clock tree and repair was 599,478 um2 (run r03), the macro area 1,801,229 um2, and 53% utilization gives the frozen core of 2,459.52 x 1,844.64 um and die of 2,499.84 x 1,874.88 um (die_area_um2 4,686,900). The supply taps of each rail are on the north and south edges at x = 416.64, 1,249.92 and 2,083.20 um, with the VDD spine 20 um west and the VSS spine 20 um east of each. From freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Status

Closed: the trial netlist (specification, model, RTL, testbench, constraints, flow through placement), the first full pass to GDS with sign-off in both modes and RTL freeze, and the cases of the second review of the plan, of which one (decisions paired with the wrong symbols after a core reset alone) stays open in `doc/design_review.rst`.

Open: the current density of the grid's rail via stacks under the spines; a check of the hand-off views (`make views` writes them, and nothing has read them back yet); the case above.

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
| `make checks` | The project's own checks: scan shift, four-state outputs, clock, utilization, current density |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command |

Documents are in `doc/` (specification, interface, design review, grid note), run records in `runs/`, and tool notes in `tools/README.rst`.

# Channel estimator, release 2.1: recovery from a skipped decision stream, as a metal-only change on the spare cells
# of release 2.0's routed layout
include = "signoff/channel_estimator.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/channel_estimator.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Start from the routed layout of release 2.0. The change rewires spare cells in metal and vias alone, so the cells,
# their places, the clock tree and the pins stay as they are.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "the change joins spare cells to the logic by rewiring alone, and each used spare keeps its name and place. Only TopMetal1 and TopVia1, which carry the grid alone, are held; the 50 changed nets are routed again on Metal1 to Metal5 and their vias, where the detailed router puts some of them on Metal5 whatever their guides, and _1529_ and _2092_ had Metal5 wire before"

# The change's own targets: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change routes again the 23 new nets of the used spares, the 20 nets of release 2.0 whose loads it changes and
# the 7 tie nets that its spares leave, 50 in all. The router also moves a few unchanged nets beside the moved pins
# of the remapper's dense rows to make room, 4 to 6 in the trial routes, although the ECO stage holds them.
[[goal]]
figure = "nets_rerouted"
max = 56

# Functional mode, also at-speed capture
[[mode]]
name = "func"
sdc = ["constraints/channel_estimator.sdc"]
vars = { constraint_mode = "func" }

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/channel_estimator.sdc"]
vars = { constraint_mode = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan is inserted by layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement"

# APB bits that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register file ignores the byte offset of the address, and no register field holds write data bits 14, 15 or 28 to 31"

# Resets in functional mode: each goes only to its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of its domain"

# Resets in shift: scan_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode routes each reset straight to its domain, and the tester changes it only while both clocks are stopped"

# Request into the core and the core's levels into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_pending", "u_crossing.acknowledge", "u_crossing.busy", "u_crossing.running", "u_core_registers.replay_wanted", "u_core_registers.replay_done"]
reason = "single levels of a four-phase handshake, each through a two-flop sync_cell"

# Command words and the result, held while the handshake copies them
[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_code", "u_crossing.held_data", "u_crossing.held_window", "u_crossing.result"]
reason = "held stable from request to acknowledge, and taken only under the synchronized request or acknowledge"

# Supply taps on the TopMetal1 spine ends, north and south, at 1/6, 1/2 and 5/6 of the frozen 2499.84 x 1874.88 um die,
# VDD 20 um west and VSS 20 um east of each tap
[power]
# Judge the grid on the back-to-back data symbols of the sustained run, not on its training and idle tail
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal1", 396.64, 5.00], ["TopMetal1", 396.64, 1869.88], ["TopMetal1", 1229.92, 5.00], ["TopMetal1", 1229.92, 1869.88], ["TopMetal1", 2063.20, 5.00], ["TopMetal1", 2063.20, 1869.88]]
sources.VSS = [["TopMetal1", 436.64, 5.00], ["TopMetal1", 436.64, 1869.88], ["TopMetal1", 1269.92, 5.00], ["TopMetal1", 1269.92, 1869.88], ["TopMetal1", 2103.20, 5.00], ["TopMetal1", 2103.20, 1869.88]]

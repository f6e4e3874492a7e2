# Own checks

CHECK_DIR := build/checks
CHECK_THREADS ?= 2
CHECK_LOG_LIMIT ?= 20000000
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_CELL_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_OPENROAD ?= openroad -no_init -exit

# Layouts: the final one once it exists, else the clock tree stage, else placement
CHECK_FINAL_DEF ?= build/flow/final.def
CHECK_CTS_ODB ?= build/flow/cts.odb
CHECK_PLACED_DEF ?= build/flow/place_detail.def
CHECK_LAYOUT ?= $(firstword $(wildcard $(CHECK_FINAL_DEF) $(CHECK_CTS_ODB)) $(CHECK_PLACED_DEF))
CHECK_SPEF ?= $(if $(filter $(CHECK_FINAL_DEF),$(CHECK_LAYOUT)),build/flow/final.spef)

# A database from the router's own format opens only in the router; a DEF opens in OpenROAD
check_layout_env = $(if $(filter %.odb,$(1)),CHECK_ODB=$(1),CHECK_DEF=$(1))
check_layout_run = $(if $(filter %.odb,$(1)),$(PNR_RUN),$(CHECK_OPENROAD)) -threads $(CHECK_THREADS)

# Run a layout check script on $(1) into the folder $(2), keeping the lines that start with $(3)
define check_layout
	@mkdir -p $(CHECK_DIR)/$(2)
	@status=0; $(call check_layout_env,$(1)) CHECK_SPEF="$(CHECK_SPEF)" CHECK_OUT=$(CHECK_DIR)/$(2) \
	    $(call check_layout_run,$(1)) scripts/check_$(2).tcl 2>&1 | head -c $(CHECK_LOG_LIMIT) \
	    > $(CHECK_DIR)/$(2)/run.log || status=$$?; \
	grep -E '^($(3)|Error)' $(CHECK_DIR)/$(2)/run.log || true; \
	exit $$status
endef

.PHONY: check-scan check-x check-clock check-util check-spares check-spares-case check-spares-used-case check-current check-current-joint-ends check-current-corner power-corner check-current-case check-views check-views-case checks

# Scan shift through every chain
SCAN_NETLIST ?= $(firstword $(wildcard build/flow/final.v) build/flow/place_detail.v)
CHECK_CELL_MODELS := $(CHECK_DIR)/models/cells.v

$(CHECK_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECK_CELL_LIBERTY) $@

check-scan: $(CHECK_CELL_MODELS)
	python3 scripts/check_scan.py $(SCAN_NETLIST) --liberty $(CHECK_CELL_LIBERTY) \
	    --models $(CHECK_CELL_MODELS) $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_MACRO).v \
	    --threads $(CHECK_THREADS) --out $(CHECK_DIR)/scan

# Control outputs from power-up in four states
XCHECK_NETLIST ?= build/synth/channel_estimator.v
XCHECK_SIM ?= bash tools/xcheck.sh

check-x:
	THREADS=$(CHECK_THREADS) XCHECK_LOG_LIMIT=$(CHECK_LOG_LIMIT) python3 scripts/check_x.py $(XCHECK_NETLIST) \
	    --simulate "$(XCHECK_SIM)" --out $(CHECK_DIR)/xcheck

# Clock insertion and skew after the tree
check-clock:
	$(call check_layout,$(CHECK_LAYOUT),clock,clock:)

# Utilization against the plan
check-util:
	$(call check_layout,$(CHECK_LAYOUT),utilization,utilization:)

# Spare cells against their plan, kept off the functional logic, and after a change the used spares against its
# map and edit
SPARES_MAP ?=
SPARES_EDIT ?=
export SPARES_MAP SPARES_EDIT

check-spares:
	$(call check_layout,$(CHECK_LAYOUT),spares,spares:)

# A copy of the layout with a spare gate swapped, a spare cell removed and a spare output on a functional net must
# be refused for each of the three
SPARES_CASE_DIR := $(CHECK_DIR)/spares_case
SPARES_CASE_DEF ?= $(firstword $(wildcard $(CHECK_FINAL_DEF)) $(CHECK_PLACED_DEF))
SPARES_CASE_SWAP := spare_00_nand2_1_0
SPARES_CASE_MASTER := sg13g2_nand2_2
SPARES_CASE_REMOVE := spare_02_xor2_1_0
SPARES_CASE_JOIN := spare_03_and2_1_0

check-spares-case:
	@mkdir -p $(SPARES_CASE_DIR)
	python3 scripts/spares_case.py $(SPARES_CASE_DEF) $(SPARES_CASE_DIR)/broken.def \
	    --swap $(SPARES_CASE_SWAP)=$(SPARES_CASE_MASTER) --remove $(SPARES_CASE_REMOVE) --join $(SPARES_CASE_JOIN)/X
	CHECK_DEF=$(SPARES_CASE_DIR)/broken.def CHECK_OUT=$(SPARES_CASE_DIR) $(CHECK_OPENROAD) -threads $(CHECK_THREADS) \
	    scripts/check_spares.tcl > $(SPARES_CASE_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(spares: FAIL|Error)' $(SPARES_CASE_DIR)/run.log || true; \
	test "$${status:-0}" -eq 1 \
	    && grep -q 'FAIL $(SPARES_CASE_SWAP) is a $(SPARES_CASE_MASTER), planned as sg13g2_nand2_1' $(SPARES_CASE_DIR)/run.log \
	    && grep -q 'FAIL $(SPARES_CASE_REMOVE) is missing' $(SPARES_CASE_DIR)/run.log \
	    && grep -q 'FAIL $(SPARES_CASE_JOIN) output X is on ' $(SPARES_CASE_DIR)/run.log
	@echo "check-spares-case: the broken layout was refused for each break"

# A copy of a changed layout with one used spare's input back on its tie net must be refused
SPARES_USED_CASE_DIR := $(CHECK_DIR)/spares_used_case
SPARES_USED_CASE_SPARE := spare_03_or2_1_0
SPARES_USED_CASE_CELL := eco_skip_masked
SPARES_USED_CASE_TIE := spare_03_tie_0_low

check-spares-used-case:
	@test -n "$(SPARES_MAP)" -a -n "$(SPARES_EDIT)"
	@mkdir -p $(SPARES_USED_CASE_DIR)
	python3 scripts/spares_case.py $(CHECK_FINAL_DEF) $(SPARES_USED_CASE_DIR)/broken.def \
	    --retie $(SPARES_USED_CASE_SPARE)/A=$(SPARES_USED_CASE_TIE)
	CHECK_DEF=$(SPARES_USED_CASE_DIR)/broken.def CHECK_OUT=$(SPARES_USED_CASE_DIR) $(CHECK_OPENROAD) \
	    -threads $(CHECK_THREADS) scripts/check_spares.tcl > $(SPARES_USED_CASE_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(spares: FAIL|Error)' $(SPARES_USED_CASE_DIR)/run.log || true; \
	test "$${status:-0}" -eq 1 \
	    && grep -qF 'FAIL $(SPARES_USED_CASE_CELL) ($(SPARES_USED_CASE_SPARE)) pin A is still on its tie net $(SPARES_USED_CASE_TIE)' \
	    $(SPARES_USED_CASE_DIR)/run.log
	@echo "check-spares-used-case: the layout with a used spare still on its tie net was refused"

# Supply current density from the drop analysis
CURRENT_IR_DIR ?= build/signoff/channel_estimator/ir
CURRENT_DEF ?= $(CHECK_FINAL_DEF)
CURRENT_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_PLATFORM)/lef/$(CHECK_MACRO).lef
current_check = python3 scripts/check_current.py --tech-lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef --lef $(CURRENT_LEFS)

# Read the macros' Via4 arrays by their mean cut current times the largest cut-to-mean ratio that the network
# solve of each kind found, since the drop analysis draws each macro pin's current at one node of each stripe.
# Every other via is read row by row.
CURRENT_SPREAD ?= VSS:via4_5_*_6_399_*=6.9 VDD:via4_5_*_6_399_*=11.1 VDD:via4_5_*_6_304_*=11.1 VDD:via4_5_*_6_81_*=2.2
current_spread = $(if $(CURRENT_SPREAD),--cut-spread $(foreach spread,$(CURRENT_SPREAD),'$(spread)'))

check-current:
	$(current_check) --ir $(CURRENT_IR_DIR) --def $(CURRENT_DEF) $(current_spread) --report $(CHECK_DIR)/current/worst.rpt \
	    --segments $(CHECK_DIR)/current/segments.tsv

# The same at one corner's power and supply, the slow one by default, where the specification's targets hold.
# The sign-off command runs the workload and the drop analysis again at that corner.
POWER_CORNER ?= slow_1p08V_125C
POWER_CORNER_OUT ?= build/signoff/channel_estimator_$(POWER_CORNER)
POWER_CORNER_CONFIG ?= signoff/channel_estimator_corner.toml

power-corner:
	signoff run $(POWER_CORNER_CONFIG) -j $(CHECK_THREADS) -D power_corner=$(POWER_CORNER) \
	    --only power,ir --out $(POWER_CORNER_OUT)

# Metal joints read at their narrower end, as release 1.1 read them, for the record only
check-current-joint-ends:
	$(current_check) --ir $(CURRENT_IR_DIR) --def $(CURRENT_DEF) $(current_spread) --joint-reading narrower \
	    --report $(CHECK_DIR)/current_joint_ends/worst.rpt

check-current-corner: power-corner
	$(current_check) --ir $(POWER_CORNER_OUT)/ir --def $(CURRENT_DEF) $(current_spread) \
	    --report $(CHECK_DIR)/current_$(POWER_CORNER)/worst.rpt

# Run the hand-written cases, each of the failing ones for its own reason
CURRENT_CASES := tests/cases/current_density
current_case = $(current_check) --ir $(CURRENT_CASES)/$(1) --def $(CURRENT_CASES)/grid.def \
    --report $(CHECK_DIR)/current_case/$(1).rpt > $(CHECK_DIR)/current_case/$(1).log || status=$$?; \
    cat $(CHECK_DIR)/current_case/$(1).log; \
    test "$${status:-0}" -eq 1 && grep -q '$(2)' $(CHECK_DIR)/current_case/$(1).log

# The same, reading each via as its mean cut current times a cut-to-mean ratio
CURRENT_CASE_SPREAD := 2
current_spread_case = $(current_check) --cut-spread $(or $(3),$(CURRENT_CASE_SPREAD)) --ir $(CURRENT_CASES)/$(1) \
    --def $(CURRENT_CASES)/grid.def --report $(CHECK_DIR)/current_case/$(1)_spread.rpt \
    > $(CHECK_DIR)/current_case/$(1)_spread.log || status=$$?; \
    cat $(CHECK_DIR)/current_case/$(1)_spread.log; \
    test "$${status:-0}" -eq 1 && grep -q '$(2)' $(CHECK_DIR)/current_case/$(1)_spread.log

check-current-case:
	@mkdir -p $(CHECK_DIR)/current_case
	$(current_check) --ir $(CURRENT_CASES)/pass --def $(CURRENT_CASES)/grid.def \
	    --report $(CHECK_DIR)/current_case/pass.rpt
	$(call current_case,over,over 70% of the limit)
	$(call current_case,far_node,match no shape)
	$(call current_case,no_shape,match no shape)
	$(current_check) --ir $(CURRENT_CASES)/few_cuts --def $(CURRENT_CASES)/grid.def \
	    --report $(CHECK_DIR)/current_case/few_cuts.rpt
	$(call current_spread_case,few_cuts,FAIL Via4 via4_5_case at .60.00.*over all 4 times 2)
	$(call current_spread_case,few_cuts,FAIL Via4 via4_5_case at .60.00.*over all 4 times 2,'VDD:via4_5_c*=2')
	$(current_check) --ir $(CURRENT_CASES)/few_cuts --def $(CURRENT_CASES)/grid.def --cut-spread 'VSS:via4_5_c*=2' \
	    --report $(CHECK_DIR)/current_case/few_cuts_other_net.rpt
	$(current_check) --ir $(CURRENT_CASES)/joint_along_rail --def $(CURRENT_CASES)/grid.def \
	    --report $(CHECK_DIR)/current_case/joint_along_rail.rpt
	$(call current_case,joint_along_finger,FAIL Metal1 .439.27. 1856.31. to .439.50. 1855.98.. 0.189 mA on 0.26 um)
	$(current_check) --ir $(CURRENT_CASES)/joint_gap --def $(CURRENT_CASES)/grid.def \
	    --report $(CHECK_DIR)/current_case/joint_gap.rpt
	$(call current_case,joint_gap_far,FAIL Metal1 .439.27. 1856.31. to .439.50. 1855.98.. 0.189 mA on 0.26 um)
	$(current_check) --ir $(CURRENT_CASES)/joint_rail_most --def $(CURRENT_CASES)/grid.def \
	    --report $(CHECK_DIR)/current_case/joint_rail_most.rpt
	$(call current_case,joint_rail_less,FAIL Metal1 .439.27. 1856.31. to .439.50. 1855.98.. 0.189 mA on 0.26 um)
	$(current_check) --ir $(CURRENT_CASES)/joint_along_rail --def $(CURRENT_CASES)/grid.def --joint-reading narrower \
	    --report $(CHECK_DIR)/current_case/joint_ends.rpt > $(CHECK_DIR)/current_case/joint_ends.log || status=$$?; \
	    cat $(CHECK_DIR)/current_case/joint_ends.log; \
	    test "$${status:-0}" -eq 1 && grep -q 'FAIL Metal1 .439.27. 1856.31. to .439.50. 1855.98.. 0.189 mA on 0.26 um' \
	    $(CHECK_DIR)/current_case/joint_ends.log
	python3 scripts/cut_solve.py --test $(CURRENT_CASES)/cut_solve.json
	@echo "check-current-case: the passing cases passed and each failing case failed for its own reason"

# Hand-off views read back and compared with the routed design
VIEWS_FLOW ?= $(or $(FLOW_DIR),build/flow)
VIEWS_DIR ?= $(VIEWS_FLOW)/views
VIEWS_SDC ?= constraints/channel_estimator.sdc
VIEWS_INTERFACE ?= doc/interface.rst
VIEWS_OUT ?= $(CHECK_DIR)/views
# The timing views leave the 5% derate out of their clock-to-output arcs, so the chip puts it on the instance
VIEWS_CHIP_DERATE ?= 0.95 1.05
VIEWS_CORNER_LIBS = $(addprefix --slow-lib ,$(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_MACRO)_slow_1p08V_125C.lib) \
    $(addprefix --fast-lib ,$(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_MACRO)_fast_1p32V_m55C.lib)
views_check = $(PYTHON_EXE) scripts/check_views.py --lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef \
    --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(CHECK_PLATFORM)/lef/$(CHECK_MACRO).lef \
    --openroad "$(firstword $(CHECK_OPENROAD))" --jobs $(CHECK_THREADS)

check-views:
	$(views_check) $(VIEWS_CORNER_LIBS) --flow $(VIEWS_FLOW) --views $(VIEWS_DIR) --constraints $(VIEWS_SDC) \
	    --interface $(VIEWS_INTERFACE) --out $(VIEWS_OUT) $(if $(VIEWS_CHIP_DERATE),--chip-derate $(VIEWS_CHIP_DERATE))

# Run the abstract's hand-written cases, each of the failing ones for its own reason
VIEWS_CASES := tests/cases/views
views_case_run = $(views_check) --only lef --flow $(VIEWS_CASES) --def $(VIEWS_CASES)/block.def \
    --abstract $(VIEWS_CASES)/$(2).lef --interface $(VIEWS_CASES)/$(3).rst --out $(CHECK_DIR)/views_case/$(1)
views_case = $(call views_case_run,$(1),$(2),$(3)) > $(CHECK_DIR)/views_case/$(1).log || status=$$?; \
    cat $(CHECK_DIR)/views_case/$(1).log; \
    test "$${status:-0}" -eq 1 && grep -q '$(4)' $(CHECK_DIR)/views_case/$(1).log

check-views-case:
	@mkdir -p $(CHECK_DIR)/views_case
	$(call views_case_run,pass,block,interface)
	$(call views_case,pin_moved,pin_moved,interface,data_out\[1\] on the south edge)
	$(call views_case,tap_missing,tap_missing,interface,VSS GROUND. 5 of 6)
	$(call views_case,reversed,block,interface_reversed,west: 3 pairs out of order)
	$(call views_case,no_table,block,interface_no_table,has no Pin order section)
	$(call views_case,antenna_value,antenna_value,interface,data_in\[1\] has ANTENNAGATEAREA 0.213200 on Metal3 where the cells give 0.393900 on Metal3)
	$(call views_case,antenna_layer,antenna_layer,interface,data_out\[1\] has ANTENNADIFFAREA 3.429000 on Metal2 where the cells give 3.429000 on Metal3)
	$(call views_case,antenna_missing,antenna_missing,interface,data_in\[2\] has no ANTENNADIFFAREA where the cells give 2.015400 on Metal3)
	@echo "check-views-case: the passing case passed and each failing case failed for its own reason"

checks: check-scan check-x check-clock check-util check-spares check-current check-current-corner check-views check-copies

# Supply wires and vias that repeat another exactly, which the drop analysis takes as paths of their own
CHECK_COPIES_DEF ?= $(CHECK_FINAL_DEF)

check-copies:
	python3 scripts/check_copies.py $(CHECK_COPIES_DEF)

# The cases that it must pass and refuse: a grid without copies, one with a wire and a via laid twice, and
# special wiring that it cannot read
COPIES_CASES := tests/cases/copies

check-copies-case:
	@mkdir -p $(CHECK_DIR)/copies_case
	python3 scripts/check_copies.py $(COPIES_CASES)/clean.def
	python3 scripts/check_copies.py $(COPIES_CASES)/copied.def > $(CHECK_DIR)/copies_case/copied.log || status=$$?; \
	    cat $(CHECK_DIR)/copies_case/copied.log; \
	    test "$${status:-0}" -eq 1 && grep -q 'FAIL, 2 supply wires and vias repeat' $(CHECK_DIR)/copies_case/copied.log
	python3 scripts/check_copies.py $(COPIES_CASES)/unreadable.def > $(CHECK_DIR)/copies_case/unreadable.log || status=$$?; \
	    cat $(CHECK_DIR)/copies_case/unreadable.log; \
	    test "$${status:-0}" -eq 1 && grep -q 'cannot read the special wiring' $(CHECK_DIR)/copies_case/unreadable.log

# Drop and segment currents of a layout's grid, and the map of its rail stacks and macro via arrays. The clock
# tree stage is the first whose power comes within 5% of the routed layout's, with the tree and the hold buffers.
GRID_IR_DEF ?= build/flow/cts.def
GRID_IR_POWER ?= build/signoff/channel_estimator/power/instances.tsv
GRID_IR_DIR ?= $(CHECK_DIR)/grid_ir
GRID_IR_POWER_SHARE ?= 0.05

grid-ir: $(GRID_IR_DEF)
	@mkdir -p $(GRID_IR_DIR)
	GRID_IR_POWER_SHARE=$(GRID_IR_POWER_SHARE) GRID_IR_DEF=$(GRID_IR_DEF) GRID_IR_POWER=$(GRID_IR_POWER) GRID_IR_OUT=$(GRID_IR_DIR) \
	    $(CHECK_OPENROAD) -threads $(CHECK_THREADS) scripts/grid_ir.tcl 2>&1 | head -c $(CHECK_LOG_LIMIT) \
	    | grep -E '^(grid_ir|Worstcase IR|Percentage|Error)'
	$(current_check) --ir $(GRID_IR_DIR) --def $(GRID_IR_DEF) $(current_spread) --report $(GRID_IR_DIR)/worst.rpt \
	    --segments $(GRID_IR_DIR)/segments.tsv | grep -E 'current: (VDD|VSS|FAIL)' || true
	python3 scripts/mouth_map.py --segments layout=$(GRID_IR_DIR)/segments.tsv --def $(GRID_IR_DEF) \
	    --lef $(CHECK_PLATFORM)/lef/$(CHECK_MACRO).lef > $(GRID_IR_DIR)/mouths.rpt
	python3 scripts/grid_map.py --ir $(GRID_IR_DIR) --power $(GRID_IR_POWER) --def $(GRID_IR_DEF) \
	    --tech-lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef --lef $(CURRENT_LEFS) --report $(GRID_IR_DIR)/map.rpt > /dev/null
	@echo "grid-ir: map in $(GRID_IR_DIR)/map.rpt"

# Clock arrival at the streaming ports' registers at each corner, for the chip's clock balance
CLOCK_CORNERS_SPEF ?= build/flow/final.spef

clock-corners:
	@for corner in slow typ fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_FINAL_DEF) CLOCK_SPEF=$(CLOCK_CORNERS_SPEF) \
	    $(CHECK_OPENROAD) -threads $(CHECK_THREADS) scripts/clock_corners.tcl 2>&1 | grep -E '^(clock_corners|Error)'; \
	done

# Drop maps of both rails for the grid note, from the sign-off command's drop analysis
DROP_IR_DIR ?= $(CURRENT_IR_DIR)

drop-maps:
	python3 scripts/drop_map.py --voltage $(DROP_IR_DIR)/VDD.voltage.csv --def $(CHECK_FINAL_DEF) --supply 1.2 \
	    --out doc/images/drop_vdd.png
	python3 scripts/drop_map.py --voltage $(DROP_IR_DIR)/VSS.voltage.csv --def $(CHECK_FINAL_DEF) --supply 0 \
	    --out doc/images/drop_vss.png

# Endpoints of the paths from each timing exception's start, in each mode, for the run record
exception-cover:
	@for mode in func shift; do \
	    EXCEPTION_MODE=$$mode EXCEPTION_DEF=$(CHECK_FINAL_DEF) \
	    $(CHECK_OPENROAD) -threads $(CHECK_THREADS) scripts/exception_cover.tcl 2>&1 | grep -E '^(exception_cover|Error)'; \
	done

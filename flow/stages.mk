# Layout stages

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/channel_estimator.v
FLOW_SDC ?= constraints/channel_estimator_flow.sdc
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_COMMON := flow/settings.tcl flow/load.tcl
FLOOR_CHECK_RUN ?= openroad -no_init -exit

export FLOW_NETLIST FLOW_SDC
export FLOW_BUILD := $(FLOW_DIR)

PLACED_DEF := $(FLOW_DIR)/place_detail.def
PLACED_NETLIST := $(FLOW_DIR)/place_detail.v
LAYOUT_CHECK_TARGET := floorplan-check

.PHONY: floorplan place groute antenna-eco floorplan-check place-check antenna-check flow-force

floorplan: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place_detail.odb
groute: $(FLOW_DIR)/route_global.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
antenna-eco: $(FLOW_DIR)/antenna_eco.odb
final: $(FLOW_DIR)/final.odb
gds: antenna-check $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# Run one stage when the content of its inputs changes, not their dates
# $(1): stage, $(2): its inputs besides the scripts and settings
define flow_stage
$$(FLOW_DIR)/$(1).sum: $(2) $$(FLOW_COMMON) flow/$(1).tcl $$(wildcard tools/hooks/$(1)*.tcl) flow-force
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(FLOW_DIR)/$(1).odb: $$(FLOW_DIR)/$(1).sum
	@echo "flow: $(1)"
	@$$(PNR_RUN) -threads $$(FLOW_THREADS) flow/$(1).tcl > $$(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -30 $$(FLOW_DIR)/$(1).log; exit 1; }
	@grep -E '^(Core|Center|Worst|Chain|Overflow|Metal5 tracks|Pins by side|Every|TopMetal1|Clock|Timing|Limits|Global route|Antenna|Design area|Violations left|Spare cells)' $$(FLOW_DIR)/$(1).log || true
endef

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,pins,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_DIR)/pins.odb))
$(eval $(call flow_stage,grid,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call flow_stage,spares,$(FLOW_DIR)/grid.odb))
$(eval $(call flow_stage,place_global,$(FLOW_DIR)/spares.odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_DIR)/place_global.odb))
$(eval $(call flow_stage,place_detail,$(FLOW_DIR)/scan_stitch.odb $(FLOW_SDC) $(wildcard constraints/*.sdc)))
$(eval $(call flow_stage,route_global,$(FLOW_DIR)/place_detail.odb))
$(eval $(call flow_stage,cts,$(FLOW_DIR)/place_detail.odb $(FLOW_SDC) $(wildcard constraints/*.sdc)))
$(eval $(call flow_stage,route,$(FLOW_DIR)/cts.odb $(FLOW_SDC) $(wildcard constraints/*.sdc)))
$(eval $(call flow_stage,antenna_eco,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route_antennas.txt))
$(eval $(call flow_stage,final,$(FLOW_DIR)/antenna_eco.odb $(FLOW_SDC) $(wildcard constraints/*.sdc)))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/place_detail.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# Merge the kit's cell and macro layouts into the routed block, and draw it
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LAYOUT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
PYTHON_EXE ?= python3
IMAGE_RUN ?= openroad -no_init -exit
ANTENNA_RUN ?= openroad -no_init -exit

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	@echo "flow: gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(LAYOUT_GDS)) \
	    --map $(LAYER_MAP) --top channel_estimator --out $@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep '^merge_gds' $(FLOW_DIR)/gds.log

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/layout_image.tcl
	@echo "flow: picture"
	@IMAGE_LEFS="$(LAYOUT_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_RUN) scripts/layout_image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail -20 $(FLOW_DIR)/image.log; exit 1; }

# The clock tree stage as DEF, for the grid's drop and current analysis
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.odb scripts/stage_def.tcl $(FLOW_COMMON)
	@echo "flow: clock tree DEF"
	@DEF_STAGE=cts $(PNR_RUN) -threads $(FLOW_THREADS) scripts/stage_def.tcl > $(FLOW_DIR)/cts_def.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/cts_def.log; exit 1; }

# List the pins that OpenROAD's antenna check finds on the routed layout, for the repair stage
$(FLOW_DIR)/route.def: $(FLOW_DIR)/route.odb scripts/stage_def.tcl $(FLOW_COMMON)
	@echo "flow: route DEF"
	@DEF_STAGE=route $(PNR_RUN) -threads $(FLOW_THREADS) scripts/stage_def.tcl > $(FLOW_DIR)/route_def.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/route_def.log; exit 1; }

$(FLOW_DIR)/route_antennas.txt: $(FLOW_DIR)/route.def scripts/check_antennas.tcl
	@echo "flow: antenna list"
	@CHECK_GATE=0 CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$< CHECK_LIST=$@ \
	    $(ANTENNA_RUN) -threads $(FLOW_THREADS) scripts/check_antennas.tcl 2>&1 | head -c 20M > $(FLOW_DIR)/route_antennas.log \
	    || { grep -E '^(antenna|Error)' $(FLOW_DIR)/route_antennas.log; exit 1; }
	@grep -E '^antenna: [0-9]+ pins' $(FLOW_DIR)/route_antennas.log

# Stop where sign-off's antenna check would, since it counts from Metal2 at a macro pin and the router's from Metal3
antenna-check: $(FLOW_DIR)/antenna_check.done

$(FLOW_DIR)/antenna_check.done: $(FLOW_DIR)/final.def scripts/check_antennas.tcl
	@echo "flow: antenna check"
	@rm -f $@
	@CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$< CHECK_LIST=$(FLOW_DIR)/final_antennas.txt \
	    $(ANTENNA_RUN) -threads $(FLOW_THREADS) scripts/check_antennas.tcl 2>&1 | head -c 20M > $(FLOW_DIR)/antenna_check.log \
	    || { grep -E '^(antenna|Error)' $(FLOW_DIR)/antenna_check.log; exit 1; }
	@grep -E '^(antenna|Error)' $(FLOW_DIR)/antenna_check.log
	@touch $@

# Floorplan picture for the README: macros, cells, supply spines and pin groups
PICTURE_DEF ?= $(FLOW_DIR)/final.def
PICTURE_LOG = $(dir $(PICTURE_DEF))picture.log
PICTURE_USED ?=

picture: doc/images/layout.png

doc/images/layout.png: $(PICTURE_DEF) scripts/layout_image.py
	@echo "flow: picture of $<"
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/layout_image.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS)) --width 1000 --out $@ \
	    $(if $(PICTURE_USED),--used $(PICTURE_USED)) 2>&1 \
	    | head -c 1M > $(PICTURE_LOG) || { tail -20 $(PICTURE_LOG); exit 1; }
	@grep -E '^layout_image: (die|[0-9]+ macros|wrote)' $(PICTURE_LOG)

# Hold the placed design and the settings to the floorplan and scan plan
floorplan-check: $(PLACED_DEF)
	@echo "flow: floorplan check"
	@CHECK_DEF=$(PLACED_DEF) $(FLOOR_CHECK_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|Error)|checks passed' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|Error)|checks passed' $(FLOW_DIR)/check_floorplan.log

# Stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
place-check: $(FLOW_DIR)/place_check.done

$(FLOW_DIR)/place_check.done: $(FLOW_DIR)/place_detail.odb flow/place_check.tcl $(FLOW_SDC) $(wildcard constraints/*.sdc) $(FLOW_COMMON)
	@echo "flow: placement gate"
	@rm -f $@
	@$(PNR_RUN) -threads $(FLOW_THREADS) flow/place_check.tcl > $(FLOW_DIR)/place_check.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(FLOW_DIR)/place_check.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(FLOW_DIR)/place_check.log; then \
	    echo "FAIL a constraint matches nothing"; exit 1; fi
	@grep -E '^(Every|Checked|Placement gate)' $(FLOW_DIR)/place_check.log
	@touch $@

flow-force:

# Hand-off views: abstract with the supply taps, timing view per corner, constraints
VIEW_SDC ?= constraints/channel_estimator.sdc

views: $(FLOW_DIR)/views/channel_estimator_slow.lib $(FLOW_DIR)/views/channel_estimator_fast.lib

$(FLOW_DIR)/views/channel_estimator_%.lib: $(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_COMMON) $(VIEW_SDC)
	@echo "flow: $* views"
	@VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) $(PNR_RUN) -threads $(FLOW_THREADS) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }
	@grep '^Wrote' $(FLOW_DIR)/views_$*.log

# The slow session writes the abstract and the constraints too
$(FLOW_DIR)/views/channel_estimator.lef $(FLOW_DIR)/views/channel_estimator.sdc: $(FLOW_DIR)/views/channel_estimator_slow.lib ;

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

.PHONY: floorplan place groute floorplan-check place-check flow-force

floorplan: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place_detail.odb
groute: $(FLOW_DIR)/route_global.odb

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
	@grep -E '^(Core|Center|Worst|Chain|Overflow|Metal5 tracks|Pins by side|Every|TopMetal1)' $$(FLOW_DIR)/$(1).log || true
endef

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,pins,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_DIR)/pins.odb))
$(eval $(call flow_stage,grid,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call flow_stage,place_global,$(FLOW_DIR)/grid.odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_DIR)/place_global.odb))
$(eval $(call flow_stage,place_detail,$(FLOW_DIR)/scan_stitch.odb $(FLOW_SDC) $(wildcard constraints/*.sdc)))
$(eval $(call flow_stage,route_global,$(FLOW_DIR)/place_detail.odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/place_detail.odb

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

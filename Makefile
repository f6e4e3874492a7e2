# Channel estimator

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include scripts/checks.mk

TOP := channel_estimator
CONFIG := signoff/$(TOP).toml
LANES ?= 2
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
FLOW_SDC := constraints/$(TOP)_flow.sdc
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: all synth lint bench function floorplan place groute equiv early signoff ci

.DEFAULT_GOAL := all
all: gds views $(if $(ECO_PATCHES),eco)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) design.json constraints/$(TOP).sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))

lint:
	$(call lint,build/lint)

# Testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Layout stages up to global routing
ifneq ($(wildcard flow/stages.mk),)
include flow/stages.mk
else
floorplan place groute:
	@echo "$@: the layout stages (flow/stages.mk) are not in this checkout"
	@exit 1
endif

# A change after sign-off, when eco/ holds one
include flow/eco.mk
include scripts/eco_checks.mk
include scripts/gds_checks.mk

# Equivalence of the last layout netlist with the RTL
equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(PLACED_NETLIST) $(SYNTH_STAGES) build/equiv $(RTL_FILES)

# Constraints and taps before routing, on the placed design or on EARLY_INPUT
EARLY_INPUT ?= $(PLACED_DEF)
early: $(EARLY_INPUT)
	test -n "$(EARLY_INPUT)"
	$(SIGNOFF) --early $(EARLY_INPUT) --out build/signoff-early

# Every check, on the finished layout
FINAL_DEF ?= build/flow/final.def
FINAL_GDS ?= build/flow/final.gds

# The block, and its ECO when eco/ holds one; with make -j2 the ECO's stages and sign-off run beside the block's
.PHONY: signoff-block
signoff: signoff-block $(if $(ECO_PATCHES),eco-signoff)

signoff-block: $(SYNTH_NETLIST) gds
	$(SIGNOFF)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory -k checks

# Continuous integration
# The ECO bench runs only while eco/ holds a change
CI_STEPS := lock function $(if $(ECO_PATCHES),eco-bench) synth place equiv equiv-registers early layout-check

ci:
	@passed=0; failed=0; blocked=""; \
	for step in $(CI_STEPS); do \
	    if [ -n "$$blocked" ] && [[ " place equiv early layout-check " == *" $$step "* ]]; then \
	        echo "ci: $$step not run, $$blocked failed"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "ci: $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED after $$((SECONDS - start)) s"; \
	        if [ "$$step" = synth ] || [ "$$step" = place ]; then blocked=$$step; fi; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci-lock ci-function ci-eco-bench ci-synth ci-place ci-equiv ci-equiv-registers ci-early ci-layout-check

ci-lock:
	signoff lock

ci-function: function

ci-eco-bench: eco-bench

ci-synth: synth

ci-place: place place-check

ci-equiv: equiv

ci-equiv-registers: equiv-registers

ci-early: early

ci-layout-check: $(LAYOUT_CHECK_TARGET)
	test -n "$(LAYOUT_CHECK_TARGET)"

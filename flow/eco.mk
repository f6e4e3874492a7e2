# Release 1.3: the change after sign-off, as patches to a copy of the frozen sources and as a stage on the
# frozen layout

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/channel_estimator.v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-source eco-synth eco-bench

# Copy the sources, apply the patches and point the copy's design file at the copy
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES) flow/eco.mk
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents design.json $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch --quiet --batch --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	@mv $(ECO_SRC)/design.json $(ECO_SRC)/design.json.tmp
	@python3 -c 'import json, sys; \
	    source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3] + "/"; design = json.load(open(source)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(target, "w"), indent=2)' $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json $(ECO_SRC)
	@rm $(ECO_SRC)/design.json.tmp
	@echo "eco: sources in $(ECO_SRC)"

# Synthesize the patched RTL with the frozen design's script
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json constraints/channel_estimator.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR))

# A change after sign-off, as patches to a copy of the frozen sources and as a stage on the frozen layout

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/channel_estimator.v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-source eco-synth eco-bench

# Copy the sources, apply the patches and point the copy's design file at the copy
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES)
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

ifneq ($(ECO_PATCHES),)

# Synthesize the patched RTL with the frozen design's script
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json constraints/channel_estimator.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# The layout stages below run in the main build only; the finishing stages run again in a make of the ECO's folder
ifneq ($(FLOW_DIR),$(ECO_DIR)/flow)

# Size the change: the cells that copying every changed cone from the patched synthesis would take
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PATCH): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py scripts/netlist.py scripts/cell_models.py
	@echo "eco: comparing the syntheses"
	@python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	    --out $@ --report $(ECO_DIR)/patch.rpt

# Check the netlist edit, which the spares carry, against the patched synthesis at every endpoint
ECO_EDIT := $(wildcard eco/*.edit)
ECO_MAP := eco/spare_map.tsv
ECO_EDIT_CHECK := $(ECO_DIR)/edit.ok

$(ECO_EDIT_CHECK): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_EDIT) scripts/eco_patch.py scripts/netlist.py \
    scripts/cell_models.py
	@echo "eco: checking $(ECO_EDIT) against the patched synthesis"
	@test -n "$(ECO_EDIT)"
	@python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	    --edit $(ECO_EDIT) --out $@ --report $(ECO_DIR)/edit.rpt

# The check must refuse a copy of the edit whose last pin move is left out
.PHONY: eco-edit-case
eco-edit-case: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/edit_case
	@test -n "$(ECO_EDIT)"
	awk '/^move /{last = NR} {line[NR] = $$0} END {for (i = 1; i <= NR; i++) if (i != last) print line[i]}' \
	    $(ECO_EDIT) > $(ECO_DIR)/edit_case/short.edit
	python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	    --edit $(ECO_DIR)/edit_case/short.edit --out $(ECO_DIR)/edit_case/edit.ok --report $(ECO_DIR)/edit_case/edit.rpt \
	    > $(ECO_DIR)/edit_case/run.log 2>&1 || status=$$?; \
	tail -3 $(ECO_DIR)/edit_case/run.log; \
	test "$${status:-0}" -eq 1 && grep -q 'endpoints differ from the patched netlist after the edit' $(ECO_DIR)/edit_case/run.log
	@echo "eco-edit-case: the edit without its last move was refused"

# Map the edit's cells to spares of the frozen layout; the map is committed, and eco-map-check redoes it
SPARE_MAP_RUN = python3 scripts/spare_map.py --edit $(ECO_EDIT) --def $(FLOW_DIR)/final.def --keep-out 29

.PHONY: spare-map eco-map-check
spare-map: $(FLOW_DIR)/final.def
	$(SPARE_MAP_RUN) --out $(ECO_MAP)

# Without island 06, no island within reach of the number registers is left for the comparators, so the map must
# be refused
.PHONY: spare-map-case
spare-map-case: $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)/spare_map_case
	$(SPARE_MAP_RUN) 06 --out $(ECO_DIR)/spare_map_case/map.tsv > $(ECO_DIR)/spare_map_case/run.log 2>&1 \
	    || status=$$?; \
	tail -2 $(ECO_DIR)/spare_map_case/run.log; \
	test "$${status:-0}" -eq 1 && grep -q 'spare_map: FAIL no island within reach has a free ' \
	    $(ECO_DIR)/spare_map_case/run.log
	@echo "spare-map-case: the map without island 06 was refused"

eco-map-check: $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)
	$(SPARE_MAP_RUN) --out $(ECO_DIR)/spare_map.tsv
	diff $(ECO_MAP) $(ECO_DIR)/spare_map.tsv
	@echo "eco-map-check: the committed map is the one that the edit and the frozen layout give"

# Make the change on the routed layout of the frozen design by rewiring spares; the result takes the name of the
# routed stage, so that the flow's antenna list, antenna repair and finishing stages follow unchanged
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_START := $(FLOW_DIR)/final.odb

$(ECO_FLOW_DIR)/route.sum: $(ECO_START) $(ECO_EDIT_CHECK) $(ECO_EDIT) $(ECO_MAP) $(FLOW_COMMON) flow/eco.tcl \
    $(wildcard tools/hooks/eco*.tcl) flow-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force $(ECO_EDIT_CHECK),$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW_DIR)/route.odb: $(ECO_FLOW_DIR)/route.sum
	@echo "flow: eco"
	@ECO_START=$(ECO_START) ECO_EDIT=$(ECO_EDIT) ECO_MAP=$(ECO_MAP) FLOW_BUILD=$(ECO_FLOW_DIR) \
	    $(PNR_RUN) -threads $(FLOW_THREADS) flow/eco.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/eco.log; exit 1; }
	@grep -E '^ECO:' $(ECO_FLOW_DIR)/eco.log | grep -v 'stands for\|moved from' | head -60

.PHONY: eco eco-route
eco-route: $(ECO_FLOW_DIR)/route.odb

# Finish the ECO layout with the flow's own stages, and write its views
eco: eco-route
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) -o $(ECO_FLOW_DIR)/route.odb gds views

endif

# Sign the ECO layout off, and run the project's checks on it
ECO_CONFIG := signoff/channel_estimator_eco.toml
ECO_SIGNOFF ?= signoff run $(ECO_CONFIG) -j $(THREADS)
ECO_LAYOUT_DIR := $(ECO_DIR)/flow
ECO_CHECK_VARS = CHECK_DIR=$(ECO_DIR)/checks CHECK_FINAL_DEF=$(ECO_LAYOUT_DIR)/final.def \
    CHECK_SPEF=$(ECO_LAYOUT_DIR)/final.spef SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v XCHECK_NETLIST=$(ECO_SYNTH_NETLIST) \
    CURRENT_IR_DIR=build/signoff/channel_estimator_eco/ir CURRENT_DEF=$(ECO_LAYOUT_DIR)/final.def \
    POWER_CORNER_CONFIG=signoff/channel_estimator_eco_corner.toml \
    POWER_CORNER_OUT=build/signoff/channel_estimator_eco_$(POWER_CORNER) VIEWS_FLOW=$(ECO_LAYOUT_DIR) \
    SPARES_MAP=$(ECO_MAP) SPARES_EDIT=$(ECO_EDIT)

.PHONY: eco-signoff eco-checks eco-equiv-direct eco-equiv-registers eco-equiv-netlists eco-equiv-netlists-case \
    eco-equiv-synth eco-bench

eco-signoff: eco eco-synth
	$(ECO_SIGNOFF)
	$(MAKE) --no-print-directory -k eco-checks

eco-checks:
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) checks check-spares-used-case eco-check-x-layout \
	    eco-equiv-registers eco-equiv-netlists-case eco-edit-case eco-map-check spare-map-case compare-gds compare-gds-case

# The four-state check on the ECO layout's netlist, which holds the used spares, besides the patched synthesis
.PHONY: eco-check-x-layout
eco-check-x-layout:
	$(MAKE) --no-print-directory check-x XCHECK_NETLIST=$(ECO_LAYOUT_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks-layout

# Every register of the ECO layout's netlist against the patched RTL, as two proofs that join at the patched
# synthesis: the patched synthesis against the patched RTL at every register, and the ECO layout's netlist against
# the patched synthesis, every flop paired with its namesake and compared in every cycle from reset
eco-equiv-registers: eco-equiv-synth eco-equiv-netlists

eco-equiv-netlists: $(ECO_SYNTH_NETLIST)
	$(EQUIV_NETLISTS_RUN) $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/final.v $(ECO_DIR)/equiv-netlists $(ECO_MAP)

# The netlist proof must find a difference, not end without an answer, on the ECO layout's netlist with the inverter
# before the skip flag's data input (spare_06_inv_2_1, eco_skip_held) made a buffer: the flag then sets in the first
# cycle after reset
ECO_EQUIV_CASE_DIR := $(ECO_DIR)/equiv-netlists-case
ECO_EQUIV_CASE_CELL := spare_06_inv_2_1
eco-equiv-netlists-case: $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_EQUIV_CASE_DIR)
	python3 -c 'import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    pattern = r"\bsg13g2_inv_2(\s+" + re.escape(sys.argv[3]) + r"\s*\((?:[^;]*?))\.Y\("; \
	    text, count = re.subn(pattern, r"sg13g2_buf_2\1.X(", text, count=1); \
	    count == 1 or sys.exit("eco-equiv-netlists-case: no inverter " + sys.argv[3] + " in " + sys.argv[1]); \
	    open(sys.argv[2], "w").write(text)' $(ECO_LAYOUT_DIR)/final.v $(ECO_EQUIV_CASE_DIR)/final_buffer.v \
	    $(ECO_EQUIV_CASE_CELL)
	$(EQUIV_NETLISTS_RUN) $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_CASE_DIR)/final_buffer.v $(ECO_EQUIV_CASE_DIR)/run $(ECO_MAP) \
	    > $(ECO_EQUIV_CASE_DIR)/case.log 2>&1 || status=$$?; \
	tail -3 $(ECO_EQUIV_CASE_DIR)/case.log; \
	test "$${status:-0}" -eq 1 && grep -q 'equiv_netlists: FAIL (exit 1)' $(ECO_EQUIV_CASE_DIR)/case.log
	@echo "eco-equiv-netlists-case: the netlist with $(ECO_EQUIV_CASE_CELL) made a buffer was found different"

# The direct proof of the ECO layout's netlist against the patched RTL, with the stages of both syntheses as hints.
# It stays undecided on 64 points of the update lanes' products (run r21), so it is kept out of eco-checks and listed
# as a miss in the README.
eco-equiv-direct: $(ECO_SYNTH_NETLIST)
	$(EQUIV_RUN) $(ECO_LAYOUT_DIR)/final.v $(ECO_SYNTH_DIR)/stages:$(SYNTH_STAGES) $(ECO_DIR)/equiv $(ECO_RTL_FILES)
	$(EQUIV_REGISTERS_RUN) $(ECO_DIR)/equiv $(ECO_DIR)/equiv-registers

# Every register of the patched synthesis against the patched RTL, the first half of eco-equiv-registers
eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	$(EQUIV_RUN) $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/equiv-synth $(ECO_RTL_FILES)
	$(EQUIV_REGISTERS_RUN) $(ECO_DIR)/equiv-synth $(ECO_DIR)/equiv-synth-registers

# The patched testbench on the patched RTL
eco-bench: eco-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-eco-bench

else

# With no patch in eco/ there is no change to apply, build or sign off
ECO_TARGETS := eco eco-route eco-synth eco-bench eco-signoff eco-checks eco-equiv-direct eco-equiv-registers \
    eco-equiv-netlists eco-equiv-netlists-case eco-equiv-synth eco-edit-case spare-map spare-map-case eco-map-check eco-check-x-layout
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "$@: eco/ holds no patch, so there is no change after sign-off to apply"
	@exit 1

endif

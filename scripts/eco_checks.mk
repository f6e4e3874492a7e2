# Checks of release 1.3

ECO_MUTANT_DIR := build/eco-mutants
ECO_MUTANT_CASES := tests/cases/eco_mutants
ECO_MUTANT_SOURCE ?= build/eco/src
ECO_MUTANT_PATCHES := $(sort $(wildcard $(ECO_MUTANT_CASES)/e*.patch $(ECO_MUTANT_CASES)/s*.patch))
ECO_MUTANT_RUNS ?= core_reset,banks,apb_reset,training
eco_mutants = python3 scripts/eco_mutants.py --source $(ECO_MUTANT_SOURCE) --jobs $(THREADS) --runs $(ECO_MUTANT_RUNS)

.PHONY: eco-mutants eco-mutants-case

# Every hand mutant of the changed lines must make a run of the patched bench fail
eco-mutants: eco-source
	test -n "$(ECO_MUTANT_PATCHES)"
	$(eco_mutants) --out $(ECO_MUTANT_DIR) $(ECO_MUTANT_PATCHES)

# A patch that changes only a comment must be reported as not caught, with exit status 1
eco-mutants-case: eco-source
	@mkdir -p $(ECO_MUTANT_DIR)
	$(eco_mutants) --out $(ECO_MUTANT_DIR) $(ECO_MUTANT_CASES)/x01_comment_only.patch \
	    > $(ECO_MUTANT_DIR)/case.log 2>&1 || status=$$?; \
	cat $(ECO_MUTANT_DIR)/case.log; \
	test "$${status:-0}" -eq 1 && grep -q 'x01_comment_only: NOT CAUGHT' $(ECO_MUTANT_DIR)/case.log
	@echo "eco-mutants-case: the comment-only patch was reported as not caught"

# The patch finder must stop on two netlists that are equal at every endpoint
.PHONY: eco-patch-case
eco-patch-case: $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/patch_case
	python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	    --out $(ECO_DIR)/patch_case/patch.tcl --report $(ECO_DIR)/patch_case/patch.rpt \
	    > $(ECO_DIR)/patch_case/run.log 2>&1 || status=$$?; \
	cat $(ECO_DIR)/patch_case/run.log; \
	test "$${status:-0}" -eq 1 && grep -q 'FAIL the two netlists are equal at every endpoint' $(ECO_DIR)/patch_case/run.log
	@echo "eco-patch-case: two equal netlists were refused"

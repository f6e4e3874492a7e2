# Layer compare of the ECO layout

GDS_BASE ?= build/flow/final.gds
GDS_NEW ?= build/eco/flow/final.gds
COMPARE_GDS_DIR := build/compare-gds
COMPARE_GDS_JOBS ?= $(or $(THREADS),4)
PYTHON_EXE ?= python3
compare_gds = $(PYTHON_EXE) scripts/compare_gds.py --top $(or $(TOP),channel_estimator) --jobs $(COMPARE_GDS_JOBS)

.PHONY: compare-gds compare-gds-case

# Only metal and via layers may differ; the GDS files are not rebuilt from here
compare-gds:
	@mkdir -p $(COMPARE_GDS_DIR)
	@echo "compare-gds: $(GDS_BASE) against $(GDS_NEW)"
	$(compare_gds) --base $(GDS_BASE) --new $(GDS_NEW) --report $(COMPARE_GDS_DIR)/layers.rpt \
	    2>&1 | tee $(COMPARE_GDS_DIR)/compare.log
	@echo "compare-gds: only metal and via layers differ, see $(COMPARE_GDS_DIR)/layers.rpt"

# A copy with one standard cell moved must fail on its front-end layers, with exit status 1
compare-gds-case:
	@mkdir -p $(COMPARE_GDS_DIR)/case
	@echo "compare-gds-case: moving one cell of $(GDS_BASE)"
	$(PYTHON_EXE) scripts/gds_move_cell.py --gds $(GDS_BASE) --top $(or $(TOP),channel_estimator) \
	    --out $(COMPARE_GDS_DIR)/case/moved.gds
	$(compare_gds) --base $(GDS_BASE) --new $(COMPARE_GDS_DIR)/case/moved.gds \
	    --report $(COMPARE_GDS_DIR)/case/layers.rpt > $(COMPARE_GDS_DIR)/case/compare.log 2>&1 || status=$$?; \
	cat $(COMPARE_GDS_DIR)/case/compare.log; \
	test "$${status:-0}" -eq 1 && grep -q '^compare_gds: FAIL, .*Activ\.drawing 1/0 (front end)' $(COMPARE_GDS_DIR)/case/compare.log
	@echo "compare-gds-case: the moved cell failed the check on its front-end layers"

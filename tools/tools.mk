# Tools and their options

THREADS ?= 4
KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Run synthesis of $(RTL_FILES), or of the files $(2), into the folder $(1)
define synthesize
	SYNTH_OUT=$(1) RTL_FILES="$(or $(2),$(RTL_FILES))" LANES=$(LANES) THREADS=$(THREADS) \
	    $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^cells|^registers|^area|worst slack' $(1)/synth.log
endef

# Lint under the chip rules, with the kit's cells and the macro as trusted declarations
define lint
	mkdir -p $(1)
	$(SYNTH_TOOL) models --lib $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib -o $(1)/cells.v 2> $(1)/models.log
	printf 'module sg13g2_slgcp_1(input GATE, input SCE, input CLK, output GCLK);\nendmodule\n' >> $(1)/cells.v
	awk '/^module /{p=1} p && !/^[[:space:]]*((module|input|output)[[:space:]].*|[A-Za-z_0-9]+,?|\);)?[[:space:]]*$$/{print "endmodule"; exit} p{print}' \
	    $(KIT_REFS)/sg13g2_sram/verilog/$(MACRO).v >> $(1)/cells.v
	$(SYNTH_TOOL) lint --rules chip --portable --empty-blackboxes --top channel_estimator --ours $(1)/cells.v $(RTL_FILES)
endef

# Router and placer; the layout stages take OpenROAD's commands
PNR_TOOL := laypnr
PNR_RUN := $(PNR_TOOL) -exit

# Simulator
SIM_TOOL := poppy
SIM_RUN := $(SIM_TOOL) sim

# Equivalence of the last layout netlist with the RTL: netlist, synthesis stages, work folder
EQUIV_TOOL := eqcheck
EQUIV_RUN := THREADS=$(THREADS) bash tools/equiv.sh

# Equivalence of every register, on the inputs that the equiv target leaves in build/equiv
EQUIV_REGISTERS_RUN := THREADS=$(THREADS) bash tools/equiv_registers.sh

# Equivalence of every register of two netlists whose flops share their names: golden netlist, netlist, work folder
EQUIV_NETLISTS_RUN := THREADS=$(THREADS) bash tools/equiv_netlists.sh

.PHONY: equiv-registers
equiv-registers: equiv
	$(EQUIV_REGISTERS_RUN) build/equiv build/equiv-registers

# Give the default goal back to the rules that follow, since this file is included first
.DEFAULT_GOAL :=

# ---------------------------------------------------------------------------
# Makefile   BEIGEL-FLP build, checks and sign-off
# ---------------------------------------------------------------------------

TOP          := beigel_flp
BUILD        := build
SIGNOFF_CFG  := signoff/$(TOP).toml
FLOW_SDC     := constraints/flow.sdc
PYTHON       ?= python3

# RTL in dependency order, as the design description lists it
RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := synth

# ---------------------------------------------------------------------------
# Stage rules
# ---------------------------------------------------------------------------

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk

# The revision code instantiates tie cells, which the bench's own Verilator
# cell models do not cover.
TB_CELLS_VERILATOR += tests/tie_cell_models.sv
-include flow/flow.mk
-include tests/checks.mk
-include tests/unit/unit.mk
-include tests/timing.mk
-include tests/power.mk
-include tests/test_power.mk
-include tests/patterns.mk
-include dft/dft.mk
-include eco/eco.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Equivalence (eq) is a rule of the tools include.
synth: $(SYNTH_NET)

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

# The kit models are read as libraries, so only the modules that the RTL
# instantiates are elaborated from them. Their own warnings do not count:
# lint fails on any message that points into rtl/.
KIT_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LINT_DIR     := $(BUILD)/lint

lint:
	@mkdir -p $(LINT_DIR)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --timescale 1ns/1ps --top-module $(TOP) \
	    $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS)) > $(LINT_DIR)/lint.log 2>&1 || { cat $(LINT_DIR)/lint.log; exit 1; }
	! grep -E '^%(Warning|Error)[^:]*: rtl/' $(LINT_DIR)/lint.log

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The placed database when the flow has written one, else the netlist
EARLY_INPUT  ?= $(firstword $(wildcard $(BUILD)/pnr/*place*.def) $(SYNTH_NET))

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CFG) --early $(EARLY_INPUT)

signoff-sources:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The whole level from the sources to the filled GDS, then the sign-off
# command and the project's own checks on it
signoff: $(BUILD)/pnr/final.gds
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory checks

ci:
	.ci/run

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

# build may be a link to a cache, so its contents go and the link stays.
clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/signoff

.PHONY: synth lint signoff-early signoff-sources signoff ci clean

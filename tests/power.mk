# ---------------------------------------------------------------------------
# power.mk   Power breakdown by unit and kind
# ---------------------------------------------------------------------------
# Included by the top Makefile after tests/checks.mk, whose netlist rule,
# CHECK_SIGNOFF_DIR and CHECK_MAKE it takes, with KIT, TB_FILES and
# TB_PERIOD_NS from the tools include and tb/tb.mk.

POWER_DIR       ?= $(BUILD)/power
POWER_NETLIST   ?= $(CHECK_NETLIST)
POWER_SIGNOFF   ?= $(CHECK_SIGNOFF_DIR)
POWER_CORNER    := typ_1p20V_25C
POWER_SPEF      ?= $(POWER_SIGNOFF)/parasitics/$(POWER_CORNER).spef
POWER_REPORT    ?= $(POWER_SIGNOFF)/report.json
POWER_SDC       := constraints/func.sdc
POWER_WINDOWS   := peak frame idle
POWER_JOBS      ?= 4
POWER_THREADS   ?= 1
POWER_SEED      ?= 1
POWER_TOLERANCE ?= 0.02

# The cells are timed with the flow platform's copy of their Liberty, which
# sign-off's power check reads too. The kit's newer revision has other pin
# capacitances and gave 1.1 mW (1.05%) more switching power at the peak of
# run 010. The cell models come from the same functions in either.
POWER_CELL_LIB  := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$(POWER_CORNER).lib
POWER_PAD_LIB   := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
POWER_SRAM_LIBS := $(VIEW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(POWER_CORNER).lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(POWER_CORNER).lib
POWER_LIBS      := $(POWER_CELL_LIB) $(POWER_PAD_LIB) $(POWER_SRAM_LIBS)

# The memories keep the kit's models, as the bench uses them.
POWER_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
POWER_SIM_MODELS  := $(POWER_SRAM_MODELS) $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

POWER_INPUTS    := $(POWER_DIR)/inputs
POWER_SIM_DIR   := $(POWER_DIR)/sim
POWER_BENCH     := $(POWER_SIM_DIR)/beigel_flp_tb
POWER_HARNESS   := tests/power/power_window.sv
POWER_RUN_ARGS  := +test=workload +period_ns=$(TB_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+$(POWER_SEED)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
$(POWER_INPUTS)/final.v: FORCE
	@test -s $(POWER_NETLIST) || { echo "power-breakdown: FAIL, $(POWER_NETLIST) is missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(POWER_NETLIST) $@ || cp $(POWER_NETLIST) $@

$(POWER_INPUTS)/$(POWER_CORNER).spef: FORCE
	@test -s $(POWER_SPEF) || { echo "power-breakdown: FAIL, $(POWER_SPEF) is missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(POWER_SPEF) $@ || cp $(POWER_SPEF) $@

# ---------------------------------------------------------------------------
# Netlist simulation
# ---------------------------------------------------------------------------
# The kit's cell models are built on primitives that Verilator does not
# take, so the cells and pads are modelled from their Liberty functions.
$(POWER_DIR)/cell_models.sv: $(POWER_INPUTS)/final.v scripts/liberty_cell_models.py
	$(PYTHON) scripts/liberty_cell_models.py --liberty $(POWER_CELL_LIB) $(POWER_PAD_LIB) \
	    --netlist $< --other-models $(POWER_SRAM_MODELS) --output $@ || { rm -f $@; exit 1; }

# The build takes about a quarter of an hour. Only the design's own scope
# is traced, without the nets inside the cell models.
$(POWER_BENCH): $(POWER_DIR)/cell_models.sv $(POWER_INPUTS)/final.v $(TB_FILES) $(POWER_HARNESS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -j $(POWER_JOBS) \
	    --trace-saif --trace-underscore --trace-depth 2 --x-initial unique --x-assign unique \
	    --top-module beigel_flp_tb --Mdir $(POWER_SIM_DIR) -o beigel_flp_tb $(addprefix -v ,$(POWER_SIM_MODELS)) \
	    $(POWER_DIR)/cell_models.sv $(POWER_INPUTS)/final.v $(TB_FILES) $(POWER_HARNESS) \
	    > $(POWER_SIM_DIR)/build.log 2>&1 \
	    || { grep -E '^%Error' $(POWER_SIM_DIR)/build.log | head -20; exit 1; }

# A whole run without a trace gives the events that bound the windows.
$(POWER_DIR)/windows.txt: $(POWER_BENCH) scripts/power_windows.py
	$< $(POWER_RUN_ARGS) > $(POWER_DIR)/survey.log 2>&1
	@grep -E '^(BENCH|FIGURE)' $(POWER_DIR)/survey.log
	$(PYTHON) scripts/power_windows.py --log $(POWER_DIR)/survey.log --output $@ || { rm -f $@; exit 1; }

# One run a window, as the trace counts to the end of the run. The idle
# window ends with the run, which its end of 0 leaves alone.
POWER_WINDOW = $(wordlist 2,3,$(shell grep '^$(1) ' $(POWER_DIR)/windows.txt))

define power_window
$(POWER_DIR)/$(1)/activity.tsv: $(POWER_DIR)/windows.txt scripts/saif_activity.py
	@mkdir -p $$(@D)
	@rm -f $$(@D)/activity.saif
	@window="$$(POWER_WINDOW_$(1))"; test -n "$$$$window" || window="$$(call POWER_WINDOW,$(1))"; \
	set -- $$$$window; test $$$$# -eq 2 || { echo "power-breakdown: FAIL, no $(1) window"; exit 1; }; \
	start=$$$$(date +%s); \
	$(POWER_BENCH) $(POWER_RUN_ARGS) +power_saif=$$(@D)/activity.saif +power_from_ns=$$$$1 +power_to_ns=$$$$2 \
	    > $$(@D)/sim.log 2>&1; \
	echo "power-breakdown: $(1) window $$$$1 to $$$$2 ns simulated in $$$$(( $$$$(date +%s) - start )) s"
	$$(PYTHON) scripts/saif_activity.py --saif $$(@D)/activity.saif --log $$(@D)/sim.log \
	    --period-ns $(TB_PERIOD_NS) --output $$@ || { rm -f $$@; exit 1; }

$(POWER_DIR)/$(1)/instances.tsv: $(POWER_DIR)/$(1)/activity.tsv $(POWER_INPUTS)/final.v \
        $(POWER_INPUTS)/$(POWER_CORNER).spef scripts/power_breakdown.tcl $(POWER_SDC)
	@rm -f $$@ $$(@D)/clock_pins.tsv
	POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_INPUTS)/final.v POWER_TOP=$(TOP) POWER_SDC=$(POWER_SDC) \
	    POWER_SPEF=$(POWER_INPUTS)/$(POWER_CORNER).spef POWER_ACTIVITY=$$< POWER_INSTANCES=$$@.new \
	    POWER_CLOCK_PINS=$$(@D)/clock_pins.tsv sta -no_splash -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl \
	    > $$(@D)/sta.log 2>&1 || { tail -5 $$(@D)/sta.log; exit 1; }
	@grep '^power-breakdown:' $$(@D)/sta.log
	@test -s $$(@D)/clock_pins.tsv || { echo "power-breakdown: FAIL, no clock pin table for $(1)"; exit 1; }
	@mv $$@.new $$@

endef
$(foreach window,$(POWER_WINDOWS),$(eval $(call power_window,$(window))))

.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)/activity.tsv $(POWER_DIR)/$(window)/instances.tsv)

# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------
# The peak window's total must agree with the sign-off report of the same
# layout within POWER_TOLERANCE.
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)/instances.tsv)
	@test -s $(POWER_REPORT) || { echo "power-breakdown: FAIL, $(POWER_REPORT) is missing"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --netlist $(POWER_INPUTS)/final.v --liberty $(POWER_LIBS) \
	    --windows $(foreach window,$(POWER_WINDOWS),$(window):$(POWER_DIR)/$(window)) \
	    --period-ns $(TB_PERIOD_NS) --signoff-report $(POWER_REPORT) --tolerance $(POWER_TOLERANCE) \
	    --output $(POWER_DIR)/tables

# A netlist with a cell that no model covers must stop the model step, and
# a peak window of no length must stop the activity step. The second case
# runs the bench of the real netlist, which it links, and takes the window
# list as it stands.
POWER_BROKEN := $(POWER_DIR)/selftest

power-breakdown-selftest: $(POWER_INPUTS)/final.v $(POWER_DIR)/windows.txt
	@rm -rf $(POWER_BROKEN)
	@mkdir -p $(POWER_BROKEN)/model
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' $(POWER_INPUTS)/final.v > $(POWER_BROKEN)/model/final.v
	@if $(CHECK_MAKE) $(POWER_BROKEN)/model/cell_models.sv POWER_DIR=$(POWER_BROKEN)/model \
	        POWER_NETLIST=$(POWER_BROKEN)/model/final.v > $(POWER_BROKEN)/model.log 2>&1; then \
	    echo "power-breakdown-selftest: FAIL, a cell without a model passed"; exit 1; fi
	grep -H 'FAIL liberty models: no model for sg13g2_nand2_9 (1 instances)' $(POWER_BROKEN)/model.log
	@mkdir -p $(POWER_BROKEN)/window
	cp $(POWER_DIR)/windows.txt $(POWER_BROKEN)/window/
	@ln -sfn $(abspath $(POWER_SIM_DIR)) $(POWER_BROKEN)/window/sim
	@if $(CHECK_MAKE) -o $(POWER_BROKEN)/window/windows.txt $(POWER_BROKEN)/window/peak/activity.tsv \
	        POWER_DIR=$(POWER_BROKEN)/window \
	        POWER_WINDOW_peak="3255421 3255421" > $(POWER_BROKEN)/window.log 2>&1; then \
	    echo "power-breakdown-selftest: FAIL, an empty window passed"; exit 1; fi
	grep -H 'FAIL activity: .*empty window' $(POWER_BROKEN)/window.log
	@echo "power-breakdown-selftest: pass, the missing model and the empty window were found"

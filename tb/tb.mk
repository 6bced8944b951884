# ---------------------------------------------------------------------------
# tb.mk   Testbench build and run rules
# ---------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk, which supplies KIT and
# SIM_BENCH, the simulator command that takes a file list and then further
# sources and plusargs. Runs are taken from design.json.

TB_DIR          := $(BUILD)/tb
TB_BENCH        := import json; bench = json.load(open("design.json"))["bench"]
TB_FILES        := $(shell $(PYTHON) -c '$(TB_BENCH); print(" ".join(bench["files"]))')
TB_RUNS         := $(shell $(PYTHON) -c '$(TB_BENCH); print(" ".join(a.split("=", 1)[1] for a in bench["plusargs"]))')
TB_PERIOD_NS    := 8.51
TB_CHECKERS     := tests/assertions/profile_latency_check.sv
TB_ASSERTIONS   := tests/assertions/meeting_probes.sv \
                   tests/assertions/clock_gate_check.sv \
                   tests/assertions/reset_release_check.sv
TB_LATENCY_RUN  ?= abort_capture
TB_JOBS         ?= 8
RUN             ?= workload

TB_MODELS       := $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TB_CELLS_SIM    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Verilator leaves the delayed nets of the kit latch models undriven, so its
# build takes functional models of the few cells that the RTL instantiates.
TB_CELLS_VERILATOR := tb/cell_models.sv

# A run passes when its log holds BENCH PASS and no error line.
TB_JUDGE         = grep -q '^BENCH PASS' $(1) && ! grep -qE '^(BENCH FAIL|ERROR|%Error)' $(1)

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------

# FUNCTIONAL selects the plain function of the memory models, as the sign-off
# build does, instead of the variant that routes every pin through the
# delayed nets of its timing checks.
# The bound checks reach inside the design, which the sign-off bench may not,
# so only these builds carry them. The bench counts on them for the meetings
# that its tuned stimuli must reach.
$(TB_DIR)/files.f: design.json tb/tb.mk
	@mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(TB_MODELS) $(TB_CELLS_SIM)) $(RTL_FILES) $(TB_FILES) \
	    $(TB_ASSERTIONS) > $@

# ---------------------------------------------------------------------------
# Simulator runs
# ---------------------------------------------------------------------------

tb-sim: $(TB_DIR)/files.f
	$(SIM_BENCH) $< +test=$(RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/sim_$(RUN).log 2>&1; \
	    tail -3 $(TB_DIR)/sim_$(RUN).log
	$(call TB_JUDGE,$(TB_DIR)/sim_$(RUN).log)

tb-sim-all: $(TB_DIR)/files.f
	@status=0; \
	for run in $(TB_RUNS); do \
	    $(SIM_BENCH) $< +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/sim_$$run.log 2>&1; \
	    if $(call TB_JUDGE,$(TB_DIR)/sim_$$run.log); then echo "$$run: pass"; \
	    else echo "$$run: FAIL ($(TB_DIR)/sim_$$run.log)"; status=1; fi; \
	done; exit $$status

# The checker binds into the search unit, so it runs in the simulator only
# and never in the sign-off build of the testbench.
tb-latency: $(TB_DIR)/files.f
	$(SIM_BENCH) $< $(TB_CHECKERS) +test=$(TB_LATENCY_RUN) +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_DIR)/latency.log 2>&1; tail -4 $(TB_DIR)/latency.log
	$(call TB_JUDGE,$(TB_DIR)/latency.log)
	grep -qE '^profile latency: [1-9][0-9]* reads checked in [0-9]+ lanes, 0 mismatches' $(TB_DIR)/latency.log

# A clock gate whose test enable is stuck at 1 runs its clock while the
# unit is idle, which no pin shows. The bound gate check must find it.
TB_BROKEN_DIR   := $(TB_DIR)/broken_gate
TB_GATE_RUN     ?= registers

tb-gate-check-selftest: $(TB_DIR)/files.f
	@mkdir -p $(TB_BROKEN_DIR)
	sed 's/\.SCE (test_enable)/.SCE (1'"'"'b1)/' rtl/clock_gate.sv > $(TB_BROKEN_DIR)/clock_gate.sv
	@grep -q "SCE (1'b1)" $(TB_BROKEN_DIR)/clock_gate.sv || { echo "tb-gate-check-selftest: FAIL, no broken copy"; exit 1; }
	sed 's#^$(abspath rtl/clock_gate.sv)$$#$(abspath $(TB_BROKEN_DIR))/clock_gate.sv#; s#^rtl/clock_gate.sv$$#$(TB_BROKEN_DIR)/clock_gate.sv#' \
	    $< > $(TB_BROKEN_DIR)/files.f
	@grep -q 'broken_gate/clock_gate.sv' $(TB_BROKEN_DIR)/files.f || { echo "tb-gate-check-selftest: FAIL, copy not listed"; exit 1; }
	@if $(SIM_BENCH) $(TB_BROKEN_DIR)/files.f +test=$(TB_GATE_RUN) +period_ns=$(TB_PERIOD_NS) \
	        > $(TB_BROKEN_DIR)/sim.log 2>&1 && $(call TB_JUDGE,$(TB_BROKEN_DIR)/sim.log); then \
	    echo "tb-gate-check-selftest: FAIL, the stuck test enable passed"; exit 1; fi
	grep -m1 'GCLK pulsed with its enable low' $(TB_BROKEN_DIR)/sim.log
	@echo "tb-gate-check-selftest: pass, the stuck test enable was found"

.PHONY: tb-gate-check-selftest

# ---------------------------------------------------------------------------
# Verilator runs
# ---------------------------------------------------------------------------

TB_VERILATOR_DIR := $(TB_DIR)/verilator
TB_VERILATOR_BIN := $(TB_VERILATOR_DIR)/beigel_flp_tb

$(TB_VERILATOR_BIN): $(RTL_FILES) $(TB_FILES) $(TB_CELLS_VERILATOR) $(TB_ASSERTIONS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -j $(TB_JOBS) \
	    --top-module beigel_flp_tb --Mdir $(TB_VERILATOR_DIR) -o beigel_flp_tb \
	    $(addprefix -v ,$(TB_MODELS)) $(TB_CELLS_VERILATOR) $(RTL_FILES) $(TB_FILES) $(TB_ASSERTIONS) \
	    > $(TB_VERILATOR_DIR)/build.log 2>&1 \
	    || { grep -E '^%Error' $(TB_VERILATOR_DIR)/build.log | head -20; exit 1; }

tb-verilator: $(TB_VERILATOR_BIN)
	$< +test=$(RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/verilator_$(RUN).log 2>&1; \
	    grep -E '^(BENCH|FIGURE|NOTE)' $(TB_DIR)/verilator_$(RUN).log | tail -6
	$(call TB_JUDGE,$(TB_DIR)/verilator_$(RUN).log)

# Prints the wall time of each run, because all runs together must stay
# under 40 s for the sign-off bench check.
tb-verilator-all: $(TB_VERILATOR_BIN)
	@status=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	    run_start=$$(date +%s.%N); \
	    $< +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/verilator_$$run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	    if $(call TB_JUDGE,$(TB_DIR)/verilator_$$run.log); then echo "$$run: pass, $$seconds s"; \
	    else echo "$$run: FAIL, $$seconds s ($(TB_DIR)/verilator_$$run.log)"; status=1; fi; \
	done; \
	echo "total: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	grep -h '^FIGURE' $(TB_DIR)/verilator_*.log; exit $$status

.PHONY: tb-sim tb-sim-all tb-latency tb-verilator tb-verilator-all

# ---------------------------------------------------------------------------
# tools.mk   Tool command lines, synthesis and equivalence rules
# ---------------------------------------------------------------------------
# Included by the top Makefile, which sets BUILD, TOP, RTL_FILES and
# FLOW_SDC before it.

KIT          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# Command lines
# ---------------------------------------------------------------------------

SYNTH        := gatesyn
PNR          := laypnr -exit
PNR_HOOKS    := tools/pnr_hooks.tcl
export PNR_HOOKS
SIM          := poppy sim
EQUIV        := eqcheck

# Simulator entry points for the testbench rules
SIM_RUN      := poppy sim
SIM_FLAGS    := --top beigel_flp_tb
SIM_SEED     ?= 1
SIM_VERILATE := poppy verilate
SIM_BENCH    := poppy sim --top beigel_flp_tb --seed $(SIM_SEED) +notimingchecks -f
SIM_CHECK    := poppy sim --seed $(SIM_SEED) +notimingchecks --top
SIM_GATES    := poppy sim --seed $(SIM_SEED) -nospecify +notimingchecks --top

# Timing simulation of the layout netlist: SDF delays, negative limits
# acting, a notifier that turns its cell unknown, and every violation
# written to a table. A run takes one thread. SIM_SDF takes the column (min
# or max), the instance and the file. The table stops the run behind its
# hundredth row.
SIM_TIMING       := poppy sim --seed $(SIM_SEED) +neg_tchk -tchk_xgen --threads 1 --top
SIM_SDF           = -sdf $(1):$(2)=$(3)
SIM_TCHK_TABLE    = -tchk_report $(1) -tchk_report_limit 100

# Log lines of a complete annotation, with every negative limit placed,
# and of a run without violations
SIM_SDF_COMPLETE := ^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;.* 0 infeasible$$
SIM_TCHK_CLEAN   := ^\[tchk\] timing checks \(notifier x-injection ON, unit 1ps\): 0 violation\(s\)

# Simulator threads of one run, for runs that go side by side, each pinned
# to a CPU of its own. $(1) is the thread count.
SIM_THREADS       = --threads $(1)

# Activity of a gate-level run for the test-mode power: $(1) the SAIF file,
# $(2) the instance path of the chip, $(3) the start of the count in
# simulator ticks (1 ps with the benches' 1ns/1ps). The count runs to the
# end of the run.
SIM_ACTIVITY      = --activity $(1) --activity-scope $(2) --activity-from $(3)

# Delays for simulation: the router writes the reset and set arcs, which
# its timing leaves out, as 0 unless it is asked to work them out.
PNR_SDF_FLAGS    := -compute_unused_arcs

# Flat timing of the hand-off views against sign-off's figures. The open
# timer is used, because the router's timer read a recovery path into a
# bank's read register 13 ps worse than sign-off on the layout of 1.2. The
# ports' own figures stay with the router, since the open timer crashed in
# that script.
VIEW_STA         := sta -no_init -no_splash -exit

# Messages of the router for a constraint that matches no object
PNR_UNMATCHED := \[WARNING STA-0(36[0-9]|47[0-9])\]

# ---------------------------------------------------------------------------
# Slow-corner views
# ---------------------------------------------------------------------------

CELL_LIB     := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB      := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIBS    := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SLOW_LIBS    := $(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR    := $(BUILD)/synth
SYNTH_NET    := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_INPUTS := design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl

# The stamp holds the hashes of every input and is rewritten only when one
# of them changes, so a file that is touched or checked out again with the
# same content does not start synthesis.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/files.f: $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

$(SYNTH_NET): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/files.f
	rm -rf $(SYNTH_STAGES)
	$(SYNTH) tools/synth.tcl $(TOP) $(SYNTH_DIR)/files.f $(FLOW_SDC) $@ $(SYNTH_STAGES) \
	    $(SYNTH_DIR)/reports > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The placed netlist with its scan chains, written by the rule in
# tests/checks.mk; EQ_NETLIST=$(SYNTH_NET) checks the synthesized one.
EQ_NETLIST   ?= $(BUILD)/checks/netlist/4_place.v
EQ_DIR       := $(BUILD)/eq
EQ_TIME      ?= 3600
EQ_THREADS   ?= 8

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with its inputs one level below.
EQ_REAL       = $(realpath $(EQ_DIR))

$(EQ_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/files.f tools/tools.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) --names slang $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --findings $(EQ_DIR)/in/ref.findings -o $@ $(abspath $(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# Pad cells as logic
# The checker takes every pad cell of the kit library for a box that is
# compared at its pins, so a constant on a pad input never reaches the core.
# This library gives the signal pads as buffers and the supply pads as empty
# cells, and stands in for the kit's pad library in the job. A pad cell that
# is not listed here makes the job fail as an unknown cell.
define EQ_PAD_CELLS
library (pad_logic) {
  delay_model             : table_lookup;
  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (sg13g2_IOPadVdd) { }
  cell (sg13g2_IOPadVss) { }
  cell (sg13g2_IOPadIOVdd) { }
  cell (sg13g2_IOPadIOVss) { }
}
endef
export EQ_PAD_CELLS

EQ_LIBS      := $(CELL_LIB) $(SRAM_LIBS)

$(EQ_DIR)/in/pads.lib: tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' "$$EQ_PAD_CELLS" > $@

# test_mode puts scan_out on law_data[3:0] and core_clk on every domain, and
# scan_en shifts the chains, so both are held at their functional values.
$(EQ_DIR)/job.yaml: $(EQ_DIR)/in/ref.v tools/tools.mk
	@mkdir -p $(@D)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)') 'in/pads.lib'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'echo_clk', 'spi_clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; \
	  echo "budget_wall_s: $(EQ_TIME)"; \
	  echo "threads: $(EQ_THREADS)"; } > $@

eq: $(EQ_DIR)/job.yaml $(EQ_DIR)/in/pads.lib $(EQ_NETLIST)
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/in/net.v
	$(PYTHON) scripts/fold_gate_copies.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	cd $(EQ_REAL) && $(EQUIV) --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

FORCE:

.PHONY: eq FORCE

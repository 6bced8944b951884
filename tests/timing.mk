# ---------------------------------------------------------------------------
# timing.mk   Timing simulation of the layout netlist
# ---------------------------------------------------------------------------
# Included by the top Makefile after tests/checks.mk. Needs SIM_TIMING,
# SIM_SDF, SIM_TCHK_TABLE, SIM_SDF_COMPLETE, SIM_TCHK_CLEAN and
# PNR_SDF_FLAGS from the tools include, VIEW_LIBS_* from flow/views.mk, and
# the netlist rule, CHECK_* settings and TB_* file lists of tests/checks.mk
# and tb/tb.mk.

TIMING_DIR      := $(CHECK_DIR)/timing
TIMING_NETLIST  ?= $(TIMING_DIR)/netlist/$(notdir $(CHECK_NETLIST))
TIMING_SIGNOFF  ?= $(CHECK_SIGNOFF_DIR)
TIMING_SDC      := constraints/functional.sdc
TIMING_CORNERS  ?= slow_1p08V_125C fast_1p32V_m40C
TIMING_RUNS     ?= frame bist scan
TIMING_JOBS     ?= 4
TIMING_TAG      ?=

# The slow corner takes the maximum delays, drives every input at the end
# of its budget and strobes every output at the end of its own, for setup.
# The fast corner takes the minimum delays, drives inputs at the start of
# their budget and strobes outputs at the next capture edge, for hold.
TIMING_BUDGET_slow_1p08V_125C := late
TIMING_BUDGET_fast_1p32V_m40C := early
TIMING_DELAYS_slow_1p08V_125C := max
TIMING_DELAYS_fast_1p32V_m40C := min

# Each run takes the SDF of its mode. The mission SDF leaves out the checks
# of the first stages of the two-stage synchronizers and of both stages of
# the reset synchronizers, which see rst_n rise at any point of their clock,
# and the checks of every scan input (SCD), which scan_en low shuts out. The
# chain heads take echo_data[3:0] there, which changes with echo_clk. The
# shift SDF keeps every check, because test mode puts every domain on
# core_clk.
TIMING_MODE_frame := func
TIMING_MODE_bist  := func
TIMING_MODE_scan  := shift
TIMING_QUIET_func  := --quiet '*/stage1$$_DFF_*' '*_rst_sync/u_sync/q$$_DFF_*' --quiet-pins SCD
TIMING_QUIET_shift :=

# The frame run goes up to the first law words that leave the chip, about
# an hour at each corner with four runs side by side. For a shorter run,
# TIMING_FRAME_ARGS=+search_cycles=131072 cuts it halfway through the search
# (131,072 of its 262,144 core cycles), before any law word leaves.
TIMING_FRAME_ARGS ?=

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The netlist of the checks leaves out the antenna diodes, but sign-off's
# SPEF holds each diode pin as a node of its net, and a net whose wire runs
# through a diode pin is then only partly annotated (the output of the
# test_mode pad in release 1.1). The timing netlist keeps the diodes, as
# the checks' rule writes it otherwise, dated against the database.
$(TIMING_DIR)/netlist/%.v: FORCE | check-commands
	@test -s $(PNR_RESULTS)/$*.odb || { echo "FAIL: $(PNR_RESULTS)/$*.odb is missing"; exit 1; }
	@if [ ! -s $@ ] || [ $(PNR_RESULTS)/$*.odb -nt $@ ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
	    mkdir -p $(@D); rm -f $@; \
	    echo "writing $@ from $(PNR_RESULTS)/$*.odb, antenna diodes kept"; \
	    NETLIST_KEEP_DIODES=1 NETLIST_DB=$(PNR_RESULTS)/$*.odb NETLIST_FILE=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1; \
	    test -s $@ || { tail -20 $(@D)/$*.log; echo "FAIL: no netlist written from $(PNR_RESULTS)/$*.odb"; exit 1; }; \
	fi

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------
# One corner a session of the router, from sign-off's parasitics of that
# corner and the libraries that sign-off reads for it
$(TIMING_DIR)/%.raw.sdf: $(TIMING_NETLIST) scripts/write_sdf.tcl $(TIMING_SDC) | check-commands
	@test -s $(TIMING_SIGNOFF)/parasitics/$*.spef || { echo "FAIL: $(TIMING_SIGNOFF)/parasitics/$*.spef is missing"; exit 1; }
	@test -n "$(VIEW_LIBS_$*)" || { echo "FAIL: no libraries listed for corner $*"; exit 1; }
	@mkdir -p $(@D)
	SDF_CORNER=$* SDF_FILE=$@ SDF_LIBS="$(VIEW_LIBS_$*)" SDF_NETLIST=$(TIMING_NETLIST) SDF_TOP=$(TOP) SDF_FLAGS="$(PNR_SDF_FLAGS)" \
	    SDF_SPEF=$(TIMING_SIGNOFF)/parasitics/$*.spef SDF_SDC=$(TIMING_SDC) \
	    $(PNR) scripts/write_sdf.tcl > $(TIMING_DIR)/sdf_$*.log 2>&1 \
	    || { tail -5 $(TIMING_DIR)/sdf_$*.log; rm -f $@; exit 1; }
	@grep '^timing-sdf:' $(TIMING_DIR)/sdf_$*.log

define timing_sdf
$(TIMING_DIR)/%_$(1).sdf: $(TIMING_DIR)/%.raw.sdf scripts/simulation_sdf.py tests/timing.mk
	$$(PYTHON) scripts/simulation_sdf.py $$< $$@ $$(TIMING_QUIET_$(1)) > $$(TIMING_DIR)/sdf_$$*_$(1).log \
	    || { cat $$(TIMING_DIR)/sdf_$$*_$(1).log; rm -f $$@; exit 1; }
	@tail -1 $$(TIMING_DIR)/sdf_$$*_$(1).log

endef
$(foreach mode,func shift,$(eval $(call timing_sdf,$(mode))))

.SECONDARY: $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(corner).raw.sdf)

.PHONY: timing-sdf
timing-sdf: $(foreach corner,$(TIMING_CORNERS),$(foreach mode,func shift,$(TIMING_DIR)/$(corner)_$(mode).sdf))

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# The kit models are read without FUNCTIONAL, so that the SRAMs keep their
# timing checks and delayed pins. The harness takes the bench's package and
# board models, and not the bench itself.
TIMING_TB_FILES := $(filter-out %/beigel_flp_tb.sv,$(TB_FILES)) tests/timing_tb.sv

$(TIMING_DIR)/files.f: design.json tb/tb.mk tests/timing.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_MODELS) $(TIMING_NETLIST) $(TIMING_TB_FILES) > $@

$(TIMING_DIR)/chains.f: $(TIMING_NETLIST) | check-commands
	@test -s $(CHECK_CHAINS) || { echo "FAIL: $(CHECK_CHAINS) is missing"; exit 1; }
	@mkdir -p $(@D)
	@$(PYTHON) scripts/scan_chain_lengths.py --chains $(CHECK_CHAINS) --count 4 --netlist $(TIMING_NETLIST) --spares $(SPARE_PLAN) \
	    --output $@ > $(TIMING_DIR)/chains.log || { cat $(TIMING_DIR)/chains.log; rm -f $@; exit 1; }

# A run passes on exit status 0, BENCH PASS and no error line, an SDF that
# every cell, path and check took, and no timing violation. $(1) is the
# run, $(2) the corner and $(3) the SDF.
define timing_run
	@log=$(TIMING_DIR)/$(TIMING_TAG)$(1)_$(2).log; table=$(TIMING_DIR)/$(TIMING_TAG)$(1)_$(2).tsv; \
	rm -f $$log $$table; start=$$(date +%s); \
	$(SIM_TIMING) timing_tb -f $(TIMING_DIR)/files.f $(if $(filter scan,$(1)),-f $(TIMING_DIR)/chains.f) \
	    $(call SIM_SDF,$(TIMING_DELAYS_$(2)),timing_tb.dut,$(3)) $(call SIM_TCHK_TABLE,$$table) \
	    +run=$(1) +budget=$(TIMING_BUDGET_$(2)) $(CHECK_PERIOD) $(if $(filter frame,$(1)),$(TIMING_FRAME_ARGS)) \
	    > $$log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	violations=$$(( $$(cat $$table 2>/dev/null | wc -l) - 1 )); \
	if $(call CHECK_JUDGE,$$rc,$$log) && grep -qE '$(SIM_SDF_COMPLETE)' $$log \
	    && grep -qE '$(SIM_TCHK_CLEAN)' $$log && [ $$violations -eq 0 ]; then \
	    echo "timing-sim: $(1) $(2) pass, $(TIMING_DELAYS_$(2)) delays, $(TIMING_BUDGET_$(2)) budgets, simulated in $$seconds s"; \
	else \
	    grep -hE '^(ERROR|BENCH)' $$log | head -5; head -6 $$table 2>/dev/null; \
	    echo "timing-sim: $(1) $(2) FAIL, $$violations timing violations, simulated in $$seconds s ($$log)"; exit 1; \
	fi
endef

TIMING_TARGETS := $(foreach corner,$(TIMING_CORNERS),$(foreach run,$(TIMING_RUNS),timing-$(run)-$(corner)))

define timing_target
.PHONY: timing-$(1)-$(2)
timing-$(1)-$(2): $(TIMING_DIR)/$(2)_$(TIMING_MODE_$(1)).sdf $(TIMING_DIR)/files.f $(if $(filter scan,$(1)),$(TIMING_DIR)/chains.f) | check-commands
	$$(call timing_run,$(1),$(2),$(TIMING_DIR)/$(2)_$(TIMING_MODE_$(1)).sdf)

endef
$(foreach corner,$(TIMING_CORNERS),$(foreach run,$(TIMING_RUNS),$(eval $(call timing_target,$(run),$(corner)))))

# The SDFs are written first, one corner at a time, and the runs then go
# side by side. Every run goes to its end when another fails.
.PHONY: timing-sim timing-sim-runs
timing-sim: timing-sdf $(TIMING_DIR)/files.f $(TIMING_DIR)/chains.f
	@$(MAKE) --no-print-directory -j$(TIMING_JOBS) -k -O timing-sim-runs

timing-sim-runs: $(TIMING_TARGETS)

# ---------------------------------------------------------------------------
# Self-tests
# ---------------------------------------------------------------------------
# The SDF adjustments on a small file: the copied read rows, the merged
# windows, the synchronizer checks left out, and a failure on a cut file
.PHONY: timing-sdf-selftest
timing-sdf-selftest:
	$(PYTHON) -B -m pytest -q -p no:cacheprovider tests/test_simulation_sdf.py

# The slow SPEF without its second net must stop the SDF step: a loaded net
# without parasitics is never counted as an open output.
TIMING_BROKEN_SPEF := $(TIMING_DIR)/broken_annotation.spef

.PHONY: timing-sdf-annotation-selftest
timing-sdf-annotation-selftest: $(TIMING_NETLIST) | check-commands
	@mkdir -p $(TIMING_DIR)
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); start = text.index("*D_NET", text.index("*D_NET") + 1); \
	    end = text.index("*END", start) + 4; open(sys.argv[2], "w").write(text[:start] + text[end:])' \
	    $(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TIMING_BROKEN_SPEF)
	@if SDF_CORNER=slow_1p08V_125C SDF_FILE=$(TIMING_DIR)/broken_annotation.sdf SDF_LIBS="$(VIEW_LIBS_slow_1p08V_125C)" \
	    SDF_NETLIST=$(TIMING_NETLIST) SDF_TOP=$(TOP) SDF_FLAGS="$(PNR_SDF_FLAGS)" SDF_SPEF=$(TIMING_BROKEN_SPEF) \
	    SDF_SDC=$(TIMING_SDC) $(PNR) scripts/write_sdf.tcl > $(TIMING_DIR)/sdf_annotation_selftest.log 2>&1; then \
	    echo "timing-sdf-annotation-selftest: FAIL, a missing net passed"; exit 1; fi
	grep 'loaded drivers without parasitics' $(TIMING_DIR)/sdf_annotation_selftest.log
	@echo "timing-sdf-annotation-selftest: pass, the net without parasitics was found"

# The slow SDF with the setup limit of one scan flop's scan input raised
# to just below the shift period must fail the scan run on that flop. The
# shift data reaches it a few tenths of a nanosecond after the previous
# edge, inside the raised window, where the true window is under 0.1 ns.
# The flop is chain 1's at position 1000, as in the scan check's self-test.
TIMING_BROKEN_SDF := $(TIMING_DIR)/broken_setup.sdf
TIMING_BROKEN_NS  := 49.9

.PHONY: timing-sim-selftest
timing-sim-selftest: $(TIMING_DIR)/slow_1p08V_125C_shift.sdf $(TIMING_DIR)/files.f $(TIMING_DIR)/chains.f | check-commands
	@rm -f $(TIMING_DIR)/selftest_*
	$(PYTHON) tests/break_sdf.py $(TIMING_DIR)/slow_1p08V_125C_shift.sdf $(TIMING_BROKEN_SDF) \
	    --setup $(CHECK_CHAINS) 1 1000 SCD $(TIMING_BROKEN_NS)
	@if $(MAKE) --no-print-directory timing-selftest-run TIMING_TAG=selftest_; then \
	    echo "timing-sim-selftest: FAIL, the raised setup limit passed"; exit 1; fi
	@flop=$$($(PYTHON) tests/break_sdf.py --name $(CHECK_CHAINS) 1 1000); \
	grep -F "$$flop" $(TIMING_DIR)/selftest_scan_slow_1p08V_125C.tsv | head -2; \
	grep -qF "$$flop" $(TIMING_DIR)/selftest_scan_slow_1p08V_125C.tsv \
	    || { echo "timing-sim-selftest: FAIL, no violation on $$flop"; exit 1; }
	@echo "timing-sim-selftest: pass, the setup violation on chain 1 was found"

.PHONY: timing-selftest-run
timing-selftest-run:
	$(call timing_run,scan,slow_1p08V_125C,$(TIMING_BROKEN_SDF))

# ---------------------------------------------------------------------------
# test_power.mk   Power, static drop and current density in test modes
# ---------------------------------------------------------------------------
# Included by the top Makefile after tests/power.mk. Needs SIM_GATES,
# SIM_THREADS and SIM_ACTIVITY from the tools include, the CHECK_* settings of
# tests/checks.mk, VIEW_LIBS_* of flow/views.mk and TB_FILES of tb/tb.mk.

TEST_POWER_DIR       ?= $(BUILD)/test_power
TEST_POWER_NETLIST   ?= $(CHECK_NETLIST)
TEST_POWER_DEF       ?= $(CHECK_EM_DEF)
TEST_POWER_CORNERS   ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TEST_POWER_NETS      := VDD VSS
TEST_POWER_THREADS   ?= 1
TEST_POWER_OPENROAD  ?= openroad -no_splash -no_init -threads $(TEST_POWER_THREADS) -exit
TEST_POWER_HARNESS   := tests/power/test_power_window.sv

# Every run takes one thread. TEST_POWER_CPUS=0-5 keeps them on those
# cores, so that make -j6 uses six at most.
TEST_POWER_CPUS      ?=
TEST_POWER_PIN        = $(if $(TEST_POWER_CPUS),taskset -c $(TEST_POWER_CPUS))

TEST_POWER_VOLTS_slow_1p08V_125C := 1.08
TEST_POWER_VOLTS_typ_1p20V_25C   := 1.20
TEST_POWER_VOLTS_fast_1p32V_m40C := 1.32

# ---------------------------------------------------------------------------
# Benches and windows
# ---------------------------------------------------------------------------
# The shift and capture windows come from the ATPG patterns applied to the
# final netlist: the S shift cycles of one pattern and the cycle of its
# capture edge, the TEST_POWER_CAPTURE-th of a run that starts at pattern
# TEST_POWER_FIRST. By default the captured pattern is the one whose capture
# changes the most flops (dft/capture_changes.py). The runs read a copy
# of the pattern file, taken by the survey run, so that every window is
# placed on the patterns that it simulates. TEST_POWER_SHIFT_BENCH=scan
# takes the scan check's bench instead, which shifts random words and never
# captures. Its capture window is then the shift cycle after the shift window.
TEST_POWER_SHIFT_BENCH ?= patterns
TEST_POWER_PATTERNS    ?= $(BUILD)/atpg/patterns.pat
TEST_POWER_FIRST       ?= $$($(PYTHON) dft/capture_changes.py --before $$(( $(TEST_POWER_CAPTURE) - 1 )) $(@D)/patterns.pat)
TEST_POWER_CAPTURE     ?= 2
TEST_POWER_TESTER_NS   := 50

# The scan bench shifts a walking one, L + 8 zeros and L + 64 random bits
# into each chain, so the chains hold the most random data about 2L cycles
# after the reset. The stand-in window of S cycles is centred there.
TEST_POWER_SCAN_FIRST  ?= 3988

ifeq ($(TEST_POWER_SHIFT_BENCH),scan)
TEST_POWER_TOP_shift   := scan_tb
TEST_POWER_TB_shift    := tests/scan_tb.sv
TEST_POWER_LABEL_shift := stand-in: the scan check's bench shifting random words, not the ATPG patterns
TEST_POWER_LABEL_capture := stand-in: one more shift cycle of the scan check's bench, no capture
else
TEST_POWER_TOP_shift   := pattern_tb
TEST_POWER_TB_shift    := tests/pattern_tb.sv
TEST_POWER_LABEL_shift := $(TEST_POWER_PATTERNS), the shift cycles before capture edge $(TEST_POWER_CAPTURE)
TEST_POWER_LABEL_capture := $(TEST_POWER_PATTERNS), the cycle of capture edge $(TEST_POWER_CAPTURE)
endif

# The BIST tests one macro at a time. Each window is the March of one
# 512x64 macro, one of the capture bank in the northwest and one of the law
# bank in the northeast.
TEST_POWER_BIST_MACROS ?= 0 7
TEST_POWER_TOP_bist    := beigel_flp_tb
TEST_POWER_TB_bist     := $(TB_FILES)
TEST_POWER_ARGS_bist   := +test=bist $(CHECK_PERIOD)
$(foreach macro,$(TEST_POWER_BIST_MACROS),$(eval TEST_POWER_LABEL_bist$(macro) := BIST of macro $(macro) in beigel_flp_tb +test=bist))

# The calibration runs the chain on sign-off's workload window, at the
# corner of sign-off's power check.
TEST_POWER_CAL_CORNER  ?= typ_1p20V_25C
TEST_POWER_TOP_func    := beigel_flp_tb
TEST_POWER_TB_func     := $(TB_FILES)
TEST_POWER_ARGS_func   := +test=workload $(CHECK_PERIOD)
TEST_POWER_SDC_func    := constraints/func.sdc
TEST_POWER_BENCH_func  := func

TEST_POWER_WINDOWS     := shift capture $(addprefix bist,$(TEST_POWER_BIST_MACROS))
TEST_POWER_SDC_shift   := constraints/shift.sdc
TEST_POWER_SDC_capture := constraints/shift.sdc
TEST_POWER_BENCH_shift   := shift
TEST_POWER_BENCH_capture := shift
$(foreach macro,$(TEST_POWER_BIST_MACROS),$(eval TEST_POWER_SDC_bist$(macro) := constraints/bist.sdc))
$(foreach macro,$(TEST_POWER_BIST_MACROS),$(eval TEST_POWER_BENCH_bist$(macro) := bist))

.PHONY: test-power-commands
test-power-commands:
	@test -n "$(SIM_GATES)" -a -n "$(call SIM_THREADS,1)" -a -n "$(call SIM_ACTIVITY,file,scope,0)" \
	    || { echo "test-power: FAIL, SIM_GATES, SIM_THREADS or SIM_ACTIVITY is not set in the tools include"; exit 1; }

# ---------------------------------------------------------------------------
# Survey runs
# ---------------------------------------------------------------------------
# A run of each bench without activity gives the clock edges or BIST
# enables that place the windows, and must pass. Its plusargs are kept in
# args.f, from which every window of the bench runs again.
$(TEST_POWER_DIR)/%/files.f: $(TEST_POWER_NETLIST) tests/test_power.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL +define+TEST_POWER_TOP=$(TEST_POWER_TOP_$*) $(CHECK_MODELS) \
	    $(TEST_POWER_NETLIST) $(TEST_POWER_TB_$*) $(TEST_POWER_HARNESS) > $@

define test_power_survey
	@log=$(@D)/survey.log; start=$$(date +%s); \
	$(TEST_POWER_PIN) $(SIM_GATES) $(TEST_POWER_TOP_$(1)) $(call SIM_THREADS,1) -f $(@D)/files.f -f $(@D)/args.f $(2) \
	    > $$log 2>&1; rc=$$?; \
	echo $$(( $$(date +%s) - start )) > $(@D)/survey.seconds; \
	grep -E '^(NOTE .*(patterns run|BIST finished)|BENCH)' $$log; \
	$(call CHECK_JUDGE,$$rc,$$log) || { echo "test-power: FAIL, the $(1) survey run did not pass ($$log)"; exit 1; }
endef

$(TEST_POWER_DIR)/shift/windows.txt: $(TEST_POWER_DIR)/shift/files.f $(TEST_POWER_HARNESS) \
        $(wildcard $(TEST_POWER_PATTERNS)) scripts/test_power_windows.py | test-power-commands check-commands
	@rm -f $@
ifeq ($(TEST_POWER_SHIFT_BENCH),scan)
	@test -s $(CHECK_CHAINS) || { echo "test-power: FAIL, $(CHECK_CHAINS) is missing"; exit 1; }
	$(PYTHON) scripts/scan_chain_lengths.py --chains $(CHECK_CHAINS) --count 4 --netlist $(TEST_POWER_NETLIST) \
	    --spares $(SPARE_PLAN) --output $(@D)/args.f
	$(call test_power_survey,shift,+power_edges)
	$(PYTHON) scripts/test_power_windows.py --log $(@D)/survey.log --kind scan --first-edge $(TEST_POWER_SCAN_FIRST) \
	    --shift-cycles $$(sed -n 's/^+chain[0-9]*_flops=//p' $(@D)/args.f | sort -n | tail -1) \
	    --period-ns $(TEST_POWER_TESTER_NS) --output $@
else
	@test -s $(TEST_POWER_PATTERNS) || { echo "test-power: FAIL, $(TEST_POWER_PATTERNS) is missing"; exit 1; }
	cp $(TEST_POWER_PATTERNS) $(@D)/patterns.pat
	@total=$$(awk '$$1 == "patterns" { print $$2; exit }' $(@D)/patterns.pat); first=$(TEST_POWER_FIRST) \
	    || { echo "test-power: FAIL, no capture pattern chosen"; exit 1; }; \
	printf '%s\n' +patterns=$(abspath $(@D))/patterns.pat +first=$${first:-$$(( total / 2 ))} \
	    +count=$$(( $(TEST_POWER_CAPTURE) + 2 )) > $(@D)/args.f; \
	echo "test-power: $(TEST_POWER_PATTERNS), sha256 $$(sha256sum $(@D)/patterns.pat | cut -c1-16)," \
	    "$$total patterns, run $$(tr '\n' ' ' < $(@D)/args.f | sed 's#+patterns=[^ ]* ##')"
	$(call test_power_survey,shift,+power_edges)
	$(PYTHON) scripts/test_power_windows.py --log $(@D)/survey.log --kind patterns --capture $(TEST_POWER_CAPTURE) \
	    --shift-cycles $$(awk '$$1 == "shift_cycles" { print $$2; exit }' $(@D)/patterns.pat) \
	    --period-ns $(TEST_POWER_TESTER_NS) --output $@
endif

$(TEST_POWER_DIR)/bist/windows.txt: $(TEST_POWER_DIR)/bist/files.f $(TEST_POWER_HARNESS) scripts/test_power_windows.py \
        | test-power-commands
	@rm -f $@
	@printf '%s\n' $(TEST_POWER_ARGS_bist) > $(@D)/args.f
	$(call test_power_survey,bist,+power_macros)
	$(PYTHON) scripts/test_power_windows.py --log $(@D)/survey.log --kind bist --macros $(TEST_POWER_BIST_MACROS) \
	    --period-ns $(TB_PERIOD_NS) --output $@

# ---------------------------------------------------------------------------
# Activity of each window
# ---------------------------------------------------------------------------
# The simulator counts from the window's start, and the harness ends the
# run at the window's end. Times are passed to the simulator in ticks of
# 1 ps, the benches' precision.
define test_power_activity
$(TEST_POWER_DIR)/$(1)/activity.saif: $(TEST_POWER_DIR)/$(2)/windows.txt $(TEST_POWER_DIR)/$(2)/files.f \
        | test-power-commands
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/sim.log
	@set -- $$$$(grep '^$(1) ' $$<); test $$$$# -eq 5 || { echo "test-power: FAIL, no $(1) window in $$<"; exit 1; }; \
	ticks=$$$$(awk "BEGIN { printf \"%.0f\", $$$$2 * 1000 }"); start=$$$$(date +%s); \
	$$(TEST_POWER_PIN) $(SIM_GATES) $(TEST_POWER_TOP_$(2)) $$(call SIM_THREADS,1) \
	    -f $(TEST_POWER_DIR)/$(2)/files.f -f $(TEST_POWER_DIR)/$(2)/args.f \
	    +power_from_ns=$$$$2 +power_to_ns=$$$$3 $$(call SIM_ACTIVITY,$$@,$(TEST_POWER_TOP_$(2)).dut,$$$$ticks) \
	    > $$(@D)/sim.log 2>&1 || { tail -5 $$(@D)/sim.log; rm -f $$@; echo "test-power: FAIL, the $(1) run stopped"; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/sim.seconds; \
	if grep -E '^(ERROR|BENCH FAIL|%Error)' $$(@D)/sim.log; then \
	    rm -f $$@; echo "test-power: FAIL, the $(1) run reported errors"; exit 1; fi; \
	echo "test-power: $(1) window $$$$2 to $$$$3 ns simulated in $$$$(cat $$(@D)/sim.seconds) s"

$(TEST_POWER_DIR)/$(1)/activity.tsv: $(TEST_POWER_DIR)/$(1)/activity.saif scripts/test_power_activity.py
	@set -- $$$$(grep '^$(1) ' $(TEST_POWER_DIR)/$(2)/windows.txt); \
	$(PYTHON) scripts/test_power_activity.py --saif $$< --log $$(@D)/sim.log --scope $(TEST_POWER_TOP_$(2))/dut \
	    --period-ns $$$$5 --cycles $$$$4 --output $$@ || { rm -f $$@; exit 1; }

endef
$(foreach window,$(TEST_POWER_WINDOWS) func,$(eval $(call test_power_activity,$(window),$(TEST_POWER_BENCH_$(window)))))

# ---------------------------------------------------------------------------
# Power and drop of each window at each corner
# ---------------------------------------------------------------------------
# Parasitics are extracted as for the hand-off views, in a folder of their
# own, and scaled by sign-off's corner rules. One call makes every corner,
# because the corners share one extraction.
TEST_POWER_VIEWS     := $(TEST_POWER_DIR)/views
TEST_POWER_SPEFS     := $(foreach corner,$(TEST_POWER_CORNERS),$(TEST_POWER_VIEWS)/$(TOP)_$(corner).spef)

$(TEST_POWER_SPEFS) &: FORCE
	@$(TEST_POWER_PIN) $(CHECK_MAKE) $(TEST_POWER_SPEFS) VIEW_DIR=$(TEST_POWER_VIEWS) TEST_POWER_VIEWS=

# The power session reads the timing views, and the drop session only the
# layout and the power of each instance.
define test_power_run
$(TEST_POWER_DIR)/$(1)/$(2)/instances.tsv: $(TEST_POWER_DIR)/$(1)/activity.tsv $(TEST_POWER_VIEWS)/$(TOP)_$(2).spef \
        scripts/test_power.tcl $(TEST_POWER_SDC_$(1))
	@mkdir -p $$(@D)
	@rm -f $$@
	@start=$$$$(date +%s); \
	TEST_POWER_THREADS=$(TEST_POWER_THREADS) TEST_POWER_OUT=$$(@D) TEST_POWER_LIBS="$(VIEW_LIBS_$(2))" \
	TEST_POWER_DEF=$(TEST_POWER_DEF) TEST_POWER_SDC=$(TEST_POWER_SDC_$(1)) \
	TEST_POWER_SPEF=$(TEST_POWER_VIEWS)/$(TOP)_$(2).spef TEST_POWER_ACTIVITY=$$< \
	    $$(TEST_POWER_PIN) $(TEST_POWER_OPENROAD) scripts/test_power.tcl > $$(@D)/power.log 2>&1 \
	    || { grep -h 'test-power:' $$(@D)/power.log; tail -3 $$(@D)/power.log; rm -f $$@; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/power.seconds
	@test -s $$@ || { echo "test-power: FAIL, no instance power for $(1) at $(2)"; exit 1; }

$(TEST_POWER_DIR)/$(1)/$(2)/drop.log: $(TEST_POWER_DIR)/$(1)/$(2)/instances.tsv scripts/test_power_drop.tcl
	@rm -f $$@
	@start=$$$$(date +%s); \
	TEST_POWER_THREADS=$(TEST_POWER_THREADS) TEST_POWER_OUT=$$(@D) TEST_POWER_DEF=$(TEST_POWER_DEF) \
	TEST_POWER_INSTANCES=$$< TEST_POWER_NETS="$(TEST_POWER_NETS)" TEST_POWER_VOLTS=$(TEST_POWER_VOLTS_$(2)) \
	    $$(TEST_POWER_PIN) $(TEST_POWER_OPENROAD) scripts/test_power_drop.tcl > $$@.new 2>&1 \
	    || { grep -h 'test-power:' $$@.new; tail -3 $$@.new; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@D)/drop.seconds
	@grep -h '^test-power: [0-9]* instances' $$@.new | sed 's/^test-power:/test-power: $(1) $(2):/'
	@mv $$@.new $$@

endef
$(foreach window,$(TEST_POWER_WINDOWS),$(foreach corner,$(TEST_POWER_CORNERS),\
    $(eval $(call test_power_run,$(window),$(corner)))))
$(eval $(call test_power_run,func,$(TEST_POWER_CAL_CORNER)))

.SECONDARY: $(foreach window,$(TEST_POWER_WINDOWS) func,$(TEST_POWER_DIR)/$(window)/activity.saif \
    $(TEST_POWER_DIR)/$(window)/activity.tsv $(foreach corner,$(TEST_POWER_CORNERS),\
    $(TEST_POWER_DIR)/$(window)/$(corner)/instances.tsv))

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# The limits are the functional mode's: 2% of 1.08 V of drop on each rail
# and 70% of the LEF's current density, both at 1.25 times each window's
# power. The report is written before the verdict, so that a window over a
# limit is still shown with its figures.
TEST_POWER_LOWEST_SUPPLY ?= 1.08
TEST_POWER_REPORT        := $(TEST_POWER_DIR)/test_power.txt

define test_power_report
	$(PYTHON) scripts/test_power_report.py --folder $(TEST_POWER_DIR) --windows $(TEST_POWER_WINDOWS) \
	    --corners $(TEST_POWER_CORNERS) --volts $(foreach corner,$(TEST_POWER_CORNERS),$(corner)=$(TEST_POWER_VOLTS_$(corner))) \
	    --mode shift=shift,capture bist=$(subst $(space),$(comma),$(addprefix bist,$(strip $(TEST_POWER_BIST_MACROS)))) \
	    --label $(foreach window,$(TEST_POWER_WINDOWS),"$(window)=$(TEST_POWER_LABEL_$(window))") \
	    --benches $(sort $(foreach window,$(TEST_POWER_WINDOWS),$(TEST_POWER_BENCH_$(window)))) \
	    --def $(TEST_POWER_DEF) --lef $(CHECK_TECH_LEF) --cell-lef $(CHECK_CELL_LEFS) \
	    --macro-strap-layer $(CHECK_STRAP_LAYERS) --lowest-supply $(TEST_POWER_LOWEST_SUPPLY) \
	    --command "make $(MAKECMDGOALS) $(filter TEST_POWER_%,$(MAKEOVERRIDES))" --report $(TEST_POWER_REPORT)
endef

.PHONY: test-power test-power-report test-power-selftest
test-power: $(foreach window,$(TEST_POWER_WINDOWS),$(foreach corner,$(TEST_POWER_CORNERS),\
        $(TEST_POWER_DIR)/$(window)/$(corner)/drop.log))
	$(test_power_report)

test-power-report:
	$(test_power_report)

# ---------------------------------------------------------------------------
# Calibration against sign-off
# ---------------------------------------------------------------------------
# The chain on sign-off's own workload window, at the corner of a sign-off
# run of the power and ir checks, must give sign-off's power and drop, and
# its drop step on sign-off's instance powers the same drop.
TEST_POWER_SIGNOFF    ?= $(CHECK_SIGNOFF_DIR)
TEST_POWER_CAL_REPORT := $(TEST_POWER_DIR)/calibration.txt
TEST_POWER_CAL_BROKEN := $(TEST_POWER_DIR)/calibration_selftest

$(TEST_POWER_DIR)/func/windows.txt: $(wildcard $(TEST_POWER_SIGNOFF)/report.json) scripts/test_power_windows.py
	@test -s $(TEST_POWER_SIGNOFF)/report.json || { echo "test-power: FAIL, $(TEST_POWER_SIGNOFF)/report.json is missing"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(TEST_POWER_ARGS_func) > $(@D)/args.f
	$(PYTHON) scripts/test_power_windows.py --kind signoff --signoff-report $(TEST_POWER_SIGNOFF)/report.json \
	    --period-ns $(TB_PERIOD_NS) --output $@

$(TEST_POWER_DIR)/func/given/drop.log: $(wildcard $(TEST_POWER_SIGNOFF)/power/instances.tsv) scripts/test_power_drop.tcl
	@test -s $(TEST_POWER_SIGNOFF)/power/instances.tsv || { echo "test-power: FAIL, no instance power in $(TEST_POWER_SIGNOFF)"; exit 1; }
	@mkdir -p $(@D)
	TEST_POWER_THREADS=$(TEST_POWER_THREADS) TEST_POWER_OUT=$(@D) TEST_POWER_DEF=$(TEST_POWER_DEF) \
	TEST_POWER_INSTANCES=$(TEST_POWER_SIGNOFF)/power/instances.tsv TEST_POWER_NETS="$(TEST_POWER_NETS)" \
	TEST_POWER_VOLTS=$(TEST_POWER_VOLTS_$(TEST_POWER_CAL_CORNER)) \
	    $(TEST_POWER_PIN) $(TEST_POWER_OPENROAD) scripts/test_power_drop.tcl > $@.new 2>&1 \
	    || { grep -h 'test-power:' $@.new; tail -3 $@.new; exit 1; }
	@mv $@.new $@

define test_power_calibrate
	$(PYTHON) scripts/test_power_calibrate.py --signoff $(TEST_POWER_SIGNOFF) --corner $(TEST_POWER_CAL_CORNER) \
	    --chain $(TEST_POWER_DIR)/func/$(TEST_POWER_CAL_CORNER) --given $(TEST_POWER_DIR)/func/given \
	    --def $(TEST_POWER_DEF) --lef $(CHECK_TECH_LEF) --cell-lef $(CHECK_CELL_LEFS) \
	    --macro-strap-layer $(CHECK_STRAP_LAYERS) --report $(TEST_POWER_CAL_REPORT)
endef

.PHONY: test-power-calibrate test-power-calibrate-selftest
test-power-calibrate: $(TEST_POWER_DIR)/func/$(TEST_POWER_CAL_CORNER)/drop.log $(TEST_POWER_DIR)/func/given/drop.log
	$(test_power_calibrate)

# A copy of the sign-off report with 5% more power must fail.
test-power-calibrate-selftest: $(TEST_POWER_DIR)/func/$(TEST_POWER_CAL_CORNER)/drop.log $(TEST_POWER_DIR)/func/given/drop.log
	@rm -rf $(TEST_POWER_CAL_BROKEN)
	@mkdir -p $(TEST_POWER_CAL_BROKEN)
	ln -s $(abspath $(TEST_POWER_SIGNOFF))/ir $(abspath $(TEST_POWER_SIGNOFF))/power $(TEST_POWER_CAL_BROKEN)/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["power_mw"] *= 1.05; json.dump(report, open(sys.argv[2], "w"))' \
	    $(TEST_POWER_SIGNOFF)/report.json $(TEST_POWER_CAL_BROKEN)/report.json
	@if $(CHECK_MAKE) test-power-calibrate-report TEST_POWER_SIGNOFF=$(TEST_POWER_CAL_BROKEN) \
	        TEST_POWER_CAL_REPORT=$(TEST_POWER_CAL_BROKEN)/calibration.txt > $(TEST_POWER_CAL_BROKEN).log 2>&1; then \
	    echo "test-power-calibrate-selftest: FAIL, 5% more power passed"; exit 1; fi
	grep -H '^test-power-calibrate: FAIL, off: power, total mW' $(TEST_POWER_CAL_BROKEN).log
	@echo "test-power-calibrate-selftest: pass, the power off by 5% was found"

.PHONY: test-power-calibrate-report
test-power-calibrate-report:
	$(test_power_calibrate)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Copies of the shift mode's runs, linked but for one file, must fail: the
# shift activity cut in half, the capture window's fast corner missing,
# and one VDD pin of the shift window at the typical corner 20 mV down
# with the drop log to match.
TEST_POWER_BROKEN := $(TEST_POWER_DIR)/selftest
TEST_POWER_SHIFT_RUNS := $(foreach window,shift capture,$(foreach corner,$(TEST_POWER_CORNERS),\
    $(TEST_POWER_DIR)/$(window)/$(corner)/drop.log))

test-power-selftest: $(TEST_POWER_SHIFT_RUNS)
	@rm -rf $(TEST_POWER_BROKEN)
	@mkdir -p $(TEST_POWER_BROKEN)/cut/shift
	cp $(TEST_POWER_DIR)/shift/windows.txt $(TEST_POWER_BROKEN)/cut/shift/
	cp $(TEST_POWER_DIR)/shift/sim.log $(TEST_POWER_BROKEN)/cut/shift/
	head -n $$(( $$(wc -l < $(TEST_POWER_DIR)/shift/activity.saif) / 2 )) $(TEST_POWER_DIR)/shift/activity.saif \
	    > $(TEST_POWER_BROKEN)/cut/shift/activity.saif
	@if $(CHECK_MAKE) -o $(TEST_POWER_BROKEN)/cut/shift/activity.saif $(TEST_POWER_BROKEN)/cut/shift/activity.tsv \
	        TEST_POWER_DIR=$(TEST_POWER_BROKEN)/cut > $(TEST_POWER_BROKEN)/cut.log 2>&1; then \
	    echo "test-power-selftest: FAIL, a cut activity file passed"; exit 1; fi
	grep -H '^FAIL activity: .*ends inside a group' $(TEST_POWER_BROKEN)/cut.log
	@for case in corner drop; do \
	    for window in shift capture; do \
	        mkdir -p $(TEST_POWER_BROKEN)/$$case/$$window; \
	        ln -s $(abspath $(TEST_POWER_DIR))/$$window/activity.tsv $(TEST_POWER_BROKEN)/$$case/$$window/; \
	        if [ -e $(TEST_POWER_DIR)/$$window/args.f ]; then \
	            ln -s $(abspath $(TEST_POWER_DIR))/$$window/args.f $(TEST_POWER_BROKEN)/$$case/$$window/; fi; \
	        for corner in $(TEST_POWER_CORNERS); do \
	            mkdir -p $(TEST_POWER_BROKEN)/$$case/$$window/$$corner; \
	            ln -s $(abspath $(TEST_POWER_DIR))/$$window/$$corner/* $(TEST_POWER_BROKEN)/$$case/$$window/$$corner/; \
	        done; \
	    done; \
	done
	rm $(TEST_POWER_BROKEN)/corner/capture/fast_1p32V_m40C/drop.log
	rm $(TEST_POWER_BROKEN)/drop/shift/typ_1p20V_25C/drop.log $(TEST_POWER_BROKEN)/drop/shift/typ_1p20V_25C/VDD.voltage.csv
	awk -F, 'NR == 2 { $$6 = sprintf("%.6f", 1.2 - 0.020) } { print }' OFS=, \
	    $(TEST_POWER_DIR)/shift/typ_1p20V_25C/VDD.voltage.csv > $(TEST_POWER_BROKEN)/drop/shift/typ_1p20V_25C/VDD.voltage.csv
	awk '/^test-power: drop of VDD/ { vdd = 1 } /^test-power: drop of VSS/ { vdd = 0 } \
	    vdd && /^Worstcase IR drop/ { $$0 = "Worstcase IR drop: 2.00e-02 V" } { print }' \
	    $(TEST_POWER_DIR)/shift/typ_1p20V_25C/drop.log > $(TEST_POWER_BROKEN)/drop/shift/typ_1p20V_25C/drop.log
	@for case in corner drop; do \
	    if $(CHECK_MAKE) test-power-report TEST_POWER_DIR=$(TEST_POWER_BROKEN)/$$case TEST_POWER_BIST_MACROS= \
	            > $(TEST_POWER_BROKEN)/$$case.log 2>&1; then \
	        echo "test-power-selftest: FAIL, the broken $$case passed"; exit 1; fi; \
	done
	grep -H '^FAIL drop log: .*capture/fast_1p32V_m40C/drop.log' $(TEST_POWER_BROKEN)/corner.log
	grep -H '^test-power: FAIL, over the limit: drop of VDD in shift at typ_1p20V_25C' $(TEST_POWER_BROKEN)/drop.log
	@echo "test-power-selftest: pass, the cut activity, the missing corner and the drop over the limit were found"

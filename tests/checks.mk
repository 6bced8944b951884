# ---------------------------------------------------------------------------
# checks.mk   Chip checks that sign-off leaves to the project
# ---------------------------------------------------------------------------
# Included by the top Makefile after tb/tb.mk and flow/flow.mk. Needs
# SIM_CHECK and SIM_GATES (the simulator for own testbenches, on RTL and on
# netlists, each followed by the top module) and PNR from the tools include.

CHECK_DIR       := $(BUILD)/checks
PNR_RESULTS     ?= $(BUILD)/pnr
CHECK_PERIOD    := +period_ns=$(TB_PERIOD_NS)
CHECK_MODELS    := $(addprefix -v ,$(TB_MODELS) $(TB_CELLS_SIM))
CHECK_TECH_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The routed database when the flow has finished, else the placed one
CHECK_LAYOUT_DB ?= $(firstword $(wildcard $(PNR_RESULTS)/final.odb $(PNR_RESULTS)/4_place.odb))
CHECK_NETLIST   ?= $(CHECK_DIR)/netlist/$(basename $(notdir $(CHECK_LAYOUT_DB))).v

# A run passes on exit status 0 with BENCH PASS and no error line in its log.
CHECK_JUDGE      = [ $(1) -eq 0 ] && $(call TB_JUDGE,$(2))

# Self-tests run a check again through the top Makefile on a broken input.
CHECK_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ---------------------------------------------------------------------------
# Common steps
# ---------------------------------------------------------------------------
.PHONY: check-commands
check-commands:
	@test -n "$(SIM_CHECK)" -a -n "$(SIM_GATES)" -a -n "$(PNR)" \
	    || { echo "FAIL: SIM_CHECK, SIM_GATES or PNR is not set in the tools include"; exit 1; }

# The netlist is written from the database, so it holds the scan chains,
# the clock tree and the ECO cells of the layout. The database is compared
# by date here and is not a prerequisite, so that no check starts a stage.
$(CHECK_DIR)/netlist/%.v: FORCE | check-commands
	@test -s $(PNR_RESULTS)/$*.odb || { echo "FAIL: $(PNR_RESULTS)/$*.odb is missing"; exit 1; }
	@if [ ! -s $@ ] || [ $(PNR_RESULTS)/$*.odb -nt $@ ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
	    mkdir -p $(@D); rm -f $@; \
	    echo "writing $@ from $(PNR_RESULTS)/$*.odb"; \
	    NETLIST_DB=$(PNR_RESULTS)/$*.odb NETLIST_FILE=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1; \
	    test -s $@ || { tail -20 $(@D)/$*.log; echo "FAIL: no netlist written from $(PNR_RESULTS)/$*.odb"; exit 1; }; \
	fi

.PHONY: check-layout
check-layout:
	@test -n "$(CHECK_LAYOUT_DB)" || { echo "FAIL: no routed or placed database in $(PNR_RESULTS)"; exit 1; }
	@echo "layout database: $(CHECK_LAYOUT_DB)"

# ---------------------------------------------------------------------------
# Lane count
# ---------------------------------------------------------------------------
# One frame of the flat case at each lane count, compared with the model's
# laws. The workload run is not used, because its frame period limit is
# missed at 6 lanes by design.
CHECK_LANES      ?= 10 6
CHECK_LANES_CASE ?= flat
CHECK_LANES_TAG  ?= frame

$(CHECK_DIR)/lanes/files_%.f: design.json tb/tb.mk tests/checks.mk tests/lanes_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL +define+CHECK_LANES=$* $(CHECK_MODELS) $(RTL_FILES) $(TB_FILES) \
	    tests/lanes_tb.sv > $@

.PHONY: check-lanes
check-lanes: $(foreach lanes,$(CHECK_LANES),$(CHECK_DIR)/lanes/files_$(lanes).f) | check-commands
	@status=0; \
	for lanes in $(CHECK_LANES); do \
	    log=$(CHECK_DIR)/lanes/$(CHECK_LANES_TAG)_$$lanes.log; \
	    $(SIM_CHECK) lanes_tb -f $(CHECK_DIR)/lanes/files_$$lanes.f +test=curved +case2=$(CHECK_LANES_CASE) \
	        $(CHECK_PERIOD) > $$log 2>&1; rc=$$?; \
	    grep -hE '^NOTE .*(lanes:|read out at)' $$log; \
	    if $(call CHECK_JUDGE,$$rc,$$log) \
	        && grep -q "^NOTE  lanes: search built with $$lanes lanes" $$log \
	        && grep -q ': 8192 law words compared, 1 frames read out' $$log; then \
	        echo "check-lanes: $$lanes lanes pass"; \
	    else echo "check-lanes: $$lanes lanes FAIL ($$log)"; status=1; fi; \
	done; exit $$status

# A copy of the flat case with one law word changed must fail.
CHECK_BROKEN_CASE := $(CHECK_DIR)/lanes/broken_flat

.PHONY: check-lanes-selftest
check-lanes-selftest:
	@mkdir -p $(CHECK_BROKEN_CASE)
	@rm -f $(CHECK_DIR)/lanes/selftest_*.log
	cp tests/cases/flat/*.hex $(CHECK_BROKEN_CASE)/
	$(PYTHON) -c 'import sys; p = sys.argv[1]; w = open(p).read().split(); \
	    w[4000] = "%04x" % (int(w[4000], 16) ^ 1); open(p, "w").write("\n".join(w) + "\n")' \
	    $(CHECK_BROKEN_CASE)/laws.hex
	@if $(CHECK_MAKE) check-lanes CHECK_LANES=10 CHECK_LANES_TAG=selftest \
	        CHECK_LANES_CASE=../../$(CHECK_BROKEN_CASE); then \
	    echo "check-lanes-selftest: FAIL, a wrong law word passed"; exit 1; fi
	grep -m1 'law word 4000 ' $(CHECK_DIR)/lanes/selftest_10.log
	@echo "check-lanes-selftest: pass, the wrong law word was found"

# ---------------------------------------------------------------------------
# Unknown outputs after reset
# ---------------------------------------------------------------------------
CHECK_XPROP_ARGS ?=
CHECK_XPROP_TAG  ?= xprop

$(CHECK_DIR)/xprop/rtl.f: design.json tb/tb.mk tests/checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(RTL_FILES) tests/xprop_tb.sv > $@

$(CHECK_DIR)/xprop/synth.f: tb/tb.mk tests/checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(SYNTH_NET) tests/xprop_tb.sv > $@

.PHONY: check-xprop check-xprop-netlist
check-xprop: $(CHECK_DIR)/xprop/rtl.f | check-commands
	@log=$(CHECK_DIR)/xprop/$(CHECK_XPROP_TAG)_rtl.log; \
	$(SIM_CHECK) xprop_tb -f $< $(CHECK_PERIOD) $(CHECK_XPROP_ARGS) > $$log 2>&1; rc=$$?; \
	grep -E '^(NOTE|BENCH)' $$log; \
	if $(call CHECK_JUDGE,$$rc,$$log); then echo "check-xprop: pass"; \
	else echo "check-xprop: FAIL ($$log)"; exit 1; fi

check-xprop-netlist: $(CHECK_DIR)/xprop/synth.f | check-commands
	@test -s $(SYNTH_NET) || { echo "FAIL: $(SYNTH_NET) is missing, run make synth first"; exit 1; }
	@log=$(CHECK_DIR)/xprop/$(CHECK_XPROP_TAG)_synth.log; \
	$(SIM_GATES) xprop_tb -f $< $(CHECK_PERIOD) $(CHECK_XPROP_ARGS) > $$log 2>&1; rc=$$?; \
	grep -E '^(NOTE|BENCH)' $$log; \
	if $(call CHECK_JUDGE,$$rc,$$log); then echo "check-xprop-netlist: pass"; \
	else echo "check-xprop-netlist: FAIL ($$log)"; exit 1; fi

# A chip that never sees rst_n low must fail both.
.PHONY: check-xprop-selftest
check-xprop-selftest:
	@rm -f $(CHECK_DIR)/xprop/selftest_*.log
	@for target in check-xprop check-xprop-netlist; do \
	    if $(CHECK_MAKE) $$target CHECK_XPROP_ARGS=+no_reset CHECK_XPROP_TAG=selftest; then \
	        echo "check-xprop-selftest: FAIL, $$target passed without a reset"; exit 1; fi; \
	done
	grep -H '^BENCH FAIL: [1-9][0-9]* of ' $(CHECK_DIR)/xprop/selftest_rtl.log $(CHECK_DIR)/xprop/selftest_synth.log
	@echo "check-xprop-selftest: pass, both runs found unknown outputs"

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# The chain list of the scan stage gives each chain's length, and every
# scan flop of the netlist must be on it.
CHECK_CHAINS       ?= $(PNR_RESULTS)/scan_chains.txt
CHECK_SCAN_NETLIST ?= $(CHECK_NETLIST)
CHECK_SCAN_TAG     ?= scan

.PHONY: check-scan
check-scan: check-layout $(CHECK_SCAN_NETLIST) | check-commands
	@test -s $(CHECK_CHAINS) || { echo "FAIL: $(CHECK_CHAINS) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan
	@$(PYTHON) scripts/scan_chain_lengths.py --chains $(CHECK_CHAINS) --count 4 --netlist $(CHECK_SCAN_NETLIST) \
	    --spares $(SPARE_PLAN) --output $(CHECK_DIR)/scan/$(CHECK_SCAN_TAG)_chains.f
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(CHECK_SCAN_NETLIST) tests/scan_tb.sv \
	    > $(CHECK_DIR)/scan/$(CHECK_SCAN_TAG).f
	@log=$(CHECK_DIR)/scan/$(CHECK_SCAN_TAG).log; \
	$(SIM_GATES) scan_tb -f $(CHECK_DIR)/scan/$(CHECK_SCAN_TAG).f -f $(CHECK_DIR)/scan/$(CHECK_SCAN_TAG)_chains.f \
	    > $$log 2>&1; rc=$$?; \
	grep -E '^(NOTE|BENCH)' $$log; \
	if $(call CHECK_JUDGE,$$rc,$$log) && [ $$(grep -c '^NOTE  chain [0-3]: .* 0 of [0-9]* bits wrong' $$log) -eq 4 ]; then \
	    echo "check-scan: pass on $(CHECK_SCAN_NETLIST)"; \
	else echo "check-scan: FAIL ($$log)"; exit 1; fi

# A netlist in which one flop of chain 1 is bypassed must fail.
CHECK_SCAN_BROKEN := $(CHECK_DIR)/scan/bypassed.v

.PHONY: check-scan-selftest
check-scan-selftest: $(CHECK_NETLIST) | check-commands
	@mkdir -p $(CHECK_DIR)/scan
	@rm -f $(CHECK_DIR)/scan/selftest.log
	$(PYTHON) tests/break_netlist.py $(CHECK_NETLIST) $(CHECK_SCAN_BROKEN) --bypass $(CHECK_CHAINS) 1 1000
	@if $(CHECK_MAKE) check-scan CHECK_SCAN_NETLIST=$(CHECK_SCAN_BROKEN) CHECK_SCAN_TAG=selftest; then \
	    echo "check-scan-selftest: FAIL, a bypassed flop passed"; exit 1; fi
	grep '^NOTE  chain 1: ' $(CHECK_DIR)/scan/selftest.log | grep -v ' 0 of '
	$(PYTHON) -m pytest -q tests/test_scan_spares.py
	@echo "check-scan-selftest: pass, the short chain and the untied spare flop were found"

# ---------------------------------------------------------------------------
# Memory BIST on the layout netlist
# ---------------------------------------------------------------------------
# The bench's BIST run on the netlist with the kit's cell models, zero delay
CHECK_BIST_NETLIST ?= $(CHECK_NETLIST)
CHECK_BIST_TAG     ?= bist

.PHONY: check-bist-netlist
check-bist-netlist: check-layout $(CHECK_BIST_NETLIST) | check-commands
	@mkdir -p $(CHECK_DIR)/bist
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(CHECK_BIST_NETLIST) $(TB_FILES) \
	    > $(CHECK_DIR)/bist/$(CHECK_BIST_TAG).f
	@log=$(CHECK_DIR)/bist/$(CHECK_BIST_TAG).log; start=$$(date +%s); \
	$(SIM_GATES) beigel_flp_tb -f $(CHECK_DIR)/bist/$(CHECK_BIST_TAG).f +test=bist $(CHECK_PERIOD) > $$log 2>&1; rc=$$?; \
	grep -E '^(NOTE .*(BIST|law words compared)|BENCH)' $$log; \
	echo "check-bist-netlist: simulated in $$(( $$(date +%s) - start )) s"; \
	if $(call CHECK_JUDGE,$$rc,$$log) && grep -q 'BIST finished' $$log; then \
	    echo "check-bist-netlist: pass on $(CHECK_BIST_NETLIST)"; \
	else echo "check-bist-netlist: FAIL ($$log)"; exit 1; fi

# A netlist with one BIST data bit of the geometry macro (index 6) tied low
# must fail, with the fail flag of that macro set.
CHECK_BIST_BROKEN := $(CHECK_DIR)/bist/stuck.v

.PHONY: check-bist-selftest
check-bist-selftest: $(CHECK_NETLIST) | check-commands
	@mkdir -p $(CHECK_DIR)/bist
	@rm -f $(CHECK_DIR)/bist/selftest.log
	$(PYTHON) tests/break_netlist.py $(CHECK_NETLIST) $(CHECK_BIST_BROKEN) \
	    --tie u_core/u_geometry/g_256x32.u_macro A_BIST_DIN
	@if $(CHECK_MAKE) check-bist-netlist CHECK_BIST_NETLIST=$(CHECK_BIST_BROKEN) CHECK_BIST_TAG=selftest; then \
	    echo "check-bist-selftest: FAIL, a stuck BIST data bit passed"; exit 1; fi
	grep -m1 '^ERROR .*BIST_RESULT: read 00000040 ' $(CHECK_DIR)/bist/selftest.log
	@echo "check-bist-selftest: pass, the stuck bit was found in macro 6"

# ---------------------------------------------------------------------------
# Current density
# ---------------------------------------------------------------------------
# The currents come from the power and ir groups of the whole sign-off run
# on the same DEF. Metal inside pad cells, bond
# pads and macros belongs to their own views and is listed, not judged.
CHECK_SIGNOFF_DIR ?= $(BUILD)/signoff/beigel_flp
CHECK_IR_DIR      ?= $(CHECK_SIGNOFF_DIR)/ir
CHECK_EM_DEF      ?= $(PNR_RESULTS)/final.def
CHECK_CELL_LEFS   ?= $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                     $(addprefix $(KIT)/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)
CHECK_EM_ARGS     ?=

# Stripes on Metal5 belong to the SRAM grid of flow/pdn.tcl.
CHECK_STRAP_LAYERS ?= Metal5

.PHONY: check-em check-em-selftest
check-em:
	@mkdir -p $(CHECK_DIR)/em
	@for currents in $(wildcard $(CHECK_IR_DIR)/*.current.csv); do \
	    [ $$currents -nt $(CHECK_EM_DEF) ] || { echo "FAIL: $$currents is older than $(CHECK_EM_DEF)"; exit 1; }; \
	done
	$(PYTHON) scripts/check_current_density.py --currents $(CHECK_IR_DIR) --lef $(CHECK_TECH_LEF) \
	    --def $(CHECK_EM_DEF) --cell-lef $(CHECK_CELL_LEFS) --macro-strap-layer $(CHECK_STRAP_LAYERS) \
	    --report $(CHECK_DIR)/em/current_density.txt $(CHECK_EM_ARGS)

check-em-selftest:
	$(PYTHON) -B -m pytest -q -p no:cacheprovider tests/test_check_current_density.py

# The final netlist, with its scan chains and clock tree, against the RTL
.PHONY: check-eq
check-eq: $(CHECK_NETLIST)
	$(CHECK_MAKE) eq EQ_NETLIST=$(CHECK_NETLIST)

# The equivalence rule folds the clock gate copies of the tree stage back
# into their originals; a copy on another enable must be refused.
.PHONY: eq-fold-selftest
eq-fold-selftest:
	$(PYTHON) -B -m pytest -q -p no:cacheprovider tests/test_fold_gate_copies.py

# Drop of each rail and current density of each kind of supply shape at the
# peak and at 1.25 times it, and a map of the VDD drop. The drop limit is
# 2% of 1.08 V, the slow corner's supply, below the 1.2 V of the analysis.
# The DEF must be the one whose hash the sign-off report holds.
CHECK_POWER_DIR     ?= $(CHECK_DIR)/power
CHECK_LOWEST_SUPPLY ?= 1.08

.PHONY: power-report power-report-selftest
power-report:
	@mkdir -p $(CHECK_POWER_DIR)
	@rm -f $(CHECK_POWER_DIR)/power_integrity.txt $(CHECK_POWER_DIR)/ir_drop.png
	$(PYTHON) scripts/ir_report.py --signoff $(CHECK_SIGNOFF_DIR) --def $(CHECK_EM_DEF) --lef $(CHECK_TECH_LEF) \
	    --cell-lef $(CHECK_CELL_LEFS) --macro-strap-layer $(CHECK_STRAP_LAYERS) \
	    --lowest-supply $(CHECK_LOWEST_SUPPLY) --report $(CHECK_POWER_DIR)/power_integrity.txt \
	    --picture $(CHECK_POWER_DIR)/ir_drop.png

# Copies of the run, linked but for one file, must fail: one row of the VDD
# voltages short of a column, and the VSS log missing.
CHECK_POWER_BROKEN := $(CHECK_POWER_DIR)/broken

power-report-selftest:
	@rm -rf $(CHECK_POWER_BROKEN)
	@for case in row log; do \
	    copy=$(CHECK_POWER_BROKEN)/$$case; mkdir -p $$copy/ir; \
	    ln -s $(abspath $(CHECK_SIGNOFF_DIR))/report.json $(abspath $(CHECK_SIGNOFF_DIR))/power $$copy/; \
	    ln -s $(abspath $(CHECK_SIGNOFF_DIR))/ir/* $$copy/ir/; \
	done
	rm $(CHECK_POWER_BROKEN)/row/ir/VDD.voltage.csv $(CHECK_POWER_BROKEN)/log/ir/VSS.log
	sed '1000s/,[^,]*$$//' $(CHECK_SIGNOFF_DIR)/ir/VDD.voltage.csv > $(CHECK_POWER_BROKEN)/row/ir/VDD.voltage.csv
	@for case in row log; do \
	    if $(CHECK_MAKE) power-report CHECK_SIGNOFF_DIR=$(CHECK_POWER_BROKEN)/$$case \
	            CHECK_POWER_DIR=$(CHECK_POWER_BROKEN)/$$case/out > $(CHECK_POWER_BROKEN)/$$case.log 2>&1; then \
	        echo "power-report-selftest: FAIL, the broken $$case passed"; exit 1; fi; \
	done
	grep -H '^FAIL .*VDD.voltage.csv:1000: unparsed row' $(CHECK_POWER_BROKEN)/row.log
	grep -H '^FAIL drop log: .*VSS.log' $(CHECK_POWER_BROKEN)/log.log
	@echo "power-report-selftest: pass, the short row and the missing log were found"

# Power and drop of the peak window at the slow and fast corners, each from
# a sign-off run of the power and ir checks alone, with its drop and current
# density report. The two runs may go side by side (make -j2).
POWER_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C

.PHONY: power-corners
power-corners: $(addprefix power-corner-,$(POWER_CORNERS))

power-corner-%:
	@mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CFG) --only power,ir -D power_corner=$* --out $(BUILD)/signoff/power_$* \
	    > $(CHECK_DIR)/power_$*.log 2>&1 || { tail -20 $(CHECK_DIR)/power_$*.log; exit 1; }
	@grep -E '^(PASS|FAIL)|figures:' $(CHECK_DIR)/power_$*.log
	$(CHECK_MAKE) power-report CHECK_SIGNOFF_DIR=$(BUILD)/signoff/power_$* CHECK_POWER_DIR=$(CHECK_DIR)/power_$*

# ---------------------------------------------------------------------------
# Figures for the integration notes
# ---------------------------------------------------------------------------
# The current of each core supply pad from sign-off's grid run, and the worst
# margin of each port group from its timing tables, with the requirements at
# the pins that they leave, and in the shift mode the worst margin of each
# port.
CHECK_INTEGRATION_DIR ?= $(CHECK_DIR)/integration
CHECK_DIE_UM          ?= 2940
CHECK_CORNERS         ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: integration-figures integration-figures-selftest
integration-figures:
	@mkdir -p $(CHECK_INTEGRATION_DIR)
	@rm -f $(CHECK_INTEGRATION_DIR)/pad_currents.txt $(CHECK_INTEGRATION_DIR)/port_margins*.txt
	$(PYTHON) scripts/pad_currents.py --signoff $(CHECK_SIGNOFF_DIR) --def $(CHECK_EM_DEF) --die $(CHECK_DIE_UM) \
	    --report $(CHECK_INTEGRATION_DIR)/pad_currents.txt
	$(PYTHON) scripts/port_margins.py --signoff $(CHECK_SIGNOFF_DIR) --corners $(CHECK_CORNERS) \
	    --report $(CHECK_INTEGRATION_DIR)/port_margins.txt
	$(PYTHON) scripts/port_margins.py --signoff $(CHECK_SIGNOFF_DIR) --corners $(CHECK_CORNERS) --mode shift --by-port \
	    --report $(CHECK_INTEGRATION_DIR)/port_margins_shift.txt

# Copies of the run, linked but for one file, must fail: the VDD currents
# cut after 1,000 rows, and the fast corner's timing table cut short.
CHECK_INTEGRATION_BROKEN := $(CHECK_INTEGRATION_DIR)/broken
CHECK_FAST_TABLE         := timing/func/fast_1p32V_m40C/sta.tsv

integration-figures-selftest:
	@rm -rf $(CHECK_INTEGRATION_BROKEN)
	@for case in currents table; do \
	    copy=$(CHECK_INTEGRATION_BROKEN)/$$case; mkdir -p $$copy/ir $$copy/timing/func; \
	    ln -s $(abspath $(CHECK_SIGNOFF_DIR))/ir/* $$copy/ir/; \
	    for corner in $(CHECK_CORNERS); do \
	        ln -s $(abspath $(CHECK_SIGNOFF_DIR))/timing/func/$$corner $$copy/timing/func/; done; \
	done
	rm $(CHECK_INTEGRATION_BROKEN)/currents/ir/VDD.current.csv $(CHECK_INTEGRATION_BROKEN)/table/timing/func/fast_1p32V_m40C
	head -1000 $(CHECK_SIGNOFF_DIR)/ir/VDD.current.csv > $(CHECK_INTEGRATION_BROKEN)/currents/ir/VDD.current.csv
	mkdir -p $(CHECK_INTEGRATION_BROKEN)/table/timing/func/fast_1p32V_m40C
	head -5000 $(CHECK_SIGNOFF_DIR)/$(CHECK_FAST_TABLE) > $(CHECK_INTEGRATION_BROKEN)/table/$(CHECK_FAST_TABLE)
	@for case in currents table; do \
	    if $(CHECK_MAKE) integration-figures CHECK_SIGNOFF_DIR=$(CHECK_INTEGRATION_BROKEN)/$$case \
	            CHECK_INTEGRATION_DIR=$(CHECK_INTEGRATION_BROKEN)/$$case/out > $(CHECK_INTEGRATION_BROKEN)/$$case.log 2>&1; then \
	        echo "integration-figures-selftest: FAIL, the broken $$case passed"; exit 1; fi; \
	done
	grep -H '^FAIL VDD: the pads give' $(CHECK_INTEGRATION_BROKEN)/currents.log
	grep -H '^FAIL .*sta.tsv: no end line' $(CHECK_INTEGRATION_BROKEN)/table.log
	@echo "integration-figures-selftest: pass, the cut currents and the cut table were found"

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------
# The targets hold on the routed database with extracted parasitics only.
CHECK_CLOCK_STAGE ?= final

.PHONY: check-clock check-clock-selftest
check-clock: | check-commands
	@test -s $(PNR_RESULTS)/$(CHECK_CLOCK_STAGE).odb \
	    || { echo "FAIL: $(PNR_RESULTS)/$(CHECK_CLOCK_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/clock
	@log=$(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE).log; \
	FLOW_RESULTS=$(PNR_RESULTS) CLOCK_REPORT_STAGE=$(CHECK_CLOCK_STAGE) \
	    CLOCK_REPORT_FILE=$(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE).txt \
	    $(PNR) scripts/clock_tree_report.tcl < /dev/null > $$log 2>&1; rc=$$?; \
	grep -E '^(database|parasitics|sinks|macro clock pins +[0-9]|untimed|board|insertion|skew|problem|clock (report|targets))' $$log; \
	if [ $$rc -eq 0 ] && grep -qx 'clock targets met' $$log \
	    && grep -qE '^parasitics +extracted' $$log; then echo "check-clock: pass"; \
	else echo "check-clock: FAIL ($$log)"; exit 1; fi

# Insertion and skew at the typical and fast corners, for the record; the
# targets are the slow corner's.
.PHONY: clock-corners
clock-corners: | check-commands
	@mkdir -p $(CHECK_DIR)/clock
	@for corner in typ fast; do \
	    FLOW_RESULTS=$(PNR_RESULTS) CLOCK_REPORT_STAGE=$(CHECK_CLOCK_STAGE) CLOCK_REPORT_CORNER=$$corner \
	        CLOCK_REPORT_FILE=$(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE)_$$corner.txt \
	        $(PNR) scripts/clock_tree_report.tcl < /dev/null > $(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE)_$$corner.log 2>&1; \
	    grep -qE '^corner +'$$corner $(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE)_$$corner.txt \
	        || { tail -5 $(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE)_$$corner.log; echo "clock-corners: FAIL, no $$corner report"; exit 1; }; \
	    grep -E '^(corner|insertion|skew)' $(CHECK_DIR)/clock/$(CHECK_CLOCK_STAGE)_$$corner.txt; \
	done

# The placed database has no clock tree and must fail.
check-clock-selftest:
	@rm -f $(CHECK_DIR)/clock/4_place.log
	@if $(CHECK_MAKE) check-clock CHECK_CLOCK_STAGE=4_place; then \
	    echo "check-clock-selftest: FAIL, a database without a clock tree passed"; exit 1; fi
	grep -x 'clock targets missed' $(CHECK_DIR)/clock/4_place.log
	@echo "check-clock-selftest: pass, the missing tree was found"

# ---------------------------------------------------------------------------
# Antenna rules on the GDS
# ---------------------------------------------------------------------------
# The kit's antenna deck on the final GDS. Sign-off judges antennas from the
# LEF views, which give the pad cells' and bond pads' inputs no gate area,
# so their nets are judged here from the drawn gates. The runner takes
# its thread count from the density option.
CHECK_ANTENNA_DIR     ?= $(CHECK_DIR)/antenna
CHECK_ANTENNA_GDS     ?= $(PNR_RESULTS)/final.gds
CHECK_ANTENNA_TOP     ?= $(TOP)
CHECK_ANTENNA_TAG     ?= final
CHECK_ANTENNA_THREADS ?= 8
CHECK_ANTENNA_RULES   := Ant.a Ant.c \
    $(foreach metal,Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2,Ant.b_$(metal) Ant.e_$(metal)) \
    $(foreach via,Via1 Via2 Via3 Via4 TopVia1 TopVia2,Ant.d_$(via) Ant.f_$(via)) Ant.g Ant.h Ant.i

.PHONY: check-antenna check-antenna-selftest
check-antenna:
	@test -s $(CHECK_ANTENNA_GDS) || { echo "check-antenna: FAIL, $(CHECK_ANTENNA_GDS) is missing"; exit 1; }
	@rm -rf $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG)
	@mkdir -p $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG)
	@start=$$(date +%s); \
	$(PYTHON_EXE) $(KIT_TECH)/tech/drc/run_drc.py --path=$(abspath $(CHECK_ANTENNA_GDS)) --topcell=$(CHECK_ANTENNA_TOP) \
	    --run_dir=$(abspath $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG)) --antenna_only --density_thr=$(CHECK_ANTENNA_THREADS) \
	    > $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG).log 2>&1; \
	echo "check-antenna: deck ran $$(( $$(date +%s) - start )) s on $(CHECK_ANTENNA_GDS)"
	$(PYTHON) scripts/antenna_report.py $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG)/$(basename $(notdir $(CHECK_ANTENNA_GDS)))_$(CHECK_ANTENNA_TOP)_antenna.lyrdb \
	    --log $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG).log --done 'Completed running Antenna checks' \
	    --rules $(CHECK_ANTENNA_RULES) > $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG).txt; \
	    status=$$?; cat $(CHECK_ANTENNA_DIR)/$(CHECK_ANTENNA_TAG).txt; exit $$status

# A window of the final GDS over west pads must pass alone and fail with a
# 1 mm Metal1 wire on a lone gate added. Windows over the core have nets cut
# at their edge from their drivers, which the deck counts as unprotected.
CHECK_ANTENNA_WINDOW ?= 0 1000 330 1400

check-antenna-selftest:
	@mkdir -p $(CHECK_ANTENNA_DIR)
	$(PYTHON_EXE) scripts/antenna_wire.py --gds $(CHECK_ANTENNA_GDS) --top $(CHECK_ANTENNA_TOP) \
	    --window $(CHECK_ANTENNA_WINDOW) --length 0 --output $(CHECK_ANTENNA_DIR)/window.gds
	$(PYTHON_EXE) scripts/antenna_wire.py --gds $(CHECK_ANTENNA_GDS) --top $(CHECK_ANTENNA_TOP) \
	    --window $(CHECK_ANTENNA_WINDOW) --length 1000 --output $(CHECK_ANTENNA_DIR)/probe.gds
	@$(CHECK_MAKE) check-antenna CHECK_ANTENNA_GDS=$(CHECK_ANTENNA_DIR)/window.gds \
	    CHECK_ANTENNA_TOP=$(CHECK_ANTENNA_TOP)_antenna_probe CHECK_ANTENNA_TAG=window \
	    > $(CHECK_ANTENNA_DIR)/window_make.log 2>&1 \
	    || { tail -5 $(CHECK_ANTENNA_DIR)/window_make.log; echo "check-antenna-selftest: FAIL, the window alone failed"; exit 1; }
	@if $(CHECK_MAKE) check-antenna CHECK_ANTENNA_GDS=$(CHECK_ANTENNA_DIR)/probe.gds \
	        CHECK_ANTENNA_TOP=$(CHECK_ANTENNA_TOP)_antenna_probe CHECK_ANTENNA_TAG=selftest \
	        > $(CHECK_ANTENNA_DIR)/selftest_make.log 2>&1; then \
	    echo "check-antenna-selftest: FAIL, the long wire passed"; exit 1; fi
	@grep -E '^Ant\.b_Metal1 +[1-9]' $(CHECK_ANTENNA_DIR)/selftest.txt \
	    || { tail -5 $(CHECK_ANTENNA_DIR)/selftest_make.log; echo "check-antenna-selftest: FAIL, it failed for another reason"; exit 1; }
	@echo "check-antenna-selftest: pass, the long wire was found"

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
.PHONY: checks checks-selftest
checks: check-lanes check-xprop check-xprop-netlist check-scan check-bist-netlist check-em check-clock \
        power-report integration-figures check-eq spare-check check-frame-completion

checks-selftest: check-lanes-selftest check-xprop-selftest check-scan-selftest check-bist-selftest \
                 check-em-selftest check-clock-selftest power-report-selftest \
                 integration-figures-selftest eq-fold-selftest check-antenna-selftest spare-check-selftest \
                 check-frame-completion-selftest

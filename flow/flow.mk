# ---------------------------------------------------------------------------
# flow.mk   Layout stages from netlist to trial clock tree
# ---------------------------------------------------------------------------
# Needs PNR (the router, running a Tcl script and exiting) and PYTHON.

PNR_RESULTS  ?= build/pnr
FLOW_NETLIST ?= build/synth/beigel_flp.v
FLOW_SDC     ?= constraints/flow.sdc
PYTHON       ?= python3
OPENROAD     ?= openroad

export FLOW_NETLIST FLOW_SDC
export FLOW_RESULTS := $(PNR_RESULTS)

PNR_COMMON   := flow/settings.tcl flow/load.tcl flow/wire_rc.tcl
FLOW_SDCS    := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# Each stage has a stamp with the hashes of its own inputs and of the stamp
# before it. A stamp is rewritten only when that content changes, so a file
# that is touched or checked out again does not start the stage, and a
# checkpoint before it is needed only to exist.
define pnr_stamp
$(PNR_RESULTS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's#$(PNR_RESULTS)/#RESULTS/#'; echo "netlist $$(FLOW_NETLIST) sdc $$(FLOW_SDC)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call pnr_stamp,1_floorplan,flow/floorplan.tcl $(PNR_COMMON) $(FLOW_NETLIST) $(FLOW_SDCS)))
$(eval $(call pnr_stamp,2_scan,flow/scan.tcl $(PNR_RESULTS)/1_floorplan.sha256))
$(eval $(call pnr_stamp,3_pdn,flow/pdn.tcl $(PNR_RESULTS)/2_scan.sha256))
$(eval $(call pnr_stamp,3_1_spares,flow/spares.tcl scripts/spares.py $(PNR_RESULTS)/3_pdn.sha256))
$(eval $(call pnr_stamp,4_place,flow/place.tcl $(PNR_RESULTS)/3_1_spares.sha256))
$(eval $(call pnr_stamp,5_cts,flow/cts_trial.tcl scripts/clock_report.tcl $(PNR_RESULTS)/4_place.sha256))
$(eval $(call pnr_stamp,slack,scripts/mode_slack.tcl $(PNR_RESULTS)/5_cts.sha256))
$(eval $(call pnr_stamp,pictures,flow/picture.tcl scripts/shrink_png.py $(PNR_RESULTS)/4_place.sha256))

# Each stage reads the previous checkpoint and writes its own, with a log.
define pnr_stage
	@mkdir -p $(PNR_RESULTS)
	@start=$$(date +%s); \
	$(PNR) $(1) > $(PNR_RESULTS)/$(2).log 2>&1 || { tail -20 $(PNR_RESULTS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_RESULTS)/run_times.txt
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
$(PNR_RESULTS)/1_floorplan.odb: $(PNR_RESULTS)/1_floorplan.sha256
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_RESULTS)/2_scan.odb: $(PNR_RESULTS)/2_scan.sha256 | $(PNR_RESULTS)/1_floorplan.odb
	$(call pnr_stage,flow/scan.tcl,2_scan)

$(PNR_RESULTS)/3_pdn.odb: $(PNR_RESULTS)/3_pdn.sha256 | $(PNR_RESULTS)/2_scan.odb
	$(call pnr_stage,flow/pdn.tcl,3_pdn)

# Spare cell groups: planned on the power grid's DEF, then built, fixed and
# tied before global placement
SPARE_PLAN   := $(PNR_RESULTS)/spares_plan.txt
STDCELL_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
export SPARE_PLAN

$(PNR_RESULTS)/3_1_spares.odb: $(PNR_RESULTS)/3_1_spares.sha256 | $(PNR_RESULTS)/3_pdn.odb
	$(PYTHON) scripts/spares.py plan --def $(PNR_RESULTS)/3_pdn.def --lef $(STDCELL_LEF) --output $(SPARE_PLAN)
	$(call pnr_stage,flow/spares.tcl,3_1_spares)

$(PNR_RESULTS)/4_place.odb: $(PNR_RESULTS)/4_place.sha256 | $(PNR_RESULTS)/3_1_spares.odb
	$(call pnr_stage,flow/place.tcl,4_place)

$(PNR_RESULTS)/5_cts.odb: $(PNR_RESULTS)/5_cts.sha256 | $(PNR_RESULTS)/4_place.odb
	$(call pnr_stage,flow/cts_trial.tcl,5_cts)

.PHONY: pnr-floorplan pnr-scan pnr-pdn pnr-spares pnr-place pnr-cts-trial pnr
pnr-floorplan: $(PNR_RESULTS)/1_floorplan.odb
pnr-scan:      $(PNR_RESULTS)/2_scan.odb
pnr-pdn:       $(PNR_RESULTS)/3_pdn.odb
pnr-spares:    $(PNR_RESULTS)/3_1_spares.odb
pnr-place:     $(PNR_RESULTS)/4_place.odb
pnr-cts-trial: $(PNR_RESULTS)/5_cts.odb
pnr:           pnr-cts-trial pnr-slack pnr-check pnr-pictures

# ---------------------------------------------------------------------------
# Slack by mode
# ---------------------------------------------------------------------------
# Setup slack in the func and bist modes, with ideal clocks at placement and
# propagated ones on the trial tree, one session each.
SLACK_MODES  := func bist
SLACK_SUMMARY := $(PNR_RESULTS)/slack_summary.txt

.PHONY: pnr-slack
pnr-slack: $(SLACK_SUMMARY)

$(SLACK_SUMMARY): $(PNR_RESULTS)/slack.sha256 | $(PNR_RESULTS)/5_cts.odb
	@rm -f $@.new
	@for mode in $(SLACK_MODES); do \
	    FLOW_SDC=constraints/$$mode.sdc SLACK_STAGE=4_place \
	        $(PNR) scripts/mode_slack.tcl > $(PNR_RESULTS)/slack_4_place_$$mode.log 2>&1 || exit 1; \
	    FLOW_SDC=constraints/$$mode.sdc SLACK_STAGE=5_cts SLACK_PROPAGATED=1 \
	        $(PNR) scripts/mode_slack.tcl > $(PNR_RESULTS)/slack_5_cts_$$mode.log 2>&1 || exit 1; \
	    head -1 $(PNR_RESULTS)/slack_4_place_$$mode.rpt >> $@.new; \
	    head -1 $(PNR_RESULTS)/slack_5_cts_$$mode.rpt >> $@.new; \
	done
	@mv $@.new $@
	@cat $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: pnr-check pnr-check-selftest
pnr-check: $(PNR_RESULTS)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_RESULTS)/4_place.def

# The check must fail on a copy of the placement with pads moved between edges.
pnr-check-selftest: $(PNR_RESULTS)/4_place.odb
	PNR_RESULTS=$(PNR_RESULTS) $(PYTHON) -m pytest -q tests/test_check_floorplan.py

# Spare groups as planned, fixed and tied, with every row point in reach; the
# self-test moves a spare, unties an input and leaves out a group.
# The revision code's tie pairs must give the RTL's value.
REVISION_CODE := $(shell sed -n "s/.*REVISION *= 8'h\([0-9A-Fa-f]*\);.*/0x\1/p" rtl/register_file.sv)

.PHONY: spare-check spare-check-placed spare-check-selftest spare-picture
spare-check: $(PNR_RESULTS)/final.gds
	$(PYTHON) scripts/spares.py check --def $(PNR_RESULTS)/final.def --lef $(STDCELL_LEF) --plan $(SPARE_PLAN) \
	    --revision $(REVISION_CODE) --base

spare-check-placed: $(PNR_RESULTS)/4_place.odb
	$(PYTHON) scripts/spares.py check --def $(PNR_RESULTS)/4_place.def --lef $(STDCELL_LEF) --plan $(SPARE_PLAN) \
	    --revision $(REVISION_CODE) --base

spare-check-selftest: $(PNR_RESULTS)/4_place.odb
	PNR_RESULTS=$(PNR_RESULTS) $(PYTHON) -m pytest -q tests/test_spares.py

spare-picture: $(PNR_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/spares.py picture --def $(PNR_RESULTS)/final.def --plan $(SPARE_PLAN) \
	    --macro-lef $(SRAM_LEFS) --output doc/spares.png

# ---------------------------------------------------------------------------
# Constraints on the placed design
# ---------------------------------------------------------------------------
# Every mode's constraints and the flow's must match objects, and no endpoint
# may stay unconstrained but the forwarded clock's own port and the first
# stage of the trigger synchronizer, whose input is asynchronous.
CONSTRAINT_SDCS  := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
CONSTRAINT_ALLOW := law_clk u_core/u_frame/u_trigger_sync/stage1*/D
CONSTRAINT_DIR   := $(PNR_RESULTS)/constraints

# $(1) is the list of constraint files, $(2) the log prefix
define constraint_check
	@mkdir -p $(CONSTRAINT_DIR)
	@for sdc in $(1); do \
	    CONSTRAINT_DB=$(PNR_RESULTS)/4_place.odb CONSTRAINT_SDC=$$sdc \
	        $(PNR) scripts/constraint_report.tcl > $(CONSTRAINT_DIR)/$(2)_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -5 $(CONSTRAINT_DIR)/$(2)_$$(basename $$sdc .sdc).log; echo "constraints: FAIL, $$sdc"; exit 1; }; \
	done
	cat $(foreach sdc,$(1),$(CONSTRAINT_DIR)/$(2)_$(basename $(notdir $(sdc))).log) > $(CONSTRAINT_DIR)/$(2).log
	$(PYTHON) scripts/check_constraints.py $(CONSTRAINT_DIR)/$(2).log --unmatched '$(PNR_UNMATCHED)' \
	    $(addprefix --sdc ,$(1)) $(addprefix --allow ,$(CONSTRAINT_ALLOW))
endef

.PHONY: pnr-constraints pnr-constraints-selftest
pnr-constraints: $(PNR_RESULTS)/4_place.odb
	$(call constraint_check,$(CONSTRAINT_SDCS),modes)

# A copy of the flow constraints with one port misspelt and one register
# left without a clock must fail.
pnr-constraints-selftest: $(PNR_RESULTS)/4_place.odb
	@mkdir -p $(CONSTRAINT_DIR)
	sed -e 's/get_ports scan_en\]/get_ports scan_enable]/' \
	    -e 's#\[file join \[file dirname \[info script\]\] functional.sdc\]#constraints/functional.sdc#' \
	    constraints/flow.sdc > $(CONSTRAINT_DIR)/broken.sdc
	echo 'set_false_path -to [get_pins {u_core/u_frame/busy$$_DFF_PN1_/D}]' >> $(CONSTRAINT_DIR)/broken.sdc
	@if $(MAKE) --no-print-directory pnr-constraints CONSTRAINT_SDCS=$(CONSTRAINT_DIR)/broken.sdc \
	        > $(CONSTRAINT_DIR)/selftest.log 2>&1; then \
	    echo "pnr-constraints-selftest: FAIL, broken constraints passed"; exit 1; fi
	grep "port 'scan_enable' not found" $(CONSTRAINT_DIR)/selftest.log
	grep 'unconstrained endpoint u_core/u_frame/busy' $(CONSTRAINT_DIR)/selftest.log
	@echo "pnr-constraints-selftest: pass, the broken constraints were found"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
.PHONY: pnr-pictures
pnr-pictures: $(PNR_RESULTS)/layout.png $(PNR_RESULTS)/density.png

# The open tool draws both pictures from the DEF: the placed chip without
# its power grid, and the placement density heat map over it.
$(PNR_RESULTS)/layout.png $(PNR_RESULTS)/density.png &: $(PNR_RESULTS)/pictures.sha256 | $(PNR_RESULTS)/4_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place PICTURE_FILE=$(PNR_RESULTS)/layout_large.png \
	    DENSITY_FILE=$(PNR_RESULTS)/density.png \
	    $(OPENROAD) -exit flow/picture.tcl > $(PNR_RESULTS)/layout_picture.log 2>&1 \
	    || { tail -20 $(PNR_RESULTS)/layout_picture.log; exit 1; }
	$(PYTHON) scripts/shrink_png.py $(PNR_RESULTS)/layout_large.png $(PNR_RESULTS)/layout.png \
	    $$(sed -n 's/^set picture_oversample *//p' flow/settings.tcl)
	rm $(PNR_RESULTS)/layout_large.png

# ---------------------------------------------------------------------------
# Late stages
# ---------------------------------------------------------------------------
include flow/route.mk

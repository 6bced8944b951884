# ---------------------------------------------------------------------------
# route.mk   Clock tree, routing, ECO and GDS stages
# ---------------------------------------------------------------------------
# Needs PNR_RESULTS and FLOW_SDC from flow.mk, and PNR from the tool rules.

OPENROAD     ?= openroad -exit -no_init
KLAYOUT      ?= klayout
PYTHON_EXE   ?= python3
KIT_TECH     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_PROCESSES ?= 8

LATE_COMMON  := flow/settings.tcl flow/load.tcl flow/wire_rc.tcl flow/corners.tcl $(wildcard constraints/*.sdc)

# A stage reruns when the content of one of its inputs changes, not its
# date: each stamp holds the inputs' hashes, without the results folder's
# name, and is rewritten only when they differ. A stage that fails removes its checkpoint, so that it runs again.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's#$(PNR_RESULTS)/#RESULTS/#' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define late_stage
	@mkdir -p $(PNR_RESULTS)
	@start=$$(date +%s); \
	$(3) $(PNR) $(1) > $(PNR_RESULTS)/$(2).log 2>&1 || { tail -30 $(PNR_RESULTS)/$(2).log; rm -f $(PNR_RESULTS)/$(2).odb; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_RESULTS)/run_times.txt
endef

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
CTS_INPUTS   := flow/cts.tcl scripts/clock_tree_report.tcl $(LATE_COMMON) $(PNR_RESULTS)/4_place.odb

$(PNR_RESULTS)/5_clock_tree.sha256: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(PNR_RESULTS)/5_clock_tree.odb: $(PNR_RESULTS)/5_clock_tree.sha256
	$(call late_stage,flow/cts.tcl,5_clock_tree)

# ---------------------------------------------------------------------------
# Hold repair in test mode
# ---------------------------------------------------------------------------
SHIFT_INPUTS := flow/shift_hold.tcl $(LATE_COMMON) $(PNR_RESULTS)/5_clock_tree.odb

$(PNR_RESULTS)/5_1_shift_hold.sha256: $(SHIFT_INPUTS) FORCE
	$(call content_stamp,$(SHIFT_INPUTS))

$(PNR_RESULTS)/5_1_shift_hold.odb: $(PNR_RESULTS)/5_1_shift_hold.sha256
	$(call late_stage,flow/shift_hold.tcl,5_1_shift_hold)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
ROUTE_INPUTS := flow/route.tcl scripts/clock_tree_report.tcl $(LATE_COMMON) $(PNR_RESULTS)/5_1_shift_hold.odb

$(PNR_RESULTS)/6_route.sha256: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(PNR_RESULTS)/6_route.odb: $(PNR_RESULTS)/6_route.sha256
	$(call late_stage,flow/route.tcl,6_route)

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# Sign-off parasitics are used only when ECO_SPEF_DIR names them.
ECO_SPEF     := $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
export ECO_SPEF_DIR
ECO_INPUTS   := flow/eco.tcl $(LATE_COMMON) $(PNR_RESULTS)/6_route.odb $(ECO_SPEF)

$(PNR_RESULTS)/7_eco.sha256: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(PNR_RESULTS)/7_eco.odb: $(PNR_RESULTS)/7_eco.sha256
	$(call late_stage,flow/eco.tcl,7_eco,ECO_FROM=6_route ECO_TO=7_eco)

SHIFT_ECO_INPUTS := flow/eco.tcl $(LATE_COMMON) $(PNR_RESULTS)/7_eco.odb $(ECO_SPEF)

$(PNR_RESULTS)/7_1_eco_shift.sha256: $(SHIFT_ECO_INPUTS) FORCE
	$(call content_stamp,$(SHIFT_ECO_INPUTS))

$(PNR_RESULTS)/7_1_eco_shift.odb: $(PNR_RESULTS)/7_1_eco_shift.sha256
	$(call late_stage,flow/eco.tcl,7_1_eco_shift,ECO_FROM=7_eco ECO_TO=7_1_eco_shift ECO_SDC=constraints/shift.sdc)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The final database is the ECO's, renamed to what sign-off reads. The
# picture of the routed layout is drawn from the stream before fill.
FINISH_INPUTS := scripts/finish_gds.py $(PNR_RESULTS)/7_1_eco_shift.odb

$(PNR_RESULTS)/final.sha256: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS) $(PNR_RESULTS)/7_1_eco_shift.def)

$(PNR_RESULTS)/final.gds: $(PNR_RESULTS)/final.sha256
	cp $(PNR_RESULTS)/7_1_eco_shift.odb $(PNR_RESULTS)/final.odb
	cp $(PNR_RESULTS)/7_1_eco_shift.def $(PNR_RESULTS)/final.def
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) $(PYTHON_EXE) scripts/finish_gds.py \
	    --def $(PNR_RESULTS)/final.def --work $(PNR_RESULTS)/gds --klayout "$(KLAYOUT)" \
	    --processes $(GDS_PROCESSES) --picture $(PNR_RESULTS)/routed.png \
	    --output $@ > $(PNR_RESULTS)/final_gds.log 2>&1 || { tail -30 $(PNR_RESULTS)/final_gds.log; rm -f $@; exit 1; }; \
	echo "final_gds: $$(( $$(date +%s) - start )) s" | tee -a $(PNR_RESULTS)/run_times.txt

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------
# The routed chip before fill, halved, for the README
.PHONY: layout-picture
layout-picture: $(PNR_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/shrink_png.py $(PNR_RESULTS)/routed.png doc/layout.png 2

# ---------------------------------------------------------------------------
# Congestion picture
# ---------------------------------------------------------------------------
# Global-route edges over their reduced capacity, drawn over the macros
SRAM_LEFS    ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/, \
                  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)

congestion-picture: $(PNR_RESULTS)/6_route.odb
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(PNR_RESULTS)/6_route.def \
	    --report $(PNR_RESULTS)/6_congestion.rpt --lef $(SRAM_LEFS) --output $(PNR_RESULTS)/congestion.png

# ---------------------------------------------------------------------------
# Clock check
# ---------------------------------------------------------------------------
# Insertion and skew of the routed tree, extracted, at the slow corner
clock-check: $(PNR_RESULTS)/6_route.odb
	CLOCK_REPORT_STAGE=6_route $(PNR) scripts/clock_tree_report.tcl

# ---------------------------------------------------------------------------
# Stage targets
# ---------------------------------------------------------------------------
.PHONY: cts route eco finish gds clock-check congestion-picture
cts:    $(PNR_RESULTS)/5_clock_tree.odb $(PNR_RESULTS)/5_1_shift_hold.odb
route:  $(PNR_RESULTS)/6_route.odb
eco:    $(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/7_1_eco_shift.odb
finish: $(PNR_RESULTS)/final.gds
gds:    finish

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
include flow/views.mk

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
# Each ECO round reads its input's parasitics as sign-off extracts them: the
# open extractor on the round's input DEF (flow/views.tcl, as for the
# hand-off views), read at each corner with sign-off's capacitance scale.
# The router's own extraction reads the bond pad nets at 1.6 pF, where
# sign-off gives them no wire, and clock nets up to 20% heavier.
ECO_RC_slow_1p08V_125C := 1.12
ECO_RC_fast_1p32V_m40C := 0.88
ECO_RC_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ECO_EXTRACT    ?= openroad -no_init -exit

$(PNR_RESULTS)/%_parasitics/raw.spef: $(PNR_RESULTS)/%.odb flow/views.tcl flow/load.tcl flow/settings.tcl
	@mkdir -p $(@D)
	VIEW_STEP=parasitics VIEW_DIR=$(@D) VIEW_DEF=$* VIEW_SPEF=$@ \
	    $(ECO_EXTRACT) flow/views.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; rm -f $@; exit 1; }

define eco_corner_spef
$$(PNR_RESULTS)/%_parasitics/$(1).spef: $$(PNR_RESULTS)/%_parasitics/raw.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(ECO_RC_$(1)) PF/' $$< > $$@.new
	@grep -m 1 '^\*C_UNIT' $$@.new | grep -qx '\*C_UNIT $$(ECO_RC_$(1)) PF' \
	    || { echo "eco: $$< has no unit line for $(1)"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(ECO_RC_CORNERS),$(eval $(call eco_corner_spef,$(corner))))

eco_spef = $(foreach corner,$(ECO_RC_CORNERS),$(PNR_RESULTS)/$(1)_parasitics/$(corner).spef)

# Each round reads the parasitics that sign-off will, so its margins are
# sign-off's: setup up to 0.45 ns in mission mode and hold up to 0.08 ns
# in every round, release 1.0.1's margins (+0.416 and +0.075 ns at
# sign-off) with a few picoseconds for the new routes.
ECO_MARGINS  := ECO_HOLD_MARGIN=0.08
ECO_INPUTS   := flow/eco.tcl flow/route.mk $(PNR_HOOKS) $(LATE_COMMON) $(PNR_RESULTS)/6_route.odb $(call eco_spef,6_route)

$(PNR_RESULTS)/7_eco.sha256: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(PNR_RESULTS)/7_eco.odb: $(PNR_RESULTS)/7_eco.sha256
	$(call late_stage,flow/eco.tcl,7_eco,ECO_FROM=6_route ECO_TO=7_eco ECO_SETUP_MARGIN=0.45 $(ECO_MARGINS) ECO_SPEF_DIR=$(PNR_RESULTS)/6_route_parasitics)

# Shift mode
SHIFT_ECO_INPUTS := flow/eco.tcl flow/route.mk $(PNR_HOOKS) $(LATE_COMMON) $(PNR_RESULTS)/7_eco.odb $(call eco_spef,7_eco)

$(PNR_RESULTS)/7_1_eco_shift.sha256: $(SHIFT_ECO_INPUTS) FORCE
	$(call content_stamp,$(SHIFT_ECO_INPUTS))

$(PNR_RESULTS)/7_1_eco_shift.odb: $(PNR_RESULTS)/7_1_eco_shift.sha256
	$(call late_stage,flow/eco.tcl,7_1_eco_shift,ECO_FROM=7_eco ECO_TO=7_1_eco_shift ECO_SDC=constraints/shift.sdc $(ECO_MARGINS) ECO_SPEF_DIR=$(PNR_RESULTS)/7_eco_parasitics)

# Delay cells on the input ports' paths that no mode's hold needs, found
# in shift mode on the routed database and removed by a last ECO round
SURPLUS_INPUTS := flow/hold_surplus.tcl $(LATE_COMMON) $(PNR_RESULTS)/7_1_eco_shift.odb $(call eco_spef,7_1_eco_shift)

$(PNR_RESULTS)/7_2_hold_surplus.sha256: $(SURPLUS_INPUTS) FORCE
	$(call content_stamp,$(SURPLUS_INPUTS))

$(PNR_RESULTS)/7_2_hold_surplus.txt: $(PNR_RESULTS)/7_2_hold_surplus.sha256
	@rm -f $@
	$(call late_stage,flow/hold_surplus.tcl,7_2_hold_surplus,SURPLUS_FROM=7_1_eco_shift SURPLUS_TO=7_2_hold_surplus SURPLUS_SPEF_DIR=$(PNR_RESULTS)/7_1_eco_shift_parasitics)
	@test -f $@

TRIM_INPUTS  := flow/eco.tcl flow/route.mk $(PNR_HOOKS) $(LATE_COMMON) $(PNR_RESULTS)/7_1_eco_shift.odb $(call eco_spef,7_1_eco_shift) $(PNR_RESULTS)/7_2_hold_surplus.txt

$(PNR_RESULTS)/7_2_hold_trim.sha256: $(TRIM_INPUTS) FORCE
	$(call content_stamp,$(TRIM_INPUTS))

$(PNR_RESULTS)/7_2_hold_trim.odb: $(PNR_RESULTS)/7_2_hold_trim.sha256
	$(call late_stage,flow/eco.tcl,7_2_hold_trim,ECO_FROM=7_1_eco_shift ECO_TO=7_2_hold_trim ECO_SDC=constraints/shift.sdc $(ECO_MARGINS) ECO_SPEF_DIR=$(PNR_RESULTS)/7_1_eco_shift_parasitics ECO_REMOVE=$(PNR_RESULTS)/7_2_hold_surplus.txt)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The final database is the ECO's, renamed to what sign-off reads. The
# picture of the routed layout is drawn from the stream before fill.
FINISH_INPUTS := scripts/finish_gds.py $(PNR_RESULTS)/7_2_hold_trim.odb

$(PNR_RESULTS)/final.sha256: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS) $(PNR_RESULTS)/7_2_hold_trim.def)

$(PNR_RESULTS)/final.gds: $(PNR_RESULTS)/final.sha256
	cp $(PNR_RESULTS)/7_2_hold_trim.odb $(PNR_RESULTS)/final.odb
	cp $(PNR_RESULTS)/7_2_hold_trim.def $(PNR_RESULTS)/final.def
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
eco:    $(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/7_1_eco_shift.odb $(PNR_RESULTS)/7_2_hold_trim.odb
finish: $(PNR_RESULTS)/final.gds
gds:    finish

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
include flow/views.mk

# ---------------------------------------------------------------------------
# views.mk   Hand-off views of the final layout and their read-back
# ---------------------------------------------------------------------------
# Included at the end of flow/route.mk. Needs PNR_RESULTS, PNR, PYTHON,
# PYTHON_EXE, KIT, TOP and BUILD, content_stamp from route.mk, and the eq
# rule and SYNTH_STAGES of the tools include.

VIEW_DIR      ?= $(BUILD)/views
VIEW_WORK     := $(VIEW_DIR)/work
VIEW_OPENROAD ?= openroad -no_init -exit
VIEW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SDCS     := functional func shift bist
VIEW_MODES    := func shift bist
VIEW_FINAL    := $(PNR_RESULTS)/final.odb $(PNR_RESULTS)/final.def $(PNR_RESULTS)/final.gds

# Sign-off's report on the final layout, for the figures the views are
# compared with
VIEW_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The libraries of each corner are those that sign-off reads.
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_LIBS_slow_1p08V_125C := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                             $(VIEW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBS_typ_1p20V_25C   := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(VIEW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast_1p32V_m40C := $(VIEW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                             $(VIEW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Sign-off's corner rules on this kit: one extraction with the platform
# rules, its capacitance scaled by 1.12 for max RC (slow) and 0.88 for min
# RC (fast), its resistance unscaled. Each corner's copy carries the scale
# in its unit line, as sign-off's own parasitics do. The kit's max, nom and
# min rule files are not used, because sign-off does not read them.
VIEW_RC_slow_1p08V_125C := 1.12
VIEW_RC_typ_1p20V_25C   := 1
VIEW_RC_fast_1p32V_m40C := 0.88

VIEW_FILES    := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).pg.v \
                 $(foreach sdc,$(VIEW_SDCS),$(VIEW_DIR)/$(sdc).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef)

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------
# The final layout is compared by content and is no prerequisite, so that
# the views never start a layout stage.
$(VIEW_WORK)/final.sha256: FORCE
	@for file in $(VIEW_FINAL); do \
	    test -s $$file || { echo "views: $$file is missing, make finish writes it"; exit 1; }; done
	$(call content_stamp,$(VIEW_FINAL))

$(VIEW_DIR)/$(TOP).gds: $(VIEW_WORK)/final.sha256
	cp $(PNR_RESULTS)/final.gds $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
$(VIEW_WORK)/$(TOP).spef: $(VIEW_WORK)/final.sha256 flow/views.tcl flow/load.tcl flow/settings.tcl
	VIEW_STEP=parasitics VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$@ \
	    $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/parasitics.log; rm -f $@; exit 1; }

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_WORK)/$(TOP).spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_RC_$*) PF/' $< > $@.new
	@grep -m 1 '^\*C_UNIT' $@.new | grep -qx '\*C_UNIT $(VIEW_RC_$*) PF' \
	    || { echo "views: $< has no unit line for corner $*"; rm -f $@.new; exit 1; }
	mv $@.new $@

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# The models take the func mode, whose constraints bist shares, without
# the board's driving cell.
$(VIEW_WORK)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

VIEW_MODEL_SDCS := $(VIEW_WORK)/model/func.sdc $(VIEW_WORK)/model/functional.sdc

# The router writes a model and the flat figures of its clock-to-output
# arcs in one session a corner. The hand-off model is generated from both
# by scripts/model_arcs.py, which takes the clock-to-output arcs from the
# figures and leaves out the arcs that a board would read as optimistic
# (section 3 of the BEIGEL-FLP Hand-off Views). Every arc carries the
# margin, for the interpolation between the table points.
VIEW_MARGIN   := 0.010

$(VIEW_WORK)/model/$(TOP)_%.lib $(VIEW_WORK)/model/figures_%.tsv: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_MODEL_SDCS) \
        $(VIEW_WORK)/final.sha256 flow/views.tcl scripts/model_figures.tcl scripts/port_figures.tcl
	VIEW_STEP=corner VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    VIEW_MODEL_SDC=$(VIEW_WORK)/model/func.sdc VIEW_RAW_MODEL=$(VIEW_WORK)/model/$(TOP)_$*.lib \
	    VIEW_FIGURES=$(VIEW_WORK)/model/figures_$*.tsv \
	    $(PNR) flow/views.tcl > $(VIEW_WORK)/model_$*.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/model_$*.log; rm -f $(VIEW_WORK)/model/$(TOP)_$*.lib; exit 1; }

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/model/$(TOP)_$(corner).lib $(VIEW_WORK)/model/figures_$(corner).tsv)

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_WORK)/model/$(TOP)_%.lib $(VIEW_WORK)/model/figures_%.tsv scripts/model_arcs.py flow/views.mk
	$(PYTHON) scripts/model_arcs.py $< --figures $(word 2,$^) --margin $(VIEW_MARGIN) -o $@ \
	    > $(VIEW_WORK)/arcs_$*.log || { cat $(VIEW_WORK)/arcs_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------
$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).pg.v &: $(VIEW_WORK)/final.sha256 flow/views.tcl
	VIEW_STEP=layout VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl > $(VIEW_WORK)/layout.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/layout.log; rm -f $(VIEW_DIR)/$(TOP).lef; exit 1; }

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Every view is read back once but the netlist's equivalence with the RTL,
# which views-check adds.
.PHONY: views views-files views-check
views-files: $(VIEW_FILES)
	cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS

views: views-files views-liberty views-lef views-gds views-netlist views-timing views-ports
	@cat $(VIEW_DIR)/SHA256SUMS

views-check: views views-eq

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------
# Each view is read by a tool and compared with the final layout or with
# sign-off's figures. The self-test gives each read-back a broken copy of
# its view through the variables below.
VIEW_CHECK    := $(VIEW_DIR)/check
VIEW_LEFS     := $(VIEW_PLATFORM)/lef/sg13g2_tech.lef $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(VIEW_PLATFORM)/lef/sg13g2_io.lef $(VIEW_PLATFORM)/lef/bondpad_70x70.lef \
                 $(VIEW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                 $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

VIEW_LIB      ?= $(VIEW_DIR)/$(TOP)_%.lib
VIEW_LEF      ?= $(VIEW_DIR)/$(TOP).lef
VIEW_GDS      ?= $(VIEW_DIR)/$(TOP).gds
VIEW_NETLIST  ?= $(VIEW_DIR)/$(TOP).v
VIEW_PG       ?= $(VIEW_DIR)/$(TOP).pg.v
VIEW_SPEF     ?= $(VIEW_DIR)/$(TOP)_%.spef
VIEW_SDC      ?= $(VIEW_DIR)/%.sdc
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)

view_corner_files = $(foreach corner,$(VIEW_CHECK_CORNERS),$(subst %,$(corner),$(1)))

# $(1) is the log, $(2) the command
define view_read
	@mkdir -p $(VIEW_CHECK)
	@$(2) > $(1) 2>&1 || { tail -5 $(1); echo "FAIL: $(1)"; exit 1; }

endef

.PHONY: views-liberty views-lef views-gds views-netlist views-timing views-ports views-eq

views-liberty: $(call view_corner_files,$(VIEW_LIB))
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_read,$(VIEW_CHECK)/liberty_$(corner).log,\
	    VIEW_DB=$(PNR_RESULTS)/final.odb VIEW_LIB=$(subst %,$(corner),$(VIEW_LIB)) $(PNR) scripts/check_view_liberty.tcl))
	@grep -h '^views-liberty:' $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK)/liberty_$(corner).log)

views-lef: $(VIEW_LEF)
	$(call view_read,$(VIEW_CHECK)/lef.log,VIEW_DB=$(PNR_RESULTS)/final.odb VIEW_LEF=$< $(PNR) scripts/check_view_lef.tcl)
	@grep '^views-lef: pass' $(VIEW_CHECK)/lef.log

views-gds: $(VIEW_GDS)
	$(call view_read,$(VIEW_CHECK)/gds.log,$(PYTHON_EXE) scripts/check_view_gds.py --gds $< --top $(TOP) \
	    --def $(PNR_RESULTS)/final.def --report $(VIEW_SIGNOFF)/report.json)
	@grep '^views-gds: pass' $(VIEW_CHECK)/gds.log

# The supply netlist, linked against the LEF views, must hold the cells
# and supply connections of the final database.
views-netlist: $(VIEW_PG)
	$(call view_read,$(VIEW_CHECK)/netlist_layout.log,VIEW_DB=$(PNR_RESULTS)/final.odb \
	    VIEW_DUMP=$(VIEW_CHECK)/netlist_layout.txt $(PNR) scripts/check_view_netlist.tcl)
	$(call view_read,$(VIEW_CHECK)/netlist_view.log,VIEW_LEFS="$(VIEW_LEFS)" VIEW_TOP=$(TOP) VIEW_PG_NETLIST=$< \
	    VIEW_DUMP=$(VIEW_CHECK)/netlist_view.txt $(PNR) scripts/check_view_netlist.tcl)
	@sort -o $(VIEW_CHECK)/netlist_layout.txt $(VIEW_CHECK)/netlist_layout.txt
	@sort -o $(VIEW_CHECK)/netlist_view.txt $(VIEW_CHECK)/netlist_view.txt
	@diff -q $(VIEW_CHECK)/netlist_layout.txt $(VIEW_CHECK)/netlist_view.txt > /dev/null \
	    || { diff $(VIEW_CHECK)/netlist_layout.txt $(VIEW_CHECK)/netlist_view.txt | head; \
	         echo "views-netlist: FAIL, $< differs from the final database"; exit 1; }
	@echo "views-netlist: pass, $< holds the $$(grep -c '^cell' $(VIEW_CHECK)/netlist_view.txt) cells of the final database and their supplies"

# Flat timing of the netlist view with each corner's parasitics and each
# mode's constraints, against the worst slack that sign-off found
views-timing: $(VIEW_NETLIST) $(call view_corner_files,$(VIEW_SPEF)) $(foreach sdc,$(VIEW_SDCS),$(subst %,$(sdc),$(VIEW_SDC)))
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/timing.tsv $(VIEW_CHECK)/timing_router.tsv $(VIEW_CHECK)/flat_ports.tsv
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_read,$(VIEW_CHECK)/timing_$(mode)_$(corner).log,\
	    VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_TOP=$(TOP) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	    VIEW_SPEF=$(subst %,$(corner),$(VIEW_SPEF)) VIEW_SDC=$(subst %,$(mode),$(VIEW_SDC)) \
	    VIEW_RESULT=$(VIEW_CHECK)/timing.tsv $(VIEW_STA) scripts/view_timing.tcl)))
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_read,$(VIEW_CHECK)/ports_func_$(corner).log,\
	    VIEW_MODE=func VIEW_CORNER=$(corner) VIEW_TOP=$(TOP) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	    VIEW_SPEF=$(subst %,$(corner),$(VIEW_SPEF)) VIEW_SDC=$(subst %,func,$(VIEW_SDC)) \
	    VIEW_PORT_RESULT=$(VIEW_CHECK)/flat_ports.tsv VIEW_RESULT=$(VIEW_CHECK)/timing_router.tsv \
	    $(PNR) scripts/view_timing.tcl))
	$(PYTHON) scripts/compare_view_timing.py $(VIEW_CHECK)/timing.tsv --report $(VIEW_SIGNOFF)/report.json \
	    --modes $(VIEW_MODES) --corners $(VIEW_CHECK_CORNERS) > $(VIEW_CHECK)/timing.txt; \
	    status=$$?; cat $(VIEW_CHECK)/timing.txt; exit $$status

# Port figures of a board that holds the chip as its model, with the func
# constraints, against the flat figures that views-timing writes. Every
# figure through a model must be as flat timing gives it or worse.
views-ports: views-timing $(call view_corner_files,$(VIEW_LIB)) $(VIEW_DIR)/func.sdc $(VIEW_DIR)/functional.sdc
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/ports.tsv
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_read,$(VIEW_CHECK)/ports_$(corner).log,\
	    VIEW_CORNER=$(corner) VIEW_TOP=$(TOP) VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_MODEL=$(subst %,$(corner),$(VIEW_LIB)) \
	    VIEW_SDC=$(VIEW_DIR)/func.sdc VIEW_WORK=$(VIEW_CHECK) VIEW_RESULT=$(VIEW_CHECK)/ports.tsv $(PNR) scripts/view_ports.tcl))
	$(PYTHON) scripts/compare_view_ports.py $(VIEW_CHECK)/ports.tsv --flat $(VIEW_CHECK)/flat_ports.tsv \
	    --signoff $(VIEW_SIGNOFF)/timing/func --corners $(VIEW_CHECK_CORNERS) > $(VIEW_CHECK)/ports.txt; \
	    status=$$?; cat $(VIEW_CHECK)/ports.txt; exit $$status

# The equivalence rule runs in BUILD/eq and needs BUILD's synthesis stages,
# so a run beside the layout's own check names another BUILD.
views-eq: $(VIEW_NETLIST)
	@test -d $(SYNTH_STAGES) || { echo "views-eq: FAIL, no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(abspath $(VIEW_NETLIST))

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# Each read-back must fail on a broken copy of its view: truncated Liberty,
# LEF, GDS, supply netlist and parasitics, and for the port figures the slow
# model in place of the typical one and a typical model whose late irq arc
# is 50 ps short of flat timing. The equivalence check gets a truncated
# netlist in views-eq-selftest, which needs BUILD's synthesis stages.
VIEW_BROKEN   := $(VIEW_DIR)/broken
VIEW_TYP      := typ_1p20V_25C

# $(1) is the read-back, $(2) its broken inputs, $(3) the line it must print
define view_selftest
	@if $(MAKE) --no-print-directory $(1) $(2) VIEW_CHECK=$(VIEW_BROKEN)/check > $(VIEW_BROKEN)/$(1).log 2>&1; then \
	    echo "views-selftest: FAIL, $(1) passed a broken view"; exit 1; fi
	@grep -q '$(3)' $(VIEW_BROKEN)/$(1).log \
	    || { tail -5 $(VIEW_BROKEN)/$(1).log; echo "views-selftest: FAIL, $(1) failed for another reason"; exit 1; }
	@echo "views-selftest: $(1) fails on the broken view: $$(grep -m 1 '$(3)' $(VIEW_BROKEN)/$(1).log)"

endef

.PHONY: views-selftest views-eq-selftest
views-selftest: views-files
	@rm -rf $(VIEW_BROKEN)
	@mkdir -p $(VIEW_BROKEN)/ports
	head -c 40000 $(VIEW_DIR)/$(TOP)_$(VIEW_TYP).lib > $(VIEW_BROKEN)/$(TOP)_$(VIEW_TYP).lib
	head -c 8000 $(VIEW_DIR)/$(TOP).lef > $(VIEW_BROKEN)/$(TOP).lef
	head -c 100000000 $(VIEW_DIR)/$(TOP).gds > $(VIEW_BROKEN)/$(TOP).gds
	head -c 4000000 $(VIEW_DIR)/$(TOP).pg.v > $(VIEW_BROKEN)/$(TOP).pg.v
	head -c 40000000 $(VIEW_DIR)/$(TOP)_$(VIEW_TYP).spef > $(VIEW_BROKEN)/$(TOP)_$(VIEW_TYP).spef
	cp $(VIEW_DIR)/$(TOP)_slow_1p08V_125C.lib $(VIEW_BROKEN)/ports/$(TOP)_$(VIEW_TYP).lib
	@mkdir -p $(VIEW_BROKEN)/arc
	$(PYTHON) scripts/model_arcs.py $(VIEW_WORK)/model/$(TOP)_$(VIEW_TYP).lib --figures $(VIEW_WORK)/model/figures_$(VIEW_TYP).tsv \
	    --margin $(VIEW_MARGIN) --lower irq 0.050 -o $(VIEW_BROKEN)/arc/$(TOP)_$(VIEW_TYP).lib > /dev/null
	$(call view_selftest,views-liberty,VIEW_CHECK_CORNERS=$(VIEW_TYP) VIEW_LIB=$(VIEW_BROKEN)/$(TOP)_%.lib,views-liberty: FAIL)
	$(call view_selftest,views-lef,VIEW_LEF=$(VIEW_BROKEN)/$(TOP).lef,views-lef: FAIL)
	$(call view_selftest,views-gds,VIEW_GDS=$(VIEW_BROKEN)/$(TOP).gds,views-gds: FAIL)
	$(call view_selftest,views-netlist,VIEW_PG=$(VIEW_BROKEN)/$(TOP).pg.v,views-netlist: FAIL)
	$(call view_selftest,views-timing,VIEW_CHECK_CORNERS=$(VIEW_TYP) VIEW_SPEF=$(VIEW_BROKEN)/$(TOP)_%.spef,views-timing: FAIL)
	$(call view_selftest,views-ports,VIEW_CHECK_CORNERS=$(VIEW_TYP) VIEW_LIB=$(VIEW_BROKEN)/ports/$(TOP)_%.lib,$(VIEW_TYP) arrival)
	$(call view_selftest,views-ports,VIEW_CHECK_CORNERS=$(VIEW_TYP) VIEW_LIB=$(VIEW_BROKEN)/arc/$(TOP)_%.lib,$(VIEW_TYP) arrival irq)
	@echo "views-selftest: pass, every read-back failed on its broken view"

views-eq-selftest: $(VIEW_NETLIST)
	@mkdir -p $(VIEW_BROKEN)
	head -c 4000000 $(VIEW_NETLIST) > $(VIEW_BROKEN)/$(TOP).v
	$(call view_selftest,views-eq,VIEW_NETLIST=$(VIEW_BROKEN)/$(TOP).v,eq\] Error)

# ---------------------------------------------------------------------------
# flow.mk   Layout stages from netlist to trial clock tree
# ---------------------------------------------------------------------------
# Needs PNR (the router, running a Tcl script and exiting), OPENROAD (the
# open tool, same calling convention, for pictures) and PYTHON.

PNR_RESULTS  ?= build/pnr
FLOW_NETLIST ?= build/synth/beigel_flp.v
FLOW_SDC     ?= constraints/flow.sdc
PYTHON       ?= python3

export FLOW_NETLIST FLOW_SDC
export FLOW_RESULTS := $(PNR_RESULTS)

PNR_COMMON := flow/settings.tcl flow/load.tcl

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
$(PNR_RESULTS)/1_floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_RESULTS)/2_scan.odb: flow/scan.tcl $(PNR_RESULTS)/1_floorplan.odb
	$(call pnr_stage,flow/scan.tcl,2_scan)

$(PNR_RESULTS)/3_pdn.odb: flow/pdn.tcl $(PNR_RESULTS)/2_scan.odb
	$(call pnr_stage,flow/pdn.tcl,3_pdn)

$(PNR_RESULTS)/4_place.odb: flow/place.tcl $(PNR_RESULTS)/3_pdn.odb
	$(call pnr_stage,flow/place.tcl,4_place)

$(PNR_RESULTS)/5_cts.odb: flow/cts_trial.tcl scripts/clock_report.tcl $(PNR_RESULTS)/4_place.odb
	$(call pnr_stage,flow/cts_trial.tcl,5_cts)

.PHONY: pnr-floorplan pnr-scan pnr-pdn pnr-place pnr-cts-trial pnr
pnr-floorplan: $(PNR_RESULTS)/1_floorplan.odb
pnr-scan:      $(PNR_RESULTS)/2_scan.odb
pnr-pdn:       $(PNR_RESULTS)/3_pdn.odb
pnr-place:     $(PNR_RESULTS)/4_place.odb
pnr-cts-trial: $(PNR_RESULTS)/5_cts.odb
pnr:           pnr-cts-trial pnr-check pnr-pictures

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: pnr-check pnr-check-selftest
pnr-check: $(PNR_RESULTS)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_RESULTS)/4_place.def

# The check must fail on a copy of the placement with pads moved between edges.
pnr-check-selftest: $(PNR_RESULTS)/4_place.odb
	PNR_RESULTS=$(PNR_RESULTS) $(PYTHON) -m pytest -q tests/test_check_floorplan.py

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
.PHONY: pnr-pictures
pnr-pictures: $(PNR_RESULTS)/layout.png

$(PNR_RESULTS)/layout.png: flow/picture.tcl $(PNR_RESULTS)/4_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place PICTURE_FILE=$@ \
	    $(OPENROAD) flow/picture.tcl > $(PNR_RESULTS)/layout_picture.log 2>&1

# ---------------------------------------------------------------------------
# eco.mk   Metal-only ECO flow and its trial ECO
# ---------------------------------------------------------------------------

# The released database the ECO starts from, and the trial's build folder.
# The base stream's rule also writes its database.
ECO_BASE        ?= $(BUILD)/pnr
ECO_TRIAL       ?= $(BUILD)/eco/trial
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_trial
ECO_SIGNOFF_FLAGS ?=
ECO_REFERENCE   ?= $(ECO_PATCHED_NET)
ECO_PROCESSES   ?= 4
ECO_MODES       := func shift bist
ECO_SOURCE      := eco/trial
ECO_EXTRACT     ?= openroad -no_init -exit

ECO_RTL_FILES    = $(patsubst rtl/%,$(ECO_TRIAL)/rtl/%,$(RTL_FILES))
ECO_NET         := $(ECO_TRIAL)/synth/$(TOP).v
ECO_TIMES       := $(ECO_TRIAL)/run_times.txt

# A step reruns when the content of one of its inputs changes, as in the
# layout stages; the stamps name the two folders without their paths.
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed -e 's#$(ECO_TRIAL)/#TRIAL/#' -e 's#$(ECO_BASE)/#BASE/#' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its log and adds its time to the run times
define eco_step
	@mkdir -p $(ECO_TRIAL)
	@start=$$(date +%s); \
	$(2) > $(ECO_TRIAL)/$(1).log 2>&1 || { tail -30 $(ECO_TRIAL)/$(1).log; rm -f $(3); exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TIMES)
endef

# ---------------------------------------------------------------------------
# Changed RTL
# ---------------------------------------------------------------------------
# A copy of the released RTL with the trial's patch, and a design
# description that names the copy
ECO_RTL_INPUTS := design.json $(RTL_FILES) $(ECO_SOURCE)/trial.patch

$(ECO_TRIAL)/rtl.sha256: $(ECO_RTL_INPUTS) FORCE
	$(call eco_stamp,$(ECO_RTL_INPUTS))

$(ECO_TRIAL)/design.json: $(ECO_TRIAL)/rtl.sha256
	rm -rf $(ECO_TRIAL)/rtl $@
	cp -r rtl $(ECO_TRIAL)/rtl
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO_TRIAL) < $(ECO_SOURCE)/trial.patch
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + name[len("rtl"):] for name in design["files"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(ECO_TRIAL)/rtl $@

# ---------------------------------------------------------------------------
# Synthesis of the changed RTL
# ---------------------------------------------------------------------------
ECO_SYNTH_INPUTS = $(ECO_TRIAL)/design.json $(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl

$(ECO_TRIAL)/synth.sha256: $(ECO_TRIAL)/design.json FORCE
	$(call eco_stamp,$(ECO_SYNTH_INPUTS))

$(ECO_NET): $(ECO_TRIAL)/synth.sha256
	@mkdir -p $(@D)
	rm -rf $(ECO_TRIAL)/synth/stages
	@printf '%s\n' $(abspath $(ECO_RTL_FILES)) > $(ECO_TRIAL)/synth/files.f
	$(call eco_step,synth,$(SYNTH) tools/synth.tcl $(TOP) $(ECO_TRIAL)/synth/files.f $(FLOW_SDC) $@ \
	    $(ECO_TRIAL)/synth/stages $(ECO_TRIAL)/synth/reports,$@)

# The release's synthesized netlist with the same edits, which equiv
# compares with. Against the resynthesized changed RTL, equiv left the 44
# multiplier products of the law conversion undecided, because synthesis
# had restructured them; rtl still compares the layout with the changed RTL.
ECO_BASE_NETLIST ?= $(SYNTH_NET)
ECO_PATCHED_NET  := $(ECO_TRIAL)/reference/$(TOP).v

$(ECO_PATCHED_NET): $(ECO_BASE_NETLIST) $(ECO_SOURCE)/edits.txt scripts/eco_netlist.py scripts/spares.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --netlist $(ECO_BASE_NETLIST) --edits $(ECO_SOURCE)/edits.txt --output $@

# ---------------------------------------------------------------------------
# Edits and incremental routing
# ---------------------------------------------------------------------------
ECO_METAL_INPUTS = flow/eco_metal.tcl $(LATE_COMMON) $(ECO_SOURCE)/edits.txt $(ECO_BASE)/final.odb

$(ECO_TRIAL)/eco.sha256: $(ECO_BASE)/final.gds FORCE
	$(call eco_stamp,$(ECO_METAL_INPUTS))

$(ECO_TRIAL)/eco.odb: $(ECO_TRIAL)/eco.sha256
	$(call eco_step,eco_metal,FLOW_RESULTS=$(ECO_TRIAL) ECO_BASE_DB=$(ECO_BASE)/final.odb \
	    ECO_EDITS=$(ECO_SOURCE)/edits.txt $(PNR) flow/eco_metal.tcl,$@)

# ---------------------------------------------------------------------------
# Timing in each mode
# ---------------------------------------------------------------------------
# The parasitics are extracted as sign-off does, with the corner scales of
# the ECO rounds (flow/route.mk). No repair follows.
$(ECO_TRIAL)/eco_parasitics/raw.spef: $(ECO_TRIAL)/eco.odb flow/views.tcl flow/load.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(call eco_step,eco_extract,FLOW_RESULTS=$(ECO_TRIAL) VIEW_STEP=parasitics VIEW_DIR=$(@D) VIEW_DEF=eco \
	    VIEW_SPEF=$@ $(ECO_EXTRACT) flow/views.tcl,$@)

define eco_corner_rule
$$(ECO_TRIAL)/eco_parasitics/$(1).spef: $$(ECO_TRIAL)/eco_parasitics/raw.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(ECO_RC_$(1)) PF/' $$< > $$@.new
	@grep -m 1 '^\*C_UNIT' $$@.new | grep -qx '\*C_UNIT $$(ECO_RC_$(1)) PF' \
	    || { echo "eco: $$< has no unit line for $(1)"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,$(ECO_RC_CORNERS),$(eval $(call eco_corner_rule,$(corner))))

ECO_SPEFS = $(foreach corner,$(ECO_RC_CORNERS),$(ECO_TRIAL)/eco_parasitics/$(corner).spef)

$(ECO_TRIAL)/eco_timing_%.rpt: $(ECO_TRIAL)/eco.odb $(ECO_SPEFS) flow/eco_timing.tcl constraints/%.sdc
	$(call eco_step,eco_timing_$*,ECO_DB=$(ECO_TRIAL)/eco.odb ECO_SPEF_DIR=$(ECO_TRIAL)/eco_parasitics \
	    ECO_MODE_SDC=constraints/$*.sdc ECO_NETS=$(ECO_TRIAL)/eco_touched_nets.txt ECO_REPORT=$@ \
	    $(PNR) flow/eco_timing.tcl,$@)

$(ECO_TRIAL)/eco_timing.txt: $(foreach mode,$(ECO_MODES),$(ECO_TRIAL)/eco_timing_$(mode).rpt)
	grep -h ' wns ' $^ > $@
	@cat $@

# ---------------------------------------------------------------------------
# GDS and base-layer XOR
# ---------------------------------------------------------------------------
ECO_GDS_INPUTS = scripts/eco_gds.py scripts/finish_gds.py scripts/base_layer_xor.py flow/settings.tcl \
                 $(ECO_BASE)/final.gds $(ECO_TRIAL)/eco.def

$(ECO_TRIAL)/eco_gds.sha256: $(ECO_TRIAL)/eco.odb FORCE
	$(call eco_stamp,$(ECO_GDS_INPUTS))

$(ECO_TRIAL)/eco.gds: $(ECO_TRIAL)/eco_gds.sha256
	$(call eco_step,eco_gds,$(PYTHON_EXE) scripts/eco_gds.py --base-gds $(ECO_BASE)/final.gds \
	    --def $(ECO_TRIAL)/eco.def --work $(ECO_TRIAL)/gds --processes $(ECO_PROCESSES) --output $@,$@)

$(ECO_TRIAL)/base_layer_xor.txt: $(ECO_TRIAL)/eco.gds $(ECO_BASE)/final.gds scripts/base_layer_xor.py
	$(call eco_step,base_layer_xor,$(PYTHON_EXE) scripts/base_layer_xor.py compare \
	    $(ECO_BASE)/final.gds $(ECO_TRIAL)/eco.gds --threads $(ECO_PROCESSES),$@)
	cp $(ECO_TRIAL)/base_layer_xor.log $@
	@tail -1 $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: eco-trial eco-trial-signoff eco-xor-selftest eco-trial-eq
eco-trial: $(ECO_NET) $(ECO_PATCHED_NET) $(ECO_TRIAL)/eco_timing.txt $(ECO_TRIAL)/base_layer_xor.txt
	@cat $(ECO_TIMES)

eco-trial-signoff: eco-trial
	signoff run signoff/beigel_flp_eco.toml -D trial=$(ECO_TRIAL) -D base=$(ECO_BASE) -D reference=$(ECO_REFERENCE) \
	    --only frozen,equiv,rtl,drc,lvs,slack --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS)

# The project's own equivalence job on the ECO's layout netlist against the
# changed RTL, with the release's synthesis stages as hints. It decides the
# law conversion's multipliers, which sign-off's equiv against the
# resynthesized RTL leaves open.
ECO_EQ_DIR := $(ECO_TRIAL)/eq

$(ECO_TRIAL)/eco_netlist.v: $(ECO_TRIAL)/eco.odb scripts/write_netlist.tcl
	$(call eco_step,eco_netlist,NETLIST_DB=$(ECO_TRIAL)/eco.odb NETLIST_FILE=$@ $(PNR) scripts/write_netlist.tcl,$@)

.PHONY: eco-trial-eq
eco-trial-eq: $(ECO_TRIAL)/eco_netlist.v $(ECO_TRIAL)/design.json
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(ECO_TRIAL)/eco_netlist.v EQ_DIR=$(ECO_EQ_DIR) \
	    RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_TRIAL)/eq_reference SYNTH_STAGES=$(SYNTH_STAGES)

# The XOR must pass on the base against itself, and fail on a copy with
# one Activ fill square moved by 1 um, on a missing file and on a file
# that is no stream.
ECO_SELFTEST := $(ECO_TRIAL)/xor_selftest

eco-xor-selftest: $(ECO_BASE)/final.gds scripts/base_layer_xor.py
	@mkdir -p $(ECO_SELFTEST)
	$(PYTHON_EXE) scripts/base_layer_xor.py shift $(ECO_BASE)/final.gds $(ECO_SELFTEST)/shifted.gds --layer 1/22 --dx 1.0
	$(PYTHON_EXE) scripts/base_layer_xor.py compare $(ECO_BASE)/final.gds $(ECO_BASE)/final.gds \
	    --threads $(ECO_PROCESSES) > $(ECO_SELFTEST)/same.log 2>&1 \
	    || { tail -5 $(ECO_SELFTEST)/same.log; echo "eco-xor-selftest: FAIL, the base differs from itself"; exit 1; }
	! $(PYTHON_EXE) scripts/base_layer_xor.py compare $(ECO_BASE)/final.gds $(ECO_SELFTEST)/shifted.gds \
	    --threads $(ECO_PROCESSES) > $(ECO_SELFTEST)/shifted.log 2>&1
	grep -q 'FAIL, layer 1/22 differs' $(ECO_SELFTEST)/shifted.log
	! $(PYTHON_EXE) scripts/base_layer_xor.py compare $(ECO_BASE)/final.gds $(ECO_SELFTEST)/missing.gds \
	    > $(ECO_SELFTEST)/missing.log 2>&1
	echo "no stream" > $(ECO_SELFTEST)/text.gds
	! $(PYTHON_EXE) scripts/base_layer_xor.py compare $(ECO_BASE)/final.gds $(ECO_SELFTEST)/text.gds \
	    > $(ECO_SELFTEST)/text.log 2>&1
	@grep -h 'marker\|FAIL\|PASS' $(ECO_SELFTEST)/*.log
	@echo "eco-xor-selftest: pass"

# ---------------------------------------------------------------------------
# patterns.mk   Stuck-at pattern runs on the final netlist
# ---------------------------------------------------------------------------
# Included by the top Makefile after tests/timing.mk. Needs SIM_GATES,
# SIM_TIMING, SIM_SDF, SIM_TCHK_TABLE, SIM_SDF_COMPLETE, SIM_TCHK_CLEAN and
# SIM_THREADS from the tools include, the netlist rule and CHECK_* settings
# of tests/checks.mk and the SDF rules and TIMING_* settings of
# tests/timing.mk.

PATTERN_DIR      ?= $(BUILD)/patterns
PATTERN_FILE     ?= $(BUILD)/atpg/patterns.pat
PATTERN_FAULTS   ?= $(dir $(PATTERN_FILE))faults.txt
PATTERN_NETLIST  ?= $(CHECK_NETLIST)
PATTERN_CPUS     ?= 0 1 2 3 4 5 6 7
PATTERN_CELLS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The runs read copies of the pattern file and the fault list, taken when a
# target starts, so that a new ATPG run cannot change them midway.
PATTERN_USED     := $(PATTERN_DIR)/input/patterns.pat
PATTERN_LIST     := $(PATTERN_DIR)/input/faults.txt

# Every run takes one thread and is pinned to one CPU of PATTERN_CPUS, so
# that it repeats exactly.
PATTERN_GATES     = taskset -c $(1) $(SIM_GATES) pattern_tb $(call SIM_THREADS,1)
PATTERN_TIMING    = taskset -c $(1) $(SIM_TIMING) pattern_tb

# Number of patterns, from the header of the file
PATTERN_TOTAL     = awk '$$1 == "patterns" { print $$2; exit }' $(PATTERN_USED)

# $(1) patterns spread evenly from the first to the last, and the first $(2)
# of each other kind than capture (reset, chain), as a sorted list
PATTERN_PICK      = awk -v count=$(1) -v others=$(2) ' \
    $$1 == "patterns" { total = $$2 } \
    $$1 == "pattern" && $$3 != "capture" && taken[$$3]++ < others { pick[$$2] = 1 } \
    END { if (total < 1) exit 1; \
          for (i = 0; i < count; i++) pick[count > 1 ? int(i * (total - 1) / (count - 1) + 0.5) : 0] = 1; \
          for (i = 0; i < total; i++) if (i in pick) { printf "%s%d", (listed++ ? "," : ""), i } print "" }' \
    $(PATTERN_USED)

# A run passes on exit status 0, BENCH PASS, no error line, and a closing
# count with bits compared and no mismatch. $(1) is the log, whose exit
# status is in $(1).rc.
PATTERN_CLEAN    := ^NOTE  [0-9]+ patterns run, 0 failing; [1-9][0-9]* bits compared, 0 mismatches;
PATTERN_PASSED    = $(call CHECK_JUDGE,$$(cat $(1).rc 2>/dev/null || echo 1),$(1)) && grep -qE '$(PATTERN_CLEAN)' $(1)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
.PHONY: pattern-inputs
pattern-inputs: | check-commands
	@test -n "$(SIM_TIMING)" -a -n "$(call SIM_THREADS,1)" \
	    || { echo "FAIL: SIM_TIMING or SIM_THREADS is not set in the tools include"; exit 1; }
	@test -s $(PATTERN_FILE) || { echo "FAIL: $(PATTERN_FILE) is missing, run make patterns first"; exit 1; }
	@test -s $(CHECK_CHAINS) || { echo "FAIL: $(CHECK_CHAINS) is missing"; exit 1; }
	@rm -rf $(PATTERN_DIR)/input; mkdir -p $(PATTERN_DIR)/input
	@cp $(PATTERN_FILE) $(PATTERN_USED)
	@if [ -s $(PATTERN_FAULTS) ]; then cp $(PATTERN_FAULTS) $(PATTERN_LIST); fi
	@total=$$($(PATTERN_TOTAL)); [ "$$total" -gt 0 ] 2>/dev/null \
	    || { echo "FAIL: $(PATTERN_FILE) gives no pattern count"; exit 1; }
	@echo "pattern file: $(PATTERN_FILE), $$($(PATTERN_TOTAL)) patterns, sha256 $$(sha256sum $(PATTERN_USED) | cut -c1-16)"

$(PATTERN_DIR)/files.f: $(PATTERN_NETLIST) tb/tb.mk tests/patterns.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(PATTERN_NETLIST) tests/pattern_tb.sv > $@

# The kit models are read without FUNCTIONAL, as in the timing runs.
$(PATTERN_DIR)/timing_files.f: $(TIMING_NETLIST) tb/tb.mk tests/patterns.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_MODELS) $(TIMING_NETLIST) tests/pattern_tb.sv > $@

# ---------------------------------------------------------------------------
# Whole set, zero delay
# ---------------------------------------------------------------------------
# The set is cut into one range a CPU. Each run starts with the set-up and
# the load of its first pattern, which compares nothing, because the
# previous pattern's state reaches the next one only through the unload.
.PHONY: patterns-sim
patterns-sim: pattern-inputs $(PATTERN_DIR)/files.f
	@rm -rf $(PATTERN_DIR)/sim; mkdir -p $(PATTERN_DIR)/sim
	@total=$$($(PATTERN_TOTAL)); jobs=$(words $(PATTERN_CPUS)); size=$$(( (total + jobs - 1) / jobs )); \
	start=$$(date +%s); first=0; firsts=; \
	for cpu in $(PATTERN_CPUS); do \
	    [ $$first -lt $$total ] || break; \
	    log=$(PATTERN_DIR)/sim/from_$$first.log; firsts="$$firsts $$first"; \
	    ( $(call PATTERN_GATES,$$cpu) -f $(PATTERN_DIR)/files.f +patterns=$(PATTERN_USED) +chains=$(CHECK_CHAINS) \
	        +first=$$first +count=$$(( total - first < size ? total - first : size )) < /dev/null > $$log 2>&1; \
	      echo $$? > $$log.rc ) & \
	    first=$$(( first + size )); \
	done; wait; \
	seconds=$$(( $$(date +%s) - start )); status=0; run=0; \
	for first in $$firsts; do \
	    log=$(PATTERN_DIR)/sim/from_$$first.log; \
	    count=$$(sed -nE 's/^NOTE  ([0-9]+) patterns run, .*/\1/p' $$log); run=$$(( run + $${count:-0} )); \
	    if $(call PATTERN_PASSED,$$log); then \
	        echo "patterns-sim: from $$first pass, $$(grep -E '^NOTE  [0-9]+ patterns run' $$log | cut -c7-)"; \
	    else grep -hE '^(ERROR|BENCH)' $$log | head -5; echo "patterns-sim: from $$first FAIL ($$log)"; status=1; fi; \
	done; \
	grep -h '^NOTE  pattern [0-9]* .* [1-9][0-9]* mismatches' $(PATTERN_DIR)/sim/*.log | head -20; \
	if [ $$run -ne $$total ]; then echo "patterns-sim: FAIL, $$run of $$total patterns run"; status=1; fi; \
	bits=$$(cat $(PATTERN_DIR)/sim/from_*.log | sed -nE 's/^NOTE  [0-9]+ patterns run, .* ([0-9]+) bits compared, .*/\1/p' \
	    | awk '{ sum += $$1 } END { print sum + 0 }'); \
	if [ $$status -eq 0 ]; then \
	    echo "patterns-sim: pass, $$total patterns of $(PATTERN_FILE), $$bits bits compared, simulated in $$seconds s"; \
	else echo "patterns-sim: FAIL, simulated in $$seconds s"; fi; exit $$status

# ---------------------------------------------------------------------------
# Chosen patterns, with delays
# ---------------------------------------------------------------------------
# 20 patterns spread evenly from the first to the last and the first two
# reset and chain patterns run with each corner's shift SDF, dealt out to
# PATTERN_SDF_JOBS runs a corner. The drive and strobe times are the
# procedure's own at both corners.
PATTERN_SDF_COUNT  ?= 20
PATTERN_SDF_OTHERS ?= 2
PATTERN_SDF_JOBS   ?= 4

.PHONY: patterns-sim-sdf
patterns-sim-sdf: pattern-inputs $(PATTERN_DIR)/timing_files.f \
                  $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(corner)_shift.sdf)
	@rm -rf $(PATTERN_DIR)/sdf; mkdir -p $(PATTERN_DIR)/sdf
	@list=$$($(call PATTERN_PICK,$(PATTERN_SDF_COUNT),$(PATTERN_SDF_OTHERS))) \
	    || { echo "patterns-sim-sdf: FAIL, no patterns chosen"; exit 1; }; \
	echo "patterns-sim-sdf: patterns $$list"; echo "$$list" > $(PATTERN_DIR)/sdf/patterns.txt; \
	picked=$$(echo $$list | tr ',' ' '); jobs=$(PATTERN_SDF_JOBS); \
	set -- $(PATTERN_CPUS); start=$$(date +%s); \
	for spec in $(foreach corner,$(TIMING_CORNERS),$(corner):$(TIMING_DELAYS_$(corner))); do \
	    corner=$${spec%%:*}; delays=$${spec#*:}; \
	    for job in $$(seq 0 $$(( jobs - 1 ))); do \
	        part=$$(echo $$picked | tr ' ' '\n' | awk -v jobs=$$jobs -v job=$$job '(NR - 1) % jobs == job' | paste -sd,); \
	        [ -n "$$part" ] || continue; \
	        [ $$# -gt 0 ] || { echo "patterns-sim-sdf: FAIL, more runs than CPUs in PATTERN_CPUS"; exit 1; }; \
	        cpu=$$1; shift; \
	        log=$(PATTERN_DIR)/sdf/$${corner}_$$job.log; table=$(PATTERN_DIR)/sdf/$${corner}_$$job.tsv; \
	        ( $(call PATTERN_TIMING,$$cpu) -f $(PATTERN_DIR)/timing_files.f \
	            $(call SIM_SDF,$$delays,pattern_tb.dut,$(TIMING_DIR)/$${corner}_shift.sdf) \
	            $(call SIM_TCHK_TABLE,$$table) +patterns=$(PATTERN_USED) +chains=$(CHECK_CHAINS) +list=$$part \
	            < /dev/null > $$log 2>&1; \
	          echo $$? > $$log.rc ) & \
	    done; \
	done; wait; \
	seconds=$$(( $$(date +%s) - start )); status=0; run=0; \
	for log in $(PATTERN_DIR)/sdf/*.log; do \
	    table=$${log%.log}.tsv; violations=$$(( $$(cat $$table 2>/dev/null | wc -l) - 1 )); \
	    count=$$(sed -nE 's/^NOTE  ([0-9]+) patterns run, .*/\1/p' $$log); run=$$(( run + $${count:-0} )); \
	    if $(call PATTERN_PASSED,$$log) && grep -qE '$(SIM_SDF_COMPLETE)' $$log \
	        && grep -qE '$(SIM_TCHK_CLEAN)' $$log && [ $$violations -eq 0 ]; then \
	        echo "patterns-sim-sdf: $$(basename $$log .log) pass, $$(grep -E '^NOTE  [0-9]+ patterns run' $$log | cut -c7-)"; \
	    else \
	        grep -hE '^(ERROR|BENCH)' $$log | head -5; head -6 $$table 2>/dev/null; \
	        echo "patterns-sim-sdf: $$(basename $$log .log) FAIL, $$violations timing violations ($$log)"; status=1; \
	    fi; \
	done; \
	expected=$$(( $$(echo $$picked | wc -w) * $(words $(TIMING_CORNERS)) )); \
	if [ $$run -ne $$expected ]; then echo "patterns-sim-sdf: FAIL, $$run of $$expected pattern runs"; status=1; fi; \
	if [ $$status -eq 0 ]; then \
	    echo "patterns-sim-sdf: pass, $$(echo $$picked | wc -w) patterns at each corner, simulated in $$seconds s"; \
	else echo "patterns-sim-sdf: FAIL, simulated in $$seconds s"; fi; exit $$status

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# Faults that the list gives as detected are planted one to a netlist copy,
# and each copy runs the pattern that detects it. Every copy must fail on
# a mismatch; a run that stops for another reason counts as not detected.
PATTERN_FAULT_SEED  ?= 1
PATTERN_FAULT_COUNT ?= 24

# $(1) is the folder and $(2) the number of faults.
define pattern_faults
	@rm -rf $(1); mkdir -p $(1)
	@test -s $(PATTERN_LIST) || { echo "FAIL: $(PATTERN_FAULTS) is missing"; exit 1; }
	$(PYTHON) tests/plant_fault.py $(PATTERN_NETLIST) $(PATTERN_LIST) $(1) --models $(PATTERN_CELLS) \
	    --seed $(PATTERN_FAULT_SEED) --count $(2)
	@cpus="$(PATTERN_CPUS)"; set -- $$cpus; start=$$(date +%s); tab=$$(printf '\t'); \
	while IFS=$$tab read -r fault instance pin stuck direction cell unit pattern reason; do \
	    [ "$$fault" != fault ] || continue; \
	    [ $$# -gt 0 ] || { wait; set -- $$cpus; }; cpu=$$1; shift; \
	    printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(1)/fault_$$fault.v tests/pattern_tb.sv > $(1)/fault_$$fault.f; \
	    ( $(call PATTERN_GATES,$$cpu) -f $(1)/fault_$$fault.f +patterns=$(PATTERN_USED) +chains=$(CHECK_CHAINS) \
	        +list=$$pattern < /dev/null > $(1)/fault_$$fault.log 2>&1; echo $$? > $(1)/fault_$$fault.log.rc ) & \
	done < $(1)/faults.tsv; wait; \
	seconds=$$(( $$(date +%s) - start )); status=0; \
	printf '%-6s %-24s %-8s %-11s %-13s %-6s %-11s %s\n' fault unit pattern mismatches result stuck pin instance; \
	while IFS=$$tab read -r fault instance pin stuck direction cell unit pattern reason; do \
	    [ "$$fault" != fault ] || continue; \
	    log=$(1)/fault_$$fault.log; \
	    seen=$$(sed -nE 's/^NOTE  [0-9]+ patterns run, .* bits compared, ([0-9]+) mismatches;.*/\1/p' $$log); \
	    if [ -n "$$seen" ] && [ "$$seen" -gt 0 ] && grep -q '^BENCH FAIL' $$log; then verdict=failed; \
	    else verdict="NOT-DETECTED"; status=1; fi; \
	    printf '%-6s %-24s %-8s %-11s %-13s %-6s %-11s %s\n' "$$fault" "$$unit" "$$pattern" "$${seen:-none}" \
	        "$$verdict" "$$stuck" "$$pin $${direction%put}" "$$instance"; \
	done < $(1)/faults.tsv; \
	if [ $$status -eq 0 ]; then echo "planted faults: every copy failed, simulated in $$seconds s"; \
	else echo "planted faults: FAIL, a planted fault passed or did not run"; fi; exit $$status
endef

.PHONY: patterns-faults
patterns-faults: pattern-inputs $(PATTERN_NETLIST)
	$(call pattern_faults,$(PATTERN_DIR)/faults,$(PATTERN_FAULT_COUNT))

# ---------------------------------------------------------------------------
# Short form
# ---------------------------------------------------------------------------
# Six patterns spread over the set and the first reset and chain patterns
# in one run, then one planted fault, the clock gate enable of the choice
PATTERN_SHORT_COUNT ?= 6

.PHONY: patterns-sim-short
patterns-sim-short: pattern-inputs $(PATTERN_DIR)/files.f
	@rm -rf $(PATTERN_DIR)/short; mkdir -p $(PATTERN_DIR)/short
	@list=$$($(call PATTERN_PICK,$(PATTERN_SHORT_COUNT),1)) \
	    || { echo "patterns-sim-short: FAIL, no patterns chosen"; exit 1; }; \
	log=$(PATTERN_DIR)/short/patterns.log; start=$$(date +%s); \
	$(call PATTERN_GATES,$(firstword $(PATTERN_CPUS))) -f $(PATTERN_DIR)/files.f +patterns=$(PATTERN_USED) \
	    +chains=$(CHECK_CHAINS) +list=$$list < /dev/null > $$log 2>&1; echo $$? > $$log.rc; \
	grep -E '^NOTE  [0-9]+ patterns run' $$log; \
	if $(call PATTERN_PASSED,$$log); then \
	    echo "patterns-sim-short: patterns $$list pass, simulated in $$(( $$(date +%s) - start )) s"; \
	else grep -hE '^(ERROR|BENCH)' $$log | head -5; echo "patterns-sim-short: FAIL ($$log)"; exit 1; fi
	$(call pattern_faults,$(PATTERN_DIR)/short/faults,1)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
# A copy of the file with the first compared unload bit flipped must fail
# on that bit alone.
PATTERN_BROKEN := $(PATTERN_DIR)/selftest/flipped.pat

.PHONY: patterns-sim-selftest
patterns-sim-selftest: pattern-inputs $(PATTERN_DIR)/files.f
	@rm -rf $(PATTERN_DIR)/selftest; mkdir -p $(PATTERN_DIR)/selftest
	awk '$$1 == "pattern" { pattern = $$2 } \
	    !flipped && $$1 == "unload" && match($$3, /[01]/) { \
	        bit = substr($$3, RSTART, 1); \
	        $$3 = substr($$3, 1, RSTART - 1) (bit == "0" ? "1" : "0") substr($$3, RSTART + 1); \
	        printf "pattern %s chain %s unload bit %d ", pattern, $$2, RSTART - 1 > "$(PATTERN_DIR)/selftest/flipped.txt"; \
	        flipped = 1 } \
	    { print } END { exit !flipped }' $(PATTERN_USED) > $(PATTERN_BROKEN)
	@cat $(PATTERN_DIR)/selftest/flipped.txt; echo
	@pattern=$$(awk '{ print $$2 }' $(PATTERN_DIR)/selftest/flipped.txt); log=$(PATTERN_DIR)/selftest/flipped.log; \
	$(call PATTERN_GATES,$(firstword $(PATTERN_CPUS))) -f $(PATTERN_DIR)/files.f +patterns=$(PATTERN_BROKEN) \
	    +chains=$(CHECK_CHAINS) +list=$$pattern < /dev/null > $$log 2>&1; echo $$? > $$log.rc; \
	if $(call PATTERN_PASSED,$$log); then echo "patterns-sim-selftest: FAIL, the flipped bit passed"; exit 1; fi; \
	grep -F "ERROR" $$log | grep -F "$$(cat $(PATTERN_DIR)/selftest/flipped.txt)" \
	    || { echo "patterns-sim-selftest: FAIL, no mismatch on the flipped bit ($$log)"; exit 1; }; \
	grep -qE '^NOTE  1 patterns run, 1 failing; [0-9]+ bits compared, 1 mismatches;' $$log \
	    || { echo "patterns-sim-selftest: FAIL, other mismatches than the flipped bit ($$log)"; exit 1; }
	@echo "patterns-sim-selftest: pass, the flipped bit was found"

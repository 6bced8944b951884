# ---------------------------------------------------------------------------
# dft.mk   Stuck-at patterns, coverage and their checks
# ---------------------------------------------------------------------------

ATPG_DIR      ?= $(BUILD)/atpg
ATPG_NETLIST  ?= $(CHECK_NETLIST)
ATPG_CHAINS   ?= $(PNR_RESULTS)/scan_chains.txt
ATPG_LIBERTY  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_ENGINE   := $(ATPG_DIR)/faultsim
ATPG_SOURCES  := dft/atpg.py dft/netlist_model.py dft/sat_atpg.py dft/faultsim.cpp
ATPG_TARGET   := 95.0

# The set is the same at any thread count; the count is pinned so that run
# times compare.
ATPG_THREADS  := 8
ATPG_SEED     := 1
ATPG_ARGS     ?=
ATPG_CXXFLAGS := -O2 -std=c++17 -pthread

$(ATPG_ENGINE): dft/faultsim.cpp
	@mkdir -p $(@D)
	g++ $(ATPG_CXXFLAGS) -o $@ $<

# ---------------------------------------------------------------------------
# Pattern set
# ---------------------------------------------------------------------------

# Rebuilt when the content of the netlist, the chain list, the library or
# the generator changes.
.PHONY: patterns
patterns: $(ATPG_NETLIST) $(ATPG_ENGINE)
	@test -s $(ATPG_CHAINS) || { echo "FAIL: $(ATPG_CHAINS) is missing"; exit 1; }
	@mkdir -p $(ATPG_DIR)
	@key="$$(cat $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_LIBERTY) $(ATPG_SOURCES) | sha256sum | cut -c1-64)-$(ATPG_SEED)-$(ATPG_THREADS)-$(ATPG_ARGS)"; \
	if [ -s $(ATPG_DIR)/summary.json ] && [ "$$(cat $(ATPG_DIR)/inputs.key 2>/dev/null)" = "$$key" ]; then \
	    echo "patterns: up to date"; \
	else \
	    rm -f $(ATPG_DIR)/inputs.key $(ATPG_DIR)/summary.json $(ATPG_DIR)/patterns.pat $(ATPG_DIR)/faults.txt; \
	    $(PYTHON) dft/atpg.py --netlist $(ATPG_NETLIST) --liberty $(ATPG_LIBERTY) --chains $(ATPG_CHAINS) \
	        --engine $(ATPG_ENGINE) --out $(ATPG_DIR) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) $(ATPG_ARGS) \
	        > $(ATPG_DIR)/atpg.log 2>&1 || { tail -20 $(ATPG_DIR)/atpg.log; echo "FAIL: pattern generation"; exit 1; }; \
	    echo "$$key" > $(ATPG_DIR)/inputs.key; \
	fi
	@$(PYTHON) dft/coverage_check.py --summary $(ATPG_DIR)/summary.json --patterns $(ATPG_DIR)/patterns.pat \
	    --target $(ATPG_TARGET)

# The CI form: a short budget on whatever netlist the checks take (the
# placed one in CI), judged against a bar of its own.
ATPG_SHORT_DIR    ?= $(BUILD)/atpg_short
ATPG_SHORT_ARGS   := --random-limit 4 --sat-limit 300
ATPG_SHORT_TARGET := 90.0

.PHONY: patterns-short
patterns-short:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) patterns ATPG_DIR=$(ATPG_SHORT_DIR) \
	    ATPG_ARGS="$(ATPG_SHORT_ARGS)" ATPG_TARGET=$(ATPG_SHORT_TARGET)

# ---------------------------------------------------------------------------
# Self-tests
# ---------------------------------------------------------------------------

# A pattern file changed by one bit, a target above the coverage reached,
# and a chain list with two flops swapped must each fail.
ATPG_BROKEN := $(ATPG_DIR)/broken

.PHONY: patterns-selftest
patterns-selftest: $(ATPG_ENGINE)
	@test -s $(ATPG_DIR)/summary.json || { echo "FAIL: run make patterns first"; exit 1; }
	@rm -rf $(ATPG_BROKEN); mkdir -p $(ATPG_BROKEN)
	awk 'done == 0 && /^unload / { i = match($$3, /[01]/); bit = substr($$3, i, 1) == "0" ? "1" : "0"; \
	    $$3 = substr($$3, 1, i - 1) bit substr($$3, i + 1); done = 1 } { print }' \
	    $(ATPG_DIR)/patterns.pat > $(ATPG_BROKEN)/patterns.pat
	@! cmp -s $(ATPG_DIR)/patterns.pat $(ATPG_BROKEN)/patterns.pat || { echo "FAIL: the copy was not changed"; exit 1; }
	@if $(PYTHON) dft/coverage_check.py --summary $(ATPG_DIR)/summary.json --patterns $(ATPG_BROKEN)/patterns.pat \
	        --target 0 > $(ATPG_BROKEN)/checksum.log; then echo "FAIL: a changed pattern file passed"; exit 1; fi
	grep -H '^FAIL coverage: pattern file checksum' $(ATPG_BROKEN)/checksum.log
	@if $(PYTHON) dft/coverage_check.py --summary $(ATPG_DIR)/summary.json --patterns $(ATPG_DIR)/patterns.pat \
	        --target 100 > $(ATPG_BROKEN)/target.log; then echo "FAIL: coverage passed a target of 100%"; exit 1; fi
	grep -H '^FAIL coverage: test coverage .* below the target' $(ATPG_BROKEN)/target.log
	awk 'NR == FNR { if ($$1 == 0 && $$2 == 10) first = $$4; if ($$1 == 0 && $$2 == 11) second = $$4; next } \
	    $$1 == 0 && $$2 == 10 { $$4 = second } $$1 == 0 && $$2 == 11 { $$4 = first } { print }' \
	    $(ATPG_CHAINS) $(ATPG_CHAINS) > $(ATPG_BROKEN)/scan_chains.txt
	@if $(PYTHON) dft/atpg.py --netlist $(ATPG_NETLIST) --liberty $(ATPG_LIBERTY) --chains $(ATPG_BROKEN)/scan_chains.txt \
	        --engine $(ATPG_ENGINE) --out $(ATPG_BROKEN)/run --threads 1 --random-limit 0 --sat-limit 0 \
	        > $(ATPG_BROKEN)/chains.log 2>&1; then echo "FAIL: a swapped chain list passed"; exit 1; fi
	grep -H 'chain 0 of the netlist differs from the chain list' $(ATPG_BROKEN)/chains.log
	@echo "patterns-selftest: pass, the changed file, the missed target and the swapped chain were found"

# ---------------------------------------------------------------------------
# unit.mk   Unit testbench checks of single RTL blocks
# ---------------------------------------------------------------------------
# Included by the top Makefile after tests/checks.mk, whose CHECK_ variables
# and common steps these rules use.

# ---------------------------------------------------------------------------
# Frame completion
# ---------------------------------------------------------------------------
# Frame control and the law readout as RTL, the other units as handshake
# models, with an abort swept over the core cycles around the last word.
FRAME_COMPLETION_DIR    := $(CHECK_DIR)/frame_completion
FRAME_COMPLETION_BENCH  := tests/unit/frame_completion_tb.sv
FRAME_COMPLETION_RTL    ?= $(RTL_FILES)
FRAME_COMPLETION_TAG    ?= rtl

$(FRAME_COMPLETION_DIR)/$(FRAME_COMPLETION_TAG).f: design.json tb/tb.mk tests/unit/unit.mk
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_MODELS) $(FRAME_COMPLETION_RTL) $(FRAME_COMPLETION_BENCH) > $@

.PHONY: check-frame-completion
check-frame-completion: $(FRAME_COMPLETION_DIR)/$(FRAME_COMPLETION_TAG).f | check-commands
	@log=$(FRAME_COMPLETION_DIR)/$(FRAME_COMPLETION_TAG).log; \
	$(SIM_CHECK) frame_completion_tb -f $< $(CHECK_PERIOD) > $$log 2>&1; rc=$$?; \
	grep -E '^(NOTE|BENCH)' $$log; \
	if $(call CHECK_JUDGE,$$rc,$$log) && grep -q '^NOTE  sweep: 13 abort positions' $$log; then \
	    echo "check-frame-completion: pass"; \
	else echo "check-frame-completion: FAIL ($$log)"; exit 1; fi

# Copies of the two blocks with the completion at the later law_div_clk
# edge and the count gated by the abort pulse must fail at the pulses just
# after the last word was launched, with every word taken.
FRAME_COMPLETION_BROKEN := $(FRAME_COMPLETION_DIR)/broken
FRAME_COMPLETION_COPIES := $(patsubst rtl/law_readout.sv,$(FRAME_COMPLETION_BROKEN)/law_readout.sv, \
                           $(patsubst rtl/frame_control.sv,$(FRAME_COMPLETION_BROKEN)/frame_control.sv,$(RTL_FILES)))

.PHONY: check-frame-completion-selftest
check-frame-completion-selftest:
	@mkdir -p $(FRAME_COMPLETION_BROKEN)
	@rm -f $(FRAME_COMPLETION_BROKEN)/*.sv $(FRAME_COMPLETION_DIR)/selftest.log
	sed 's/if (!div_phase && final_word) begin/if (div_phase \&\& final_word) begin/' \
	    rtl/law_readout.sv > $(FRAME_COMPLETION_BROKEN)/law_readout.sv
	sed 's/readout_done && readout_active\([;)]\)/readout_done \&\& readout_active \&\& !pipeline_abort\1/' \
	    rtl/frame_control.sv > $(FRAME_COMPLETION_BROKEN)/frame_control.sv
	@[ $$(grep -c 'if (!div_phase && final_word) begin' rtl/law_readout.sv) -eq 1 ] \
	    && [ $$(grep -c 'if (!div_phase && final_word) begin' $(FRAME_COMPLETION_BROKEN)/law_readout.sv) -eq 0 ] \
	    && [ $$(grep -c 'if (div_phase && final_word) begin' $(FRAME_COMPLETION_BROKEN)/law_readout.sv) -eq 1 ] \
	    || { echo "check-frame-completion-selftest: FAIL, the done edge of rtl/law_readout.sv was not changed"; exit 1; }
	@[ $$(grep -cE 'readout_done && readout_active[;)]' rtl/frame_control.sv) -eq 2 ] \
	    && [ $$(grep -cE 'readout_done && readout_active[;)]' $(FRAME_COMPLETION_BROKEN)/frame_control.sv) -eq 0 ] \
	    && [ $$(grep -c 'readout_done && readout_active && !pipeline_abort' $(FRAME_COMPLETION_BROKEN)/frame_control.sv) -eq 2 ] \
	    || { echo "check-frame-completion-selftest: FAIL, the count of rtl/frame_control.sv was not changed"; exit 1; }
	@if $(CHECK_MAKE) check-frame-completion FRAME_COMPLETION_RTL="$(strip $(FRAME_COMPLETION_COPIES))" \
	        FRAME_COMPLETION_TAG=selftest; then \
	    echo "check-frame-completion-selftest: FAIL, the broken completion passed"; exit 1; fi
	grep -E 'position [01]: 8192 words taken but the count stepped by 0' $(FRAME_COMPLETION_DIR)/selftest.log
	@[ $$(grep -cE 'position [01]: 8192 words taken but the count stepped by 0' $(FRAME_COMPLETION_DIR)/selftest.log) -eq 2 ] \
	    || { echo "check-frame-completion-selftest: FAIL, the bench failed for another reason"; exit 1; }
	@echo "check-frame-completion-selftest: pass, the lost count was found"

# ---------------------------------------------------------------------------
# bist.sdc   Memory BIST mode constraints
# ---------------------------------------------------------------------------

# Mission clocking, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The March test runs at speed on core_clk through each macro's BIST port.
# A_CLK and A_BIST_CLK share one net and the BIST enables are registers of
# core_clk, so the BIST paths are ordinary core_clk paths and this mode takes
# the functional constraints unchanged. Holding the enables at 1 by case
# analysis would leave their own switching untimed.
source [file join [file dirname [info script]] functional.sdc]

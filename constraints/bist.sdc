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

# ---------------------------------------------------------------------------
# Scan inputs
# ---------------------------------------------------------------------------

# echo_data[3:0] reach core-side registers only through the scan inputs of
# the chain heads, which scan_en = 0 blocks here. Their crossing keeps a
# bound of two core periods in place of one, because the shift mode needs
# a hold delay on them from the tester's 0 ns input hold. The shift mode
# times these paths at the test clock.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency \
    -from [get_ports {echo_data[0] echo_data[1] echo_data[2] echo_data[3]}] \
    -to [get_clocks {core_clk spi_clk law_div_clk}]

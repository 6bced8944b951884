# ---------------------------------------------------------------------------
# flow.sdc   Synthesis and layout constraints
# ---------------------------------------------------------------------------

# Mission clocking for synthesis and layout. With test_mode free, the clock
# muxes would put core_clk and the pad clocks on the same registers, and the
# unrelated pad clocks would be timed against core_clk edges a few
# picoseconds apart. The shift mode of sign-off times test clocking.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] functional.sdc]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en stays free so that shift paths get hold repair along with the
# functional ones. Its setup is left to the shift mode of sign-off, which
# times it against the 50 ns tester clock, because scan_en changes only in
# test mode and a core period would hold its hold-repaired tree to a budget
# that no mode has.
set_input_delay -clock core_clk -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Echo, SPI and law port registers take scan_en only in test mode, where
# core_clk clocks them through the clock muxes. With test_mode held at 0 here
# they are timed against their own clocks, whose latencies (the divider of
# law_div_clk, for one) would call for a hold delay on the shared scan_en
# tree that the shift clock does not need. The shift mode of sign-off times
# hold on these paths at the test clock.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {echo_clk spi_clk law_div_clk}]

# ---------------------------------------------------------------------------
# Scan inputs
# ---------------------------------------------------------------------------

# echo_data[3:0] reach core-side registers only as the scan chain inputs,
# which the shift mode of sign-off times against the tester clock. With
# scan_en free here they would be held to the echo-to-core limit, which
# the hold delay that shift mode needs on them cannot meet.
set_false_path -from [get_ports {echo_data[0] echo_data[1] echo_data[2] echo_data[3]}] \
    -to [get_clocks {core_clk spi_clk law_div_clk}]

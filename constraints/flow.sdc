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
# functional ones. It takes the tester's share of the period, a fifth.
set_input_delay -clock core_clk -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# shift.sdc   Scan shift and capture constraints
# ---------------------------------------------------------------------------

set shift_period 50.0

# Test clocking: core_clk reaches every domain through the clock muxes
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that the capture cycle (scan_en low, one core_clk
# pulse through all four domains) is timed along with the shift. Holding it
# high would block every functional path and leave the hold of the capture
# cycle between the domain trees unchecked.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]

# The law clock mux passes core_clk to the law_clk pad in test mode, so the
# port carries a forwarded copy of the scan clock.
create_generated_clock -name law_clk -source [get_ports core_clk] -divide_by 1 \
    [get_ports law_clk]

# spi_armed keeps its own enable clock, as in mission mode. Its output is
# idle here because test_mode hands the serial reset to rst_n.
create_clock -name spi_cs_clk -period $shift_period [get_pins u_core/u_spi/u_armed/GATE]

foreach clock {core_clk law_clk spi_cs_clk} {
    set_clock_uncertainty -setup 1.500 [get_clocks $clock]
    set_clock_uncertainty -hold  0.050 [get_clocks $clock]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Board drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------------------
# Tester ports (core_clk)
# ---------------------------------------------------------------------------

# The tester drives and strobes every pin against core_clk, the asynchronous
# ones of mission mode included.
set tester_inputs [get_ports {
    echo_clk echo_data[*] echo_valid echo_first
    rst_n trigger scan_en
    spi_clk spi_cs_n spi_mosi
}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0  $tester_inputs

set tester_outputs [get_ports {law_data[*] law_valid spi_miso irq busy}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs

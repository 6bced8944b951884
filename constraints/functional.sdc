# ---------------------------------------------------------------------------
# functional.sdc   At-speed clocks, port budgets and crossings
# ---------------------------------------------------------------------------

set core_period 8.51
set echo_period 10.0
set spi_period  50.0
set law_mux_out u_core/u_clock_reset/u_law_clk_mux/u_cell/X

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name echo_clk -period $echo_period [get_ports echo_clk]
create_clock -name spi_clk  -period $spi_period  [get_ports spi_clk]

# The law port clock is divided by the register law_div_q and passes the test
# clock mux. It is defined on the mux output because a generated clock on the
# divider's own output stops the clock tree builder. With test_mode held at 0
# the only path from core_clk to that pin runs through law_div_q, so the
# latency is traced through the divider and needs no combinational master.
create_generated_clock -name law_div_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins $law_mux_out]

# Forwarded copy of law_div_clk on its output pad, the reference of the law port
create_generated_clock -name law_clk -source [get_pins $law_mux_out] -divide_by 1 \
    [get_ports law_clk]

# The latch spi_armed is opened by spi_cs_n between transfers and no timed
# clock reaches its enable. A clock on the enable pin times the latch and its
# path into the asynchronous reset of the serial logic.
create_clock -name spi_cs_clk -period $spi_period [get_pins u_core/u_spi/u_armed/GATE]

foreach {clock setup} {
    core_clk     0.256
    spi_cs_clk   0.256
    echo_clk     0.300
    spi_clk      1.500
    law_div_clk  0.511
    law_clk      0.511
} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold  0.050  [get_clocks $clock]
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
# Echo port (echo_clk)
# ---------------------------------------------------------------------------

# Every port budget counts from the clock edge at its pad, so the delays name
# the clock alone and take no reference pin inside the core.
set echo_inputs [get_ports {echo_data[*] echo_valid echo_first}]
set_input_delay -clock echo_clk -max 4.5 $echo_inputs
set_input_delay -clock echo_clk -min 1.0 $echo_inputs

# ---------------------------------------------------------------------------
# Law port (law_clk)
# ---------------------------------------------------------------------------

# Data leaves on the rising edge of law_clk and is sampled on the next one,
# so the default single-cycle check against the forwarded clock applies.
set law_outputs [get_ports {law_data[*] law_valid}]
set_output_delay -clock law_clk -max 7.7 $law_outputs
set_output_delay -clock law_clk -min 0.0 $law_outputs

# ---------------------------------------------------------------------------
# SPI port (spi_clk)
# ---------------------------------------------------------------------------

# A mode 0 host changes spi_mosi and spi_cs_n on the falling edge of
# spi_clk, and the chip samples them on the rising edge, so their budget
# counts from the falling edge.
set spi_budget [expr {0.4 * $spi_period}]
set_input_delay  -clock spi_clk -clock_fall -max $spi_budget [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock spi_clk -clock_fall -min 0.0         [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0         [get_ports spi_miso]

# ---------------------------------------------------------------------------
# Asynchronous ports
# ---------------------------------------------------------------------------

# rst_n and trigger have no clock and are synchronized in the core. One core
# period bounds the skew of reset assertion and keeps their nets short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n trigger}]
set_false_path -hold -from [get_ports {rst_n trigger}]    ;# asynchronous, no hold relation

# The SPI serial registers take rst_n without a synchronizer while spi_clk
# stands still, and the first transfer may begin one SPI period after rst_n
# rises, so that period bounds their reset. The test-mode hold delay on
# rst_n would not fit in a core period on this path.
set_max_delay $spi_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks spi_clk]

# rst_n also reaches the test input of each reset bypass mux, which only the
# test modes select, so here the path ends unused at the mux and carries the
# test-mode hold delay. One SPI period keeps it bounded.
set reset_bypass_inputs [get_pins {u_core/u_clock_reset/u_*_rst_sync/u_bypass/u_cell/A1 u_core/u_spi/u_reset_bypass/u_cell/A1}]
set_max_delay $spi_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_bypass_inputs

# irq and busy are levels that the host synchronizes itself.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {irq busy}]
set_false_path -hold -to [get_ports {irq busy}]           ;# asynchronous, no hold relation

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Echo FIFO: Gray pointers and the capture gate level pass two-stage
# synchronizers, and FIFO words are read only after the synchronized write
# pointer shows them. One core period, shorter than either clock, keeps the
# pointer bits within one source cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks echo_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks echo_clk] -to [get_clocks core_clk]    ;# synchronized crossing, no hold relation
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks echo_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks echo_clk]    ;# synchronized crossing, no hold relation

# SPI handshake: request and acknowledge toggles pass two-stage synchronizers,
# and address, write data and read data are held until the toggle arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]     ;# synchronized crossing, no hold relation
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]     ;# synchronized crossing, no hold relation

# spi_armed only releases the serial reset, and spi_cs_n, which the port
# budget times against spi_clk, ends that reset in the same gate.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_cs_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks spi_cs_clk] -to [get_clocks spi_clk]   ;# latch set between transfers, no hold relation

# ------------------------------------------------------------------
# beigel_flp.limits.toml  BEIGEL-FLP sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                      # twice the 33,000-instance estimate

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 8.51              # 117.5 MHz
uncertainty_ns = [0.05, 0.256]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name           = "echo_clk"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "spi_clk"
modes          = ["func", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.50]

[[timing.clock]]
name           = "law_div_clk"
modes          = ["func", "bist"]
period_ns      = 17.02             # core_clk / 2
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name           = "law_clk"
modes          = ["func", "bist"]
period_ns      = 17.02             # law_div_clk forwarded to its pad
uncertainty_ns = [0.05, 0.511]

# Generated clocks behind test muxes and clock gates take core_clk's share.
[[timing.clock]]
name           = "*"
modes          = ["func", "bist"]
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0              # scan shift at 20 MHz
uncertainty_ns = [0.05, 1.50]

# ------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------

[[timing.port]]
name     = ["echo_data*", "echo_valid", "echo_first"]
modes    = ["func", "bist"]
input_ns = [1.0, 4.5]              # against echo_clk at its pin
against  = "pin"

[[timing.port]]
name      = ["law_data*", "law_valid"]
modes     = ["func", "bist"]
output_ns = [0.0, 7.7]             # against the forwarded law_clk
against   = "pin"

[[timing.port]]
name      = ["spi_mosi", "spi_cs_n"]
modes     = ["func", "bist"]
input_pct = [0.0, 40.0]
against   = "pin"

[[timing.port]]
name       = ["spi_miso"]
modes      = ["func", "bist"]
output_pct = [0.0, 40.0]
against    = "pin"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]            # tester strobes at 20% of the shift period
output_ns = [0.0, 10.0]
against   = "pin"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000                    # 10 pF board load on every output pad

# ------------------------------------------------------------------
# Power, routing and decks
# ------------------------------------------------------------------

# Static drop is linear in current, so 2% at 1.25 times the peak
# workload is 1.6% at the peak workload that the power check runs.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Frame period of the sustained workload, from its FIGURE frame_cycles line.
[[goal]]
figure = "frame_time_us"
value  = "bench_frame_cycles * period_ns / 1000"
max    = 2500

# Outline fixed at RTL freeze: die 2,940 um square (core 2,229.6 x
# 2,230.2 um) for 53% utilization after the scan swap.
[[goal]]
figure = "die_area_um2"
max    = 8643600

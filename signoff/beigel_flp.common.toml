# ---------------------------------------------------------------------------
# beigel_flp.common.toml   Chip sign-off settings shared with ECO runs
# ---------------------------------------------------------------------------

# Layout extraction of the whole chip for LVS takes well over the default
# time of a tool.
patience = 3

# Views of the layout flow, pads and bond pads included
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# ---------------------------------------------------------------------------
# Pad views by corner
# ---------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# The enable of the spi_armed latch is timed as a clock of its own, at the
# SPI period
[[timing.clock]]
name      = "spi_cs_clk"
modes     = ["func", "bist"]
period_ns = 50.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Output pads drive the 10 pF board load, above their own Liberty limits
[[timing.macro_pin]]
name   = ["u_pad_law_clk/u_cell/pad", "u_pad_law_valid/u_cell/pad", "g_pad_law_data*/u_cell/pad",
          "u_pad_spi_miso/u_cell/pad", "u_pad_irq/u_cell/pad", "u_pad_busy/u_cell/pad"]
reason = "the pad's outside pin drives the board load, which its tables cover"

# ---------------------------------------------------------------------------
# Test logic added by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["echo_data[0]", "echo_data[1]", "echo_data[2]", "echo_data[3]"]
stage  = "layout"
reason = "scan flops, lockup latches and four chains are added in layout; the chains enter on echo_data[3:0] and leave on law_data[3:0] through the test_mode mux of the RTL"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_core/u_spi/u_armed"]
reason = "spi_armed is cleared by rst_n and set only while spi_cs_n is high, so a transfer cut by a reset is ignored to its end"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join scan chain sections of different clock trees"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, and the tester releases rst_n
# against core_clk.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode every domain is reset straight from rst_n, which the tester drives against core_clk"

# The SPI serial logic runs only while spi_cs_n is low, so it takes rst_n
# without a synchronizer.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_spi/*"]
modes  = ["func", "bist"]
reason = "spi_clk stops between transfers, so the SPI request registers and the acknowledge synchronizer see rst_n released with no clock running"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n is released through two-stage synchronizers in the core, echo and law domains"

[[crossing]]
scheme = "synchroniser"
from   = ["trigger"]
reason = "outside pin, two-stage synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_front/u_fifo/write_gray*", "u_core/u_front/u_fifo/read_gray*"]
reason = "Gray-coded FIFO pointers, two-stage synchronizers on each side"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_front/u_fifo/storage*"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_front/u_writer/capture_open*"]
reason = "the echo window gate is a level, synchronized into echo_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_spi/req_toggle*", "u_core/u_spi/ack_toggle*"]
reason = "request and acknowledge toggles, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_spi/req_write*", "u_core/u_spi/req_addr*", "u_core/u_spi/req_wdata*", "u_core/u_regs/resp_rdata*"]
reason = "held request and response words, taken only after the synchronized toggle arrives"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n", "u_core/u_spi/u_armed"]
reason = "spi_cs_n and the spi_armed latch only hold the serial logic in reset, and spi_clk does not run while it is released"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is held by case analysis in every mode and changes only with the clocks stopped"

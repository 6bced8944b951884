# ---------------------------------------------------------------------------
# beigel_flp.toml   Sign-off configuration of the chip
# ---------------------------------------------------------------------------

include = ["signoff/beigel_flp.limits.toml", "signoff/beigel_flp.common.toml"]
design  = "design.json"

# The corner of the power and drop analysis. make power-corners names the
# slow and fast ones in runs of power and ir alone.
[vars]
power_corner = "typ_1p20V_25C"

[files]
synth = "build/synth/beigel_flp.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ---------------------------------------------------------------------------
# Layout decks
# ---------------------------------------------------------------------------

# The fill is the project's own, so the kit's density rules are run on it.
# The extra rules (the kit's maximal deck) are run too, at the release as
# well, and take over an hour on this die.
[decks]
density     = true
extra_rules = true

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The core supply is fed at its ten pads, which sign-off finds by itself.
# The window is the 40 us after the third trigger, when the search, the
# readout of the frame before and the capture of the frame after all run.
[power]
workload = "test=workload"
mode     = "func"
corner   = "$power_corner"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# Power recovery of release 1.1: the core at 78.3 mW or less in the peak
# window at the typical corner, 10% below release 1.0's 86.96 mW, with the
# pads' 19.88 mW on top. The corner runs of make power-corners leave goals
# out.
[[goal]]
figure = "power_mw"
max    = 98.2

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

# State registers are loaded only with their named codes, so the default
# arms are reached by no input.
[[coverage.exclude]]
module = "echo_extractor"
text   = ["default: begin"]
reason = "state holds one of the seven named codes of its 3-bit enum, so no input reaches code 7"

[[coverage.exclude]]
module = "law_readout"
text   = ["default: begin"]
reason = "state holds one of the three named codes of its 2-bit enum, so no input reaches code 3"

[[coverage.exclude]]
module = "surface_fit"
text   = ["default: begin"]
reason = "state holds one of the 23 named codes of its 5-bit enum, so no input reaches codes 23 to 31"

[[coverage.exclude]]
module = "mbist"
text   = ["default: begin"]
reason = "state holds one of the five named codes of its 3-bit enum, so no input reaches codes 5 to 7"

[[coverage.exclude]]
module = "mbist"
text   = ["default: selected_word = 64'd0;"]
reason = "the macro index counts 0 to 10 and restarts at 0, so no input reaches indexes 11 to 15"

# A fail flag needs a macro that reads back wrong data, which the kit's
# memory model never does. The netlist BIST self-test ties a BIST data bit
# low and shows the flag set.
[[coverage.exclude]]
module = "mbist"
text   = ["read_word != {64{capture_expected}}"]
reason = "a BIST fail needs a faulty macro, and the kit's memory model never fails; check-bist-selftest covers the fail flag on the netlist with a tied data bit"

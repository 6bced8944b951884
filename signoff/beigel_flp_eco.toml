# ---------------------------------------------------------------------------
# beigel_flp_eco.toml   Sign-off of the metal-only trial ECO
# ---------------------------------------------------------------------------

include = ["signoff/beigel_flp.limits.toml", "signoff/beigel_flp.common.toml"]
name    = "beigel_flp_eco"
design  = "$trial/design.json"

# The trial's build folder, the released database it starts from and the
# netlist that equiv compares with, which make eco-trial-signoff passes so
# that a run can build elsewhere. The reference is the release's synthesized
# netlist with the trial's edits (eco/eco.mk gives the reason); rtl compares
# the layout with the changed RTL.
[vars]
trial     = "build/eco/trial"
base      = "build/pnr"
reference = "build/eco/trial/reference/beigel_flp.v"

[files]
synth = "$reference"
def   = "$trial/eco.def"
gds   = "$trial/eco.gds"

# ---------------------------------------------------------------------------
# Layout decks
# ---------------------------------------------------------------------------

# The metal fill is redone, so the density rules are run on it. The extra
# rules are left out: the trial proves the flow and is not released, and
# they take over an hour on this die. A released ECO runs them.
[decks]
density     = true
extra_rules = false

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The check's layers list names layers that must stay as they were, so it
# is left empty: every metal and via layer may change in this ECO.
[frozen]
start  = "$base/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = []
reason = "a metal-only ECO: spare cells and revision ties are joined by wires and vias, every cell stays as released"

# ---------------------------------------------------------------------------
# wire_rc.tcl   Estimate wire values fitted to the routed extraction
# ---------------------------------------------------------------------------
# Fitted to the extraction of 6_route in run 006 (IHP_rcx_patterns.rules,
# slow corner) over 83,834 routed nets. Each net's extracted resistance was
# fitted by least squares to its drawn length on each layer and its via
# count, and its capacitance to the drawn lengths alone. The platform's
# values hold 1.4 to 12 times this resistance, so they are not used.
# Values are in kohm and pF per um, the units of the Liberty views.

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# The global routes of that run were as long as the drawn wires (4.23 m
# each), though more of them lay on Metal4 and Metal5, so the global-route
# estimate takes the drawn values unchanged.
set_layer_rc -layer Metal1 -resistance 6.88E-04 -capacitance 9.69E-05
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.468E-04
set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 1.688E-04
set_layer_rc -layer Metal4 -resistance 4.38E-04 -capacitance 1.268E-04
set_layer_rc -layer Metal5 -resistance 4.38E-04 -capacitance 1.466E-04

set_layer_rc -via Via1    -resistance 2.0E-03
set_layer_rc -via Via2    -resistance 2.0E-03
set_layer_rc -via Via3    -resistance 2.0E-03
set_layer_rc -via Via4    -resistance 2.0E-03
set_layer_rc -via TopVia1 -resistance 0.4E-03
set_layer_rc -via TopVia2 -resistance 0.22E-03

# ---------------------------------------------------------------------------
# Placement estimates
# ---------------------------------------------------------------------------
# These are per um of Steiner length, which was 0.87 of the drawn length for
# signal nets and 0.94 for clock nets, so they carry the detours and the
# via resistance of the routed nets.
set_wire_rc -signal -resistance 8.22E-04 -capacitance 1.712E-04
set_wire_rc -clock  -resistance 7.85E-04 -capacitance 1.315E-04

# ---------------------------------------------------------------------------
# write_sdf.tcl   Cell and wire delays of one corner
# ---------------------------------------------------------------------------

set corner $::env(SDF_CORNER)
set output $::env(SDF_FILE)

proc fail {message} {
    puts "timing-sdf: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ---------------------------------------------------------------------------
foreach lib $::env(SDF_LIBS) { read_liberty $lib }
if {[catch {read_verilog $::env(SDF_NETLIST); link_design $::env(SDF_TOP)} message]} {
    fail "$::env(SDF_NETLIST) does not link: $message"
}
if {[catch {read_spef $::env(SDF_SPEF)} message]} { fail "$::env(SDF_SPEF) does not read: $message" }

# The at-speed constraints carry no case analysis, so the scan enable and
# test mode nets, which switch in the scan run, keep delays of their own.
# The clocks are propagated because an ideal clock has no slew, which would
# change the delay of every cell that a clock drives.
if {[catch {read_sdc $::env(SDF_SDC)} message]} { fail "$::env(SDF_SDC) does not read: $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] parasitic_annotation.tcl]
if {[catch {parasitic_annotation} annotation]} { fail $annotation }
lassign $annotation unannotated open_outputs missing partial
set ports [llength [concat [all_inputs] [all_outputs]]]
if {[llength $missing] > 0 || $partial > 0} {
    fail "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0]) and $partial partially annotated"
}

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------
# SDF_FLAGS holds what the router needs to write the reset and set arcs,
# which timing leaves out.
write_sdf -no_timestamp -digits 4 {*}$::env(SDF_FLAGS) $output
puts [format "timing-sdf: %s written for %s, %d of %d ports unannotated, %d open outputs" $output $corner \
    $unannotated $ports $open_outputs]

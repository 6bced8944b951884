# ---------------------------------------------------------------------------
# view_timing.tcl   Flat slack of the netlist, parasitics and SDC views
# ---------------------------------------------------------------------------

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

proc fail {message} {
    puts "views-timing: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
if {[catch {read_verilog $::env(VIEW_NETLIST); link_design $::env(VIEW_TOP)} message]} {
    fail "$::env(VIEW_NETLIST) does not link: $message"
}
if {[catch {read_spef $::env(VIEW_SPEF)} message]} { fail "$::env(VIEW_SPEF) does not read: $message" }
if {[catch {read_sdc $::env(VIEW_SDC)} message]} { fail "$::env(VIEW_SDC) does not read: $message" }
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
# Slack
# ---------------------------------------------------------------------------
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e9 * [sta::worst_slack_cmd min]}]
set result [open $::env(VIEW_RESULT) a]
puts $result [format "%s\t%s\t%.6f\t%.6f\t%d" $mode $corner $setup $hold $unannotated]
close $result

# Each port's own figures, for the comparison with the timing models
if {[info exists ::env(VIEW_PORT_RESULT)]} {
    source [file join [file dirname [info script]] port_figures.tcl]
    write_port_figures $::env(VIEW_PORT_RESULT) $corner
}

puts [format "views-timing: %s %s setup %.6f ns, hold %.6f ns, %d of %d ports unannotated" \
    $mode $corner $setup $hold $unannotated $ports]

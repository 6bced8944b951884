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
# The nets between the ports, the bond pads and the pad cells have no
# parasitics, in sign-off's files too, so one unannotated driver a port is
# expected and no more.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count in: $annotation"
}
set ports [llength [concat [all_inputs] [all_outputs]]]
if {$unannotated > $ports || $partial > 0} {
    fail "$unannotated unannotated and $partial partially annotated drivers, $ports ports"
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

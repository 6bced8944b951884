# ---------------------------------------------------------------------------
# parasitic_annotation.tcl   Drivers without parasitics, by kind
# ---------------------------------------------------------------------------

# The nets between the ports, the bond pads and the pad cells have no
# parasitics, in sign-off's files too, and neither have outputs that drive
# no pin (the spare cells' and the open revision ties'). Returns the number
# of ports and pad pins, the number of open outputs and the loaded drivers
# without parasitics, the last of which must be empty. The count of partly
# annotated drivers comes last.
proc parasitic_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "no annotation count in: $annotation"
    }
    set pads 0
    set open_outputs 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [llength $name] != 1} { continue }
        if {[llength [get_ports -quiet $name]] == 1} {
            incr pads
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend missing $name
            continue
        }
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr pads
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr open_outputs
        } else {
            lappend missing $name
        }
    }
    if {$pads + $open_outputs + [llength $missing] != $unannotated} {
        error "$unannotated unannotated drivers reported, [expr {$pads + $open_outputs + [llength $missing]}] read"
    }
    return [list $pads $open_outputs $missing $partial]
}

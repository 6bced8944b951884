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
# As in the timing views, the nets between the ports, the bond pads and the
# pad cells are the only ones without parasitics. Outputs that drive no pin,
# those of the spare cells and of the open revision ties, have no wire
# either and are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count in: $annotation"
}
set open_outputs 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [llength $name] != 1} { continue }
    if {[llength [get_ports -quiet $name]] == 1} { continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend missing $name
        continue
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr open_outputs
    } else {
        lappend missing $name
    }
}
set ports [llength [concat [all_inputs] [all_outputs]]]
if {[llength $missing] > 0 || $partial > 0} {
    fail "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0]) and $partial partially annotated"
}
set unannotated [expr {$unannotated - $open_outputs}]

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------
# SDF_FLAGS holds what the router needs to write the reset and set arcs,
# which timing leaves out.
write_sdf -no_timestamp -digits 4 {*}$::env(SDF_FLAGS) $output
puts [format "timing-sdf: %s written for %s, %d of %d ports unannotated, %d open outputs" $output $corner \
    $unannotated $ports $open_outputs]

# ---------------------------------------------------------------------------
# write_netlist.tcl   Gate netlist of a layout database
# ---------------------------------------------------------------------------

set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_FILE)

read_db $database

# Cells without function: fill, decap, pad fillers, corners, bond pads and
# antenna diodes. With NETLIST_KEEP_DIODES=1 the antenna diodes stay, for a
# netlist that sign-off's SPEF annotates in full: the SPEF holds each diode
# pin as a node of its net.
set physical_types {CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|PAD_SPACER|COVER|ENDCAP}
if {[info exists ::env(NETLIST_KEEP_DIODES)] && $::env(NETLIST_KEEP_DIODES) eq "1"} {
    set physical_types {CORE_SPACER|CORE_WELLTAP|PAD_SPACER|COVER|ENDCAP}
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp "^($physical_types)" [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist.body

# The router writes no timescale, and the simulator warns of a module
# without one among the kit models, which carry theirs.
set input  [open $netlist.body]
set output [open $netlist.new w]
puts $output "`timescale 1ns/1ps"
fcopy $input $output
close $input
close $output
file delete $netlist.body
file rename -force $netlist.new $netlist
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in $database, [llength $physical] physical masters left out"

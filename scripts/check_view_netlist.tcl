# ---------------------------------------------------------------------------
# check_view_netlist.tcl   Cells and supplies of a netlist or database
# ---------------------------------------------------------------------------

set dump $::env(VIEW_DUMP)

proc fail {message} {
    puts "views-netlist: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The supply netlist is linked against the LEF views, whose cells have their
# supply pins, and the database is read as the layout left it.
if {[info exists ::env(VIEW_PG_NETLIST)]} {
    foreach lef $::env(VIEW_LEFS) { read_lef $lef }
    if {[catch {read_verilog $::env(VIEW_PG_NETLIST); link_design $::env(VIEW_TOP)} message]} {
        fail "$::env(VIEW_PG_NETLIST) does not link: $message"
    }
    set source $::env(VIEW_PG_NETLIST)
} else {
    read_db $::env(VIEW_DB)
    set source $::env(VIEW_DB)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells and supply pins
# ---------------------------------------------------------------------------
# Cells without logic are left out of the netlist views, so they are left
# out here too. Names are compared without the netlist's escapes.
set output [open $dump w]
set cells 0
set open_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|PAD_SPACER|COVER|ENDCAP)} [$master getType]]} continue
    set name [string map {\\ {}} [$inst getName]]
    puts $output "cell $name [$master getName]"
    incr cells
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            incr open_pins
            puts $output "supply $name [[$term getMTerm] getName] open"
        } else {
            puts $output "supply $name [[$term getMTerm] getName] [$net getName]"
        }
    }
}
close $output
if {$open_pins} { fail "$open_pins supply pins are open in $source" }
puts "views-netlist: $cells cells with their supply pins written from $source"

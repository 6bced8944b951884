# ---------------------------------------------------------------------------
# view_ports.tcl   Port figures of the chip timed through its model
# ---------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set top    $::env(VIEW_TOP)
set board  ${top}_board

proc fail {message} {
    puts "views-ports: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Board
# ---------------------------------------------------------------------------
# The board holds the chip as one cell of its model and nothing else. The
# cell library gives the board's driving cell.
read_liberty [lindex $::env(VIEW_LIBS) 0]
if {[catch {read_liberty $::env(VIEW_MODEL)} message]} { fail "$::env(VIEW_MODEL) does not read: $message" }
set model [get_name [get_property [get_lib_cells */$top] library]]

set buses {}
foreach pin [get_lib_pins $model/$top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set directions $bus $direction
    } else {
        dict set directions $name $direction
    }
}
set declarations {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $buses $name]} {
        set bits [lsort -integer [dict get $buses $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $::env(VIEW_WORK)/${board}_$corner.v
set output [open $wrapper w]
puts $output "module $board ([join [dict keys $directions] {, }]);"
puts $output [join $declarations \n]
puts $output "  $top u_chip ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design $board

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The mode's own SDC is read unchanged, but for the two clocks that it puts
# on inner pins. The law clock divider's goes to the model's law_clk pin,
# behind which the SDC forwards it, and the arming latch's enable becomes
# a virtual clock, because no port path passes that latch.
rename get_pins chip_get_pins
proc get_pins {args} {
    switch -- [lindex $args end] {
        u_core/u_clock_reset/u_law_clk_mux/u_cell/X { return [chip_get_pins u_chip/law_clk] }
        u_core/u_spi/u_armed/GATE                   { return {} }
    }
    return [chip_get_pins {*}$args]
}
if {[catch {read_sdc $::env(VIEW_SDC)} message]} { fail "$::env(VIEW_SDC) does not read: $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# The model's arcs hold the chip's derates already, so the SDC's derates
# stay on the board's driving cells only.
foreach side {early late} { set_timing_derate -$side -cell_delay 1.0 [get_cells u_chip] }

# ---------------------------------------------------------------------------
# Port figures
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] port_figures.tcl]
set timed [write_port_figures $::env(VIEW_RESULT) $corner]
puts "views-ports: $corner, $timed port figures timed through $model"

# ---------------------------------------------------------------------------
# power_breakdown.tcl   Power of every instance from simulated activity
# ---------------------------------------------------------------------------

proc fail {message} {
    puts "power-breakdown: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ---------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
if {[catch {read_verilog $::env(POWER_NETLIST); link_design $::env(POWER_TOP)} message]} {
    fail "$::env(POWER_NETLIST) does not link: $message"
}
if {[catch {read_sdc $::env(POWER_SDC)} message]} { fail "$::env(POWER_SDC) does not read: $message" }

# An ideal clock has no slew, which would change the internal power of
# every cell on the tree and every register.
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
if {[catch {read_spef $::env(POWER_SPEF)} message]} { fail "$::env(POWER_SPEF) does not read: $message" }

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# One line a net: name, toggles in the window, transitions per second and
# the share of the window at 1. Names are compared without escapes.
set window_ns 0
set activity [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        regexp {^# window_ns (\S+)} $line -> window_ns
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} { fail "$::env(POWER_ACTIVITY): unparsed line: $line" }
    dict set activity [lindex $fields 0] [lrange $fields 2 3]
}
close $handle
if {$window_ns <= 0} { fail "$::env(POWER_ACTIVITY): no window length" }

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# Every driver pin and input port takes its net's activity, and the loads
# take it from their driver.
set set_pins 0
set missing {}
foreach port [all_inputs] {
    set name [plain $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        sta::set_power_input_port_activity $port $density $duty
        incr set_pins
    } else {
        lappend missing $name
    }
}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set name [plain $net]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            sta::set_power_pin_activity $pin $density $duty
            incr set_pins
        } else {
            lappend missing $name
        }
    }
}
puts "power-breakdown: activity of $set_pins drivers from a window of $window_ns ns, [llength $missing] nets without activity"
if {[llength $missing] > 0} { fail "no activity for [llength $missing] nets, first [lrange $missing 0 4]" }

# ---------------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------------
set scene [sta::cmd_scene]
set clock_instances [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { dict set clock_instances [plain [$pin instance]] 1 }
}

set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set clock [dict exists $clock_instances $name]
    puts $table [join [list $name [get_property $inst ref_name] $clock {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# ---------------------------------------------------------------------------
# Register clock pins
# ---------------------------------------------------------------------------
# With every pin of the registers but the clock at rest, what is left of
# their internal power is drawn by the clock pin.
# The duty stays that of the net, and every pin is set before the power is
# asked for, because each query after a change propagates the activity of
# the whole chip again.
set registers [all_registers -cells]
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[lindex [split [get_full_name $pin] /] end] in {CLK GATE GATE_N}} continue
        set net [get_nets -quiet -of_objects $pin]
        set duty 0.5
        if {$net ni {"" NULL} && [dict exists $activity [plain $net]]} {
            set duty [lindex [dict get $activity [plain $net]] 1]
        }
        sta::set_power_pin_activity $pin 0.0 $duty
    }
}
set table [open $::env(POWER_CLOCK_PINS) w]
puts $table "instance\tcell\tclock_pin_internal_w"
foreach inst $registers {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table
puts "power-breakdown: [llength [sta::network_leaf_instances]] instances, [llength $registers] registers written"

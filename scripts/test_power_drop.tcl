# ---------------------------------------------------------------------------
# test_power_drop.tcl   Static drop and grid currents from instance powers
# ---------------------------------------------------------------------------

source flow/load.tcl
set_thread_count $::env(TEST_POWER_THREADS)

set out $::env(TEST_POWER_OUT)
file mkdir $out

proc fail {message} {
    puts "test-power: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# No Liberty is read, because with the timing views loaded the grid solver
# spreads the current by the timer's own power of each cell and only
# scales it to the powers given here. On sign-off's instance powers that
# gave 20.5 mV of drop against sign-off's 4.69 mV, and without the views
# the same 4.69 mV.
foreach lef [list $tech_lef {*}$cell_lefs] { read_lef $platform_dir/lef/$lef }
foreach master $macro_masters { read_lef [macro_view $master lef .lef] }
if {[catch {read_def $::env(TEST_POWER_DEF)} message]} { fail "$::env(TEST_POWER_DEF) does not read: $message" }
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Instance powers
# ---------------------------------------------------------------------------
# The table gives each instance by its name without escapes, with its total
# power last. Pad cells draw from VDD and VSS too, but their current enters
# at the pad itself, so they are left out, as in sign-off.
set given [dict create]
set handle [open $::env(TEST_POWER_INSTANCES)]
set header [split [gets $handle] \t]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    fail "$::env(TEST_POWER_INSTANCES): header $header"
}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
        fail "$::env(TEST_POWER_INSTANCES): unparsed line: $line"
    }
    dict set given [lindex $fields 0] [lindex $fields end]
}
close $handle

set scene [sta::cmd_scene]
set placed 0
set pads 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $given $name]} continue
    if {[string match PAD* [[$inst getMaster] getType]]} {
        incr pads
        continue
    }
    set watts [dict get $given $name]
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
    incr placed
}
if {$placed + $pads != [dict size $given]} {
    fail "[expr {[dict size $given] - $placed - $pads}] instances of $::env(TEST_POWER_INSTANCES) are not in the layout"
}
puts [format "test-power: %d instances draw %.3f mW, %d pad cells left out" $placed [expr {$total * 1e3}] $pads]

# ---------------------------------------------------------------------------
# Static drop and grid currents
# ---------------------------------------------------------------------------
# Each rail is fed at its block pins, the TopMetal2 squares over its supply
# pads, and held at the corner's supply.
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$tech getRoutingLayerCount]] getName]
foreach net_name $::env(TEST_POWER_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name in the layout" }
    set shapes 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_layer} {
                    fail "$net_name has a pin shape on [[$box getTechLayer] getName], not on $top_layer"
                }
                incr shapes
            }
        }
    }
    if {$shapes == 0} { fail "$net_name has no pin to feed it" }
    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::env(TEST_POWER_VOLTS)}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    puts "test-power: $net_name fed over $shapes pin shapes on $top_layer at $volts V"
}

foreach net_name $::env(TEST_POWER_NETS) {
    puts "test-power: drop of $net_name"
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
        -enable_em -em_outfile $out/$net_name.current.csv
}
puts "test-power: done"

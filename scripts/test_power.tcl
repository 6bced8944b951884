# ---------------------------------------------------------------------------
# test_power.tcl   Power of every instance in one activity window
# ---------------------------------------------------------------------------

source flow/load.tcl
set_thread_count $::env(TEST_POWER_THREADS)

set out $::env(TEST_POWER_OUT)
file mkdir $out

proc fail {message} {
    puts "test-power: FAIL, $message"
    exit 1
}

proc plain {name} { string map {\\ {}} $name }

# ---------------------------------------------------------------------------
# Layout, libraries, constraints and parasitics
# ---------------------------------------------------------------------------
foreach lef [list $tech_lef {*}$cell_lefs] { read_lef $platform_dir/lef/$lef }
foreach master $macro_masters { read_lef [macro_view $master lef .lef] }
foreach lib $::env(TEST_POWER_LIBS) { read_liberty $lib }
if {[catch {read_def $::env(TEST_POWER_DEF)} message]} { fail "$::env(TEST_POWER_DEF) does not read: $message" }

# The mode's constraints give the port loads and drivers. An ideal clock
# has no slew, which would change the internal power of the whole tree.
if {[catch {read_sdc $::env(TEST_POWER_SDC)} message]} { fail "$::env(TEST_POWER_SDC) does not read: $message" }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
if {[catch {read_spef $::env(TEST_POWER_SPEF)} message]} { fail "$::env(TEST_POWER_SPEF) does not read: $message" }
report_parasitic_annotation

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
# One line a net: name, toggles in the window, transitions per second and
# the share of the window at 1
set window_ns 0
set activity [dict create]
set handle [open $::env(TEST_POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        regexp {^# window_ns (\S+)} $line -> window_ns
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} { fail "$::env(TEST_POWER_ACTIVITY): unparsed line: $line" }
    dict set activity [lindex $fields 0] [lrange $fields 2 3]
}
close $handle
if {$window_ns <= 0} { fail "$::env(TEST_POWER_ACTIVITY): no window length" }

# Every pin of a net takes the net's activity, loads as well as drivers,
# so that no pin is left to the timer's propagated guess.
set annotated 0
set missing [dict create]
foreach port [all_inputs] {
    set name [plain [get_full_name $port]]
    if {[dict exists $activity $name]} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $name]
        incr annotated
    } else {
        dict set missing $name 1
    }
}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set name [plain [get_full_name $net]]
        if {[dict exists $activity $name]} {
            sta::set_power_pin_activity $pin {*}[dict get $activity $name]
            incr annotated
        } else {
            dict set missing $name 1
        }
    }
}
puts "test-power: activity of $annotated pins from a window of $window_ns ns, [dict size $missing] nets without activity"
if {[dict size $missing] > 0} {
    fail "no activity for [dict size $missing] nets, first [lrange [dict keys $missing] 0 4]"
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
report_power

set scene [sta::cmd_scene]
set written 0
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set kind cell
    if {[string match PAD* [$master getType]]} {
        set kind pad
    } elseif {[$master isBlock]} {
        set kind macro
    }
    set power [sta::instance_power $inst $scene]
    puts $table [join [list $name [$master getName] $kind {*}$power] \t]
    incr written
}
close $table
puts "test-power: $written instances written to $out/instances.tsv"

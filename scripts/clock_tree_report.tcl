# ---------------------------------------------------------------------------
# clock_tree_report.tcl   Core clock insertion and skew from the pad
# ---------------------------------------------------------------------------
# Sourced inside a stage that holds a built tree with propagated clocks, it
# sets clock_targets_met. Run alone with CLOCK_REPORT_STAGE set to a
# checkpoint name, it loads that checkpoint at the slow corner and exits 1
# when a target is missed.

if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    source flow/load.tcl
    load_checkpoint $::env(CLOCK_REPORT_STAGE)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
    } else {
        estimate_parasitics -placement
    }
}

# ---------------------------------------------------------------------------
# Sink arrivals
# ---------------------------------------------------------------------------
# Arrivals are the late ones of the slowest loaded corner, derates included,
# counted from the core_clk port, so the pad's own delay is part of them.
set clock_block [ord::get_db_block]
set clock_dbu   [$clock_block getDbUnitsPerMicron]

set clock_pad_x 0.0
set clock_pad_y 0.0
foreach iterm [[[$clock_block findBTerm $clock_name] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match PAD* [[$pad getMaster] getType]]} {
        set box [$pad getBBox]
        set clock_pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}]
        set clock_pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]
    }
}

array unset sink_place
foreach inst [$clock_block getInsts] {
    set box [$inst getBBox]
    set sink_place([string map {\\ {}} [$inst getName]]) \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]]
}

set sink_arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { continue }
    set pin_clocks {}
    foreach clock [get_property $pin clocks] { lappend pin_clocks [get_property $clock name] }
    if {[lsearch -exact $pin_clocks $clock_name] < 0} { continue }
    set inst_name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
    set master [get_property [get_property $pin instance] ref_name]
    set is_macro [expr {[lsearch -exact $macro_masters $master] >= 0}]
    set distance 0.0
    if {[info exists sink_place($inst_name)]} {
        lassign $sink_place($inst_name) x y
        set distance [expr {abs($x - $clock_pad_x) + abs($y - $clock_pad_y)}]
    }
    lappend sink_arrivals [list [get_full_name $pin] $arrival $is_macro $distance]
}
if {[llength $sink_arrivals] == 0} { error "no timed sink of $clock_name" }

set sink_arrivals [lsort -real -index 1 $sink_arrivals]
set latest_arrival   [lindex $sink_arrivals end 1]
set earliest_arrival [lindex $sink_arrivals 0 1]
set clock_skew       [expr {$latest_arrival - $earliest_arrival}]

set register_arrivals {}
foreach entry $sink_arrivals {
    if {![lindex $entry 2]} { lappend register_arrivals [lindex $entry 1] }
}
set register_skew [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]
set farthest_sinks [lrange [lsort -real -decreasing -index 3 $sink_arrivals] 0 4]

set clock_targets_met [expr {$latest_arrival <= $insertion_target && $clock_skew <= $skew_target}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
if {![info exists clock_report_file]} { set clock_report_file $result_dir/clock_tree_report.txt }
set report [open $clock_report_file w]
foreach channel [list stdout $report] {
    puts $channel [format "%-30s %d" "sinks of $clock_name" [llength $sink_arrivals]]
    puts $channel [format "%-30s %.3f ns   target %.2f" "insertion, latest sink" $latest_arrival $insertion_target]
    puts $channel [format "%-30s %.3f ns" "insertion, earliest sink" $earliest_arrival]
    puts $channel [format "%-30s %.3f ns   target %.2f" "skew, every sink" $clock_skew $skew_target]
    puts $channel [format "%-30s %.3f ns" "skew, registers only" $register_skew]
    puts $channel "latest sinks (ns, um from the pad):"
    foreach entry [lrange $sink_arrivals end-4 end] {
        puts $channel [format "  %6.3f %7.0f  %s" [lindex $entry 1] [lindex $entry 3] [lindex $entry 0]]
    }
    puts $channel "earliest sinks:"
    foreach entry [lrange $sink_arrivals 0 4] {
        puts $channel [format "  %6.3f %7.0f  %s" [lindex $entry 1] [lindex $entry 3] [lindex $entry 0]]
    }
    puts $channel "farthest sinks:"
    foreach entry $farthest_sinks {
        puts $channel [format "  %6.3f %7.0f  %s" [lindex $entry 1] [lindex $entry 3] [lindex $entry 0]]
    }
    puts $channel "macro clock pins:"
    foreach entry $sink_arrivals {
        if {[lindex $entry 2]} {
            puts $channel [format "  %6.3f %7.0f  %s" [lindex $entry 1] [lindex $entry 3] [lindex $entry 0]]
        }
    }
    puts $channel "clock targets [expr {$clock_targets_met ? {met} : {missed}}]"
}
close $report

if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    exit [expr {$clock_targets_met ? 0 : 1}]
}

# ---------------------------------------------------------------------------
# clock_tree_report.tcl   Core clock insertion and skew from the pad
# ---------------------------------------------------------------------------
# Sourced inside a stage that holds a built tree with propagated clocks, it
# writes clock_report_file and sets clock_targets_met. Run alone with
# CLOCK_REPORT_STAGE set to a checkpoint name, it loads that checkpoint at
# the slow corner, writes CLOCK_REPORT_FILE if that is set, and exits 1
# when a target is missed or the report can't be made.

if {[info exists ::env(CLOCK_REPORT_STAGE)] && ![info exists clock_report_stage]} {
    source flow/load.tcl
    set clock_report_stage $::env(CLOCK_REPORT_STAGE)
    if {[info exists ::env(CLOCK_REPORT_FILE)]} { set clock_report_file $::env(CLOCK_REPORT_FILE) }
    if {![file exists $result_dir/$clock_report_stage.odb]} {
        puts "clock report: $result_dir/$clock_report_stage.odb is missing"
        exit 1
    }
    # The targets are judged at the slow corner. The typical and fast
    # corners are reported on the same extraction, with their cell views.
    array set corner_views {
        typ  {sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib _typ_1p20V_25C.lib}
        fast {sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib _fast_1p32V_m55C.lib}
    }
    set clock_report_corner slow
    if {[info exists ::env(CLOCK_REPORT_CORNER)]} { set clock_report_corner $::env(CLOCK_REPORT_CORNER) }
    if {$clock_report_corner eq "slow"} {
        load_checkpoint $clock_report_stage
    } elseif {[info exists corner_views($clock_report_corner)]} {
        lassign $corner_views($clock_report_corner) cell_lib pad_lib macro_suffix
        read_liberty $platform_dir/lib/$cell_lib
        read_liberty $platform_dir/lib/$pad_lib
        foreach master $macro_masters { read_liberty [macro_view $master lib $macro_suffix] }
        read_db $result_dir/$clock_report_stage.odb
        read_constraints
        set_layers
    } else {
        puts "clock report: no corner $clock_report_corner"
        exit 1
    }
    set_propagated_clock [all_clocks]

    set routed_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed_nets }
    }
    if {$routed_nets > 0} {
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
        set clock_parasitics "extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        set clock_parasitics "estimated from placement"
    }

    # The measurement below runs as a nested source, so that any error in it
    # ends the session with exit 1 rather than the router's own exit 0.
    if {[catch {source [info script]} message]} {
        puts "clock report: $message"
        exit 1
    }
    exit [expr {$clock_targets_met ? 0 : 1}]
}

# ---------------------------------------------------------------------------
# Pad
# ---------------------------------------------------------------------------
# Insertion counts from the input pin of the clock pad, so the pad cell is
# part of it and the board driver of the SDC, which charges the bond pad,
# is not. The bond pad shares the port net, so the pad is the one that
# drives the core.
set clock_block [ord::get_db_block]
set clock_dbu   [$clock_block getDbUnitsPerMicron]

set clock_port [$clock_block findBTerm $clock_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "no port net $clock_name" }
set clock_pad NULL
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]]} { continue }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set clock_pad $iterm }
    }
}
if {$clock_pad eq "NULL"} { error "no input pad on $clock_name" }

set box [[$clock_pad getInst] getBBox]
set clock_pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}]
set clock_pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]
set clock_pad_pin [get_pins "[[$clock_pad getInst] getName]/[[$clock_pad getMTerm] getName]"]
set pad_arrival [get_property $clock_pad_pin arrival_max_rise]
if {$pad_arrival eq "" || $pad_arrival eq "INF" || $pad_arrival eq "-INF"} {
    error "no arrival of $clock_name at [get_full_name $clock_pad_pin]"
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Every register clock pin of the clock, and every clock input of every
# macro, A_BIST_CLK included, because the two pins of a macro can be split
# apart by repair buffers. The register list also holds the echo and SPI
# registers behind the test clock muxes, which the clock reaches only in
# test mode, so a sink counts where the clock reaches it in the loaded mode.
set clock_object [get_clocks $clock_name]
set sink_kind [dict create]
set sink_pin  [dict create]
foreach pin [all_registers -clock $clock_object -clock_pins] {
    dict set sink_kind [get_full_name $pin] register
    dict set sink_pin [get_full_name $pin] $pin
}

set macro_count 0
foreach inst [$clock_block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} { incr macro_count }
}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[string match *CLK [get_property $pin lib_pin_name]]} {
                dict set sink_kind [get_full_name $pin] macro
                dict set sink_pin [get_full_name $pin] $pin
            }
        }
    }
}

array unset sink_place
foreach inst [$clock_block getInsts] {
    set box [$inst getBBox]
    set sink_place([string map {\\ {}} [$inst getName]]) \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_dbu}]]
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Arrivals are the late ones of the slowest loaded corner, derates included.
set sink_arrivals {}
set untimed_sinks {}
set clocked_macros [dict create]
dict for {name kind} $sink_kind {
    set pin [dict get $sink_pin $name]
    set pin_clocks {}
    foreach clock [get_property $pin clocks] { lappend pin_clocks [get_property $clock name] }
    if {[lsearch -exact $pin_clocks $clock_name] < 0} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        lappend untimed_sinks $name
        continue
    }
    set inst_name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
    if {$kind eq "macro"} { dict set clocked_macros $inst_name 1 }
    set distance 0.0
    if {[info exists sink_place($inst_name)]} {
        lassign $sink_place($inst_name) x y
        set distance [expr {abs($x - $clock_pad_x) + abs($y - $clock_pad_y)}]
    }
    lappend sink_arrivals [list $name [expr {$arrival - $pad_arrival}] [expr {$kind eq "macro"}] $distance]
}
if {[llength $sink_arrivals] == 0} { error "no timed sink of $clock_name" }

set sink_arrivals    [lsort -real -index 1 $sink_arrivals]
set latest_arrival   [lindex $sink_arrivals end 1]
set earliest_arrival [lindex $sink_arrivals 0 1]
set clock_skew       [expr {$latest_arrival - $earliest_arrival}]

set register_arrivals {}
set macro_arrivals {}
foreach entry $sink_arrivals {
    if {[lindex $entry 2]} { lappend macro_arrivals $entry } else { lappend register_arrivals [lindex $entry 1] }
}
set register_skew 0.0
if {[llength $register_arrivals] > 0} {
    set register_skew [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]
}
set farthest_sinks [lrange [lsort -real -decreasing -index 3 $sink_arrivals] 0 4]

set clock_problems {}
if {[llength $untimed_sinks] > 0} {
    lappend clock_problems "[llength $untimed_sinks] sinks without a $clock_name arrival, first [lindex $untimed_sinks 0]"
}
if {[dict size $clocked_macros] != $macro_count} {
    lappend clock_problems "$clock_name reaches [dict size $clocked_macros] of $macro_count macros"
}
set clock_targets_met [expr {$latest_arrival <= $insertion_target && $clock_skew <= $skew_target
                             && [llength $clock_problems] == 0}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
if {![info exists clock_report_file]} { set clock_report_file $result_dir/clock_tree_report.txt }
set report [open $clock_report_file w]
foreach channel [list stdout $report] {
    if {[info exists clock_report_stage]} {
        puts $channel [format "%-30s %s" "database" $result_dir/$clock_report_stage.odb]
        puts $channel [format "%-30s %s" "parasitics" $clock_parasitics]
        puts $channel [format "%-30s %s" "corner" $clock_report_corner]
    }
    puts $channel [format "%-30s %d" "sinks of $clock_name" [llength $sink_arrivals]]
    puts $channel [format "%-30s %d, on %d of %d macros" "macro clock pins" [llength $macro_arrivals] \
        [dict size $clocked_macros] $macro_count]
    puts $channel [format "%-30s %d" "untimed sinks" [llength $untimed_sinks]]
    puts $channel [format "%-30s %.3f ns" "board driver to pad pin" $pad_arrival]
    puts $channel [format "%-30s %.3f ns   target %.2f" "insertion, latest sink" $latest_arrival $insertion_target]
    puts $channel [format "%-30s %.3f ns" "insertion, earliest sink" $earliest_arrival]
    puts $channel [format "%-30s %.3f ns   target %.2f" "skew, every sink" $clock_skew $skew_target]
    puts $channel [format "%-30s %.3f ns" "skew, registers only" $register_skew]
    foreach problem $clock_problems { puts $channel "problem: $problem" }
    puts $channel "latest sinks (ns from the pad pin, um from the pad):"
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
    foreach entry $macro_arrivals {
        puts $channel [format "  %6.3f %7.0f  %s" [lindex $entry 1] [lindex $entry 3] [lindex $entry 0]]
    }
    puts $channel "clock targets [expr {$clock_targets_met ? {met} : {missed}}]"
}
close $report

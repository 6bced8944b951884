# ---------------------------------------------------------------------------
# clock_report.tcl   Core clock insertion and skew over every sink
# ---------------------------------------------------------------------------
# Sourced in a session that holds a built tree with propagated clocks, after
# flow/settings.tcl. Arrivals are the late ones at the loaded corner, counted
# from the clock port, so the pad is included.

set sink_pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
set arrivals {}
foreach pin $sink_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { continue }
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_property $clock name] }
    if {[lsearch -exact $names $clock_name] < 0} { continue }
    set is_macro [expr {[lsearch -exact $macro_masters [get_property [get_property $pin instance] ref_name]] >= 0}]
    lappend arrivals [list [get_full_name $pin] $arrival $is_macro]
}
set arrivals [lsort -real -index 1 $arrivals]
if {[llength $arrivals] == 0} { error "no timed sink of $clock_name" }

set latest   [lindex $arrivals end 1]
set earliest [lindex $arrivals 0 1]
set register_arrivals {}
foreach entry $arrivals {
    if {![lindex $entry 2]} { lappend register_arrivals [lindex $entry 1] }
}
set register_skew [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]
set skew [expr {$latest - $earliest}]

set pad_delay 0.0
foreach pin [get_pins -of_objects [get_cells -of_objects [get_nets -of_objects [get_ports $clock_name]]]] {
    if {[get_property $pin direction] eq "output"} { set pad_delay [get_property $pin arrival_max_rise] }
}

set report [open $result_dir/clock_report.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "%-34s %d" "sinks of $clock_name" [llength $arrivals]]
    puts $channel [format "%-34s %.3f ns" "pad delay" $pad_delay]
    puts $channel [format "%-34s %.3f ns (target %.2f)" "insertion, latest sink" $latest $insertion_target]
    puts $channel [format "%-34s %.3f ns" "insertion, earliest sink" $earliest]
    puts $channel [format "%-34s %.3f ns (target %.2f)" "skew, every sink" $skew $skew_target]
    puts $channel [format "%-34s %.3f ns" "skew, registers only" $register_skew]
    puts $channel "latest sinks:"
    foreach entry [lrange $arrivals end-4 end] {
        puts $channel [format "  %.3f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    puts $channel "earliest sinks:"
    foreach entry [lrange $arrivals 0 4] {
        puts $channel [format "  %.3f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    puts $channel "macro clock pins:"
    foreach entry $arrivals {
        if {[lindex $entry 2]} { puts $channel [format "  %.3f  %s" [lindex $entry 1] [lindex $entry 0]] }
    }
    set verdict [expr {$latest <= $insertion_target && $skew <= $skew_target ? "met" : "missed"}]
    puts $channel "clock targets $verdict"
}
close $report

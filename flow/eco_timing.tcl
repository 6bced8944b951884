# ---------------------------------------------------------------------------
# eco_timing.tcl   Timing of a metal-only ECO in one mode
# ---------------------------------------------------------------------------

source flow/settings.tcl
set eco_threads $threads
source flow/corners.tcl
set_thread_count $eco_threads

set eco_db     $::env(ECO_DB)
set spef_dir   $::env(ECO_SPEF_DIR)
set sdc        $::env(ECO_MODE_SDC)
set report     $::env(ECO_REPORT)
set mode       [file rootname [file tail $sdc]]
set spef_slow  $spef_dir/slow_1p08V_125C.spef
set spef_fast  $spef_dir/fast_1p32V_m40C.spef
foreach file [list $eco_db $sdc $spef_slow $spef_fast $::env(ECO_NETS)] {
    if {![file exists $file]} {
        puts "eco_timing: $file is missing"
        exit 1
    }
}

read_corner_views
read_db $eco_db
read_constraints
set_layers
read_constraints_after_tree
apply_sram_hold_margin
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# Nets that the ECO touched, from its own list
set eco_nets {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} { lappend eco_nets [lindex $line 0] }
}
close $file

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# No repair follows: a miss here is mended by another edit of spare cells
# or by rerouting, never by new cells.
set out [open $report w]
foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    foreach {kind side} {setup max hold min} {
        set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        set line [format "%-5s %-5s %-4s  wns %8.3f ns  tns %10.3f ns" $mode $kind $corner $wns $tns]
        puts $line
        puts $out $line
    }
}
close $out

foreach name $eco_nets {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} { continue }
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -through $net]
        if {[llength $paths] == 0} { continue }
        # One path comes for each path group.
        set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        set line [format "%-5s %s through %s  slack %7.3f ns" $mode [expr {$side eq "max" ? "setup" : "hold "}] $name $slack]
        puts $line
        set out [open $report a]
        puts $out $line
        close $out
    }
}
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
exit

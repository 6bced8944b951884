# ---------------------------------------------------------------------------
# mode_slack.tcl   Setup slack of one stage in one mode
# ---------------------------------------------------------------------------
# Run by the router with SLACK_STAGE (checkpoint name) and FLOW_SDC set to
# the mode's constraints. Clocks are ideal unless the stage holds a tree.

source flow/load.tcl

set stage  $::env(SLACK_STAGE)
set mode   [file rootname [file tail $sdc]]
set tree   [expr {[info exists ::env(SLACK_PROPAGATED)] && $::env(SLACK_PROPAGATED)}]
set period 8.51

load_checkpoint $stage
if {$tree} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Worst paths with their logic depth
# ---------------------------------------------------------------------------
proc path_depth {path} {
    set cells 0
    foreach pin [get_property $path points] {
        set pin [get_property $pin pin]
        if {[get_property $pin direction] eq "output"} { incr cells }
    }
    expr {$cells - 1}
}

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set report [open $result_dir/slack_${stage}_$mode.rpt w]
foreach channel [list stdout $report] {
    puts $channel [format "%-10s %-5s %-11s wns %7.3f ns  tns %9.3f ns  limit %.3f ns" \
        $stage $mode [expr {$tree ? "propagated" : "ideal"}] $wns $tns [expr {-0.05 * $period}]]
}
puts $report "\nslack  depth  startpoint -> endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    puts $report [format "%6.3f  %5d  %s -> %s" [get_property $path slack] [path_depth $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3 \
    >> $result_dir/slack_${stage}_$mode.rpt

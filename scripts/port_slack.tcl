# ---------------------------------------------------------------------------
# port_slack.tcl   Worst setup and hold slack at each port
# ---------------------------------------------------------------------------

# Worst slack of the paths from each input and to each output, one line a
# port and side, appended to the file. Clock ports are left out, and the
# mode's constants have no path.
proc write_port_slack {file corner} {
    set result [open $file a]
    set timed 0
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set worst none
            foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            if {$worst ne "none"} { incr timed }
            puts $result [format "%s\t%s\t%s\t%s" $corner [get_name $port] $side $worst]
        }
    }
    close $result
    return $timed
}

# ---------------------------------------------------------------------------
# port_figures.tcl   Port figures of flat timing and of a model
# ---------------------------------------------------------------------------

# Arrivals at a pin as report_arrival prints them, one list per launching
# clock edge: clock, edge, then rise early, rise late, fall early and fall
# late in ns after that edge, or - where the edge launches no transition.
proc edge_arrivals {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set edges {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^r \S+ f \S+$} $line]} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late fall_early fall_late]} {
            error "no arrival in '$line' at [get_full_name $pin]"
        }
        set clock [get_clocks $name]
        set edge_time [expr {1e9 * [lindex [$clock waveform] [expr {$edge eq "v"}]]}]
        set times {}
        foreach time [list $rise_early $rise_late $fall_early $fall_late] {
            lappend times [expr {$time eq "---" ? "-" : [format %.6f [expr {$time - $edge_time}]]}]
        }
        lappend edges [list $name [expr {$edge eq "v" ? "fall" : "rise"}] {*}$times]
    }
    return $edges
}

proc is_port {pin} {
    expr {[llength [get_ports -quiet [get_full_name $pin]]] == 1}
}

# Clocks whose source is a port of the given direction
proc port_clocks {direction} {
    set clocks {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        foreach source [$clock sources] {
            if {[is_port $source] && [get_property [get_ports [get_full_name $source]] direction] eq $direction} {
                lappend clocks $clock
                break
            }
        }
    }
    return $clocks
}

proc worst_end {ends} {
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# ---------------------------------------------------------------------------
# Figures of the views check
# ---------------------------------------------------------------------------
# One line a figure: corner, kind, port, reference, side and value in ns.
#   slack    worst slack of an input's paths to one clock, or of an output
#   bound    the same where a set_max_delay times the paths
#   arrival  arrival at an output after the launching clock edge
#   pulse    pulse width slack of a clock's registers, or of its model pin
#   period   period less the clock's least period
proc write_port_figures {file corner} {
    set result [open $file a]
    set count 0
    set clock_ports {}
    foreach clock [port_clocks input] {
        foreach source [$clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
    }

    # Slack
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[dict exists $clock_ports $name]} continue
        set input [expr {[get_property $port direction] eq "input"}]
        foreach side {max min} {
            set found {}
            if {$input} {
                foreach clock [all_clocks] {
                    set end [worst_end [find_timing_paths -from $port -to $clock -path_delay $side]]
                    if {$end ne ""} { dict set found [get_name $clock] $end }
                }
            } else {
                set end [worst_end [find_timing_paths -to $port -path_delay $side]]
                if {$end ne ""} {
                    set target [$end target_clk]
                    dict set found [expr {$target eq "NULL" ? "none" : [get_name $target]}] $end
                }
            }
            dict for {reference end} $found {
                set kind [expr {[$end is_path_delay] ? "bound" : "slack"}]
                puts $result [format "%s\t%s\t%s\t%s\t%s\t%.6f" $corner $kind $name $reference $side [get_property $end slack]]
                incr count
            }
        }
    }

    # Clock to output
    foreach port [all_outputs] {
        foreach edge [edge_arrivals $port] {
            lassign $edge clock launch rise_early rise_late fall_early fall_late
            foreach {side value} [list rise_min $rise_early rise_max $rise_late fall_min $fall_early fall_max $fall_late] {
                if {$value eq "-"} continue
                puts $result [join [list $corner arrival [get_full_name $port] $clock/$launch $side $value] \t]
                incr count
            }
        }
    }

    # Pulse width of each clock's registers, or of the model's clock pin
    sta::redirect_string_begin
    report_check_types -min_pulse_width -format end -max_count 1000000 -digits 6
    set text [sta::redirect_string_end]
    set pulse {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin sense required actual slack]} continue
        foreach clock [get_property [get_pins $pin] clocks] {
            set key [list [get_name $clock] $sense]
            if {![dict exists $pulse $key] || $slack < [dict get $pulse $key]} { dict set pulse $key $slack }
        }
    }

    # Least period: the model holds its own as a minimum_period, which the
    # board's period check reads. Flat timing takes the paths between the
    # clock's registers and the minimum_period of its macros and cells.
    sta::redirect_string_begin
    report_check_types -min_period -format end -max_count 1000000 -digits 6
    set text [sta::redirect_string_end]
    set period {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin clock_period least slack]} continue
        foreach clock [get_property [get_pins $pin] clocks] {
            set name [get_name $clock]
            if {![dict exists $period $name] || $slack < [dict get $period $name]} { dict set period $name $slack }
        }
    }
    foreach clock [port_clocks input] {
        set name [get_name $clock]
        set paths [expr {1e9 * ([$clock period] - [sta::find_clk_min_period $clock 0])}]
        if {![dict exists $period $name] || $paths < [dict get $period $name]} { dict set period $name $paths }
    }

    dict for {port clock} $clock_ports {
        foreach sense {high low} {
            if {[dict exists $pulse [list $clock $sense]]} {
                puts $result [format "%s\tpulse\t%s\t%s\t%s\t%.6f" $corner $port $clock $sense [dict get $pulse [list $clock $sense]]]
                incr count
            }
        }
        if {[dict exists $period $clock]} {
            puts $result [format "%s\tperiod\t%s\t%s\tmin\t%.6f" $corner $port $clock [dict get $period $clock]]
            incr count
        }
    }
    close $result
    return $count
}

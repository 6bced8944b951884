# ---------------------------------------------------------------------------
# model_figures.tcl   Flat figures for the clock-to-output arcs of a model
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] port_figures.tcl]

# One line a figure, tab-separated, for scripts/model_arcs.py:
#   clock       CLOCK PORT                  clock and its input port
#   arrival     PORT SLEW LOAD CLOCK EDGE RISE_EARLY RISE_LATE FALL_EARLY FALL_LATE
#   transition  PORT SLEW LOAD RISE_EARLY RISE_LATE FALL_EARLY FALL_LATE
#   forwarded   PORT CLOCK_PORT SLEW CREDIT_SETUP CREDIT_HOLD
#   bound       PORT CLOCK                  inputs timed by set_max_delay
# Times are in ns, arrivals after the launching edge at the clock's port.
# The design must have no driving cells, since the clock ports take each
# transition in turn, and the outputs each load in pF.
proc write_model_figures {file slews loads} {
    set result [open $file w]
    set outputs [all_outputs]
    set clock_ports {}
    foreach clock [port_clocks input] {
        foreach source [$clock sources] {
            lappend clock_ports [get_full_name $source]
            puts $result [join [list clock [get_name $clock] [get_full_name $source]] \t]
        }
    }

    # Outputs timed against a clock forwarded on another output. The model
    # times them from that output, whose arc takes the latency, so the clock
    # reconvergence credit of flat timing, the slack gained with it on, goes
    # into their arcs.
    set forwarded {}
    foreach port $outputs {
        set end [worst_end [find_timing_paths -to $port -path_delay max]]
        if {$end eq "" || [$end is_path_delay] || [$end target_clk] eq "NULL"} continue
        foreach source [[$end target_clk] sources] {
            if {[is_port $source] && [get_property [get_ports [get_full_name $source]] direction] eq "output"} {
                dict set forwarded [get_full_name $port] [get_full_name $source]
            }
        }
    }

    # Arrival and transition at each output
    foreach slew $slews {
        set_input_transition $slew [get_ports $clock_ports]
        foreach load $loads {
            set_load $load $outputs
            foreach port $outputs {
                set name [get_full_name $port]
                foreach edge [edge_arrivals $port] {
                    puts $result [join [list arrival $name $slew $load {*}$edge] \t]
                }
                set transitions {}
                foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
                    lappend transitions [format %.6f [get_property $port $property]]
                }
                puts $result [join [list transition $name $slew $load {*}$transitions] \t]
            }
        }

        set slack {}
        foreach crpr {1 0} {
            set ::sta_crpr_enabled $crpr
            dict for {port clock_port} $forwarded {
                foreach side {max min} {
                    set end [worst_end [find_timing_paths -to [get_ports $port] -path_delay $side]]
                    dict set slack $port $side $crpr [get_property $end slack]
                }
            }
        }
        set ::sta_crpr_enabled 1
        dict for {port clock_port} $forwarded {
            set credit {}
            foreach side {max min} {
                lappend credit [format %.6f [expr {[dict get $slack $port $side 1] - [dict get $slack $port $side 0]}]]
            }
            puts $result [join [list forwarded $port $clock_port $slew {*}$credit] \t]
        }
    }

    # Inputs that reach a clock's registers under a set_max_delay alone
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} continue
            set end [worst_end [find_timing_paths -from $port -to $clock -path_delay max]]
            if {$end ne "" && [$end is_path_delay]} {
                puts $result [join [list bound [get_full_name $port] [get_name $clock]] \t]
            }
        }
    }
    close $result
}

# ---------------------------------------------------------------------------
# corners.tcl   Slow and fast timing views for the late stages
# ---------------------------------------------------------------------------

source flow/load.tcl

# The late stages share the machine with other runs, so they keep to eight
# threads.
set threads 8
set_thread_count $threads

# ---------------------------------------------------------------------------
# Fast corner views
# ---------------------------------------------------------------------------
set fast_libs         {sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib}
set fast_macro_suffix _fast_1p32V_m55C.lib
set extraction_rules  $platform_dir/IHP_rcx_patterns.rules
set hold_margin       0.03
set sram_hold_margin  0.1

# Both corners hold the SRAM views, so hold repair sees the macros' fast
# setup and hold arcs as well as the slow ones.
proc read_corner_views {} {
    global platform_dir slow_libs fast_libs macro_masters slow_macro_suffix fast_macro_suffix
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $platform_dir/lib/$lib }
    foreach master $macro_masters { read_liberty -corner slow [macro_view $master lib $slow_macro_suffix] }
    foreach lib $fast_libs { read_liberty -corner fast $platform_dir/lib/$lib }
    foreach master $macro_masters { read_liberty -corner fast [macro_view $master lib $fast_macro_suffix] }
}

proc load_corner_checkpoint {name} {
    global result_dir dont_use
    read_corner_views
    read_db $result_dir/$name.odb
    read_constraints
    set_layers
    set_dont_use $dont_use
}

# The SDC names ports and leaf pins only, so it is read again once the
# tree exists and the port budgets follow the built clock.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Hold into the SRAMs keeps 0.1 ns more than other endpoints, as the kit's
# macros need. It is set as extra hold uncertainty at their clock pins, so
# that only the macro inputs pay for it.
proc apply_sram_hold_margin {} {
    global sram_hold_margin
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "direction == input && name =~ *CLK"]
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $pins
    return [llength $pins]
}

# Worst and total slack of each corner, in ns
proc report_corner_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        foreach {kind side} {setup max hold min} {
            set wns [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            puts [format "%s: %-5s %-4s  wns %8.3f ns  tns %10.3f ns" $stage $kind $corner $wns $tns]
        }
    }
}

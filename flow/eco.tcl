# ---------------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ---------------------------------------------------------------------------

source flow/corners.tcl

# One round repairs one mode: the flow constraints first, then the shift
# constraints, which alone time the paths that test mode clocks.
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
if {[info exists ::env(ECO_SDC)]} { set sdc $::env(ECO_SDC) }
load_corner_checkpoint $eco_from
read_constraints_after_tree
apply_sram_hold_margin
puts "eco: $eco_from to $eco_to with $sdc"

# Sign-off parasitics are read only when a round names them, because a
# sign-off run of an earlier layout leaves files that no longer match.
set spef_slow ""
set spef_fast ""
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set spef_slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    set spef_fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
}
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cells and their masters, fill left out, to tell whether a repair changed
# anything
proc netlist_signature {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_fill_* $master]} { lappend cells "[$inst getName] $master" }
    }
    return [lsort $cells]
}

proc load_parasitics {} {
    global spef_slow spef_fast extraction_rules
    if {$spef_slow ne "" && [file exists $spef_slow] && [file exists $spef_fast]} {
        puts "eco: sign-off parasitics from $spef_slow and $spef_fast"
        read_spef -corner slow $spef_slow
        read_spef -corner fast $spef_fast
    } else {
        puts "eco: no sign-off parasitics, extracting"
        extract_parasitics -ext_model_file $extraction_rules -for_timing
    }
}

# ---------------------------------------------------------------------------
# Violations
# ---------------------------------------------------------------------------
load_parasitics
report_corner_slack before
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_corner slow] max]}]
set hold_wns 0.0
foreach corner {slow fast} {
    set hold_wns [expr {min($hold_wns, 1e9 * [sta::worst_slack_scene [sta::find_corner $corner] min])}]
}
report_checks -path_delay max -slack_max 0 -group_path_count 5 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Fillers come out so that new cells can be placed, and only the nets that
# the repair touched are routed again. The database is written before the
# extraction for the report, which drops the router's patches. Sign-off
# times the slow corner with 1.12 times the extracted capacitance, so slew
# and capacitance are repaired with that margin.
set design_margin 12
set changed 0
set before [netlist_signature]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
if {$setup_wns < 0 || $hold_wns < 0 || [netlist_signature] ne $before} {
    if {$setup_wns < 0} { repair_timing -setup -setup_margin 0.0 }
    if {$hold_wns < 0}  { repair_timing -hold -hold_margin $hold_margin }
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_masters
    global_connect
    set changed [expr {[netlist_signature] ne $before}]
    if {$changed} {
        detailed_route -output_drc $result_dir/${eco_to}_drc.rpt \
            -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
        replace_decaps $filler_masters
        check_antennas -report_file $result_dir/${eco_to}_antennas.rpt
        global_connect
    } else {
        puts "eco: the repair changed no cell"
    }
} else {
    global_route -end_incremental
    filler_placement $filler_masters
    global_connect
    puts "eco: no repair was needed, the database is unchanged"
}
save_checkpoint $eco_to

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -slack_max 0 -group_path_count 10 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 10 -format end

set clock_report_file $result_dir/${eco_to}_clock_tree.txt
source scripts/clock_tree_report.tcl
exit

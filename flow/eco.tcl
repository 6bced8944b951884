# ---------------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ---------------------------------------------------------------------------

source flow/corners.tcl

# Options of the layout tool's own for the repairs of a routed database
# live in the tool folder, named by PNR_HOOKS.
if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
    puts "eco: PNR_HOOKS does not name the tool hooks"
    exit 1
}
source $::env(PNR_HOOKS)

# One round repairs one mode: the flow constraints first, then the shift
# constraints, which alone time the paths that test mode clocks. A last
# round in shift mode removes the delay cells that flow/hold_surplus.tcl
# found no hold check to need (ECO_REMOVE).
set eco_from $::env(ECO_FROM)
set eco_to   $::env(ECO_TO)
if {[info exists ::env(ECO_SDC)]} { set sdc $::env(ECO_SDC) }

# Setup slack that the round aims for where the worst path has less, in
# ns (route.mk gives the mission round release 1.0.1's margin).
set eco_setup_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set eco_setup_margin $::env(ECO_SETUP_MARGIN) }

# Hold slack that the round aims for, in ns: the flow's margin unless the
# make rule gives one (route.mk gives each round release 1.0.1's margin).
set eco_hold_margin $hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set eco_hold_margin $::env(ECO_HOLD_MARGIN) }

# Delay cells that flow/hold_surplus.tcl found no mode's hold to need
set eco_remove {}
if {[info exists ::env(ECO_REMOVE)]} {
    set file [open $::env(ECO_REMOVE)]
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} { lappend eco_remove [lindex $line 0] }
    }
    close $file
}
load_corner_checkpoint $eco_from
read_constraints_after_tree
apply_sram_hold_margin
puts "eco: $eco_from to $eco_to with $sdc"

# The make rules give each round its input's parasitics as sign-off
# extracts them (flow/route.mk). Without ECO_SPEF_DIR the round extracts
# with the router's own extractor, which reads the bond pad nets at 1.6 pF
# where sign-off gives them no wire.
set spef_slow ""
set spef_fast ""
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set spef_slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    set spef_fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
    foreach file [list $spef_slow $spef_fast] {
        if {![file exists $file]} {
            puts "eco: $file is missing"
            exit 1
        }
    }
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
    if {$spef_slow ne ""} {
        puts "eco: parasitics as sign-off extracts them, from $spef_slow and $spef_fast"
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
# extraction for the report, which drops the router's patches. Slew and
# capacitance are repaired with a margin of 12%, sign-off's capacitance
# scale at the slow corner, for the rounds that extract their own wires.
set design_margin 12
set changed 0
set before [netlist_signature]
remove_fillers
global_route -start_incremental
# Each listed cell is found before any is removed, because remove_buffers
# with no instance removes every buffer of the design.
if {[llength $eco_remove] > 0} {
    set cells [get_cells $eco_remove]
    if {[llength $cells] != [llength $eco_remove]} {
        puts "eco: [llength $eco_remove] cells listed in $::env(ECO_REMOVE), [llength $cells] found"
        exit 1
    }
    remove_buffers {*}$cells
    puts "eco: removed [llength $eco_remove] delay cells that no hold check needs"
    set hold_wns 0.0
    foreach corner {slow fast} {
        set hold_wns [expr {min($hold_wns, 1e9 * [sta::worst_slack_scene [sta::find_corner $corner] min])}]
    }
}
repair_design -slew_margin $design_margin -cap_margin $design_margin
if {$setup_wns < $eco_setup_margin || $hold_wns < $eco_hold_margin || [netlist_signature] ne $before} {
    if {$setup_wns < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold_wns < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
    }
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
# The router's own extraction, which reads the port nets heavier than
# sign-off: the next round or sign-off reads this database as sign-off does.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slack after_router_extraction
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -slack_max 0 -group_path_count 10 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 10 -format end

set clock_report_file $result_dir/${eco_to}_clock_tree.txt
source scripts/clock_tree_report.tcl
exit

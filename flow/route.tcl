# ---------------------------------------------------------------------------
# route.tcl   Global and detailed routing with antenna repair
# ---------------------------------------------------------------------------

source flow/corners.tcl
load_corner_checkpoint 5_1_shift_hold
read_constraints_after_tree
apply_sram_hold_margin

# Setup reads about 0.6 ns worse at global route than after the tree and
# recovers once the wires are extracted. A design still short by more than
# this after the repair at global route is stopped before detailed routing.
set route_setup_limit -0.3
set antenna_margin    30
set filler_masters    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Metal2 carries most pin access, so it keeps the widest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[catch {global_route -congestion_report_file $result_dir/6_congestion.rpt} message]} {
    puts "route: global route failed: $message"
    puts "route: congestion map in $result_dir/6_congestion.rpt"
    save_checkpoint 6_1_global_route
    exit 1
}

estimate_parasitics -global_routing
set_load $pad_net_load [pad_nets]
report_corner_slack global_route
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

# ---------------------------------------------------------------------------
# Repair at global route
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/6_congestion.rpt
estimate_parasitics -global_routing
set_load $pad_net_load [pad_nets]
report_corner_slack repaired

set repaired_setup [expr {1e9 * [sta::worst_slack_scene [sta::find_corner slow] max]}]
if {$repaired_setup < $route_setup_limit} {
    puts "route: setup slack $repaired_setup ns after repair at global route, stopped before detailed routing"
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
    save_checkpoint 6_1_global_route
    exit 1
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $result_dir/6_1_antennas.rpt
check_placement

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement $filler_masters
global_connect
check_placement
save_checkpoint 6_1_global_route

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The extraction below sees the pad nets' own metal.
set_load 0 [pad_nets]
detailed_route -output_drc $result_dir/6_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
replace_decaps $filler_masters
check_antennas -report_file $result_dir/6_route_antennas.rpt
global_connect
save_checkpoint 6_route

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slack route
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

set clock_report_file $result_dir/6_clock_tree.txt
source scripts/clock_tree_report.tcl
exit

# ---------------------------------------------------------------------------
# place.tcl   Global placement, repair and legalization
# ---------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 3_pdn
set_dont_use $dont_use

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
if {$timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}
save_checkpoint 4_1_global

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
save_checkpoint 4_2_repair

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }
save_checkpoint 4_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

# Scan enable tree: widest net and enable pins reached through buffers
set block [ord::get_db_block]
set frontier {}
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match PAD* [[$pad getMaster] getType]]} { lappend frontier [[$pad findITerm p2c] getNet] }
}
set widest 0
set enables 0
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend next [[$inst findITerm X] getNet] }
            if {[[$iterm getMTerm] getName] eq "SCE"} { incr enables }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set frontier $next
}
puts "place: scan enable reaches $enables SCE pins, widest net $widest loads"

# Congestion probe; the routed result is not kept.
global_route -congestion_report_file $result_dir/4_place_congestion.rpt

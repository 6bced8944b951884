# ---------------------------------------------------------------------------
# place.tcl   Global placement, repair and legalization
# ---------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 3_1_spares
set_dont_use $dont_use

set block [ord::get_db_block]

# Cells and macros over the core, after the scan swap and before any repair
report_design_area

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
# Revision code
# ---------------------------------------------------------------------------
# Each bit's tie-high and tie-low cell stand side by side, so that a metal
# change moves the bit's wire by a few microns. The cell that drives the bit
# has been placed beside its load; the open one joins it. Both are marked
# do-not-touch, so that tie repair does not replace them.
set revision_cells 0
foreach inst [$block getInsts] {
    if {![regexp {u_revision[./]g_bit\[([0-9]+)\][./]u_(high|low)$} [plain_name $inst] -> bit side]} { continue }
    set revision($bit,$side) $inst
    incr revision_cells
}
if {$revision_cells != 16} { error "place: $revision_cells revision cells, expected 16" }
for {set bit 0} {$bit < 8} {incr bit} {
    set driving {}
    foreach side {high low} {
        set inst $revision($bit,$side)
        set out [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out $iterm } }
        if {[$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} { lappend driving $side }
    }
    if {[llength $driving] != 1} { error "place: revision bit $bit is driven by '$driving'" }
    set chosen $revision($bit,$driving)
    set open $revision($bit,[expr {$driving eq "high" ? "low" : "high"}])
    lassign [$chosen getLocation] x y
    $open setLocation [expr {$x + [[$chosen getMaster] getWidth]}] $y
    $chosen setDoNotTouch 1
    $open setDoNotTouch 1
    puts "place: revision bit $bit from tie-$driving, pair at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# The Liberty fanout limit is set on the design as well, so that the reset
# and scan enable nets (about 3,000 and 10,500 loads) get buffer trees and
# are not left to slew repair alone.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
report_design_area

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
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

# Widest reset and scan enable nets after buffering
array set widest {RESET_B 0 SCE 0}
foreach net [$block getNets] {
    array set loads {RESET_B 0 SCE 0}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[info exists loads($pin)]} { incr loads($pin) }
    }
    foreach pin {RESET_B SCE} { set widest($pin) [expr {max($widest($pin), $loads($pin))}] }
}
puts "place: widest net into reset pins $widest(RESET_B) loads, into scan enable pins $widest(SCE)"

# Scan enable pins reached from the pad through buffers and inverters
set frontier {}
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match PAD* [[$pad getMaster] getType]]} { lappend frontier [[$pad findITerm p2c] getNet] }
}
set enables 0
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
            if {[[$iterm getMTerm] getName] eq "SCE"} { incr enables }
        }
    }
    set frontier $next
}
puts "place: scan enable reaches $enables scan enable pins"

# ---------------------------------------------------------------------------
# Congestion probe
# ---------------------------------------------------------------------------
# The reductions are set only here, because the placer reads them too and
# would spread the cells for them. The routed result is not kept.
foreach {layers reduction} $route_reductions {
    set_global_routing_layer_adjustment $layers $reduction
}
global_route -allow_congestion -congestion_report_file $result_dir/4_place_congestion.rpt

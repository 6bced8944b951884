# ---------------------------------------------------------------------------
# cts_trial.tcl   Trial core clock trunk and tree on the placement
# ---------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 4_place
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Point of a box nearest to a given point
proc nearest_point {box x y} {
    list [expr {min(max($x, [$box xMin]), [$box xMax])}] [expr {min(max($y, [$box yMin]), [$box yMax])}]
}

set core [$block getCoreArea]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# ---------------------------------------------------------------------------
# Root and sinks
# ---------------------------------------------------------------------------
set root_net NULL
foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match PAD* [[$pad getMaster] getType]]} {
        set root_net [[$pad findITerm p2c] getNet]
        lassign [nearest_point [$pad getBBox] $core_centre_x $core_centre_y] root_x root_y
    }
}
if {$root_net eq "NULL"} { error "no pad on $clock_name" }

set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
}
puts "cts: [llength $sinks] loads on the core clock root"

# ---------------------------------------------------------------------------
# Trunk geometry
# ---------------------------------------------------------------------------
# The hub is the centre of the lane array; each bank tap sits at the centre
# of its bank, between the two pin channels.
set scan_masters {}
foreach {plain scan} $scan_flop_map { lappend scan_masters $scan }
set lane_x 0.0
set lane_y 0.0
set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [plain_name $inst]] && [lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        lassign [$inst getLocation] x y
        set lane_x [expr {$lane_x + $x}]
        set lane_y [expr {$lane_y + $y}]
        incr lane_count
    }
}
if {$lane_count == 0} { error "no lane registers match $lane_pattern" }
set hub_x [expr {round($lane_x / $lane_count)}]
set hub_y [expr {round($lane_y / $lane_count)}]

array set bank_box {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach {bank pattern} [list capture $capture_pattern law $law_pattern] {
        if {![regexp $pattern $name]} { continue }
        set box [$inst getBBox]
        if {![info exists bank_box($bank)]} {
            set bank_box($bank) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $bank_box($bank) x1 y1 x2 y2
        set bank_box($bank) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                  [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}

# ---------------------------------------------------------------------------
# Repeater chains
# ---------------------------------------------------------------------------
# Repeaters every trunk_spacing along an L path, vertical leg first. They are
# placed and fixed by hand, so that the tree builder below starts at the taps.
set buffer_master [$db findMaster $trunk_buffer]
set step [expr {round($trunk_spacing * $dbu)}]
set repeaters 0

proc add_repeater {input_net x y name} {
    global block buffer_master repeaters
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr repeaters
    return $output
}

proc repeater_chain {input_net from_x from_y to_x to_y prefix} {
    global step
    set net $input_net
    set points {}
    set length [expr {abs($to_y - $from_y) + abs($to_x - $from_x)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set index 1} {$index <= $count} {incr index} {
        set travelled [expr {$length * $index / $count}]
        set vertical [expr {abs($to_y - $from_y)}]
        if {$travelled <= $vertical} {
            set x $from_x
            set y [expr {$from_y + ($to_y > $from_y ? $travelled : -$travelled)}]
        } else {
            set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($travelled - $vertical)}]
            set y $to_y
        }
        set net [add_repeater $net [expr {round($x)}] [expr {round($y)}] ${prefix}_$index]
    }
    return $net
}

set hub_net [repeater_chain $root_net $root_x $root_y $hub_x $hub_y clock_trunk]
array set tap_net [list hub [add_repeater $hub_net $hub_x $hub_y clock_hub_tap]]
foreach bank {capture law} {
    lassign $bank_box($bank) x1 y1 x2 y2
    set tap_net($bank) [repeater_chain $hub_net $hub_x $hub_y \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] clock_${bank}_branch]
}

# ---------------------------------------------------------------------------
# Sinks onto taps
# ---------------------------------------------------------------------------
# Loads inside a bank outline (macros and pin channel registers) hang on that
# bank's tap, all others on the hub.
# Clock gates hang on the trunk end itself and move to the hub, so that the
# gated lane tree, the deepest one, starts as early as the bank branches.
foreach iterm $sinks {
    if {[regexp {^sg13g2_s?lgcp_} [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $hub_net
        [$iterm getInst] setLocation $hub_x $hub_y
        continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap hub
    foreach bank {capture law} {
        lassign $bank_box($bank) x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set tap $bank }
    }
    $iterm disconnect
    $iterm connect $tap_net($tap)
}
puts "cts: $repeaters trunk repeaters"

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_*_\[0-9\]* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Trunk and branches on double width Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [$block getNets] {
    if {[string match clock_*_out [$net getName]] || $net eq $root_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# Every other net into a clock pin is listed as well, or it gets no tree:
# the gated lane net, and the other clocks at their muxes.
set tap_names {}
foreach tap [array names tap_net] { lappend tap_names [$tap_net($tap) getName] }
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm GATE_N] }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    set name [[$clock_pin getNet] getName]
    if {[string match clock_*_out $name] || [lsearch -exact $tap_names $name] >= 0} { continue }
    lappend tap_names $name
}
puts "cts: trees on [llength $tap_names] nets"

# Liberty allows a fanout of 8, on clock nets too.
clock_tree_synthesis -clk_nets $tap_names -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -balance_levels
detailed_placement
check_placement
global_connect
save_checkpoint 5_cts

# ---------------------------------------------------------------------------
# Insertion and skew
# ---------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source scripts/clock_report.tcl
report_worst_slack -max
report_worst_slack -min

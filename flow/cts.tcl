# ---------------------------------------------------------------------------
# cts.tcl   Core clock trunk, local trees and post-tree repair
# ---------------------------------------------------------------------------

source flow/corners.tcl
load_corner_checkpoint 4_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The trunk can be switched off to fall back on the tree builder alone.
set clock_trunk 1
if {[info exists ::env(CLOCK_TRUNK)]} { set clock_trunk $::env(CLOCK_TRUNK) }
set tree_skew_limit 4%
set balance_buffer  sg13g2_buf_4
set balance_step    0.12
set forward_port    law_clk
set forward_master  sg13g2_buf_8
set setup_margin    0.0

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_point {box x y} {
    list [expr {min(max($x, [$box xMin]), [$box xMax])}] [expr {min(max($y, [$box yMin]), [$box yMax])}]
}

# ---------------------------------------------------------------------------
# Root and sinks
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
lassign [box_centre $core] core_centre_x core_centre_y

set root_net NULL
foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match PAD* [[$pad getMaster] getType]]} {
        set root_net [[$pad findITerm p2c] getNet]
        lassign [nearest_point [$pad getBBox] $core_centre_x $core_centre_y] root_x root_y
    }
}
if {$root_net eq "NULL"} { error "no pad drives $clock_name" }

set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend root_loads $iterm }
}
puts "cts: [llength $root_loads] loads on the $clock_name pad"

# ---------------------------------------------------------------------------
# Trunk geometry
# ---------------------------------------------------------------------------
# The hub is the mean place of the lane registers. Each bank gets one tap
# in each of its two pin channels, where its macros and read registers sit.
set scan_masters {}
foreach {plain scan} $scan_flop_map { lappend scan_masters $scan }
set lane_x 0.0
set lane_y 0.0
set lane_count 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} { continue }
    if {![regexp $lane_pattern [plain_name $inst]]} { continue }
    lassign [$inst getLocation] x y
    set lane_x [expr {$lane_x + $x}]
    set lane_y [expr {$lane_y + $y}]
    incr lane_count
}
if {$lane_count == 0} { error "no lane register matches $lane_pattern" }
set hub_x [expr {round($lane_x / $lane_count)}]
set hub_y [expr {round($lane_y / $lane_count)}]

# Channel of a bank pair: the gap between the R0 macro and the MX macro
# below it, with the macros on either side.
array set channel_box {}
foreach {bank pattern} [list capture $capture_pattern law $law_pattern] {
    set macros {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} { continue }
        if {[regexp $pattern [plain_name $inst]]} { lappend macros $inst }
    }
    if {[llength $macros] != 4} { error "bank $bank has [llength $macros] macros" }
    set upper {}
    set lower {}
    foreach inst $macros {
        if {[$inst getOrient] eq "R0"} { lappend upper $inst } else { lappend lower $inst }
    }
    set upper [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $upper]
    set lower [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $lower]
    foreach index {0 1} {
        set top    [[lindex $upper $index] getBBox]
        set bottom [[lindex $lower $index] getBBox]
        set channel_box($bank,$index) [list [$top xMin] [$bottom yMax] [$top xMax] [$top yMin]]
    }
}

# ---------------------------------------------------------------------------
# Repeaters
# ---------------------------------------------------------------------------
set trunk_master [$db findMaster $trunk_buffer]
set trunk_step   [expr {round($trunk_spacing * $dbu)}]
set trunk_cells  {}
set trunk_nets   [list $root_net]

proc add_repeater {input_net x y name} {
    global block trunk_master trunk_cells trunk_nets
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trunk_cells $buffer
    lappend trunk_nets $output
    return $output
}

# Repeaters at equal steps along an L, first leg as given
proc repeater_chain {input_net from_x from_y to_x to_y first_leg prefix} {
    global trunk_step
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {max(1, int(ceil($length / double($trunk_step))))}]
    set first [expr {$first_leg eq "x" ? abs($dx) : abs($dy)}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set travelled [expr {$length * $index / double($count)}]
        set along_first  [expr {min($travelled, $first)}]
        set along_second [expr {max(0.0, $travelled - $first)}]
        if {$first_leg eq "x"} {
            set x [expr {$from_x + ($dx < 0 ? -1 : 1) * $along_first}]
            set y [expr {$from_y + ($dy < 0 ? -1 : 1) * $along_second}]
        } else {
            set y [expr {$from_y + ($dy < 0 ? -1 : 1) * $along_first}]
            set x [expr {$from_x + ($dx < 0 ? -1 : 1) * $along_second}]
        }
        set net [add_repeater $net [expr {round($x)}] [expr {round($y)}] ${prefix}_$index]
    }
    return $net
}

if {$clock_trunk} {
    set hub_net [repeater_chain $root_net $root_x $root_y $hub_x $hub_y y clock_trunk]
    array set tap_net [list hub [add_repeater $hub_net $hub_x $hub_y clock_hub_tap]]

    # Branches run along the gap under the banks, then up the channel side.
    foreach bank {capture law} {
        lassign $channel_box($bank,1) x1 y1 x2 y2
        set entry_x [expr {$bank eq "capture" ? $x2 : $x1}]
        set branch_net [repeater_chain $hub_net $hub_x $hub_y $entry_x [expr {($y1 + $y2) / 2}] x clock_${bank}_branch]
        foreach index {0 1} {
            lassign $channel_box($bank,$index) x1 y1 x2 y2
            set tap_net($bank,$index) [add_repeater $branch_net [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
                clock_${bank}_tap_$index]
        }
    }
    puts "cts: [llength $trunk_cells] trunk repeaters, hub at [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] um"

    # Loads inside a channel hang on its tap, all others on the hub.
    foreach iterm $root_loads {
        lassign [box_centre [$iterm getBBox]] x y
        set tap hub
        foreach key [array names channel_box] {
            lassign $channel_box($key) x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $macro_halo && $y <= $y2 + $macro_halo} { set tap $key }
        }
        $iterm disconnect
        $iterm connect $tap_net($tap)
    }

    detailed_placement
    foreach buffer $trunk_cells { $buffer setPlacementStatus FIRM }

    # Trunk on Metal4 and Metal5 at double width and spacing. The taps stay
    # free, because the tree builder starts its local trees on them.
    set tap_names {}
    foreach key [array names tap_net] { lappend tap_names [$tap_net($key) getName] }
    create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
    foreach net $trunk_nets {
        if {[lsearch -exact $tap_names [$net getName]] >= 0} { continue }
        assign_ndr -ndr clock_trunk -net [$net getName]
        set_dont_touch [$net getName]
    }
    foreach buffer $trunk_cells { set_dont_touch [$buffer getName] }
}

# ---------------------------------------------------------------------------
# Clock gate copies
# ---------------------------------------------------------------------------
# The placer spreads the registers of a clock gate wherever their data goes,
# so one gate can drive groups hundreds of microns apart, and the tree
# builder then misjudges the delay behind it. Each group of registers gets a
# copy of the gate at its centre, on the same clock, enable and test enable.
proc sink_groups {loads} {
    global gate_group_gap gate_group_min dbu
    set bucket_size [expr {round($gate_group_gap * $dbu)}]
    array set bucket_loads {}
    foreach iterm $loads {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend bucket_loads([expr {$x / $bucket_size}],[expr {$y / $bucket_size}]) $iterm
    }

    # Buckets that touch, also across a corner, form one group. A bucket
    # with one or two registers links nothing, so that a few registers
    # strung out between two groups do not join them.
    array set group_of {}
    set groups {}
    foreach key [array names bucket_loads] {
        if {[info exists group_of($key)]} { continue }
        set members {}
        set pending [list $key]
        set group_of($key) [llength $groups]
        while {[llength $pending] > 0} {
            set pending [lassign $pending current]
            lappend members {*}$bucket_loads($current)
            if {[llength $bucket_loads($current)] < 3} { continue }
            lassign [split $current ,] column row
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set next [expr {$column + $dx}],[expr {$row + $dy}]
                    if {[info exists bucket_loads($next)] && ![info exists group_of($next)]
                        && [llength $bucket_loads($next)] >= 3} {
                        set group_of($next) [llength $groups]
                        lappend pending $next
                    }
                }
            }
        }
        lappend groups $members
    }

    # Small groups join the nearest large one.
    set large {}
    set small {}
    foreach members [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] {
        if {[llength $large] == 0 || [llength $members] >= $gate_group_min} {
            lappend large $members
        } else {
            lappend small $members
        }
    }
    foreach members $small {
        lassign [group_centre $members] x y
        set nearest 0
        set best Inf
        set index 0
        foreach target $large {
            lassign [group_centre $target] tx ty
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$distance < $best} { set best $distance; set nearest $index }
            incr index
        }
        lset large $nearest [concat [lindex $large $nearest] $members]
    }
    return $large
}

proc group_centre {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
}

set gate_master [$db findMaster $clock_gate_master]
set gate_copies 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} { continue }
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set groups [sink_groups $loads]
    puts "cts: [$gate getName] drives [llength $loads] loads in [llength $groups] groups"
    if {[llength $groups] < 2} { continue }

    $gate setLocation {*}[group_centre [lindex $groups 0]]
    set index 0
    foreach members [lrange $groups 1 end] {
        incr index
        set name [$gate getName]_copy_$index
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${name}_gclk]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[group_centre $members]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
if {$gate_copies > 0} {
    global_connect
    detailed_placement
}
puts "cts: $gate_copies clock gate copies"

# ---------------------------------------------------------------------------
# Local trees
# ---------------------------------------------------------------------------
# Liberty allows a fanout of 8, on clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_skew $tree_skew_limit -clone_clock_gates
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Bank branch balance
# ---------------------------------------------------------------------------
# The tree builder balances each tap on its own, and the bank taps, with a
# few hundred sinks, come out well ahead of the hub with its gated lane
# trees. Buffers ahead of each bank tap bring its median sink arrival to
# that of the hub.
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            set output NULL
            if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal]} { set output [$other getNet] }
                }
            }
            if {$output ne "NULL"} {
                lappend nets $output
            } else {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc median_arrival {net} {
    set arrivals {}
    foreach name [tree_sinks $net] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
    if {[llength $arrivals] == 0} { return 0.0 }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set balance_master [$db findMaster $balance_buffer]
set balance_cells 0
if {$clock_trunk} {
    for {set round 1} {$round <= 4} {incr round} {
        set hub_arrival [median_arrival $tap_net(hub)]
        set inserted 0
        foreach key [lsort [array names tap_net {*,*}]] {
            set lag [expr {$hub_arrival - [median_arrival $tap_net($key)]}]
            set count [expr {int(floor($lag / $balance_step))}]
            puts [format "cts: round %d tap %-10s %.3f ns ahead of the hub, %d buffers" $round $key $lag $count]
            if {$count <= 0} { continue }
            foreach iterm [$tap_net($key) getITerms] {
                if {[$iterm isOutputSignal]} { set tap_cell [$iterm getInst] }
            }
            set input_pin [$tap_cell findITerm A]
            set branch [$input_pin getNet]
            $branch setDoNotTouch 0
            $tap_cell setDoNotTouch 0
            set feed $branch
            lassign [$tap_cell getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set name clock_balance_[string map {, _} $key]_${round}_$index
                set cell [odb::dbInst_create $block $balance_master $name]
                set net  [odb::dbNet_create $block ${name}_out]
                $net setSigType CLOCK
                [$cell findITerm A] connect $feed
                [$cell findITerm X] connect $net
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                $cell setDoNotTouch 1
                set feed $net
                incr balance_cells
            }
            $input_pin disconnect
            $input_pin connect $feed
            foreach object [list $branch $tap_cell $feed] { $object setDoNotTouch 1 }
            incr inserted
        }
        if {$inserted == 0} { break }
        detailed_placement
        estimate_parasitics -placement
    }
}
puts "cts: $balance_cells balance buffers"

# ---------------------------------------------------------------------------
# Forwarded law clock
# ---------------------------------------------------------------------------
# The tree builder hangs the law_clk pad on a leaf, level with the law port
# registers, so the clock leaves with the data and hold repair then delays
# every data bit. One buffer from the root of the law clock tree sends the
# clock out a tree depth earlier, and the data follows it by the registers'
# clock-to-output time.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set forward_pad NULL
foreach iterm [[[$block findBTerm $forward_port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set forward_pad [$iterm getInst] }
}
if {$forward_pad eq "NULL"} { error "no pad on $forward_port" }
set forward_pin  [$forward_pad findITerm c2p]
set forward_leaf [[driver_of [$forward_pin getNet]] getInst]
set tree_root [$forward_pin getNet]
while 1 {
    set driver [[driver_of $tree_root] getInst]
    if {![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} { break }
    set tree_root [[$driver findITerm A] getNet]
}
set forward_buffer [odb::dbInst_create $block [$db findMaster $forward_master] clock_law_forward]
set forward_net    [odb::dbNet_create $block clock_law_forward_out]
$forward_net setSigType CLOCK
[$forward_buffer findITerm A] connect $tree_root
$forward_pin disconnect
$forward_pin connect $forward_net
[$forward_buffer findITerm X] connect $forward_net
lassign [$forward_pad getLocation] x y
$forward_buffer setLocation $x $y
$forward_buffer setPlacementStatus PLACED
$forward_buffer setDoNotTouch 1
$forward_net setDoNotTouch 1

# The leaf that fed the pad alone is left without a load.
set leaf_output [[$forward_leaf findITerm X] getNet]
if {[llength [$leaf_output getITerms]] == 1} {
    odb::dbInst_destroy $forward_leaf
    odb::dbNet_destroy $leaf_output
}
puts "cts: $forward_port pad fed from [$tree_root getName]"
detailed_placement
estimate_parasitics -placement
check_placement

set clock_report_file $result_dir/5_clock_tree_built.txt
source scripts/clock_tree_report.tcl
report_corner_slack tree

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------
read_constraints_after_tree
puts "cts: [apply_sram_hold_margin] SRAM clock pins with the extra hold margin"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect
save_checkpoint 5_clock_tree

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slack cts
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min_max -to [get_ports {law_data[*] law_valid}] -format full_clock_expanded

set clock_report_file $result_dir/5_clock_tree.txt
source scripts/clock_tree_report.tcl
if {!$clock_targets_met} { puts "cts: clock targets missed, see $clock_report_file" }
exit

# ---------------------------------------------------------------------------
# floorplan.tcl   Die, pad ring, macros, rows and tracks
# ---------------------------------------------------------------------------

source flow/load.tcl

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_lef $platform_dir/lef/$tech_lef
foreach lef $cell_lefs { read_lef $platform_dir/lef/$lef }
foreach master $macro_masters { read_lef [macro_view $master lef .lef] }
read_timing_views
read_verilog $netlist
link_design $design
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y \
                    [expr {$core_x + $core_sites * $site_width}] \
                    [expr {$core_y + $core_rows * $row_height}]]

# Everything below counts from the outline as built
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set die_top     [expr {[[$block getDieArea] yMax] / double($dbu)}]
puts [format "floorplan: core %.2f x %.2f um, %d rows" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [llength [$block getRows]]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
    -corner_site corner_site -offset $io_offset

# Pad of a port: the pad cell on the port's net.
proc signal_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "port $port is not in the netlist" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [$iterm getInst]
        }
    }
    error "port $port has no pad cell"
}

# Supply pads by master, in name order, handed out slot by slot.
array set supply_queue {}
foreach {kind master} $supply_masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    set supply_queue($kind) [lsort -dictionary $found]
}

proc slot_pad {entry} {
    global supply_queue block
    if {[info exists supply_queue($entry)]} {
        if {[llength $supply_queue($entry)] == 0} { error "too few $entry pads in the netlist" }
        set name [lindex $supply_queue($entry) 0]
        set supply_queue($entry) [lrange $supply_queue($entry) 1 end]
        return [$block findInst $name]
    }
    return [signal_pad $entry]
}

# Each group is spread at an equal pitch over its span along the row.
# Positions are whole microns, so that IO fillers close every gap.
proc place_group {row entries from to descending} {
    global pad_width
    set count [llength $entries]
    set pitch [expr {($to - $from) / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
        set entry [lindex $entries $index]
        if {$entry eq "-"} { continue }
        set slot [expr {$descending ? $count - 1 - $index : $index}]
        set centre [expr {$from + ($slot + 0.5) * $pitch}]
        set origin [expr {round($centre - $pad_width / 2.0)}]
        place_pad -row $row -location $origin [[slot_pad $entry] getName]
    }
}

set row_start    [expr {$io_offset + $pad_depth}]
set row_end      [expr {$die_top - $io_offset - $pad_depth}]
set strip_height [expr {[[[ord::get_db] findMaster [lindex $macro_masters 0]] getHeight] / double($dbu)}]
set bank_height  [expr {4 * $strip_height + 2 * $pin_channel + $macro_halo}]
set bank_bottom  [expr {$core_top - $bank_height}]

place_group IO_SOUTH $pads_south      $row_start   $row_end     0
place_group IO_EAST  $pads_east_lower $row_start   $bank_bottom 0
place_group IO_EAST  $pads_east_upper $bank_bottom $row_end     0
place_group IO_NORTH $pads_north      $row_start   $row_end     1
place_group IO_WEST  $pads_west_upper $bank_bottom $row_end     1
place_group IO_WEST  $pads_west_lower $row_start   $bank_bottom 1

foreach kind [array names supply_queue] {
    if {[llength $supply_queue($kind)] > 0} { error "$kind pads without a slot: $supply_queue($kind)" }
}

place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$filler_masters
}

# Supply nets
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
global_connect
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond $bond_master $pad_cells -offset [list 5.0 [expr {-$io_offset / 2.0}]]
remove_io_rows

# Signal ports are drawn on the bond pads' Metal5, one of the layers of the
# bond pad's own pin, because no signal shape may stand above Metal5. Supply
# ports stay on TopMetal2, where the grid is fed.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes { odb::dbBox_create $pin $port_layer {*}$shape }
        $pin setPlacementStatus $status
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc place_at {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc macro_width  {inst} { global dbu; expr {[[$inst getMaster] getWidth] / double($dbu)} }
proc macro_height {inst} { global dbu; expr {[[$inst getMaster] getHeight] / double($dbu)} }

array set capture {}
array set law {}
array set profile {}
set geometry ""
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} { continue }
    set name [plain_name $inst]
    if {[regexp $capture_pattern $name -> index]} {
        set capture($index) $inst
    } elseif {[regexp $law_pattern $name -> index]} {
        set law($index) $inst
    } elseif {[regexp $profile_pattern $name -> index]} {
        set profile($index) $inst
    } elseif {[regexp $geometry_pattern $name]} {
        set geometry $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[array size capture] != 4 || [array size law] != 4 || [array size profile] != 2 || $geometry eq ""} {
    error "expected 4 capture, 4 law, 2 profile and 1 geometry macro"
}

# The SRAM pins are all on the bottom edge in R0. A bank is two facing pairs
# from the top: R0 (pins down), MX (pins up), halo, R0, MX.
proc place_bank {macros x} {
    global core_top pin_channel macro_halo
    set height [macro_height [lindex $macros 0]]
    set top $core_top
    foreach {upper lower} $macros {
        place_at $upper $x [expr {$top - $height}] R0
        place_at $lower $x [expr {$top - 2 * $height - $pin_channel}] MX
        set top [expr {$top - 2 * $height - $pin_channel - $macro_halo}]
    }
}

set bank_width [macro_width $capture(0)]
place_bank [list $capture(0) $capture(1) $capture(2) $capture(3)] [expr {$core_left + $bank_edge_gap}]
place_bank [list $law(0) $law(1) $law(2) $law(3)] [expr {$core_right - $bank_edge_gap - $bank_width}]

# Profile banks side by side at the centre with pins facing south
set centre_x   [expr {($core_left + $core_right) / 2.0}]
set profile_w  [macro_width $profile(0)]
set profile_h  [macro_height $profile(0)]
set profile_y  [expr {$bank_bottom - $profile_drop - $profile_h}]
place_at $profile(0) [expr {$centre_x - $profile_gap / 2.0 - $profile_w}] $profile_y R0
place_at $profile(1) [expr {$centre_x + $profile_gap / 2.0}] $profile_y R0

# Geometry table at the south centre, pins facing the logic above it
place_at $geometry [expr {$centre_x - [macro_width $geometry] / 2.0}] [expr {$core_bottom + $geometry_lift}] MX

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------
# Rows stop short of every macro: rails that end at or under a macro edge
# short to its Metal1 supply shapes, and a cell well nearer than 2.5 um to
# a macro edge or corner leaves less than the 1.8 um of p-well that rule
# NW.b1 asks between it and the macro's own well, which reaches 0.2 um past
# the outline.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5

proc hard_blockage {x1 y1 x2 y2} {
    global block dbu
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Halos only on the edges without pins, so that the pin channel between
# facing pin edges stays open for the read and BIST registers.
set all_macros [list $geometry]
foreach group {capture law profile} {
    foreach {index inst} [array get $group] { lappend all_macros $inst }
}
foreach inst $all_macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    hard_blockage [expr {$x1 - $macro_halo}] $y1 $x1 $y2
    hard_blockage $x2 $y1 [expr {$x2 + $macro_halo}] $y2
    if {[$inst getOrient] eq "R0"} {
        hard_blockage [expr {$x1 - $macro_halo}] $y2 [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
    } else {
        hard_blockage [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] $y1
    }
}

# The pad channel between each bank and the core edge carries the nets of
# the pads in front of the bank. Only repair buffers may go there.
foreach x [list $core_left [expr {$core_right - $bank_edge_gap}]] {
    set channel [hard_blockage $x $bank_bottom [expr {$x + $bank_edge_gap}] $core_top]
    $channel setSoft
}

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
report_design_area
save_checkpoint 1_floorplan

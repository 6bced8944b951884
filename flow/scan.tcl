# ---------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc port_pad_net {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match PAD* [[$pad getMaster] getType]]} {
            return [[$pad findITerm $pin] getNet]
        }
    }
    error "no pad on port $port"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
# Done by database edits ahead of the power grid, because the tool's own
# scan replacement crashes on this kit once the grid exists.
array set scan_master $scan_flop_map
set scan_enable [port_pad_net $scan_enable_port p2c]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_master($master)]} { continue }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_master($master)] $name]
    foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
report_design_area

# ---------------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------------
global_placement -density $place_density

# ---------------------------------------------------------------------------
# Clock branches
# ---------------------------------------------------------------------------
# A flop's branch is the first cell behind its clock pin that is neither a
# buffer, an inverter nor a clock gate: the core clock pad or a test clock
# mux. Lockup latches go where a chain moves from one branch to another.
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp|lgcp)_} $master]} { return [$cell getName] }
        set next NULL
        foreach iterm [$cell getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "A" || $pin eq "CLK"} { set next [$iterm getNet] }
        }
        if {$next eq "NULL"} { return [$cell getName] }
        set net $next
    }
}

set scan_masters {}
foreach {plain scan} $scan_flop_map { lappend scan_masters $scan }
array set members {}
array set branch_x {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} { continue }
    set branch [clock_branch $inst]
    lassign [$inst getLocation] x y
    lappend members($branch) [list $inst $x $y]
    lappend branch_x($branch) $x
}

# Branches from west to east by the mean x of their flops
set branches {}
foreach branch [array names members] {
    set sum 0
    foreach x $branch_x($branch) { set sum [expr {$sum + $x}] }
    lappend branches [list $branch [expr {$sum / [llength $branch_x($branch)]}]]
}
set branches [lsort -real -index 1 $branches]

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Within a branch the flops run in a serpentine over horizontal bands, so
# that each quarter of the order is one compact region.
set band [expr {round(50.0 * $dbu)}]
set order {}
foreach entry $branches {
    set branch [lindex $entry 0]
    set rows {}
    foreach member $members($branch) {
        lassign $member inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend rows [list $inst $row $key $branch]
    }
    set branch_order {}
    foreach member [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
        lappend branch_order [list [lindex $member 0] [lindex $member 3]]
    }

    # A lockup latch follows the last flop of a branch, and its data input
    # is not gated by scan_en, so no branch ends on a synchronizer's first
    # stage: the last other flop is moved behind it.
    set end [expr {[llength $branch_order] - 1}]
    while {$end > 0 && [regexp $synchronizer_first [plain_name [lindex $branch_order $end 0]]]} {
        incr end -1
    }
    if {$end < [llength $branch_order] - 1} {
        set tail [lrange $branch_order $end+1 end]
        set branch_order [concat [lrange $branch_order 0 $end-1] $tail [list [lindex $branch_order $end]]]
    }
    set order [concat $order $branch_order]
}

set total [llength $order]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set members_of_chain [lrange $order $first $last]

    # No chain ends on a synchronizer's first stage: the crossing check
    # would then see an asynchronous path to the scan output.
    set end [expr {[llength $members_of_chain] - 1}]
    while {$end > 0 && [regexp $synchronizer_first [plain_name [lindex $members_of_chain $end 0]]]} {
        incr end -1
    }
    if {$end < [llength $members_of_chain] - 1} {
        set tail [lrange $members_of_chain $end+1 end]
        set members_of_chain [concat [lrange $members_of_chain 0 $end-1] $tail [list [lindex $members_of_chain $end]]]
    }
    lappend chains $members_of_chain
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------
# The RTL ties scan_out low ahead of the law_data output mux. The pins that
# the tie feeds there are handed to the chain end: every load of a net named
# scan_out, or the tied inputs of a cell named after it.
proc is_tie {iterm} {
    regexp {^sg13g2_tie(lo|hi)} [[[$iterm getInst] getMaster] getName]
}

proc scan_out_pins {index} {
    global block scan_out_name
    set bit "\\\\?\\\[$index\\\\?\\\]"
    foreach net [$block getNets] {
        if {[regexp "${scan_out_name}$bit\$" [plain_name $net]]} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} { lappend loads $iterm }
            }
            return $loads
        }
    }
    foreach inst [$block getInsts] {
        if {![regexp "${scan_out_name}\[^/\]*$bit" [plain_name $inst]]} { continue }
        set loads {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            if {[$iterm isOutputSignal] && [is_tie $iterm]} {
                foreach load [$net getITerms] {
                    if {![$load isOutputSignal]} { lappend loads $load }
                }
            }
            if {[$iterm isOutputSignal]} { continue }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [is_tie $driver]} { lappend loads $iterm }
            }
        }
        if {[llength $loads] > 0} { return $loads }
    }
    error "no tied $scan_out_name\[$index\] in the netlist"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
set tie_master    [$db findMaster $tie_high_master]
set latch_master  [$db findMaster $lockup_master]
set report [open $result_dir/$scan_chain_file w]
puts $report "# chain position kind instance branch"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous_net [port_pad_net "$scan_in_port\[$chain\]" p2c]
    set previous_branch ""
    set previous_clock NULL
    set position 0
    set lockups 0
    foreach member [lindex $chains $chain] {
        lassign $member flop branch
        if {$previous_branch ne "" && $branch ne $previous_branch} {
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master scan_tie_${chain}_$lockups]
            set high  [odb::dbNet_create $block scan_high_${chain}_$lockups]
            set out   [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $out
            lassign [$flop getLocation] x y
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            puts $report "$chain $position lockup $name $previous_branch"
            incr position
            incr lockups
            set previous_net $out
        }
        [$flop findITerm SCD] connect $previous_net
        puts $report "$chain $position flop [$flop getName] $branch"
        incr position
        set previous_net [[$flop findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block scan_q_${chain}_$position]
            [$flop findITerm Q] connect $previous_net
        }
        set previous_clock [[$flop findITerm CLK] getNet]
        set previous_branch $branch
    }

    foreach iterm [scan_out_pins $chain] {
        set tied [$iterm getNet]
        $iterm disconnect
        $iterm connect $previous_net
        if {[llength [$tied getITerms]] == 1 && [is_tie [lindex [$tied getITerms] 0]]} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $chain holds [llength [lindex $chains $chain]] flops and $lockups lockup latches"
}
close $report

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
report_design_area
save_checkpoint 2_scan

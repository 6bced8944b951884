# ---------------------------------------------------------------------------
# spares.tcl   Spare cell groups, fixed before global placement
# ---------------------------------------------------------------------------
# Reads the plan of scripts/spares.py (one line a group: name, left end x
# and y in database units, row orientation) and builds each group from
# spare_group in settings.tcl, left to right in its row. Every input of a
# group is tied to the group's tie-low cell, outputs stay open. Cells and tie
# nets are fixed and marked do-not-touch, so that placement, the clock tree,
# repair and the ECO rounds leave them as drawn. A metal-only change later
# moves pins from the tie net to signals.

source flow/load.tcl
load_checkpoint 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set plan_file $::env(SPARE_PLAN)

set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8

set plan [open $plan_file]
set groups 0
set cells_made 0
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    lassign $line name x y orient
    set upper_orient [expr {$orient eq "FS" ? "N" : "FS"}]
    set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
    foreach cells [list $spare_row_lower $spare_row_upper] \
            row_y [list $y [expr {$y + $row_height_dbu}]] \
            row_orient [list $orient $upper_orient] {
        set left $x
        set members {}
        set ties {}
        foreach {suffix master_name} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient [expr {$row_orient eq "FS" ? "MX" : "R0"}]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            set left [expr {$left + [$master getWidth]}]
            if {$master_name eq $spare_tie_master} { lappend ties $inst } else { lappend members $inst }
            incr cells_made
        }
        # The row's input pins, shared in even runs among its tie cells
        set pins {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend pins $iterm }
            }
        }
        if {[llength $ties] == 0} { error "spares: a row of $name has no tie cell" }
        set share [expr {int(ceil([llength $pins] / double([llength $ties])))}]
        if {$share > $spare_tie_fanout} { error "spares: $share inputs on one tie cell in $name" }
        foreach tie $ties {
            set net [odb::dbNet_create $block [plain_name $tie]_lo]
            $net setSigType SIGNAL
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $pins 0 [expr {$share - 1}]] { $iterm connect $net }
            set pins [lrange $pins $share end]
            $net setDoNotTouch 1
        }
        foreach inst [concat $members $ties] { $inst setDoNotTouch 1 }
    }
    incr groups
}
close $plan
if {$groups == 0} { error "spares: the plan $plan_file holds no group" }

global_connect
puts "spares: $groups groups, $cells_made cells, fixed and tied"
save_checkpoint 3_1_spares

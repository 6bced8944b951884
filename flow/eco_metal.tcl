# ---------------------------------------------------------------------------
# eco_metal.tcl   Metal-only ECO on a released database
# ---------------------------------------------------------------------------

source flow/settings.tcl
set eco_threads $threads
source flow/corners.tcl
set_thread_count $eco_threads

set base_db    $::env(ECO_BASE_DB)
set edit_file  $::env(ECO_EDITS)
set eco_name   eco
if {[info exists ::env(ECO_NAME)]} { set eco_name $::env(ECO_NAME) }
foreach file [list $base_db $edit_file] {
    if {![file exists $file]} {
        puts "eco_metal: $file is missing"
        exit 1
    }
}

read_corner_views
read_db $base_db
read_constraints
set_layers
set_dont_use $dont_use
read_constraints_after_tree
apply_sram_hold_margin
set block [ord::get_db_block]
puts "eco_metal: base $base_db, edits $edit_file"

# ---------------------------------------------------------------------------
# Name lookup
# ---------------------------------------------------------------------------
# Database names keep the netlist's escapes, the edit list is written
# without them.
set inst_by_name [dict create]
foreach inst [$block getInsts] { dict set inst_by_name [plain_name $inst] $inst }
set net_by_name [dict create]
foreach net [$block getNets] { dict set net_by_name [plain_name $net] $net }

proc find_iterm {path} {
    global inst_by_name
    set slash [string last / $path]
    set inst_name [string range $path 0 [expr {$slash - 1}]]
    set pin [string range $path [expr {$slash + 1}] end]
    if {$slash < 0 || ![dict exists $inst_by_name $inst_name]} { error "no instance for $path" }
    set iterm [[dict get $inst_by_name $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    return $iterm
}

# A net written @INST/PIN is the one on that pin in the base, so that the
# list need not name the nets that repair and the clock tree numbered.
proc find_net {name} {
    global net_by_name pin_nets
    if {[dict exists $pin_nets $name]} { return [dict get $pin_nets $name] }
    if {![dict exists $net_by_name $name]} { error "no net $name" }
    return [dict get $net_by_name $name]
}

# Every instance with its master, place, orientation and status
proc cell_signature {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $cells]
}

# ---------------------------------------------------------------------------
# Edit list
# ---------------------------------------------------------------------------
# net NAME            a new signal net
# pin INST/PIN NET    the pin leaves its net and joins NET (or @INST/PIN);
#                     a spare input must leave its group's tie net
# loads FROM TO [NET] every load on the net of pin FROM moves to the net of
#                     pin TO (a revision bit); NET names the net that TO
#                     gets when it drives none
set edits {}
set file [open $edit_file]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} { continue }
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    set sizes [dict create net 2 pin 3 loads {3 4}]
    if {![dict exists $sizes $kind] || [lsearch [dict get $sizes $kind] [llength $words]] < 0} {
        puts "eco_metal: $edit_file line $line_number not understood: $line"
        exit 1
    }
    lappend edits $words
}
close $file
if {[llength $edits] == 0} {
    puts "eco_metal: $edit_file holds no edit"
    exit 1
}

set pin_nets [dict create]
foreach words $edits {
    foreach word [lrange $words 1 end] {
        if {![string match @* $word] || [dict exists $pin_nets $word]} { continue }
        if {[catch {set net [[find_iterm [string range $word 1 end]] getNet]} message] || $net eq "NULL"} {
            puts "eco_metal: $word names no net of the base"
            exit 1
        }
        dict set pin_nets $word $net
        puts "eco_metal: $word is net [plain_name $net]"
    }
}

set cells_before [cell_signature]
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# Spares, their tie nets and the revision cells are do-not-touch in the
# base, and that is cleared only on what the edits reach. The global route
# keeps the base route's layer reductions.
foreach {layers reduction} $route_reductions {
    set_global_routing_layer_adjustment $layers $reduction
}
global_route -start_incremental

set moved_pins 0
if {[catch {
    foreach words $edits {
        switch [lindex $words 0] {
            net {
                set name [lindex $words 1]
                if {[dict exists $net_by_name $name]} { error "net $name exists already" }
                set net [odb::dbNet_create $block $name]
                $net setSigType SIGNAL
                dict set net_by_name $name $net
                touch $net
            }
            pin {
                lassign $words kind path name
                set iterm [find_iterm $path]
                set net [find_net $name]
                set inst [$iterm getInst]
                set old [$iterm getNet]
                if {[string match spare_* [$inst getName]] && [$iterm isInputSignal]} {
                    if {$old eq "NULL" || ![string match spare_*_lo [$old getName]]} {
                        error "$path is not on a tie net of its group"
                    }
                }
                $inst setDoNotTouch 0
                foreach each [list $old $net] {
                    if {$each ne "NULL"} { $each setDoNotTouch 0 }
                }
                touch $old
                touch $net
                if {$old ne "NULL"} { $iterm disconnect }
                $iterm connect $net
                incr moved_pins
                puts "eco_metal: $path from [expr {$old eq "NULL" ? "no net" : [plain_name $old]}] to $name"
            }
            loads {
                lassign $words kind from to name
                set from_iterm [find_iterm $from]
                set to_iterm [find_iterm $to]
                set from_net [$from_iterm getNet]
                if {$from_net eq "NULL"} { error "$from drives no net" }
                set to_net [$to_iterm getNet]
                if {$to_net eq "NULL"} {
                    if {$name eq ""} { error "$to drives no net and the edit names none" }
                    set to_net [odb::dbNet_create $block $name]
                    $to_net setSigType SIGNAL
                    dict set net_by_name $name $to_net
                    [$to_iterm getInst] setDoNotTouch 0
                    $to_iterm connect $to_net
                }
                foreach each [list $from_net $to_net] { $each setDoNotTouch 0 }
                foreach each [list [$from_iterm getInst] [$to_iterm getInst]] { $each setDoNotTouch 0 }
                touch $from_net
                touch $to_net
                set loads {}
                foreach iterm [$from_net getITerms] {
                    if {$iterm ne $from_iterm} { lappend loads $iterm }
                }
                if {[llength $loads] == 0 || [llength [$from_net getBTerms]] > 0} {
                    error "the net of $from has no load to move, or drives a port"
                }
                foreach iterm $loads {
                    [$iterm getInst] setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $to_net
                    incr moved_pins
                    puts "eco_metal: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] from [plain_name $from_net] to [plain_name $to_net]"
                }
            }
        }
    }
} message]} {
    puts "eco_metal: edit failed: $message"
    exit 1
}
puts "eco_metal: [llength $edits] edits, $moved_pins pins moved, [dict size $touched] nets touched"

# Every net whose pins changed is routed again from its global route.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set drc_report $result_dir/${eco_name}_drc.rpt
set antenna_report $result_dir/${eco_name}_antennas.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
global_connect

# Antenna diodes would be new cells, so the report is all that is done.
check_antennas -report_file $antenna_report

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------
set cells_after [cell_signature]
if {$cells_after ne $cells_before} {
    set before_only 0
    foreach cell $cells_before {
        if {[lsearch -sorted $cells_after $cell] < 0} {
            if {[incr before_only] <= 20} { puts "eco_metal: changed or removed: $cell" }
        }
    }
    puts "eco_metal: FAIL, [llength $cells_before] cells before, [llength $cells_after] after, $before_only changed or removed"
    exit 1
}
puts "eco_metal: [llength $cells_after] cells, none added, removed, moved or resized"

set unrouted {}
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [plain_name $net]
    }
}
if {[llength $unrouted] > 0} {
    puts "eco_metal: FAIL, touched nets without wires: $unrouted"
    exit 1
}

save_checkpoint $eco_name

set file [open $result_dir/${eco_name}_touched_nets.txt w]
puts $file "# net, pins"
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    puts $file "[plain_name $net] [llength [$net getITerms]]"
}
close $file

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# A router DRC report that is not empty fails the stage: sign-off would
# find the same markers in the GDS.
set drc_lines 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_lines [llength [lsearch -all -inline -not [split [read $file] "\n"] {}]]
    close $file
}
set file [open $antenna_report]
set antenna_lines [llength [lsearch -all -inline -not [split [read $file] "\n"] {}]]
close $file
puts "eco_metal: router DRC report $drc_lines lines, antenna report $antenna_lines lines"

# Timing with the router's own extraction in the flow's mode; each sign-off
# mode is timed on the extracted DEF by flow/eco_timing.tcl.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slack $eco_name
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$drc_lines > 0} {
    puts "eco_metal: FAIL, router DRC markers in $drc_report"
    exit 1
}
exit

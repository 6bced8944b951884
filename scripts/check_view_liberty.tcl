# ---------------------------------------------------------------------------
# check_view_liberty.tcl   Read-back of a chip timing model
# ---------------------------------------------------------------------------

set database $::env(VIEW_DB)
set library  $::env(VIEW_LIB)

proc fail {message} {
    puts "views-liberty: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Ports of the layout
# ---------------------------------------------------------------------------
read_db $database
set design [[ord::get_db_block] getName]
set expected {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set expected [$term getName] [string tolower [$term getIoType]]
}

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
if {[catch {read_liberty $library} message]} { fail "$library does not read: $message" }
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} { fail "$library holds [llength $cells] cells named $design" }
set library_name [get_name [get_property $cells library]]
sta::redirect_string_begin
report_lib_cell $library_name/$design
set text [sta::redirect_string_end]
puts $text

set found {}
foreach pin [get_lib_pins $library_name/$design/*] {
    dict set found [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $expected {
    if {![dict exists $found $name]} { fail "port $name of the layout is not in the model" }
    if {[dict get $found $name] ne $direction} { fail "port $name is [dict get $found $name] in the model, $direction in the layout" }
}
dict for {name direction} $found {
    if {![dict exists $expected $name]} { fail "pin $name of the model is no port of the layout" }
}

# ---------------------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------------------
# Which ports lack an arc is told here and judged by the port timing.
set arcs 0
set ends {}
foreach {line from to} [regexp -all -inline -line {^ (\S+) -> (\S+)$} $text] {
    incr arcs
    dict set ends $from 1
    dict set ends $to 1
}
if {$arcs == 0} { fail "$library_name/$design has no timing arc" }
set bare [lsort [lmap name [dict keys $found] { if {[dict exists $ends $name]} continue; set name }]]
puts "views-liberty: pass, $library_name/$design with [dict size $found] ports and $arcs arcs read from $library"
puts "views-liberty: ports without an arc: [expr {[llength $bare] ? [join $bare] : {none}}]"

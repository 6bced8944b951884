# ---------------------------------------------------------------------------
# check_view_lef.tcl   Read-back of the chip abstract
# ---------------------------------------------------------------------------

set database $::env(VIEW_DB)
set abstract $::env(VIEW_LEF)

proc fail {message} {
    puts "views-lef: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
read_db $database
set block  [ord::get_db_block]
set design [$block getName]
set die    [$block getDieArea]
set ports  {}
foreach term [$block getBTerms] {
    dict set ports [$term getName] [list [$term getSigType] [$term getIoType]]
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
set before [llength [[ord::get_db] getLibs]]
if {[catch {read_lef $abstract} message]} { fail "$abstract does not read: $message" }
if {[llength [[ord::get_db] getLibs]] == $before} { fail "$abstract adds no library" }
set master [[lindex [[ord::get_db] getLibs] end] findMaster $design]
if {$master eq "NULL"} { fail "$abstract has no macro $design" }

set size [list [$master getWidth] [$master getHeight]]
set outline [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
if {$size ne $outline} { fail "macro $design is $size, the die $outline database units" }

set pins {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {![dict exists $ports $name]} { fail "pin $name of the abstract is no port of the layout" }
    if {[list [$term getSigType] [$term getIoType]] ne [dict get $ports $name]} {
        fail "pin $name is [$term getSigType] [$term getIoType] in the abstract, [dict get $ports $name] in the layout"
    }
    if {[llength [$term getMPins]] == 0} { fail "pin $name has no shape" }
    dict set pins $name 1
}
dict for {name kind} $ports {
    if {![dict exists $pins $name]} { fail "port $name of the layout is not in the abstract" }
}

set microns [$block getDbUnitsPerMicron]
puts [format "views-lef: pass, macro %s of %.2f x %.2f um with %d pins read from %s" $design \
    [expr {double([lindex $size 0]) / $microns}] [expr {double([lindex $size 1]) / $microns}] [dict size $pins] $abstract]

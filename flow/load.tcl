# ---------------------------------------------------------------------------
# load.tcl   Views and checkpoints common to the stages
# ---------------------------------------------------------------------------

source flow/settings.tcl

# Trial runs can point the flow at another netlist or SDC.
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
if {[info exists ::env(FLOW_SDC)]} { set sdc $::env(FLOW_SDC) }
if {[info exists ::env(FLOW_RESULTS)]} { set result_dir $::env(FLOW_RESULTS) }

set platform_dir $::env(FLOW_HOME)/$platform_views
set sram_dir     $::env(PDK_ROOT)/$sram_views
file mkdir $result_dir
set_thread_count $threads

proc macro_view {master kind suffix} {
    global platform_dir sram_dir
    foreach folder [list $platform_dir $sram_dir] {
        set path $folder/$kind/$master$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $kind view for $master"
}

# Database names keep the netlist's escapes; patterns match them without.
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc read_timing_views {} {
    global platform_dir slow_libs macro_masters slow_macro_suffix
    foreach lib $slow_libs { read_liberty $platform_dir/lib/$lib }
    foreach master $macro_masters { read_liberty [macro_view $master lib $slow_macro_suffix] }
}

proc read_constraints {} {
    global sdc platform_dir
    read_sdc $sdc
    source flow/wire_rc.tcl
}

# Nets between the bond pads and the pad cells, which the router leaves
# alone and the estimates therefore see without wire
proc pad_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match PAD* [[$inst getMaster] getType]]} { continue }
        set iterm [$inst findITerm pad]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    return [get_nets $nets]
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_checkpoint {name} {
    global result_dir
    read_timing_views
    read_db $result_dir/$name.odb
    read_constraints
    set_layers
}

# The router's antenna cure fills the gaps beside its new diodes with decap
# cells, whose gates lie on the supply rails and break the kit's antenna
# rules with diode (Ant.e) in the GDS. They are replaced by plain fill.
proc replace_decaps {fill_masters} {
    set decaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_decap* [[$inst getMaster] getName]]} { lappend decaps $inst }
    }
    foreach inst $decaps { odb::dbInst_destroy $inst }
    if {[llength $decaps] > 0} {
        filler_placement $fill_masters
        global_connect
    }
    puts "flow: [llength $decaps] decap cells of the router replaced by fill"
}

proc save_checkpoint {name} {
    global result_dir
    write_db $result_dir/$name.odb
    write_def $result_dir/$name.def
}

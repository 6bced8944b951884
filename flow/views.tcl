# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the final layout, one corner
# ---------------------------------------------------------------------------

source flow/load.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Corner views
# ---------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded a timing model takes clock-to-output times from the slow one.
array set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io_slow_1p08V_3p0V_125C.lib _slow_1p08V_125C.lib}
    typ  {sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib _typ_1p20V_25C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib _fast_1p32V_m55C.lib}
}
lassign $corner_libs($corner) cell_lib pad_lib macro_suffix
read_liberty $platform_dir/lib/$cell_lib
read_liberty $platform_dir/lib/$pad_lib
foreach master $macro_masters { read_liberty [macro_view $master lib $macro_suffix] }

read_db $result_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Parasitics and timing model
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share the
# wire parasitics and differ in their cell views.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ---------------------------------------------------------------------------
# Corner-free views
# ---------------------------------------------------------------------------
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
        sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000
        sg13g2_Filler4000 sg13g2_Filler10000} $view_dir/$design.v
}
puts "views: $corner written to $view_dir"
exit

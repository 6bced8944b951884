# ---------------------------------------------------------------------------
# picture.tcl   Layout and placement density pictures from a DEF
# ---------------------------------------------------------------------------

source flow/load.tcl

read_lef $platform_dir/lef/$tech_lef
foreach lef $cell_lefs { read_lef $platform_dir/lef/$lef }
foreach master $macro_masters { read_lef [macro_view $master lef .lef] }
read_def $result_dir/$::env(PICTURE_STAGE).def

# The power grid would cover the cells, and the names the macros.
set plain_view {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend plain_view -display_option [list $control false]
}

# Layout, drawn large enough that the standard cells show
save_image -width [expr {$picture_width * $picture_oversample}] {*}$plain_view $::env(PICTURE_FILE)

# Placement density
gui::set_heatmap Placement rebuild
save_image -width $picture_width {*}$plain_view \
    -display_option [list {Heat Maps/Placement Density} true] $::env(DENSITY_FILE)

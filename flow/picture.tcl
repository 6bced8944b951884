# ---------------------------------------------------------------------------
# picture.tcl   Layout picture of a stage from its DEF
# ---------------------------------------------------------------------------

source flow/load.tcl

set stage $::env(PICTURE_STAGE)
set image $::env(PICTURE_FILE)

read_lef $platform_dir/lef/$tech_lef
foreach lef $cell_lefs { read_lef $platform_dir/lef/$lef }
foreach master $macro_masters { read_lef [macro_view $master lef .lef] }
read_def $result_dir/$stage.def

save_image -width 500 $image

# ----------------------------------------------------------------------
# picture.tcl   layout picture of a saved stage
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(FLOW_BUILD)
set stage        $::env(STAGE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(MACRO_LEFS)
read_def $build_dir/$stage.def

# Cells and macros, without the supply grid

file mkdir $build_dir/pictures
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/pictures/$stage.png

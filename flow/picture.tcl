# ----------------------------------------------------------------------
# picture.tcl   layout picture of a saved stage
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(FLOW_BUILD)
set stage        $::env(STAGE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

# Clock cells and the ECO's delay and fill cells are SLVT
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$slvt_lef ni $::env(CELL_LEFS)} { read_lef $slvt_lef }
read_lef $::env(MACRO_LEFS)
read_def $build_dir/$stage.def

# Cells and macros, without the supply grid

file mkdir $build_dir/pictures
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/pictures/$stage.png

# ----------------------------------------------------------------------
# route.tcl   detailed route, fill and repair of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_design_libraries {slow fast} $clock_vts
read_db $build_dir/5_1_shift.odb
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_design_wires
set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
run_hook route_start

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# M1 carries only the pins' access, and M8 and M9 the supply alone
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $report_dir/5_2_route.drc.rpt -verbose 1
run_hook route_end

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Filler cells only, since decap cells added after routing can break
# spacing to the wires
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 5_route

# Extracted parasitics drop the router's patches, so they come after the save
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_corners 5_route extracted

# ----------------------------------------------------------------------
# route_shift.tcl   hold repair of irlc in both modes together
# ----------------------------------------------------------------------
# In the shift mode the test muxes put the rx_clk and apb_clk registers on
# core_clk, after the functional tree, so the lnk_rx inputs, the scan links
# and the synchronizers' first stages need hold delay that the functional
# repair does not see. Both modes are loaded, each with both corners, so
# that hold repair for the shift mode keeps the functional setup: with the
# shift SDC alone it put up to 360 ps of delay cells on scan_in and fab_in
# paths whose functional budget is about 240 ps.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_design_libraries {slow fast} $clock_vts
read_db $build_dir/5_1_grt.odb
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc -mode func  $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scene_vts [concat $::env(FLOW_VTS) $clock_vts]
foreach {corner kit} {slow SS fast FF} {
    define_scene shift_$corner -mode shift \
        -liberty [concat [corner_libs $kit $scene_vts] [list $lib_dir/$macro_master.lib]]
}
set_design_wires
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# A delay cell on an lnk_tx output moves the functional window against
# tx_clk, which the clock stage has centred, so repair leaves those ends
# alone in both modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]
}

global_route -start_incremental
estimate_parasitics -global_routing
report_corners 5_1_shift_before_repair global
puts "5_1_shift_before_repair: all scenes [with_output_to_variable v { report_worst_slack -max }; string trim $v], [with_output_to_variable v { report_worst_slack -min }; string trim $v]"
# 8 ps in hand on global routes. The ECO stage repairs what routing and
# extraction leave short at FF in each mode; 20 ps here took 3,500 more
# cells once the regional gates were copied by place
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_shift.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_shift global
puts "5_1_shift: all scenes [with_output_to_variable v { report_worst_slack -max }; string trim $v], [with_output_to_variable v { report_worst_slack -min }; string trim $v]"
save_stage 5_1_shift

# ----------------------------------------------------------------------
# route_shift.tcl   hold repair of irlc in the shift mode
# ----------------------------------------------------------------------
# In the shift mode the test muxes put the rx_clk and apb_clk registers on
# core_clk, after the functional tree, so the lnk_rx inputs, the scan links
# and the synchronizers' first stages need hold delay that the functional
# repair does not see. The functional SDC times the same cells afterwards.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_design_libraries {slow fast} $clock_vts
read_db $build_dir/5_1_grt.odb
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_design_wires
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]

# A delay cell on an lnk_tx output moves the functional window against
# tx_clk, which the clock stage has centred, so the shift mode's hold at
# those ports is left to the clock of the output registers
set_false_path -hold -to [get_ports {lnk_tx_data* lnk_tx_sb*}]

global_route -start_incremental
estimate_parasitics -global_routing
report_corners 5_1_shift_before_repair global
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_shift.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_shift global
save_stage 5_1_shift

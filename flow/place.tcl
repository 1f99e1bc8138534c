# ----------------------------------------------------------------------
# place.tcl   placement and repair of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries
read_db $build_dir/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
set_design_wires
set_dont_use $dont_use_cells
run_hook place_start

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
run_hook global_place_end

# Scan chains and the scan_en tree, from the global placement
source $flow_dir/scan.tcl
stitch_scan_chains $build_dir/scan_chains.txt
build_scan_enable_tree
estimate_parasitics -placement
report_scan_enable_tree 0

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
# Each lnk_tx output is a register, an inverter and a port buffer, whose
# window the clock stage sets. Global placement times the outputs, which
# keeps the registers at their pins, but repair leaves them alone, as it
# once rebuilt an output as an inverter chain that the clock stage could
# not trace.

set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook place_end
save_stage 3_place

source $flow_dir/report.tcl
report_stage 3_place
report_congestion 3_place

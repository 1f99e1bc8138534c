# ----------------------------------------------------------------------
# scan_shift_netlist.tcl   netlist and scan_en tree of a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/scan.tcl

read_design_libraries slow $clock_vts
read_db $::env(STAGE_DB)
read_extra_layouts $clock_vts

write_verilog $::env(NETLIST)
puts "scan shift netlist: $::env(NETLIST) from $::env(STAGE_DB)"

# Slews on wires estimated from the placement, at SS
read_sdc $::env(FLOW_SDC)
set_design_wires
estimate_parasitics -placement
report_scan_enable_tree 0

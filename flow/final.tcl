# ----------------------------------------------------------------------
# final.tcl   final DEF, netlist and constraints of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries slow $clock_vts
read_db $::env(ROUTED_DB)
read_extra_layouts $clock_vts
set final_dir $::env(FINAL_DIR)

# Views for sign-off and hand-off
write_def     $final_dir/irlc.def
write_verilog $final_dir/irlc.v
write_verilog -include_pwr_gnd $final_dir/irlc_power.v
file copy -force $::env(FLOW_SDC) $final_dir/irlc_func.sdc
file copy -force constraints/irlc_shift.sdc $final_dir/irlc_shift.sdc

set instances [llength [[ord::get_db_block] getInsts]]
puts "final: $instances instances written to $final_dir"

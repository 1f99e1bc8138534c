# ----------------------------------------------------------------------
# layout_netlist.tcl   netlist of a routed database for eqcheck
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_design_libraries slow $clock_vts
read_db $::env(EQUIV_ODB)
read_extra_layouts $clock_vts

write_verilog $::env(EQUIV_NETLIST)

set instances [llength [[ord::get_db_block] getInsts]]
puts "layout netlist: $instances instances of $::env(EQUIV_ODB)"

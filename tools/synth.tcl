# ----------------------------------------------------------------------
# synth.tcl   synthesis of irlc with gatesyn
# ----------------------------------------------------------------------

set threads   $::env(THREADS)
set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set sdc_file  $::env(FLOW_SDC)
set rtl_files $::env(RTL_FILES)

set_thread_count $threads

# Libraries at the slow corner, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Registers keep their names, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top

# Regional clock gates and their enable flops are placed by hand
set_dont_touch [get_cells -hierarchical {*u_cg_*.u_icg *u_cg_*.enable_q*}]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium

# Reports
report_results
report_estimate -path_count 4
report_cell_usage

write_netlist $::env(SYNTH_NETLIST)
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------
# views_timing.tcl   timing model of irlc at one corner and mode
# ----------------------------------------------------------------------
# CORNER names the one corner of the session, since the generated tx_clk
# mixes the latencies of every corner loaded. VIEWS_SDC is the mode's
# constraints without set_driving_cell, which the model would otherwise
# count into every arc of the clock ports.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)
set kit    [dict get {slow SS typical TT fast FF} $corner]

read_design_libraries [list $corner] $clock_vts
read_db $::env(ROUTED_DB)
read_extra_layouts $clock_vts
set ::clock_tree_built 1

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_design_wires

set spef $::env(VIEWS_SPEF)
if {![file exists $spef]} { error "views: no SPEF $spef" }
read_spef $spef

# The model writer leaves the derates out of the delay arcs, which
# derate_views.py adds when it writes the hand-off view from this file
set name irlc_${mode}_$kit
write_timing_model -library_name $name -corner $corner $::env(VIEWS_MODEL)
puts "views: $name at $corner from $spef, written to $::env(VIEWS_MODEL)"

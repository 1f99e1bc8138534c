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

# The read-back check times the same database under clocks, case
# analysis, derates and loads alone, each port at zero delay against one
# clock. Port delays, exceptions and the forwarded clock, whose port is
# then timed as data, are left out of the mode's file.
set probe [expr {[info exists ::env(VIEWS_PROBE)] && $::env(VIEWS_PROBE) ne ""}]
set probe_skipped {set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
                   create_generated_clock}
if {$probe} {
    foreach command $probe_skipped {
        rename $command views_$command
        proc $command {args} {}
    }
}
read_sdc $::env(VIEWS_SDC)
if {$probe} {
    foreach command $probe_skipped {
        rename $command {}
        rename views_$command $command
    }
}
set_propagated_clock [all_clocks]
set_design_wires

set spef $::env(VIEWS_SPEF)
if {![file exists $spef]} { error "views: no SPEF $spef" }
read_spef $spef

if {$probe} {
    source $::env(VIEWS_PROBE)
    exit
}

set name irlc_${mode}_$kit
write_timing_model -library_name $name -corner $corner $::env(VIEWS_DIR)/$name.lib
puts "views: $name.lib at $corner from $spef"

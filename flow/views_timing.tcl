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

# Bounds from input ports, which the model writer drops. Each call is
# applied as written and its ports are kept for the bound figures below.
set bounded_ports {}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
    global bounded_ports
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
        set objects [lindex $args $from+1]
        set types [lsort -unique [lmap object $objects { sta::object_type $object }]]
        if {$types eq "Port"} {
            if {[lsearch -regexp $args {^-(to|through|rise_|fall_)}] >= 0} {
                error "views: a bound from ports with -to or -through is not carried into the model: $args"
            }
            lappend bounded_ports {*}$objects
        }
    }
    uplevel 1 [list sdc_set_max_delay {*}$args]
}
read_sdc $::env(VIEWS_SDC)
rename set_max_delay {}
rename sdc_set_max_delay set_max_delay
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

# ----------------------------------------------------------------------
# Bound figures
# ----------------------------------------------------------------------
# Each bounded port at zero input delay against one clock at a time, with
# the bound in force. The worst setup slack by edge is what the bound
# leaves after the rising launch edge, and derate_views.py sets the
# model's setup arc from it. Paths to other clocks are left out, as in
# the model.

set groups {}
foreach clock [all_clocks] { lappend groups -group [get_name $clock] }
if {[llength $groups] > 2} { set_clock_groups -asynchronous -name views_bounds {*}$groups }

set out [open $::env(VIEWS_BOUNDS) w]
puts $out "# Setup slack of each bounded port in ps, $name at $corner"
set figures 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock_name $bounded_ports
    foreach port $bounded_ports {
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {$slack eq "INF" || abs($slack) > 1e20} continue
            puts $out [format "bound %s %.4f %s %s %.4f" $clock_name [get_property $clock period] \
                           [get_full_name $port] $edge $slack]
            incr figures
        }
    }
    unset_input_delay -clock $clock_name $bounded_ports
}
puts $out "bounds $figures"
close $out
puts "views: $figures bound figures of [llength $bounded_ports] ports, written to $::env(VIEWS_BOUNDS)"

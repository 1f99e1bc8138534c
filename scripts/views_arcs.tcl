# ----------------------------------------------------------------------
# views_arcs.tcl   port arc slacks of irlc or of its model
# ----------------------------------------------------------------------
# Sourced by the database session and by the model session of the views
# check, so that both read the constraints and time the ports alike.

# Mode constraints without port delays, path exceptions other than false
# paths, and the generated tx_clk, whose port is then timed as data from
# core_clk. The derates are kept only where asked for. A set_max_delay
# from input ports alone is kept aside for views_bound_slacks.
proc views_read_constraints {sdc keep_derates} {
    global views_bounds views_bounded_ports
    set views_bounds {}
    set views_bounded_ports {}
    set skipped {set_input_delay set_output_delay set_max_delay set_min_delay set_multicycle_path
                 create_generated_clock}
    if {!$keep_derates} { lappend skipped set_timing_derate }
    foreach command $skipped {
        rename $command views_$command
        proc $command {args} {}
    }
    proc set_max_delay {args} {
        global views_bounds views_bounded_ports
        set from [lsearch -exact $args -from]
        if {$from < 0} return
        set objects [lindex $args $from+1]
        if {[lsort -unique [lmap object $objects { sta::object_type $object }]] ne "Port"} return
        if {[lsearch -regexp $args {^-(to|through|rise_|fall_)}] >= 0} {
            error "views: bound from ports not understood: $args"
        }
        lappend views_bounds $args
        lappend views_bounded_ports {*}$objects
    }
    read_sdc $sdc
    foreach command $skipped {
        rename $command {}
        rename views_$command $command
    }
    set_propagated_clock [all_clocks]

    # Each arc of a model is related to one clock, so paths between
    # clocks are left out on both sides
    set groups {}
    foreach clock [all_clocks] { lappend groups -group [get_name $clock] }
    if {[llength $groups] > 2} { set_clock_groups -asynchronous -name views_arcs {*}$groups }
}

# Every data port at zero delay against one clock at a time, and the
# worst slack through it by side and edge, one line an arc
proc views_port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    # A port with no load, such as an unused bit of the APB write data,
    # reads as a slack of 0 and no path, so it is left out
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        if {![llength [get_fanout -from $port -endpoints_only -flat]]} {
            puts "unloaded [get_full_name $port]"
            continue
        }
        lappend inputs $port
    }
    set outputs [all_outputs]
    set arcs 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set_input_delay  0 -clock $name $inputs
        set_output_delay 0 -clock $name $outputs
        foreach kind {input output} ports [list $inputs $outputs] {
            foreach port $ports {
                foreach side {max min} {
                    foreach edge {rise fall} {
                        set slack [get_property $port slack_${side}_$edge]
                        if {$slack eq "INF" || abs($slack) > 1e20} continue
                        puts [format "figure %s %s %s %s %s %.4f" $kind $name [get_full_name $port] $side $edge $slack]
                        incr arcs
                    }
                }
            }
        }
        unset_input_delay  -clock $name $inputs
        unset_output_delay -clock $name $outputs
    }
    puts "figures $arcs"
}

# Setup slack of each bounded input at zero delay against one clock at a
# time, with no clock uncertainty. On the database the bounds are put
# back, and the slack is what they leave. On a model, which holds no
# bound, it is the time from the launch edge by which the setup arc asks
# the input to arrive.
proc views_bound_slacks {apply_bounds} {
    global views_bounds views_bounded_ports
    if {$apply_bounds} {
        foreach bound $views_bounds { set_max_delay {*}$bound }
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set ports [lsort -unique $views_bounded_ports]
    set arcs 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![llength $ports]} break
        set_input_delay 0 -clock $name $ports
        foreach port $ports {
            foreach edge {rise fall} {
                set slack [get_property $port slack_max_$edge]
                if {$slack eq "INF" || abs($slack) > 1e20} continue
                puts [format "bound input %s %s max %s %.4f" $name [get_full_name $port] $edge $slack]
                incr arcs
            }
        }
        unset_input_delay -clock $name $ports
    }
    puts "bounds $arcs ports [llength $ports]"
}

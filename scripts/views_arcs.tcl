# ----------------------------------------------------------------------
# views_arcs.tcl   port arc slacks of irlc or of its model
# ----------------------------------------------------------------------
# Sourced by the database session and by the model session of the views
# check, so that both read the constraints and time the ports alike.

# Mode constraints without port delays, path exceptions other than false
# paths, and the generated tx_clk, whose port is then timed as data from
# core_clk. The derates are kept only where asked for.
proc views_read_constraints {sdc keep_derates} {
    set skipped {set_input_delay set_output_delay set_max_delay set_min_delay set_multicycle_path
                 create_generated_clock}
    if {!$keep_derates} { lappend skipped set_timing_derate }
    foreach command $skipped {
        rename $command views_$command
        proc $command {args} {}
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

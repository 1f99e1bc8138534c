# ----------------------------------------------------------------------
# eco.tcl   SRAM clock padding and hold repair on the routed irlc database
# ----------------------------------------------------------------------
# One corner and one mode a session (CORNER, ECO_MODE), as sign-off times
# them. With two corners loaded, the input delays that refer to the pin
# at the mean core_clk arrival take one pin for both, 28 ps late at FF,
# and the port paths' hold at FF read that much too good.
#   ECO_STEP branches  FF: writes the core_clk latency of each clock branch
#   ECO_STEP pad    SS: takes pads off late branches, pads early ones and SRAM clock
#                   pins, routes 5_route into 5_3_eco
#   ECO_STEP setup  SS: writes each func end's setup slack for the hold step
#   ECO_STEP hold   FF: repairs hold of the mode with delay cells, routes them
#   ECO_STEP delays, trim, recheck, restore   keep a hold delay cell only
#                   where a hold check needs it (eco_hold.tcl)
#   ECO_STEP check  any corner: reports the slack of 5_3_eco in the mode

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

set corner $::env(CORNER)
set step   $::env(ECO_STEP)
set mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set stage  5_3_eco
if {$step ni {branches pad setup hold delays trim recheck restore mend check} || $mode ni {func shift} || $corner ni {slow typical fast}} {
    error "eco: no session for step $step, mode $mode, corner $corner"
}
if {$step eq "pad" && ($corner ne "slow" || $mode ne "func")} { error "eco: padding is measured at SS in the func mode" }
if {$step eq "setup" && ($corner ne "slow" || $mode ne "func")} { error "eco: setup slack is written at SS in the func mode" }
if {$step eq "mend" && ($corner ne "slow" || $mode ne "func")} { error "eco: the setup mend runs at SS in the func mode" }
if {$step in {branches hold trim restore} && $corner ne "fast"} { error "eco: the $step step runs at FF" }

if {$step in {branches pad}} {
    set database $build_dir/5_route.odb
    set spef     $build_dir/5_route.spef
} else {
    set database $build_dir/$stage.odb
    set spef     $build_dir/$stage.spef
}
foreach file [list $database $spef] {
    if {![file exists $file]} { error "eco: no $file" }
}

read_design_libraries [list $corner] $clock_vts
read_db $database
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC)}]
set_propagated_clock [all_clocks]
set_design_wires
# The lnk_tx window is the clock report's, so slack here leaves those
# ends out, as the route stage's does
set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# An SRAM's clock pin may arrive this much before or after the mean of
# its region's flops. The smallest step of padding is about 15 ps at SS,
# so every early pin can be brought inside the band.
set eco_tolerance 10.0

# ----------------------------------------------------------------------
# Clock latency of the core_clk pins
# ----------------------------------------------------------------------
# Latency is the midpoint of the early and late arrival, with derates, as
# in the clock report.

proc term_name {term} {
    string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc latency {term} {
    set pin [sta::find_pin [term_name $term]]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin [term_name $term]" }
    set values {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL" || $path eq ""} { error "eco: no clock arrival at [term_name $term]" }
        lappend values [sta::time_sta_ui [$path arrival]]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Flop and SRAM clock pins below a net, through buffers and gates
proc sinks_below {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^(BUF|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { set sinks [concat $sinks [sinks_below [$out getNet]]] }
            }
        } elseif {[string match ICG* $name]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                set sinks [concat $sinks [sinks_below [[$inst findITerm GCLK] getNet]]]
            }
        } elseif {[$master isBlock] || [regexp {^(SDF|DFF)} $name]} {
            lappend sinks $term
        }
    }
    return $sinks
}

proc region_of {term} {
    if {[regexp {^g_ch\[(\d+)\]\.u_(ob_slice|ib_slice|tx_lane|rx_lane)\.} [term_name $term] -> c unit]} {
        return "$unit $c"
    }
    return ungated
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM clock pins with their latency, their region's flop mean and the
# core_clk mean over all pins, flops and SRAMs alike
proc sram_pins {} {
    set flops [dict create]
    set srams {}
    set all   {}
    foreach term [sinks_below [[ord::get_db_block] findNet core_clk]] {
        set value [latency $term]
        lappend all $value
        if {[[[$term getInst] getMaster] isBlock]} {
            lappend srams $term $value
        } else {
            dict lappend flops [region_of $term] $value
        }
    }
    if {![llength $srams]} { error "eco: no SRAM clock pins below core_clk" }
    set core_mean [mean $all]
    set rows {}
    foreach {term value} $srams {
        set region [region_of $term]
        if {![dict exists $flops $region]} { error "eco: no flops in the region of [term_name $term]" }
        lappend rows [list $term $region $value [mean [dict get $flops $region]] $core_mean]
    }
    return $rows
}

proc offset_row {row} {
    lassign $row term region value region_mean core_mean
    format "%-42s %-12s %8.1f %8.1f %8.1f" [term_name $term] $region $value \
        [expr {$value - $region_mean}] [expr {$value - $core_mean}]
}

proc offset_range {rows} {
    set offsets [lmap row $rows { expr {[lindex $row 2] - [lindex $row 3]} }]
    format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

proc print_pins {file title rows} {
    puts $file $title
    puts $file [format "%-42s %-12s %8s %8s %8s" Pin Region Latency Region Core]
    foreach row $rows { puts $file [offset_row $row] }
    puts $file ""
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "eco: no output on [$inst getName]"
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "eco: no driver on [$net getName]"
}

# ----------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------
# A branch starts below a tap: a regional gate, a stripe's or the band's
# ungated buffer, or the transmit root, which carries tx_clk and the lnk_tx
# registers alike, so that a pad there leaves the window as it is. The
# clock stage balances the branches' means on estimated wires at SS, and
# the routed wires and FF spread them again. Early branches take pad cells
# at their root here until core_clk skew is within the aim at SS and FF.

set skew_aim 58.0

proc branch_roots {} {
    global block
    set roots {}
    set gates 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {u_cg_tx\.u_icg$|u_port_(read|write)\.u_icg$} $name]} {
            lappend roots [$inst findITerm CLK]
            incr gates
        } elseif {[regexp {^(core_free_(band|\d+)_\d+|tx_tree_0_8)$} $name]} {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { lappend roots $term }
            }
        }
    }
    # The regional gates but the transmit lanes', their copies, the
    # ungated buffers of the band and of each stripe, and the transmit root.
    # The SRAM port gates stand below copies, and their pins are padded
    # apart.
    if {$gates < 24 || [llength $roots] - $gates < 10} {
        error "eco: found $gates gates and [expr {[llength $roots] - $gates}] other clock branches, planned 24 and 10 or more"
    }
    return $roots
}

# Whether a net clocks lockup latches, through buffers
proc latches_below {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [latches_below [$out getNet]]} { return 1 }
            }
        } elseif {[string match DLL* $name]} {
            return 1
        }
    }
    return 0
}

proc root_output_net {term} {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [[$inst findITerm GCLK] getNet] }
    [output_term $inst] getNet
}

# {name {least most}} of each branch, and "other" for core_clk sinks
# under no branch
proc branch_latencies {} {
    set all [dict create]
    foreach term [sinks_below [[ord::get_db_block] findNet core_clk]] { dict set all [term_name $term] $term }
    set rows [dict create]
    foreach root [branch_roots] {
        set values {}
        foreach term [sinks_below [root_output_net $root]] {
            lappend values [latency $term]
            dict unset all [term_name $term]
        }
        if {![llength $values]} {
            # A copy that clocks lockup latches alone has no flop to time
            if {[latches_below [root_output_net $root]]} continue
            error "eco: no sinks below [term_name $root]"
        }
        dict set rows [term_name $root] [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set values [lmap term [dict values $all] { latency $term }]
    if {[llength $values]} {
        dict set rows other [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $rows
}

# Mean delay of the clock stage's pad cells
proc pad_delay {} {
    global block
    set delays {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_pad_\d+$} [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input $term }
        }
        lappend delays [expr {[latency [output_term $inst]] - [latency $input]}]
    }
    if {![llength $delays]} { error "eco: no pad cells of the clock stage" }
    mean $delays
}

# Pad cells of the clock stage in a chain ahead of a branch root, the
# nearest first, each driving only the next
proc pads_ahead {root} {
    set pads {}
    set term $root
    while 1 {
        set net [$term getNet]
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[net_driver $net] getInst]
        if {![regexp {^clock_pad_\d+$} [$inst getName]]} break
        lappend pads $inst
        set term [lindex [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0]
    }
    return $pads
}

# Least setup slack at the D pins of the flops that a branch clocks
proc branch_setup_slack {root} {
    set least 1e9
    foreach term [sinks_below [root_output_net $root]] {
        set data [[$term getInst] findITerm D]
        if {$data eq "NULL"} continue
        set pin [sta::find_pin [term_name $data]]
        if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin [term_name $data]" }
        set least [expr {min($least, [get_property $pin slack_max])}]
    }
    return $least
}

# Pads that a late branch can give back. Each pad takes its delay off the
# setup slack of the paths into the branch. Hold delay cells on such a
# path count for half their SS delay, since the hold step gives back
# delay where SS setup is short and the earlier capture clock leaves FF
# hold the room.
proc branch_room {root wanted pad margin} {
    set room $wanted
    set ends {}
    foreach term [sinks_below [root_output_net $root]] {
        set data [[$term getInst] findITerm D]
        if {$data ne "NULL"} { lappend ends [get_pins [term_name $data]] }
    }
    if {![llength $ends]} { return 0 }
    set limit [expr {$wanted * $pad + $margin}]
    foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $limit] {
        set slack [get_property $path slack]
        set spare 0.0
        set last ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && $last ne ""} {
                set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
                if {[regexp {^(HB\dxp67|BUFx2)_ASAP7_75t_(R|L)$} $master] &&
                    [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
                    set spare [expr {$spare + ($arrival - $last) / 2.0}]
                }
            }
            set last $arrival
        }
        set room [expr {min($room, int(floor(($slack + $spare - $margin) / $pad)))}]
    }
    expr {max($room, 0)}
}

proc skew_of {rows corner shift pad} {
    set least 1e9
    set most -1e9
    dict for {name row} $rows {
        set extra [expr {[dict exists $shift $name] ? [dict get $shift $name] * $pad : 0.0}]
        set least [expr {min($least, [lindex $row 0] + $extra)}]
        set most  [expr {max($most, [lindex $row 1] + $extra)}]
    }
    list $least $most [expr {$most - $least}]
}

# ----------------------------------------------------------------------
# Placement and routing of changed cells
# ----------------------------------------------------------------------
# Every other cell is locked, so that only the changed ones move. The
# wires of every net on a changed cell are destroyed and routed again.
# The stage is saved with its extracted SPEF, which the session reads.

proc route_changes {changed {extra_nets {}}} {
    global block stage report_dir build_dir platform_dir min_signal_layer max_signal_layer

    set names [dict create]
    foreach inst $changed { dict set names [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set nets [dict create]
    foreach net $extra_nets { dict set nets [$net getName] $net }
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt

    file delete $report_dir/$stage.drc.rpt
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $report_dir/$stage.drc.rpt -verbose 1
    if {![file exists $report_dir/$stage.drc.rpt]} { error "eco: the router wrote no violation report" }
    set file [open $report_dir/$stage.drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "$stage: [dict size $nets] nets routed again, $violations router violations"

    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    save_stage $stage

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
    read_spef $build_dir/$stage.spef
}

if {$step in {delays trim recheck restore mend}} {
    source $flow_dir/eco_hold.tcl
    error "eco: no $step session in eco_hold.tcl"
}

set setup_file $report_dir/$stage.slow_setup.txt

# SS setup slack of every end within 200 ps, which the hold session keeps.
# A session of its own, since the SDC picks its reference pin at the mean
# clock arrival when it is read, and the padding moves that mean.
if {$step eq "setup"} {
    set file [open $setup_file w]
    puts $file "# SS setup slack in ps of the func mode's ends after padding, written by the ECO stage"
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
        puts $file [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
    }
    close $file
    puts "$stage: SS alone after padding, setup WNS [corner_slack slow max] ps"
    exit
}

set branch_file $report_dir/$stage.fast_branches.txt
if {$step eq "branches"} {
    set file [open $branch_file w]
    puts $file "# FF core_clk latency in ps, least and most, of each clock branch's sinks, written by the ECO stage"
    puts $file [list pad [format %.2f [pad_delay]]]
    dict for {name row} [branch_latencies] {
        puts $file [list $name {*}[lmap value $row { format %.2f $value }]]
    }
    close $file
    lassign [skew_of [branch_latencies] fast {} 0] least most skew
    puts [format "%s: FF core_clk latency %.1f to %.1f ps, skew %.1f ps before the ECO" $stage $least $most $skew]
    exit
}

# ----------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------
# Every end of the mode under the margin gets a delay cell of the data
# cells' Vt at its pin, the smallest that reaches the margin. A cell that
# would take more than the end's SS setup slack, at 2.5 times its delay at
# FF, is not placed, and the end is reported. The SS setup slack of each
# end comes from the padding session. repair_timing is not used, since
# with FF alone loaded it cannot see setup at SS.
#
# The route stages repair hold with both corners loaded, where the port
# paths' FF hold reads wrong, and leave delay cells on fabric inputs that
# FF alone does not need and SS setup cannot afford. Before the repair,
# each func end under the SS setup margin has the delay cells on its FF
# path swapped to SLVT and then made smaller, the longest first, while its
# FF hold stays above the margin, until twice the delay given back at FF
# covers the shortfall.

# An end by name: a register pin, or an output port
proc end_object {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} { return $pins }
    set ports [get_ports -quiet $name]
    if {![llength $ports]} { error "eco: no pin or port $name" }
    return $ports
}

proc hold_slack {pin_name} {
    set paths [find_timing_paths -path_delay min -to [end_object $pin_name]]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}

# Delay cells on a path, with one load each, the longest at FF first
proc delay_cells_on {path} {
    set cells {}
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # An output port ends a path to the pins, with no library cell
        set inst [get_cells -of_objects $pin]
        set cell [get_lib_cells -quiet -of_objects $inst]
        if {[get_property $pin direction] eq "output" && $last ne "" && [llength $cell]} {
            set master [get_property $cell name]
            set net [get_nets -of_objects $pin]
            if {[llength [smaller_delay_cells $master]] &&
                [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
                lappend cells [list $inst $master [expr {$arrival - $last}]]
            }
        }
        set last $arrival
    }
    concat {*}[lmap cell [lsort -real -decreasing -index 2 $cells] { lrange $cell 0 1 }]
}

# Cells that may take a delay cell's place, least SS delay given back
# first: the same cell in SLVT, whose delay grows least from FF to SS
# (1.65 times at the Liberty's middle point, against 1.9 to 2.0 in RVT),
# then the smaller SLVT delay cells
proc smaller_delay_cells {master} {
    if {![regexp {^(HB(\d)xp67|BUFx2)_ASAP7_75t_(R|L|SL)$} $master -> base size vt]} { return {} }
    set cells {}
    if {$vt ne "SL"} { lappend cells ${base}_ASAP7_75t_SL }
    if {$size ne ""} {
        for {set k [expr {$size - 1}]} {$k >= 1} {incr k -1} { lappend cells HB${k}xp67_ASAP7_75t_SL }
    }
    return $cells
}

set hold_margin 4.0
set setup_margin 10.0
set setup_keep 2.0
set slow_scale 2.5
set recover_scale 2.0
set recover_hold_margin 8.0
set hold_floor 2.0
set setup_extra 5.0
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                HB4xp67_ASAP7_75t_R}

if {$step eq "hold"} {
    if {![file exists $setup_file]} { error "eco: no SS setup slack from the setup session, $setup_file" }
    set slow_setup [dict create]
    set file [open $setup_file]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line]} continue
        if {[llength $line] != 2 || ![string is double [lindex $line 1]]} { error "eco: unread line in $setup_file: $line" }
        dict set slow_setup {*}$line
    }
    close $file

    # Routing moves the changed cells and their wires, so each round ends
    # routed and extracted, and the next one repairs what that left
    for {set round 1} {$round <= 3} {incr round} {
        remove_fillers
        global_route -start_incremental
        set hold_new {}

        # Ends short of SS setup give back delay cells that FF hold can spare
        set resized {}
        set short {}
        if {$mode eq "func" && $round == 1} {
            dict for {pin slack} $slow_setup {
                if {$slack < $setup_margin} { lappend short $pin $slack }
            }
        }
        foreach {pin slack} $short {
            set need [expr {$setup_margin + $setup_extra - $slack}]
            set gain 0.0
            foreach {inst master} [delay_cells_on [lindex [find_timing_paths -path_delay min -to [end_object $pin]] 0]] {
                foreach smaller [smaller_delay_cells $master] {
                    if {$recover_scale * $gain >= $need} break
                    set before [hold_slack $pin]
                    replace_cell $inst $smaller
                    set after [hold_slack $pin]
                    if {$after < $recover_hold_margin} {
                        replace_cell $inst $master
                        break
                    }
                    set master $smaller
                    set gain [expr {$gain + $before - $after}]
                    lappend resized [$block findInst [get_full_name $inst]]
                }
                if {$recover_scale * $gain >= $need} break
            }
            dict set slow_setup $pin [expr {$slack + $recover_scale * $gain}]
            if {$slack + $recover_scale * $gain < 0} {
                puts [format "%s: MISS SS setup not recovered at %s, %.1f ps, %.1f ps of FF delay given back" \
                    $stage $pin $slack $gain]
            } elseif {$recover_scale * $gain < $need} {
                puts [format "%s: SS setup left under %.1f ps at %s, %.1f ps, %.1f ps of FF delay given back" \
                    $stage $setup_margin $pin $slack $gain]
            }
        }
        set resized [lsort -unique $resized]
        puts "$stage: $mode, [expr {[llength $short] / 2}] ends short of SS setup, [llength $resized] delay cells made smaller"

        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $hold_margin -sort_by_slack] {
            lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
        puts "$stage: $mode, FF alone, hold WNS [corner_slack fast min] ps, [expr {[llength $ends] / 2}] ends under $hold_margin ps"

        set conflicts {}
        foreach {pin slack} $ends {
            if {[llength [get_ports -quiet $pin]]} {
                lappend conflicts "$pin [format %.1f $slack] ps at an output"
                continue
            }
            set budget [expr {[dict exists $slow_setup $pin] ? [dict get $slow_setup $pin] : 1e9}]
            set base [string map {\\ {} \[ _ \] _ . _ / _ $ _} $pin]
            set count 0
            set before $slack
            while {[set slack [hold_slack $pin]] < $hold_margin} {
                set need [expr {$hold_margin - $slack}]
                if {$slow_scale * $need > $budget - $setup_keep} {
                    lappend conflicts [format "%s %.1f ps of hold, %.1f ps of SS setup" $pin $slack $budget]
                    break
                }
                if {[incr count] > 3} { error "eco: hold at $pin still under $hold_margin ps after 3 delay cells" }

                # An lnk_tx port register and its output net are kept from
                # repair, so a scan link between two of them is released for
                # the insertion alone
                set load_pin [get_pins $pin]
                set released {}
                foreach object [list [sta::sta_to_db_inst [get_cells -of_objects $load_pin]] \
                                    [sta::sta_to_db_net [get_nets -of_objects $load_pin]]] {
                    if {[$object isDoNotTouch]} {
                        $object setDoNotTouch 0
                        lappend released $object
                    }
                }
                set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] \
                    -buffer_name ${base}_eco_hold -net_name ${base}_eco_hold_net]
                foreach object $released { $object setDoNotTouch 1 }
                foreach master $hold_cells {
                    replace_cell $cell $master
                    if {[hold_slack $pin] >= $hold_margin} break
                }
                set added [expr {[hold_slack $pin] - $slack}]
                set budget [expr {$budget - $slow_scale * $added}]
                lappend hold_new [$block findInst [get_full_name $cell]]
            }
        }
        puts "$stage: $mode, [llength $hold_new] delay cells added at FF"
        foreach conflict $conflicts { puts "$stage: MISS hold not repaired, $conflict" }
        set changed [concat $resized $hold_new]
        if {![llength $changed]} break
        route_changes $changed
        set hold [corner_slack fast min]
        puts "$stage: $mode, round $round routed, FF hold WNS $hold ps"
        if {$hold >= $hold_floor} break

    }

    set hold [corner_slack fast min]
    puts "$stage: $mode, FF alone after repair, hold WNS $hold ps"
    if {$hold eq "none"} { error "eco: no hold paths at FF in the $mode mode" }
}

# ----------------------------------------------------------------------
# SRAM pins at FF and the slack of each session
# ----------------------------------------------------------------------

if {$step eq "hold" && $mode eq "func"} {
    set rows [sram_pins]
    set late {}
    set padded_pins 0
    foreach row $rows {
        lassign $row term region value region_mean
        set driver [[[net_driver [$term getNet]] getInst] getName]
        if {![regexp {_eco_buffer\d*$} $driver]} continue
        incr padded_pins
        if {$value - $region_mean > $eco_tolerance} { lappend late $row }
    }
    set file [open $report_dir/$stage.fast.rpt w]
    puts $file "corner    fast"
    puts $file "database  $database"
    puts $file "tolerance $eco_tolerance ps"
    puts $file ""
    print_pins $file "SRAM clock pins in ps, latency and its offset from the region's flop mean and the core_clk mean" $rows
    close $file

    puts "$stage: FF SRAM pins [offset_range $rows] from their regions' flop means, $padded_pins pins padded"
    lassign [skew_of [branch_latencies] fast {} 0] least most skew
    puts [format "%s: FF core_clk latency %.1f to %.1f ps, skew %.1f ps after the ECO" $stage $least $most $skew]
    foreach row $late { puts "$stage: MISS late at FF [offset_row $row]" }
    if {[llength $late]} { error "eco: [llength $late] padded SRAM clock pins arrive late at FF by more than $eco_tolerance ps" }
}

# A hold miss left at FF fails the stage. Other slack is reported in the
# lines that the route check reads, one corner a session.
if {$step in {hold check}} {
    set setup [corner_slack $corner max]
    set hold  [corner_slack $corner min]
    if {$setup eq "none" || $hold eq "none"} { error "eco: no timing paths at $corner in the $mode mode" }
    set label [expr {$step eq "hold" ? "$corner $mode after repair," : $mode eq "func" ? $corner : "$corner $mode"}]
    puts "$stage: $label setup WNS $setup ps, hold WNS $hold ps"
    set file [open $report_dir/$stage.$mode.$corner.rpt w]
    puts $file "corner $corner, mode $mode, database $database, SPEF $spef"
    puts $file "setup WNS $setup ps, hold WNS $hold ps"
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    }
    puts $file $paths
    close $file
    if {$corner eq "fast" && $hold < 0} { error "eco: hold WNS $hold ps at FF in the $mode mode" }
    exit
}

# ----------------------------------------------------------------------
# Slow session: pins before the change
# ----------------------------------------------------------------------

# Branch padding, greedy: the branch that holds the earliest pin at the
# corner further from the aim takes one pad, if no pin of it then passes
# the latest pin at either corner
if {![file exists $branch_file]} { error "eco: no FF branch latencies, $branch_file" }
set fast_rows [dict create]
set file [open $branch_file]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    if {[lindex $line 0] eq "pad"} { set fast_pad [lindex $line 1]; continue }
    if {[llength $line] != 3} { error "eco: unread line in $branch_file: $line" }
    dict set fast_rows [lindex $line 0] [lrange $line 1 2]
}
close $file
set slow_rows [branch_latencies]
set slow_pad  [pad_delay]
if {[lsort [dict keys $slow_rows]] ne [lsort [dict keys $fast_rows]]} { error "eco: the FF branches differ from the SS branches" }

# A branch whose latest pin at SS lies beyond late_aim gives back pad
# cells of the clock stage ahead of its root, one a pad delay over, so
# that core_clk insertion stays within the specification's 380 ps. The
# clock stage pads on estimated wires, and the routed leaves of a large
# group can leave a padded branch the latest. A pad goes only where
# every flop of the branch keeps setup slack beyond its delay and
# setup_margin, with half the delay of the hold cells on its path.
set late_aim     370.0
set setup_margin 5.0

set roots [dict create]
foreach root [branch_roots] { dict set roots [term_name $root] $root }
set shift [dict create]
set unpadded [dict create]
dict for {name row} $slow_rows {
    if {$name eq "other" || [lindex $row 1] <= $late_aim} continue
    set root   [dict get $roots $name]
    set pads   [pads_ahead $root]
    set wanted [expr {int(ceil(([lindex $row 1] - $late_aim) / $slow_pad))}]
    set slack  [branch_setup_slack $root]
    set room   [branch_room $root $wanted $slow_pad $setup_margin]
    set count  [expr {max(0, min($wanted, $room, [llength $pads]))}]
    puts [format "%s: late branch %s, latest pin %.1f ps at SS, %d pads ahead, least setup slack %.1f ps, %d pads removed" \
        $stage $name [lindex $row 1] [llength $pads] $slack $count]
    if {$count > 0} {
        dict set shift $name [expr {-$count}]
        dict set unpadded $name [lmap pad [lrange $pads 0 [expr {$count - 1}]] { $pad getName }]
    }
}

for {set step_count 0} {$step_count < 200} {incr step_count} {
    lassign [skew_of $slow_rows slow $shift $slow_pad] slow_least slow_most slow_skew
    lassign [skew_of $fast_rows fast $shift $fast_pad] fast_least fast_most fast_skew
    if {$slow_skew <= $skew_aim && $fast_skew <= $skew_aim} break
    if {$slow_skew - $skew_aim >= $fast_skew - $skew_aim} {
        set rows $slow_rows; set least $slow_least; set pad $slow_pad
    } else {
        set rows $fast_rows; set least $fast_least; set pad $fast_pad
    }
    set earliest ""
    dict for {name row} $rows {
        set extra [expr {[dict exists $shift $name] ? [dict get $shift $name] * $pad : 0.0}]
        if {abs([lindex $row 0] + $extra - $least) < 1e-6} { set earliest $name }
    }
    if {$earliest in {"" other}} break
    set count [expr {[dict exists $shift $earliest] ? [dict get $shift $earliest] + 1 : 1}]
    if {[lindex [dict get $slow_rows $earliest] 1] + $count * $slow_pad > $slow_most ||
        [lindex [dict get $fast_rows $earliest] 1] + $count * $fast_pad > $fast_most} break
    dict set shift $earliest $count
}
lassign [skew_of $slow_rows slow {} 0] - - slow_before
lassign [skew_of $fast_rows fast {} 0] - - fast_before
puts [format "%s: core_clk skew %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f foreseen with %d pads at %d branches" \
    $stage $slow_before $fast_before $slow_skew $fast_skew [tcl::mathop::+ 0 {*}[dict values $shift]] [dict size $shift]]

remove_fillers
global_route -start_incremental
set new_cells {}

# Late branches can share pads ahead of their roots. A shared pad is
# removed once, and the nets to route are kept by name, since a later
# removal upstream destroys the net that an earlier one joined.
set removed        [dict create]
set rerouted_names [dict create]
dict for {name pads} $unpadded {
    set count [expr {max(0, -[dict get $shift $name])}]
    foreach pad_name $pads {
        if {[dict exists $removed $pad_name]} continue
        set pad    [$block findInst $pad_name]
        set input  [lindex [lmap term [$pad getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
        set output [[output_term $pad] getNet]
        set net    [$input getNet]
        foreach term [$output getITerms] {
            if {![$term isInputSignal]} continue
            $term disconnect
            $term connect $net
        }
        dict unset rerouted_names [$output getName]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
        dict set removed $pad_name 1
        dict set rerouted_names [$net getName] 1
    }
    dict set shift $name [expr {[dict get $shift $name] + $count}]
}
set rerouted [lmap net_name [dict keys $rerouted_names] { $block findNet $net_name }]
puts "$stage: [dict size $removed] pad cells removed at [dict size $unpadded] late branches"
dict for {name count} $shift {
    if {$count <= 0} continue
    set term [lindex [lmap root [branch_roots] { expr {[term_name $root] eq $name ? $root : [continue]} }] 0]
    lassign [[$term getInst] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set base [string map {\\ {} \[ _ \] _ . _ / _} $name]
    for {set k 0} {$k < $count} {incr k} {
        set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $name] -location $location \
            -buffer_name ${base}_eco_branch_pad -net_name ${base}_eco_branch_pad_net]
        lappend new_cells [$block findInst [get_full_name $pad]]
    }
}

# The lnk_rx budget refers to the mean arrival of the rx_clk registers,
# and sign-off holds each port register within 34 ps of it. The capture
# registers' short leaves put them 37.9 ps before it at SS in route-08.
# Each stripe's capture buffer takes pads until the lead is within
# rx_capture_lead, while the latest capture register stays within the
# specification's 185 ps less rx_capture_margin.
set rx_capture_lead   15.0
set rx_capture_margin 5.0
set rx_pins [sinks_below [[output_term [$block findInst u_rx_clk_mux.u_ao]] getNet]]
set capture_values {}
set rx_values {}
foreach term $rx_pins {
    set value [latency $term]
    lappend rx_values $value
    if {[string match *u_rx_lane.capture* [term_name $term]]} { lappend capture_values $value }
}
if {![llength $capture_values]} { error "eco: no lnk_rx capture registers below the rx_clk mux" }
set capture_share [expr {double([llength $capture_values]) / [llength $rx_values]}]
set capture_lead  [expr {[mean $rx_values] - [mean $capture_values]}]
set capture_last  [tcl::mathfunc::max {*}$capture_values]
set wanted [expr {int(ceil(($capture_lead - $rx_capture_lead) / ((1.0 - $capture_share) * $slow_pad)))}]
set room   [expr {int(floor((185.0 - $rx_capture_margin - $capture_last) / $slow_pad))}]
set capture_count [expr {max(0, min($wanted, $room))}]
for {set c 0} {$c < 8} {incr c} {
    set buffer [$block findInst rx_capture_$c]
    if {$buffer eq "NULL"} { error "eco: no capture buffer rx_capture_$c" }
    lassign [$buffer getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set input [term_name [lindex [lmap term [$buffer getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]]
    for {set k 0} {$k < $capture_count} {incr k} {
        set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins [list $input] -location $location \
            -buffer_name rx_capture_${c}_eco_pad -net_name rx_capture_${c}_eco_pad_net]
        lappend new_cells [$block findInst [get_full_name $pad]]
    }
}
puts [format "%s: rx_clk capture registers %.1f ps before the rx_clk mean, latest %.1f ps at SS, %d pads a stripe" \
    $stage $capture_lead $capture_last $capture_count]

set before [sram_pins]
set before_setup [corner_slack slow max]
set before_hold  [corner_slack slow min]
puts "$stage: before, SS SRAM pins [offset_range $before] from their regions' flop means"
puts "$stage: before, SS alone, setup WNS $before_setup ps, hold WNS $before_hold ps"

# The clock pins of one SRAM port, one on each SRAM of the pair, share
# the buffer behind their port gate, so they are padded as a whole when
# either pin is early. In the latest regions the aim stays below the
# latest pin, so that padding does not widen the skew.
set early [dict create]
foreach row $before {
    lassign $row term region value region_mean
    if {$region_mean - $value > $eco_tolerance} { dict set early [[$term getNet] getName] {} }
}
foreach row $before {
    lassign $row term region value region_mean
    set macro [[$term getNet] getName]
    if {![dict exists $early $macro]} continue
    dict lappend early $macro $term
    dict set target $macro [expr {min($region_mean, $slow_most - $eco_tolerance)}]
}
puts "$stage: [dict size $early] SRAM ports early by more than $eco_tolerance ps"

# ----------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------
# A small cell cannot drive the SRAM's clock pins (50 fF) without a slow
# edge, so each early SRAM gets a buffer of the tree's size at its pins,
# and the clock stage's pad cells ahead of that buffer until its earliest
# pin is within the tolerance. A pad cell adds about 15 ps at SS, so the
# last one leaves the latest pin no more than about 5 ps late.

set pad_limit 8

proc input_name {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return [term_name $term] }
    }
    error "eco: no input on [$inst getName]"
}

# New nets carry no parasitics until they are routed, so a pin's latency
# is foreseen as that of the buffer's output plus the wire delay that the
# SRAM's own buffer saw to the pin, since the new buffer takes its place
proc foreseen {buffer wire_delays} {
    set out [latency [output_term $buffer]]
    set values [lmap delay $wire_delays { expr {$out + $delay} }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set pad_summary {}
dict for {macro terms} $early {
    set aim  [dict get $target $macro]
    set base [string map {\\ {} \[ _ \] _ . _} $macro]
    set driver [[net_driver [[lindex $terms 0] getNet]] getInst]
    set driver_latency [latency [output_term $driver]]
    set wire_delays [lmap term $terms { expr {[latency $term] - $driver_latency} }]

    # The new buffer alone adds about the delay of the SRAM's own one. An
    # SRAM that it would take past its region's mean or the latest pin
    # stays as it is.
    set driver_input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set step [expr {$driver_latency - [latency $driver_input]}]
    set latest [tcl::mathfunc::max {*}[lmap term $terms { latency $term }]]
    if {$latest + $step > min($aim + $eco_tolerance, $slow_most - 2.0)} {
        puts [format "%s: %s left early, a buffer would bring its latest pin to %.1f ps" $stage $macro [expr {$latest + $step}]]
        continue
    }

    # New cells start at the SRAM's own buffer, beside its pins
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [lmap term $terms { term_name $term }] \
        -location $location -buffer_name ${base}_eco_buffer -net_name ${base}_eco_buffer_net]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend new_cells $buffer
    set chain [list $macro_clock_buffer]

    lassign [foreseen $buffer $wire_delays] earliest latest
    while {$aim - $earliest > $eco_tolerance} {
        if {[llength $chain] > $pad_limit} { error "eco: $macro still early after $pad_limit pad cells" }
        set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins [list [input_name $buffer]] \
            -location $location -buffer_name ${base}_eco_pad -net_name ${base}_eco_pad_net]
        lappend new_cells [$block findInst [get_full_name $pad]]
        set chain [linsert $chain 0 $clock_pad_cell]
        lassign [foreseen $buffer $wire_delays] earliest latest
    }
    lappend pad_summary [list $macro [llength $chain] [expr {$earliest - $aim}] [expr {$latest - $aim}] $chain]
}

route_changes $new_cells $rerouted

# ----------------------------------------------------------------------
# Slow session: pins after the change
# ----------------------------------------------------------------------

set after [sram_pins]
lassign [skew_of [branch_latencies] slow {} 0] least most skew
puts [format "%s: SS core_clk latency %.1f to %.1f ps, skew %.1f ps after the ECO" $stage $least $most $skew]
set setup [corner_slack slow max]
set hold  [corner_slack slow min]
lassign [placed_cell_count] cells cell_area

set late {}
set still_early {}
foreach row $after {
    lassign $row term region value region_mean
    if {![dict exists $early [[$term getInst] getName]]} continue
    if {$value - $region_mean > $eco_tolerance} { lappend late $row }
    if {$region_mean - $value > $eco_tolerance} { lappend still_early $row }
}

set file [open $report_dir/$stage.rpt w]
puts $file "corner    slow"
puts $file "database  $database"
puts $file "tolerance $eco_tolerance ps"
puts $file ""
print_pins $file "SRAM clock pins in ps before the change, latency and its offset from the region's flop mean and the core_clk mean" $before
puts $file "Cells added by SRAM, from the tree to the pins, with the offsets in ps that the session foresaw"
foreach row $pad_summary { puts $file [format "%-42s %2d %6.1f %6.1f  %s" {*}$row] }
puts $file ""
print_pins $file "SRAM clock pins in ps after the change, on the extracted routes" $after
puts $file "before: setup WNS $before_setup ps, hold WNS $before_hold ps at SS alone"
puts $file "after:  setup WNS $setup ps, hold WNS $hold ps at SS alone"
puts $file "placed cells $cells, [format %.1f $cell_area] um2"
close $file

set added [tcl::mathop::+ 0 {*}[lmap row $pad_summary { lindex $row 1 }]]
puts "$stage: $added cells added at [llength $pad_summary] SRAMs"
puts "$stage: SS SRAM pins [offset_range $after] from their regions' flop means"
puts "$stage: SS alone, setup WNS $setup ps, hold WNS $hold ps"
foreach row $still_early { puts "$stage: still early at SS [offset_row $row]" }
foreach row $late { puts "$stage: MISS late at SS [offset_row $row]" }
if {[llength $late]} { error "eco: [llength $late] padded SRAM clock pins arrive late at SS by more than $eco_tolerance ps" }

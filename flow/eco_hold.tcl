# ----------------------------------------------------------------------
# eco_hold.tcl   hold delay cells kept only where a check needs them
# ----------------------------------------------------------------------
# Sourced by eco.tcl after the hold steps, one scene (mode and corner) a
# session, as sign-off times them:
#   ECO_STEP delays   every scene: each hold delay cell's delay and the hold
#                     slack of the ends in its fan-out
#   ECO_STEP trim     FF: removes or downsizes the cells, one at a time on
#                     the bound, and routes the changed nets
#   ECO_STEP recheck  every scene: hold slack of the changed cells' ends on
#                     the new routes
#   ECO_STEP restore  FF: puts back the cells on every end that missed, and
#                     routes again the nets of SS setup paths under the floor
#   ECO_STEP mend     SS: repairs slew and capacitance, resizes the cells of
#                     func setup paths that the new routes left under the
#                     floor, and routes their nets
#
# A session with two corners loaded reads port hold at FF 28 ps too good,
# so no decision rests on one. Each scene session writes, for every hold
# delay cell, the delay that it adds at each of its loads over the arrival
# at its driver (an upper bound of what its removal gives back, since the
# new wire has a delay of its own), and the hold slack of every end in its
# combinational fan-out. The trim session takes the cells one at a time,
# the smallest FF delay first, and removes a cell, or else replaces it by
# the smallest delay cell that fits, only if every end in its fan-out
# keeps hold_margin in all six scenes after that end's slack is lowered
# by the delay given back. Each accepted change lowers the slack of its
# ends in every scene, so the cells of one chain share its slack and are
# never judged all at once. The timer of the session (the shift mode at
# FF, which refuses the most removals on route-13) then reads the ends of
# all changes together, and the changes on any end under hold_margin are
# undone. The changed nets are routed and extracted, every scene reads
# the slack of the changed cells' ends on the new routes, and each change
# whose fan-out holds an end under restore_floor in any scene is undone,
# with its nets routed again. The put-back runs once.
#
# The shift mode's hold checks at functional inputs and D pins stand for
# capture, which no mode times, so they count like every other check.
# Removal shortens data paths, so SS setup can only gain from the cells
# themselves, but the router can take an untouched net round the new
# wires: the SS sessions list the nets of every setup path under
# setup_floor, and the put-back routes them again. Routing those nets again
# can leave a path short once more (fab_out_data[520] at -37.6 ps SS on the
# first revision 3 layout, through a longer port wire), and a removed
# delay cell leaves its driver the wire and loads that stood behind it
# (34 pins over the slew limit and one over the capacitance limit at SS
# there). The mend session at SS repairs slew and capacitance, then
# resizes the data cells of each func path under mend_margin, with cell
# sizing alone (no buffers, no moves, no SLVT), and routes the changed
# cells' nets. The incremental router takes untouched nets round the
# congestion as well, which left a reset path at -77.2 ps after one
# round on route-15, so the session repeats, up to mend_rounds, until
# the SS setup WNS is at least mend_floor. The check sessions that follow
# read hold in both modes at every corner on the result.

source $flow_dir/hold_cells.tcl

# hold_margin covers the driver's changed load and the new wire, which the
# bound leaves out, a few ps on these short nets. restore_floor is the
# stage's own floor after routing, kept above zero because sign-off's
# extraction reads within a few ps of the stage's. setup_floor is the SS
# setup margin of the padding step.
set hold_margin   5.0
set restore_floor 2.0
set setup_floor   5.0
set mend_floor    2.0
set mend_margin   5.0
set mend_rounds   4
set scenes        {func slow func typical func fast shift slow shift typical shift fast}

# Smaller delay cells of the same Vt, the smallest first
proc smaller_cells {master} {
    if {![regexp {^HB(\d)xp67_ASAP7_75t_(R|L)$} $master -> size vt]} { return {} }
    set cells {}
    for {set k 1} {$k < $size} {incr k} { lappend cells HB${k}xp67_ASAP7_75t_$vt }
    return $cells
}

proc timing_pin {name} {
    if {[string match "port *" $name]} {
        set object [get_ports -quiet [lindex $name 1]]
    } else {
        set object [sta::find_pin $name]
        if {$object eq "NULL"} { set object "" }
    }
    if {[llength $object] != 1} { error "eco: no timing pin $name" }
    return $object
}

# A property in ps, or "none" where the scene times nothing
proc pin_value {name property} {
    set value [get_property [timing_pin $name] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    return $value
}

proc hold_slack_of {name} { pin_value $name slack_min }

# The timer's instance of a database cell, exactly one
proc timing_cell {inst} {
    set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
    if {[llength $cell] != 1} { error "eco: no timing cell for [$inst getName]" }
    return $cell
}

proc least_of {values} {
    set values [lsearch -all -inline -not $values none]
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}
}

proc scene_file {kind mode corner} {
    global report_dir stage
    return $report_dir/$stage.hold_$kind.$mode.$corner.txt
}

proc read_lines {file} {
    if {![file exists $file]} { error "eco: no $file" }
    set handle [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^(#.*)?$}]
    close $handle
    return $lines
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    error "eco: no input on [$inst getName]"
}

# Driver of a cell's input and the loads of its output, as timer names
proc cell_driver {inst} {
    set net [[input_term $inst] getNet]
    foreach port [$net getBTerms] { return "port [$port getName]" }
    pin_name [net_driver $net]
}

proc cell_loads {inst} {
    set net [[output_term $inst] getNet]
    set loads [lmap port [$net getBTerms] { list port [$port getName] }]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads [pin_name $term] }
    }
    return $loads
}

# Least slack of the hold checks and of setup in the session's scene
proc scene_summary {label} {
    global stage mode corner
    set hold  [corner_slack $corner min]
    set setup [corner_slack $corner max]
    puts "$stage: hold trim, $label, $mode $corner hold WNS $hold ps, setup WNS $setup ps"
}

# ----------------------------------------------------------------------
# Delays and slack of one scene
# ----------------------------------------------------------------------

if {$step eq "delays"} {
    set file [open [scene_file delays $mode $corner] w]
    puts $file "# hold delay cells and the hold slack of their ends, $mode mode at $corner, in ps, written by the ECO stage"
    set ends [dict create]
    set count 0
    foreach inst [hold_cell_list] {
        set input   [pin_name [input_term $inst]]
        set output  [pin_name [output_term $inst]]
        set driver  [cell_driver $inst]
        set give    none
        set delay   none
        foreach edge {rise fall} {
            set at_driver [pin_value $driver arrival_min_$edge]
            set at_input  [pin_value $input arrival_min_$edge]
            set at_output [pin_value $output arrival_min_$edge]
            if {$at_input ne "none" && $at_output ne "none"} {
                set delay [expr {$delay eq "none" ? $at_output - $at_input : max($delay, $at_output - $at_input)}]
            }
            if {$at_driver eq "none"} continue
            foreach load [cell_loads $inst] {
                set at_load [pin_value $load arrival_min_$edge]
                if {$at_load eq "none"} continue
                set give [expr {$give eq "none" ? $at_load - $at_driver : max($give, $at_load - $at_driver)}]
            }
        }
        set least_delay none
        foreach edge {rise fall} {
            set at_input  [pin_value $input arrival_min_$edge]
            set at_output [pin_value $output arrival_min_$edge]
            if {$at_input eq "none" || $at_output eq "none"} continue
            set value [expr {$at_output - $at_input}]
            set least_delay [expr {$least_delay eq "none" ? $value : min($least_delay, $value)}]
        }
        puts $file [list cell [$inst getName] [[$inst getMaster] getName] \
            {*}[lmap value [list $give $delay $least_delay] { expr {$value eq "none" ? $value : [format %.2f $value]} }]]
        set cone [cone_ends $inst]
        if {$cone ne "wide"} {
            foreach end $cone { dict set ends $end 1 }
        }
        incr count
    }
    foreach end [lsort [dict keys $ends]] {
        set slack [hold_slack_of $end]
        puts $file [list end $end [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]]
    }
    close $file
    puts "$stage: hold trim, $mode $corner, $count hold delay cells, [dict size $ends] ends in their fan-out"
    scene_summary before
    exit
}

# ----------------------------------------------------------------------
# Slack of the changed cells' ends on the new routes
# ----------------------------------------------------------------------

set trim_file $report_dir/$stage.hold_trim.txt

# Changes in the order made: {kind name from to x y orient loads ends}
proc read_changes {} {
    global trim_file
    set changes {}
    foreach line [read_lines $trim_file] {
        if {[llength $line] != 9 || [lindex $line 0] ni {removed downsized}} { error "eco: unread line in $trim_file: $line" }
        lappend changes $line
    }
    return $changes
}

proc write_changes {changes} {
    global trim_file
    set file [open $trim_file w]
    puts $file "# hold delay cells removed or made smaller, in the order made, written by the ECO stage"
    foreach change $changes { puts $file $change }
    close $file
}

# Changes with an end of the given dict in their fan-out
proc changes_on {changes ends} {
    set found {}
    foreach change $changes {
        foreach end [lindex $change 8] {
            if {[dict exists $ends $end]} { lappend found $change; break }
        }
    }
    return $found
}

# Undone last first, so that each cell finds the loads that it had. A
# cell put back keeps its name, so that the changes before it find it.
proc undo_changes {undo} {
    global block dbu
    foreach change [lreverse $undo] {
        lassign $change kind name master target x y orient loads
        if {$kind eq "downsized"} {
            replace_cell [timing_cell [$block findInst $name]] $master
            continue
        }
        set cell [insert_buffer -buffer_cell $master -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${name}_restored -net_name ${name}_restored_net]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![$inst rename $name]} { error "eco: $name not put back under its name" }
    }
}

# Cells to place and nets to route after changes: the cells made smaller
# or put back, and the nets that a removal joined
proc changed_objects {changes undone} {
    global block
    set insts {}
    set nets [dict create]
    foreach change [concat $changes $undone] {
        set inst [$block findInst [lindex $change 1]]
        if {$inst ne "NULL"} { lappend insts $inst }
        if {[lindex $change 0] ne "removed" || $inst ne "NULL"} continue
        foreach load [lindex $change 7] {
            set pin [sta::find_pin $load]
            if {$pin eq "NULL" || $pin eq ""} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            dict set nets [$net getName] $net
        }
    }
    list $insts [dict values $nets]
}

if {$step eq "recheck"} {
    set ends [dict create]
    foreach change [read_changes] {
        foreach end [lindex $change 8] { dict set ends $end 1 }
    }
    set file [open [scene_file misses $mode $corner] w]
    puts $file "# ends of changed hold delay cells under $restore_floor ps of hold slack, and nets of SS setup paths\
        under $setup_floor ps, $mode mode at $corner, written by the ECO stage"
    set misses 0
    set least none
    foreach end [lsort [dict keys $ends]] {
        set slack [hold_slack_of $end]
        if {$slack eq "none"} continue
        set least [least_of [list $least $slack]]
        if {$slack < $restore_floor} {
            puts $file [list hold $end [format %.2f $slack]]
            incr misses
        }
    }
    puts "$stage: hold trim, $mode $corner, [dict size $ends] ends of changed cells, least hold slack $least ps, $misses under $restore_floor ps"

    # The router can take an untouched net round the new wires, so every
    # SS setup path under the floor has its data nets routed again
    if {$corner eq "slow"} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_floor]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] == 1} { puts $file [list setup [get_full_name $net]] }
            }
        }
        puts "$stage: hold trim, $mode $corner, [llength $paths] setup ends under $setup_floor ps"
    }
    close $file
    scene_summary after
    exit
}

# ----------------------------------------------------------------------
# Removal and downsizing, one cell at a time
# ----------------------------------------------------------------------

proc scene_name {mode corner} { return "$mode/$corner" }

if {$step eq "trim"} {
    set judge_alone [expr {[info exists ::env(HOLD_TRIM_ALONE)] && $::env(HOLD_TRIM_ALONE) eq "1"}]

    # The database before the trim, for the test of the put-back
    write_db $build_dir/${stage}_before_trim.odb
    file copy -force $build_dir/$stage.spef $build_dir/${stage}_before_trim.spef

    # Scene data: slack of each end, each cell's delays, and the least
    # delay of each delay cell in each scene
    set slack [dict create]
    set give  [dict create]
    set delay [dict create]
    set least_delay [dict create]
    set masters [dict create]
    foreach {scene_mode scene_corner} $scenes {
        set scene [scene_name $scene_mode $scene_corner]
        foreach line [read_lines [scene_file delays $scene_mode $scene_corner]] {
            switch -- [lindex $line 0] {
                cell {
                    if {[llength $line] != 6} { error "eco: unread line for $scene: $line" }
                    lassign $line - name master cell_give cell_delay cell_least
                    dict set masters $name $master
                    dict set give $name $scene $cell_give
                    dict set delay $name $scene $cell_delay
                    if {$cell_least ne "none"} {
                        if {![dict exists $least_delay $master $scene] || $cell_least < [dict get $least_delay $master $scene]} {
                            dict set least_delay $master $scene $cell_least
                        }
                    }
                }
                end {
                    if {[llength $line] != 3} { error "eco: unread line for $scene: $line" }
                    dict set slack [lindex $line 1] $scene [lindex $line 2]
                }
                default { error "eco: unread line for $scene: $line" }
            }
        }
    }

    set cells [hold_cell_list]
    if {[llength $cells] != [dict size $masters]} {
        error "eco: [llength $cells] hold delay cells in the database, [dict size $masters] in the scene files"
    }
    set before_count [llength $cells]

    # Census before
    set class_of [dict create]
    set cone_of  [dict create]
    set census_before [dict create]
    foreach class $hold_classes { dict set census_before $class 0 }
    foreach inst $cells {
        set name [$inst getName]
        set ends [cone_ends $inst]
        dict set cone_of $name $ends
        dict set class_of $name [hold_class $inst $ends]
        dict incr census_before [dict get $class_of $name]
    }

    # What a change gives back in each scene: the bound for a removal, and
    # for a smaller cell its delay less the least delay of the new cell
    proc given_back {name master target scene} {
        global give delay least_delay
        if {$target eq ""} { return [dict get $give $name $scene] }
        set current [dict get $delay $name $scene]
        if {$current eq "none"} { return none }
        if {![dict exists $least_delay $target $scene]} { return unknown }
        expr {max(0.0, $current - [dict get $least_delay $target $scene])}
    }

    # A change fits where every timed end keeps the margin in every scene.
    # Returns the scenes that refuse it.
    proc refusing_scenes {name target ends} {
        global slack scenes masters hold_margin
        set refused {}
        foreach {scene_mode scene_corner} $scenes {
            set scene [scene_name $scene_mode $scene_corner]
            set back [given_back $name [dict get $masters $name] $target $scene]
            foreach end $ends {
                if {![dict exists $slack $end $scene]} { error "eco: no slack of $end for $scene" }
                set value [dict get $slack $end $scene]
                if {$value eq "none"} continue
                if {$back eq "unknown" || ($back ne "none" && $value - $back < $hold_margin) ||
                    ($back eq "none" && $value < $hold_margin)} {
                    lappend refused $scene
                    break
                }
            }
        }
        return $refused
    }

    # The smallest FF delay first, by name within equal delays
    set order [lsort -real -index 1 [lsort -index 0 [lmap inst $cells {
        set name [$inst getName]
        set value [dict get $delay $name [scene_name func fast]]
        list $name [expr {$value eq "none" ? 0.0 : $value}]
    }]]]

    set plan {}
    set binding [dict create]
    set kept_wide 0
    foreach row $order {
        set name [lindex $row 0]
        set ends [dict get $cone_of $name]
        if {$ends eq "wide"} { incr kept_wide; continue }
        # A cell on an lnk_tx output, or driving a port, stays
        if {[lsearch -glob $ends "port lnk_tx*"] >= 0} continue
        if {[lsearch -glob [cell_loads [$block findInst $name]] "port *"] >= 0} continue
        set master [dict get $masters $name]
        set chosen ""
        set refused [refusing_scenes $name "" $ends]
        if {![llength $refused]} {
            set chosen removed
            set target ""
        } else {
            foreach scene $refused { dict incr binding $scene }
            foreach target [smaller_cells $master] {
                if {![llength [refusing_scenes $name $target $ends]]} { set chosen downsized; break }
            }
        }
        if {$chosen eq ""} continue
        if {!$judge_alone} {
            foreach {scene_mode scene_corner} $scenes {
                set scene [scene_name $scene_mode $scene_corner]
                set back [given_back $name $master $target $scene]
                if {$back in {none unknown}} continue
                foreach end $ends {
                    set value [dict get $slack $end $scene]
                    if {$value ne "none"} { dict set slack $end $scene [expr {$value - $back}] }
                }
            }
        }
        lappend plan [list $chosen $name $master $target]
    }
    set binding_rows [lsort -integer -decreasing -stride 2 -index 1 $binding]
    puts "$stage: hold trim, bound, [llength [lsearch -all -index 0 $plan removed]] removals and\
        [llength [lsearch -all -index 0 $plan downsized]] smaller cells planned, $kept_wide cells with wide fan-out kept"
    puts "$stage: hold trim, scenes that refused a removal, the most binding first: $binding_rows"
    if {[llength $binding_rows] && [lindex [split [lindex $binding_rows 0] /] 1] eq "fast" &&
        [lindex [split [lindex $binding_rows 0] /] 0] ne $mode} {
        puts "$stage: hold trim, the binding FF scene is [lindex $binding_rows 0], the session times $mode"
    }

    # Every planned change is made, and the session's timer, in its mode at
    # FF, reads the slack of the changed cells' ends. A change whose ends
    # fall under the margin is undone, until none does. The timer re-levels
    # the whole design after each removal (about 0.4 s), which rules out a
    # timing update after each change here. Merged nets carry no wire
    # until they are routed, so hold reads a little early.
    remove_fillers
    global_route -start_incremental
    set changes {}
    foreach row $plan {
        lassign $row kind name master target
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set loads  [cell_loads $inst]
        if {$kind eq "removed"} {
            # remove_buffers without an instance strips every buffer, so
            # exactly one is passed, and the count is checked after
            set count_before [llength [$block getInsts]]
            remove_buffers [timing_cell $inst]
            if {[$block findInst $name] ne "NULL"} continue
            if {[llength [$block getInsts]] != $count_before - 1} { error "eco: removing $name took more than one cell" }
        } else {
            replace_cell [timing_cell $inst] $target
        }
        lappend changes [list $kind $name $master $target $x $y $orient $loads [dict get $cone_of $name]]
    }
    set planned [llength $changes]

    set scene [scene_name $mode $corner]
    set undone {}
    if {!$judge_alone} {
        for {set round 1} {$round <= 3} {incr round} {
            set misses [dict create]
            foreach change $changes {
                foreach end [lindex $change 8] {
                    if {[dict exists $misses $end]} continue
                    set value [hold_slack_of $end]
                    if {$value ne "none" && $value < $hold_margin} { dict set misses $end $value }
                }
            }
            if {![dict size $misses]} break
            set undo [changes_on $changes $misses]
            undo_changes $undo
            set kept {}
            set names [dict create]
            foreach change $undo { dict set names [lindex $change 1] 1 }
            foreach change $changes {
                if {![dict exists $names [lindex $change 1]]} { lappend kept $change }
            }
            set changes $kept
            lappend undone {*}$undo
            puts "$stage: hold trim, $scene timer, round $round, [dict size $misses] ends under $hold_margin ps, [llength $undo] changes undone"
        }
    }
    write_changes $changes

    set removed   [llength [lsearch -all -index 0 $changes removed]]
    set downsized [llength [lsearch -all -index 0 $changes downsized]]
    puts "$stage: hold trim, $planned changes made, [llength $undone] undone by the $scene timer"
    puts "$stage: hold trim, $removed cells removed, $downsized made smaller, of $before_count hold delay cells"

    # Census after, by the class that each cell had before
    set census_after $census_before
    foreach change $changes {
        if {[lindex $change 0] eq "removed"} { dict incr census_after [dict get $class_of [lindex $change 1]] -1 }
    }
    foreach class $hold_classes {
        puts [format "%s: hold trim, class %-7s %6d before, %6d after" $stage $class \
            [dict get $census_before $class] [dict get $census_after $class]]
    }

    if {[llength $changes] || [llength $undone]} { route_changes {*}[changed_objects $changes $undone] }
    scene_summary "after routing"
    exit
}

# ----------------------------------------------------------------------
# Put back
# ----------------------------------------------------------------------

if {$step eq "restore"} {
    set misses [dict create]
    set setup_nets [dict create]
    foreach {scene_mode scene_corner} $scenes {
        foreach line [read_lines [scene_file misses $scene_mode $scene_corner]] {
            switch -- [lindex $line 0] {
                hold    { dict set misses [lindex $line 1] 1 }
                setup   { dict set setup_nets [lindex $line 1] 1 }
                default { error "eco: unread line in the misses of $scene_mode $scene_corner: $line" }
            }
        }
    }
    set changes [read_changes]
    set undo [changes_on $changes $misses]
    puts "$stage: hold trim, [dict size $misses] ends missed, [llength $undo] changes to undo,\
        [dict size $setup_nets] nets of SS setup paths to route again"
    if {![llength $undo] && ![dict size $setup_nets]} { exit }

    remove_fillers
    global_route -start_incremental
    undo_changes $undo
    set names [dict create]
    foreach change $undo { dict set names [lindex $change 1] 1 }
    set kept [lmap change $changes { expr {[dict exists $names [lindex $change 1]] ? [continue] : $change} }]
    write_changes $kept
    puts "$stage: hold trim, [llength [lsearch -all -index 0 $undo removed]] cells put back,\
        [llength [lsearch -all -index 0 $undo downsized]] given their size back"
    lassign [changed_objects {} $undo] insts nets
    foreach name [dict keys $setup_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [sta::sta_to_db_net [get_nets $name]] }
        lappend nets $net
    }
    route_changes $insts $nets
    scene_summary "after putting back"
    exit
}

if {$step eq "mend"} {
    set_dont_use {*_ASAP7_75t_SL}
    for {set round 1} {$round <= $mend_rounds} {incr round} {
        set short [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $mend_margin -sort_by_slack]
        set worst [corner_slack slow max]
        puts [format "%s: setup mend, round %d, %d func SS ends under %.1f ps, setup WNS %.1f ps" \
            $stage $round [llength $short] $mend_margin $worst]
        if {$round > 1 && $worst ne "none" && $worst >= $mend_floor} break

        remove_fillers
        global_route -start_incremental
        set before [dict create]
        foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
        # A removed delay cell leaves its driver the wire and loads behind it,
        # which can pass the slew and capacitance limits: repair them first
        repair_design
        if {[llength $short]} {
            repair_timing -setup -setup_margin $mend_margin -skip_pin_swap -skip_buffering -skip_buffer_removal \
                -skip_cell_moves -skip_placing_again -skip_remap -skip_gate_cloning -skip_last_gasp
        }
        set changed {}
        set added 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                lappend changed $inst
                incr added
                puts [format "%s: setup mend, %s added, %s" $stage $name [[$inst getMaster] getName]]
            } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
                lappend changed $inst
                puts [format "%s: setup mend, %s from %s to %s" $stage $name [dict get $before $name] [[$inst getMaster] getName]]
            }
        }
        if {[dict size $before] + $added != [llength [$block getInsts]]} { error "eco: the setup mend removed cells" }
        puts "$stage: setup mend, round $round, [llength $changed] cells resized or added"
        if {![llength $changed]} {
            global_route -end_incremental
            filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
            global_connect
            break
        }
        route_changes $changed
        puts [format "%s: setup mend, round %d routed, func SS setup WNS %.1f ps, hold WNS %.1f ps" \
            $stage $round [corner_slack slow max] [corner_slack slow min]]
    }
    exit
}

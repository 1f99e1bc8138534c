# ----------------------------------------------------------------------
# eco_logic.tcl   logic ECO of irlc: count edge and sideband quiet time
# ----------------------------------------------------------------------
# The change of eco/irlc.patch, made by hand on a finished database.
#   ECO_STEP change   SS: adds and wires the cells on the final database,
#                     places them in free sites and routes their nets
#   ECO_STEP check    any corner: reports the slack of the stage in the mode
#   ECO_STEP netlist  the same change on the placed database, unplaced, for
#                     the first step of the equivalence proof

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

set step   $::env(ECO_STEP)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set stage  5_4_logic
if {$step ni {change check netlist} || $mode ni {func shift} || $corner ni {slow typical fast}} {
    error "eco_logic: no session for step $step, mode $mode, corner $corner"
}
if {$step eq "change" && ($corner ne "slow" || $mode ne "func")} { error "eco_logic: the change is timed at SS in the func mode" }

switch $step {
    change  { set database $::env(ECO_START_DB); set spef $::env(ECO_START_SPEF) }
    check   { set database $build_dir/$stage.odb; set spef $build_dir/$stage.spef }
    netlist { set database $::env(ECO_START_DB); set spef "" }
}
foreach file [concat $database $spef] {
    if {![file exists $file]} { error "eco_logic: no $file" }
}

read_design_libraries [list $corner] $clock_vts
read_db $database
read_extra_layouts $clock_vts
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

if {$step ne "netlist"} {
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC)}]
    set_propagated_clock [all_clocks]
    set_design_wires
    # The lnk_tx window is the clock report's, as in the other stages
    set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]
    read_spef $spef
}

# ----------------------------------------------------------------------
# Check session
# ----------------------------------------------------------------------

if {$step eq "check"} {
    set setup [corner_slack $corner max]
    set hold  [corner_slack $corner min]
    if {$setup eq "none" || $hold eq "none"} { error "eco_logic: no timing paths at $corner in the $mode mode" }
    set label [expr {$mode eq "func" ? $corner : "$corner $mode"}]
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
    exit
}

# ----------------------------------------------------------------------
# Netlist objects by the RTL's names
# ----------------------------------------------------------------------
# Synthesis keeps each register's RTL name, followed by "$_" and the kind
# of flop it was mapped from. The database keeps the brackets of a name
# escaped, and new cells are named the same way.

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*?)\$_[A-Z]} [$inst getName] -> base]} { dict lappend registers [string map {\\ {}} $base] $inst }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "eco_logic: no register $name" }
    set insts [dict get $registers $name]
    if {[llength $insts] != 1} { error "eco_logic: register $name has [llength $insts] cells" }
    return [lindex $insts 0]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco_logic: [$inst getName] has no pin $pin" }
    set net [$term getNet]
    if {$net eq "NULL"} { error "eco_logic: [$inst getName]/$pin is not connected" }
    return $net
}

proc location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nets that carry a register's value through buffers and inverters, each
# with its polarity against the value. Every register is a flop with an
# inverted output, so its QN net carries the complement.
proc output_tree {name} {
    set nets  [list [list [pin_net [register $name] QN] 1]]
    set queue $nets
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load   [$term getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            set item [list [pin_net $load Y] [expr {$inverted ^ $flip}]]
            lappend nets $item
            lappend queue $item
        }
    }
    return $nets
}

# Distance from a point to the nearest pin of a net, in um
proc net_distance {net point} {
    lassign $point px py
    set least 1e9
    foreach term [$net getITerms] {
        lassign [location [$term getInst]] x y
        set least [expr {min($least, abs($x - $px) + abs($y - $py))}]
    }
    return $least
}

# The net of a register's value that passes nearest a point, so that a
# new load adds little wire and no load at a far flop's output
proc tap {name point} {
    set best ""
    set best_distance 1e9
    foreach item [output_tree $name] {
        set distance [net_distance [lindex $item 0] $point]
        if {$distance < $best_distance} { set best $item; set best_distance $distance }
    }
    return $best
}

# A register's value at a point, true or inverted, with an inverter of
# the given name where the nearest net has the other polarity
proc tap_value {name point inverted cell} {
    lassign [tap $name $point] net polarity
    if {$polarity == $inverted} { return $net }
    return [gate INVx2 $cell $net]
}

# Both polarities, with one inverter
proc tap_both {name point cell} {
    lassign [tap $name $point] net polarity
    set other [gate INVx2 $cell $net]
    return [expr {$polarity ? [list $other $net] : [list $net $other]}]
}

proc centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------
# Each new cell is named after its RTL signal, and its output net after
# the cell. Pins are given in the master's order, the output last.

set added_cells {}
set added_nets  {}
set touched     [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc new_net {name} {
    global block added_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "eco_logic: net $name exists" }
    lappend added_nets $net
    return $net
}

# The new logic lies on paths that had 12 ps and more at SS, so it takes
# the fastest threshold voltage and cells of two fingers
set cell_vt SL

# A cell created while anchor holds a point takes the free sites nearest
# it. Some registers of a slice lie far from the rest (i4_class beside the
# receive lanes), so the centre of a cell's neighbours can fall between
# SRAM columns; every cell of a slice is anchored at the slice's counts.
set anchor ""
set anchors [dict create]

proc gate {kind name args} {
    global block db added_cells cell_vt anchor anchors
    set pins [dict get {
        INVx2    {A Y}        XNOR2x1  {A B Y}      XOR2x1  {A B Y}
        AND2x2   {A B Y}      AND3x2   {A B C Y}    AND4x2  {A B C D Y}
        OR2x2    {A B Y}      OA21x2   {A1 A2 B Y}  AO22x2  {A1 A2 B1 B2 Y}
        AO221x2  {A1 A2 B1 B2 C Y}                  NOR5xp2 {A B C D E Y}
        NOR2x1   {A B Y}      NAND3x1  {A B C Y}    AO21x2  {A1 A2 B Y}
        OR3x1    {A B C Y}
    } $kind]
    if {[llength $args] != [llength $pins] - 1} { error "eco_logic: $kind $name takes [expr {[llength $pins] - 1}] inputs" }
    set master [$db findMaster ${kind}_ASAP7_75t_$cell_vt]
    if {$master eq "NULL"} { error "eco_logic: no cell ${kind}_ASAP7_75t_$cell_vt" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "eco_logic: cell $name exists" }
    lappend added_cells $inst
    if {$anchor ne ""} { dict set anchors [$inst getName] $anchor }
    foreach pin [lrange $pins 0 end-1] net $args {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set output [new_net ${name}_net]
    [$inst findITerm Y] connect $output
    return $output
}

proc flop {name clock} {
    global block db added_cells anchor anchors
    set inst [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
    if {$inst eq "NULL"} { error "eco_logic: cell $name exists" }
    lappend added_cells $inst
    if {$anchor ne ""} { dict set anchors [$inst getName] $anchor }
    [$inst findITerm CLK] connect $clock
    touch $clock
    return $inst
}

# A register's D pin moves from its present net to a new one
proc redrive {inst net} {
    set term [$inst findITerm D]
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
}

# ----------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------

if {$step eq "change"} {
    set setup_before [corner_slack slow max]
    set hold_before  [corner_slack slow min]
    puts "$stage: SS before the change, setup WNS $setup_before ps, hold WNS $hold_before ps"
    global_route -start_incremental
}

# ----------------------------------------------------------------------
# Inbound slices: a count difference of exactly 128 is ahead
# ----------------------------------------------------------------------
# A marker exactly 128 ahead of expected, or a flit whose incoming count
# is exactly 128 from it, now sets DROP and leaves incoming as it is.
# Where the old logic would take the marker's count or count a duplicate,
# the edge term selects the held value of incoming and sets drop.

set slices {}

for {set c 0} {$c < 8} {incr c} {
    set slice "g_ch\[$c\].u_ib_slice"
    set name  "g_ch\\\[$c\\\].u_ib_slice"
    set place [centre [list [register $slice.incoming\[0\]] [register $slice.expected\[0\]] [register $slice.drop]]]
    lappend slices [list $slice $place]
    set anchor $place

    # the counts compared bit by bit, 0 to 6 equal and 7 different; an
    # XNOR where both nets have the same polarity
    set flit_bits   {}
    set marker_bits {}
    for {set i 0} {$i < 8} {incr i} {
        set same [expr {$i < 7}]
        lassign [tap $slice.expected\[$i\] $place] expected expected_polarity
        lassign [tap $slice.incoming\[$i\] $place] incoming incoming_polarity
        lassign [tap $slice.i4_data\[$i\] $place] data data_polarity
        set kind [expr {$same != ($incoming_polarity ^ $expected_polarity) ? "XNOR2x1" : "XOR2x1"}]
        lappend flit_bits [gate $kind $name.eco_flit_edge_bit$i $incoming $expected]
        set kind [expr {$same != ($data_polarity ^ $expected_polarity) ? "XNOR2x1" : "XOR2x1"}]
        lappend marker_bits [gate $kind $name.eco_marker_edge_bit$i $data $expected]
    }
    set flit_low    [gate AND4x2 $name.eco_flit_edge_low {*}[lrange $flit_bits 0 3]]
    set flit_high   [gate AND4x2 $name.eco_flit_edge_high {*}[lrange $flit_bits 4 7]]
    set marker_low  [gate AND4x2 $name.eco_marker_edge_low {*}[lrange $marker_bits 0 3]]
    set marker_high [gate AND4x2 $name.eco_marker_edge_high {*}[lrange $marker_bits 4 7]]

    # word classes: flit 1, marker 2
    lassign [tap_both $slice.i4_class\[0\] $place $name.eco_class0] class0 class0_n
    lassign [tap_both $slice.i4_class\[1\] $place $name.eco_class1] class1 class1_n
    set is_flit   [gate AND2x2 $name.eco_is_flit $class0 $class1_n]
    set is_marker [gate AND2x2 $name.eco_is_marker $class1 $class0_n]

    set drop_n      [tap_value $slice.drop $place 1 $name.eco_drop_n]
    set flit_edge   [gate AND4x2 $name.eco_flit_edge $flit_low $flit_high $is_flit $drop_n]
    set marker_edge [gate AND3x2 $name.eco_marker_edge $marker_low $marker_high $is_marker]

    # the link reset keeps priority
    set reset_n [tap_value link_rst_q $place 1 $name.eco_reset_n]
    set edge    [gate OA21x2 $name.eco_edge $flit_edge $marker_edge $reset_n]
    set edge_n  [gate INVx2 $name.eco_edge_n $edge]

    for {set i 0} {$i < 8} {incr i} {
        set inst [register $slice.incoming\[$i\]]
        set anchor [location $inst]
        set held [tap_value $slice.incoming\[$i\] $anchor 0 $name.eco_incoming_held$i]
        set next [gate AO22x2 $name.eco_incoming_next$i $edge $held $edge_n [pin_net $inst D]]
        redrive $inst $next
    }
    set inst [register $slice.drop]
    set anchor [location $inst]
    redrive $inst [gate OR2x2 $name.eco_drop_next [pin_net $inst D] $edge]
    set anchor ""
}

# ----------------------------------------------------------------------
# Sideband: no symbol is decoded for a quiet time after a reset or restart
# ----------------------------------------------------------------------
# quiet is set by the core reset or link_clear and cleared at the third
# end of an odd frame after it, counted in quiet_frames with the transmit
# frame counter. Three new flops on the clock net of the last rx_live
# stage.

set sideband  u_throttle.u_sideband
set live_inst [register $sideband.rx_live\[2\]]
set live_n    [pin_net $live_inst QN]
set clock     [pin_net $live_inst CLK]
set place     [location $live_inst]
set anchor    $place

set reset      [tap_value u_rst_core.stage_q\[3\] $place 0 $sideband.eco_reset]
set link_clear [tap_value u_throttle.link_clear $place 0 $sideband.eco_link_clear]
set clear      [gate OR2x2 $sideband.eco_quiet_clear $reset $link_clear]
set clear_n    [gate NOR2x1 $sideband.eco_quiet_clear_n $reset $link_clear]

set frame_end [gate NOR5xp2 $sideband.eco_frame_end \
    [tap_value $sideband.prepare_cycle\[0\] $place 1 $sideband.eco_cycle0_n] \
    [tap_value $sideband.prepare_cycle\[1\] $place 1 $sideband.eco_cycle1_n] \
    [tap_value $sideband.prepare_cycle\[2\] $place 1 $sideband.eco_cycle2_n] \
    [tap_value $sideband.prepare_cycle\[3\] $place 1 $sideband.eco_cycle3_n] \
    [tap_value $sideband.prepare_odd_frame $place 1 $sideband.eco_odd_frame_n]]

set quiet_flop  [flop $sideband.quiet $clock]
set frame0_flop [flop "$sideband.quiet_frames\\\[0\\\]" $clock]
set frame1_flop [flop "$sideband.quiet_frames\\\[1\\\]" $clock]
set quiet_n  [new_net $sideband.quiet_n]
set frame0_n [new_net $sideband.quiet_frames0_n]
set frame1_n [new_net $sideband.quiet_frames1_n]
[$quiet_flop findITerm QN] connect $quiet_n
[$frame0_flop findITerm QN] connect $frame0_n
[$frame1_flop findITerm QN] connect $frame1_n

set quiet  [gate INVx2 $sideband.eco_quiet $quiet_n]
set frame0 [gate INVx2 $sideband.eco_quiet_frames0 $frame0_n]
set frame1 [gate INVx2 $sideband.eco_quiet_frames1 $frame1_n]

# quiet holds until a frame end with quiet_frames at 2; the count steps
# at each frame end while quiet
set last_end_n [gate NAND3x1 $sideband.eco_quiet_last_end_n $frame_end $frame1 $frame0_n]
set frame_step [gate AND2x2 $sideband.eco_quiet_step $quiet $frame_end]
set carry      [gate AND2x2 $sideband.eco_quiet_carry $frame_step $frame0]
[$quiet_flop findITerm D] connect [gate AO21x2 $sideband.eco_quiet_next $quiet $last_end_n $clear]
[$frame0_flop findITerm D] connect [gate AND2x2 $sideband.eco_quiet_frames0_next $clear_n \
    [gate XOR2x1 $sideband.eco_quiet_frames0_sum $frame0 $frame_step]]
[$frame1_flop findITerm D] connect [gate AND2x2 $sideband.eco_quiet_frames1_next $clear_n \
    [gate XOR2x1 $sideband.eco_quiet_frames1_sum $frame1 $carry]]

# symbol_live = rx_live[2] and neither quiet nor link_clear, so its
# complement is rx_live[2]'s QN or either of them. Every load but the
# scan input moves to it.
set live_gated [gate OR3x1 $sideband.eco_symbol_live_n $live_n $quiet $link_clear]
set moved 0
foreach term [$live_n getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst getName] eq "$sideband.eco_symbol_live_n"} continue
    if {[[$term getMTerm] getName] eq "SI"} continue
    $term disconnect
    $term connect $live_gated
    incr moved
}
if {$moved == 0} { error "eco_logic: rx_live\[2\] drives no decode logic" }
touch $live_n

set anchor ""
puts "$stage: [llength $added_cells] cells and [llength $added_nets] nets added, $moved loads of rx_live\[2\] moved"

# ----------------------------------------------------------------------
# Netlist of the placed database
# ----------------------------------------------------------------------

if {$step eq "netlist"} {
    write_db $::env(ECO_OUTPUT)
    puts "$stage: placed database with the change written to $::env(ECO_OUTPUT)"
    exit
}

# ----------------------------------------------------------------------
# Placement in free sites
# ----------------------------------------------------------------------
# No placed cell moves. Each new cell takes the free sites nearest the
# centre of the placed cells it connects to, by removing the fill cells
# there; a site of a fill cell left over beside it gets a one-site fill.

set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set fill_rows  [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
}
dict for {y fills} $fill_rows { dict set fill_rows $y [lsort -integer -index 0 $fills] }
set row_ys [lsort -integer [dict keys $fill_rows]]

proc cell_target {inst} {
    global block anchors
    if {[dict exists $anchors [$inst getName]]} { return [dict get $anchors [$inst getName]] }
    set neighbours {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} { lappend neighbours $cell }
        }
    }
    if {![llength $neighbours]} { return "" }
    return [centre $neighbours]
}

# the start of the run of fill nearest x in one row, or "" if none is wide enough
proc run_in_row {y width x} {
    global fill_rows site_width
    set best ""
    set best_distance 1e18
    set run_start ""
    set run_end   ""
    foreach fill [concat [dict get $fill_rows $y] [list {-1 0 end}]] {
        lassign $fill fx fw
        if {$run_end ne "" && $fx == $run_end} {
            set run_end [expr {$fx + $fw}]
            continue
        }
        if {$run_end ne "" && $run_end - $run_start >= $width} {
            set start [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
            set start [expr {max($run_start, min($start, $run_end - $width))}]
            set distance [expr {abs($start - $x)}]
            if {$distance < $best_distance} { set best $start; set best_distance $distance }
        }
        set run_start $fx
        set run_end   [expr {$fx + $fw}]
    }
    return [list $best $best_distance]
}

proc place_cell {inst target} {
    global block db dbu fill_rows row_ys site_width
    lassign $target tx ty
    set x     [expr {round($tx * $dbu)}]
    set y     [expr {round($ty * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set best  ""
    set best_cost 1e18
    foreach row_y $row_ys {
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} continue
        lassign [run_in_row $row_y $width $x] start dx
        if {$start eq ""} continue
        if {$dx + $dy < $best_cost} { set best [list $start $row_y]; set best_cost [expr {$dx + $dy}] }
    }
    if {$best eq ""} { error "eco_logic: no free sites for [$inst getName]" }
    lassign $best start row_y

    # the fill cells under the new cell go, their other sites get new fill
    set end  [expr {$start + $width}]
    set kept {}
    set orient ""
    foreach fill [dict get $fill_rows $row_y] {
        lassign $fill fx fw name
        if {$fx + $fw <= $start || $fx >= $end} { lappend kept $fill; continue }
        set old [$block findInst $name]
        set orient [$old getOrient]
        odb::dbInst_destroy $old
        for {set site $fx} {$site < $fx + $fw} {incr site $site_width} {
            if {$site >= $start && $site < $end} continue
            set row_name [lindex [split $name _] 1]
            set spare_name FILLER_${row_name}_eco_[expr {$site / $site_width}]
            set spare [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_R] $spare_name]
            $spare setOrient $orient
            $spare setLocation $site $row_y
            $spare setPlacementStatus PLACED
            lappend kept [list $site $site_width $spare_name]
        }
    }
    dict set fill_rows $row_y [lsort -integer -index 0 $kept]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    return [expr {double($best_cost) / $dbu}]
}

# cells tied to placed ones first, then those fed only by new cells
set pending $added_cells
set farthest 0.0
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set target [cell_target $inst]
        if {$target eq ""} { lappend waiting $inst; continue }
        set farthest [expr {max($farthest, [place_cell $inst $target])}]
    }
    if {[llength $waiting] == [llength $pending]} { error "eco_logic: [llength $waiting] new cells have no placed neighbour" }
    set pending $waiting
}
puts [format "%s: %d cells placed in free sites, at most %.2f um from their targets" $stage [llength $added_cells] $farthest]

global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

foreach net $added_nets { touch $net }
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt

file delete $report_dir/$stage.drc.rpt
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $report_dir/$stage.drc.rpt -verbose 1
if {![file exists $report_dir/$stage.drc.rpt]} { error "eco_logic: the router wrote no violation report" }
set file [open $report_dir/$stage.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "$stage: [dict size $touched] nets routed again, $violations router violations"

save_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef $build_dir/$stage.spef

set setup_after [corner_slack slow max]
set hold_after  [corner_slack slow min]
puts "$stage: SS after the change, setup WNS $setup_after ps, hold WNS $hold_after ps"

# ----------------------------------------------------------------------
# Setup repair by threshold voltage
# ----------------------------------------------------------------------
# The cells of a path that the change left short of setup at SS take the
# next faster threshold voltage, which keeps each cell's footprint, place
# and wires. Flops, latches, clock gates and clock cells keep theirs.

proc faster_master {master} {
    global db
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} { return "" }
    set faster [$db findMaster $base[dict get {R L L SL} $vt]]
    if {$faster eq "NULL"} { return "" }
    return $faster
}

set swaps [dict create]
for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} break
    set changed [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
            if {$inst eq "NULL" || [dict exists $changed [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
            set clocked 0
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set clocked 1 }
            }
            if {$clocked} continue
            set faster [faster_master $master]
            if {$faster eq ""} continue
            $inst swapMaster $faster
            dict set changed [$inst getName] 1
            dict set swaps [$inst getName] [$faster getName]
        }
    }
    if {![dict size $changed]} break
    puts "$stage: round [expr {$round + 1}], [llength $ends] ends short of SS setup, [dict size $changed] cells made faster"
}
set setup_after [corner_slack slow max]
set hold_after  [corner_slack slow min]
puts "$stage: SS after [dict size $swaps] threshold voltage changes, setup WNS $setup_after ps, hold WNS $hold_after ps"
if {[dict size $swaps]} { save_stage $stage }

set file [open $report_dir/$stage.swaps.txt w]
dict for {name master} $swaps { puts $file [format "%-60s %s" $name $master] }
close $file

set file [open $report_dir/$stage.cells.txt w]
foreach inst $added_cells {
    lassign [location $inst] x y
    puts $file [format "%-52s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $file
set through {}
foreach inst $added_cells { lappend through [get_cells [$inst getName]] }
with_output_to_variable paths {
    report_checks -path_delay max -through [get_pins -of_objects $through -filter "direction == output"] \
        -group_path_count 10 -endpoint_path_count 1 -format end
}
set file [open $report_dir/$stage.paths.rpt w]
puts $file $paths
close $file

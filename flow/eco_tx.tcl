# ----------------------------------------------------------------------
# eco_tx.tcl   lnk_tx window balance on the ECO database
# ----------------------------------------------------------------------
# One corner a session, as the clock report reads the window: the FF
# session writes each lnk_tx port's setup slack, and the SS session
# moves the earliest ports' output stage to a slower Vt of the same
# footprint, while their FF setup slack allows it. The wires stay, so
# nothing is routed again.
#   TX_STEP slack    FF: writes the setup slack of each lnk_tx port
#   TX_STEP balance  SS: swaps the output buffer, then the inverter, of
#                    each port under tx_floor of hold slack
#   TX_STEP check    any corner: reports the lnk_tx slack

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

set corner $::env(CORNER)
set step   $::env(TX_STEP)
set stage  5_3_eco
if {$step ni {slack balance check} || $corner ni {slow typical fast}} {
    error "eco tx: no session for step $step, corner $corner"
}
if {$step eq "slack" && $corner ne "fast"} { error "eco tx: setup slack is written at FF" }
if {$step eq "balance" && $corner ne "slow"} { error "eco tx: the balance runs at SS" }

read_design_libraries [list $corner] $clock_vts
read_db $build_dir/$stage.odb
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.spef

set block [ord::get_db_block]
set ports [get_ports {lnk_tx_data* lnk_tx_sb*}]

# The clock report's judge wants the window inside the specification's
# with its uncertainty, by the router's timer, which credits less common
# path than sign-off: tx_floor keeps the earliest port that far inside,
# and a port is slowed only while its FF setup slack stays above
# tx_setup_keep after the change. tx_swap_fast is taken as the most that
# one swap adds at FF (1.1 to 1.3 ps for the port buffers of route-15,
# against about 3 ps at SS).
set tx_floor      2.0
set tx_setup_keep 2.0
set tx_swap_fast  2.0
set slack_file    $report_dir/$stage.tx_fast_setup.txt

proc port_slacks {side} {
    global ports
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $side -to $ports -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

proc tx_wns {side} {
    global ports
    get_property [lindex [find_timing_paths -path_delay $side -to $ports] 0] slack
}

if {$step eq "check"} {
    puts [format "%s: %s lnk_tx setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner [tx_wns max] [tx_wns min]]
    exit
}

if {$step eq "slack"} {
    set file [open $slack_file w]
    puts $file "# FF setup slack in ps of each lnk_tx port, written by the ECO stage"
    dict for {port slack} [port_slacks max] { puts $file [list $port [format %.2f $slack]] }
    close $file
    puts [format "%s: FF lnk_tx setup WNS %.1f ps, hold WNS %.1f ps" $stage [tx_wns max] [tx_wns min]]
    exit
}

# ----------------------------------------------------------------------
# Balance at SS
# ----------------------------------------------------------------------
# Each lnk_tx port is driven by its port buffer, which an inverter after
# the falling-edge register drives. A slower Vt of either cell delays the
# port at every corner, a few ps at SS and less at FF.

if {![file exists $slack_file]} { error "eco tx: no $slack_file" }
set fast_setup [dict create]
set file [open $slack_file]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set fast_setup [lindex $line 0] [lindex $line 1]
}
close $file
if {[dict size $fast_setup] != [llength $ports]} {
    error "eco tx: $slack_file holds [dict size $fast_setup] ports of [llength $ports]"
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# Next slower Vt of the same cell, or none
proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set next [string range $name 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $next] ne "NULL"} { return $next }
        }
    }
    return ""
}

puts [format "%s: SS lnk_tx hold WNS %.1f ps before the balance" $stage [tx_wns min]]
set swapped 0
set swaps   [dict create]
foreach round {buffer inverter} {
    set early [dict filter [port_slacks min] script {port slack} { expr {$slack < $tx_floor} }]
    if {![dict size $early]} break
    dict for {port slack} $early {
        set buffer [driver_of [[$block findBTerm $port] getNet]]
        if {$buffer eq ""} { error "eco tx: no driver of $port" }
        set inst $buffer
        if {$round eq "inverter"} {
            set inst [driver_of [[$buffer findITerm A] getNet]]
            if {$inst eq "" || ![string match INV* [[$inst getMaster] getName]]} continue
        }
        set master [slower_master $inst]
        if {$master eq ""} continue
        set taken [expr {[dict exists $swaps $port] ? [dict get $swaps $port] : 0}]
        if {[dict get $fast_setup $port] - ($taken + 1) * $tx_swap_fast < $tx_setup_keep} {
            puts [format "%s: tx balance, %s left at %.1f ps SS hold, FF setup %.1f ps" \
                $stage $port $slack [dict get $fast_setup $port]]
            continue
        }
        # The output stage is kept from repair, not from this swap
        set from [[$inst getMaster] getName]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $master
        $inst setDoNotTouch $kept
        incr swapped
        dict incr swaps $port
        puts [format "%s: tx balance, %s %s from %s to %s, SS hold %.1f ps" $stage $port [$inst getName] $from $master $slack]
    }
}
puts [format "%s: tx balance, %d cells swapped, SS lnk_tx hold WNS %.1f ps, setup WNS %.1f ps" \
    $stage $swapped [tx_wns min] [tx_wns max]]
if {$swapped} {
    save_stage $stage
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
}

# ----------------------------------------------------------------------
# check_route.tcl   constraints, macros, supply and wiring of the route
# ----------------------------------------------------------------------
# Prints one line "check_route: NAME COUNT" for each check, which
# scripts/check_route.py judges with the route log.

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries slow $clock_vts
read_db $::env(ROUTED_DB)
read_extra_layouts $clock_vts
set ::clock_tree_built 1
puts "check_route: sdc begin"
read_sdc $::env(FLOW_SDC)
puts "check_route: sdc end"
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Unconstrained timing ends
puts "check_route: setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "check_route: setup end"

# Macros fixed inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
        && [$inst getPlacementStatus] ne "FIXED"} { incr bad_macros; puts "check_route: macro [$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr bad_macros; puts "check_route: macro [$inst getName] outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} { incr bad_macros; puts "check_route: macro [$inst getName] turned [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr bad_macros; puts "check_route: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_route: macros [llength $macros]"
puts "check_route: illegal_macros $bad_macros"

# Supply pins on a supply net
set open_supply 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
            if {$open_supply <= 10} { puts "check_route: supply pin [$inst getName]/[[$term getMTerm] getName] unconnected" }
        }
    }
}
puts "check_route: unconnected_supply $open_supply"

# Signal nets with two or more pins and no wire
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} { puts "check_route: net [$net getName] unrouted" }
    }
}
puts "check_route: signal_nets $signal_nets"
puts "check_route: unrouted_nets $unrouted"
puts "check_route: done"

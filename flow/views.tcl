# ----------------------------------------------------------------------
# views.tcl   abstract, netlists and scan chains of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries slow $clock_vts
read_db $::env(ROUTED_DB)
read_extra_layouts $clock_vts

set views_dir $::env(VIEWS_DIR)
set facts     $::env(VIEWS_FACTS)
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

# ----------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/irlc.lef

# Fill, decap and taps have no function, so the logic netlist leaves them out
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog $views_dir/irlc.v
write_verilog -remove_cells $physical_masters $views_dir/irlc_logic.v

# ----------------------------------------------------------------------
# Facts of the database for the read-back checks
# ----------------------------------------------------------------------

set out [open $facts w]
puts $out "database $::env(ROUTED_DB)"
set die [$block getDieArea]
puts $out [format "die %.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    puts $out "port $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "pin %s %s %.4f %.4f %.4f %.4f" $name [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

set physical 0
set total    0
foreach inst [$block getInsts] {
    incr total
    if {[[$inst getMaster] getName] in $physical_masters} { incr physical }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts $out "instances $total"
puts $out "physical $physical"
puts $out "scan_flops $scan_flops"
close $out
puts "views: $total instances, $physical of them fill, decap or taps"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain is followed from its scan_in port through buffers and
# inverters to the next SI pin or latch D pin, and on from that element's
# output, until the scan_out port. A functional load of the same net is
# passed over, but two scan elements on one net stop the trace.

set scan_clocks {core_clk rx_clk apb_clk}

proc net_driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc is_repeater {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }
proc is_latch {master}    { regexp {^DLL|^DHL} [$master getName] }
proc is_scan_flop {master} { string match SDF* [$master getName] }

# Scan elements and ports that a net reaches through repeaters
proc scan_next {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        set pin    [[$term getMTerm] getName]
        if {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [scan_next [$output getNet]]]
                }
            }
        } elseif {[is_scan_flop $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_latch $master] && $pin eq "D"} {
            lappend found [list lockup $inst]
        }
    }
    return $found
}

# Clock ports behind a net, through every input of the clock cells but
# the enable side of a clock gate
array set clock_ports {}
proc clock_ports_of {net} {
    global clock_ports scan_clocks
    set key [$net getId]
    if {[info exists clock_ports($key)]} { return $clock_ports($key) }
    set clock_ports($key) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $scan_clocks} { lappend ports [$bterm getName] }
    }
    set driver [net_driver_term $net]
    if {$driver ne ""} {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$master isSequential]} {
            set inputs {}
        } else {
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        }
        foreach term $inputs {
            if {[$term getNet] ne "NULL"} { set ports [concat $ports [clock_ports_of [$term getNet]]] }
        }
    }
    set clock_ports($key) [lsort -unique $ports]
}

# A test mux joins core_clk to the clock that it passes in function, so
# an element behind both belongs to the other one
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "views: [plain [$inst getName]] has an open clock pin" }
    set ports [clock_ports_of $net]
    set other [lsearch -all -inline -not -exact $ports core_clk]
    if {[llength $other] > 1} { error "views: [plain [$inst getName]] is clocked from $ports" }
    if {[llength $other] == 1} { return [lindex $other 0] }
    if {$ports eq "core_clk"} { return core_clk }
    error "views: [plain [$inst getName]] has no clock port behind it"
}

set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend inputs $index }
}
set inputs [lsort -integer $inputs]
if {![llength $inputs]} { error "views: no scan_in ports" }

set scan_enable [expr {[$block findBTerm scan_en]   ne "NULL" ? "scan_en"   : ""}]
set scan_mode   [expr {[$block findBTerm scan_mode] ne "NULL" ? "scan_mode" : ""}]
if {$scan_enable eq "" || $scan_mode eq ""} { error "views: no scan_en or scan_mode port" }

set out [open $views_dir/irlc.scan w]
puts $out "# irlc scan chains, traced from [file tail $::env(ROUTED_DB)]"
puts $out "scan_enable $scan_enable"
puts $out "scan_mode   $scan_mode"
set visited [dict create]
set summary {}
foreach index $inputs {
    set head "scan_in\[$index\]"
    set tail "scan_out\[$index\]"
    if {[$block findBTerm $tail] eq "NULL"} { error "views: no port $tail" }
    set net [[$block findBTerm $head] getNet]
    set elements {}
    while 1 {
        if {$net eq "NULL"} { error "views: chain $index is open after [llength $elements] elements" }
        set next [scan_next $net]
        if {[llength $next] != 1} {
            error "views: chain $index reaches [llength $next] scan elements or ports after [llength $elements] elements: $next"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne $tail} { error "views: chain $index ends at $object" }
            break
        }
        set name [plain [$object getName]]
        if {[dict exists $visited $name]} { error "views: $name stands on two chains or loops" }
        dict set visited $name $index
        lappend elements [list $name $kind [clock_domain $object]]
        set output [expr {$kind eq "flop" ? "QN" : "Q"}]
        set term [$object findITerm $output]
        if {$term eq "NULL"} { error "views: $name has no pin $output" }
        set net [$term getNet]
    }
    if {$index != [lindex $inputs 0]} { puts $out "" }
    puts $out "chain $index head $head tail $tail length [llength $elements]"
    set position 0
    foreach element $elements {
        puts $out "$position [join $element { }]"
        incr position
    }
    set lockups [llength [lsearch -all -index 1 $elements lockup]]
    lappend summary "$index:[llength $elements]/$lockups"
}
close $out
puts "views: [llength $inputs] scan chains, length/lockups [join $summary { }]"
puts "views: written to $views_dir"

# ----------------------------------------------------------------------
# scan.tcl   swap flops for their scan twins
# ----------------------------------------------------------------------
# Each flop keeps its name, place and nets. SE joins scan_en, and SI joins
# the flop's own D until the chains are stitched, so that the design does
# the same in both modes.

proc swap_scan_flops {} {
    global scan_twins scan_exempt_pattern
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set twin_of [dict create]
    foreach {plain scan} $scan_twins {
        set master [$db findMaster $scan]
        if {$master eq "NULL"} { error "scan twin $scan is not in the libraries" }
        dict set twin_of $plain $master
    }

    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no net scan_en" }

    set swapped 0
    set exempt  0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $twin_of $plain]} continue
        set name [$inst getName]
        if {[string match $scan_exempt_pattern $name]} { incr exempt; continue }

        set nets [dict create]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
        }
        set location [$inst getLocation]
        set status   [$inst getPlacementStatus]
        set orient   [$inst getOrient]

        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [dict get $twin_of $plain] $name]
        foreach pin {CLK D QN} {
            if {[dict exists $nets $pin]} { [$twin findITerm $pin] connect [dict get $nets $pin] }
        }
        [$twin findITerm SE] connect $scan_enable
        if {[dict exists $nets D]} { [$twin findITerm SI] connect [dict get $nets D] }
        $twin setOrient $orient
        $twin setLocation {*}$location
        if {$status ne "NONE"} { $twin setPlacementStatus $status }
        incr swapped
    }
    puts "scan: $swapped flops swapped, $exempt left plain by name"
    return $swapped
}

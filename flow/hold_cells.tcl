# ----------------------------------------------------------------------
# hold_cells.tcl   hold delay cells, their fan-out ends and class
# ----------------------------------------------------------------------

# Hold delay cells by the names that the repairs give them
proc is_hold_cell {inst} {
    set name [$inst getName]
    expr {[string match hold* $name] || [string match *_eco_hold* $name]}
}

proc hold_cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_cell $inst]} { lappend cells $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $cells
}

proc pin_name {term} {
    string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Registers, latches, clock gates and the SRAMs end a timing path
proc ends_path {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Pins with a hold check that the cell's output reaches through
# combinational cells, and output ports as "port NAME". A cone wider than
# cone_limit pins is cut short and returns "wide".
set cone_limit 2000

proc cone_ends {inst} {
    global cone_limit end_kind
    set ends [dict create]
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach out [$current getITerms] {
            if {![$out isOutputSignal]} continue
            set net [$out getNet]
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                set end "port [$port getName]"
                dict set ends $end 1
                set end_kind($end) other
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[ends_path [$next getMaster]]} {
                    set end [pin_name $load]
                    dict set ends $end 1
                    if {[[$next getMaster] isBlock]} {
                        set end_kind($end) sram
                    } elseif {[[$load getMTerm] getName] eq "SI"} {
                        set end_kind($end) scan
                    } elseif {[regexp {(\.u_rx_lane\.capture|u_throttle\.u_sideband\.rx_capture)} $end]} {
                        set end_kind($end) lnk_rx
                    } else {
                        set end_kind($end) other
                    }
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
            if {[dict size $ends] > $cone_limit || [dict size $seen] > 10 * $cone_limit} { return wide }
        }
    }
    lsort [dict keys $ends]
}

# The pin or port that drives a cell's input, back through hold cells
# and the port buffers
proc chain_source {inst} {
    set current $inst
    for {set k 0} {$k < 50} {incr k} {
        set input ""
        foreach term [$current getITerms] {
            if {[$term isInputSignal]} { set input $term }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
        foreach port [$net getBTerms] { return "port [$port getName]" }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set previous [$driver getInst]
        if {![is_hold_cell $previous] && ![regexp {^(input\d+|scan_in_buffer_\d+)$} [$previous getName]]} {
            return [pin_name $driver]
        }
        set current $previous
    }
    return ""
}

# Class of a hold delay cell: fabric inputs, scan inputs, lnk_rx capture
# registers, SRAM inputs or other. A chain on a fabric or scan input is
# classed by its port. Otherwise every end must agree, or the cell is other.
proc hold_class {inst ends} {
    set source [chain_source $inst]
    if {[regexp {^port (fab_in_valid|fab_in_data|fab_out_credit)} $source]} { return fabric }
    if {[string match "port scan_in*" $source]} { return scan }
    if {$ends eq "wide" || ![llength $ends]} { return other }
    global end_kind
    set kinds [dict create]
    foreach end $ends { dict set kinds $end_kind($end) 1 }
    expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : "other"}
}

set hold_classes {fabric scan lnk_rx sram other}

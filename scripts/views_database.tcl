# ----------------------------------------------------------------------
# views_database.tcl   port arcs of the final layout for the views check
# ----------------------------------------------------------------------
# Runs in openroad, the sign-off timer, on the final DEF with the SPEF
# that the views ship, one corner and mode a session.

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] views_arcs.tcl]

set corner $::env(CORNER)

# The clock gates' clock arcs carry a condition on their test enable,
# under which OpenSTA drops the rising clock through every gate once
# scan_en is held high. The session reads a copy of the sequential cells
# without it on those arcs, as sign-off's timer does.
set liberty_copies $::env(VIEWS_LIBERTY)
file mkdir $liberty_copies
rename corner_libs kit_corner_libs
proc corner_libs {kit vts} {
    global liberty_copies
    set files {}
    foreach file [kit_corner_libs $kit $vts] {
        if {![string match *_SEQ_* [file tail $file]]} {
            lappend files $file
            continue
        }
        set copy $liberty_copies/[file tail $file]
        set in [open $file]
        set text [read $in]
        close $in
        set removed [regsub -all {(timing_type : combinational\w*;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                         $text {\1} text]
        if {!$removed} { error "views: no clock gate condition in $file" }
        set out [open $copy w]
        puts -nonewline $out $text
        close $out
        puts "views: $removed clock gate conditions left out of [file tail $file]"
        lappend files $copy
    }
    return $files
}

# The clock cells' LEF must be read ahead of the DEF
read_design_libraries [list $corner] $clock_vts
read_extra_layouts $clock_vts
read_def $::env(VIEWS_DEF)

set ::clock_tree_built 1
views_read_constraints $::env(VIEWS_SDC) 1

# Analysis settings of sign-off's timing
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set spef $::env(VIEWS_SPEF)
if {![file exists $spef]} { error "views: no SPEF $spef" }
read_spef $spef

puts "database $::env(VIEWS_DEF) $corner $::env(VIEWS_SDC) $spef"
views_port_slacks
views_bound_slacks 1

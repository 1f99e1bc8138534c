# ----------------------------------------------------------------------
# eco.tcl   changes on a routed irlc database, none yet
# ----------------------------------------------------------------------
# No routed database exists yet, so the stage stops at once.

source [file join [file dirname [info script]] setup.tcl]

error "eco: there is no routed database to change yet"

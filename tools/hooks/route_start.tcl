# ----------------------------------------------------------------------
# route_start.tcl   repair settings of laypnr for routing
# ----------------------------------------------------------------------

# Close every end that can meet, even where others are out of reach
set_opt_config -close_reachable 1

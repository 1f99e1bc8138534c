# ----------------------------------------------------------------------
# clock_slew_limit.sdc   bad input, a clock-path slew limit
# ----------------------------------------------------------------------

set_max_transition 80 -clock_path [all_clocks]

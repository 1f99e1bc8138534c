# ----------------------------------------------------------------------
# route_end.tcl   repair of laypnr on extracted routes
# ----------------------------------------------------------------------

# Setup and hold together, both corners loaded, hold with 5 ps in hand
repair_routed_timing -rounds 3 -hold_margin 5 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_pin_swap}
puts "route_end: [finish_route] markers left after repair"

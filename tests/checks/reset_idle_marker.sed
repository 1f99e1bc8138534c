# ----------------------------------------------------------------------
# reset_idle_marker.sed   bad input, a marker on every idle lane
# ----------------------------------------------------------------------

s/^    o3_marker <= pick_marker;$/    o3_marker <= 1'b1;/

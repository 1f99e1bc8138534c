# ----------------------------------------------------------------------
# place_end.tcl   failing paths of the placed design, by register
# ----------------------------------------------------------------------

report_failing_paths -format tsv -slack_max 0 -file $::report_dir/3_place.failing.tsv

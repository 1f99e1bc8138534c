# ----------------------------------------------------------------------
# clock_report_bad.sed   bad input, regions and falling-edge pins off target
# ----------------------------------------------------------------------

s/^(tx_lane 3 +[a-z/]+ +[0-9]+) .*$/\1    390.0    380.0    455.0     75.0/
/^ib_slice 5 /d
s/^(g_ch\[2\]\.u_cg_ob\.u_icg +[-0-9.]+) +[-0-9.]+/\1    -12.0/

# Falling-edge registers late by 25 ps, with the all-pins row to match.
# Equal means keep the rows consistent whatever the pin counts.
s/^(core_clk +rise\/fall +[0-9]+) .*$/\1    320.0    296.0    372.0     76.0/
s/^(core_clk_rising +rise +[0-9]+) .*$/\1    320.0    296.0    347.0     51.0/
s/^(core_clk_falling +fall +[0-9]+) .*$/\1    320.0    318.0    372.0     54.0/

# Four SRAM clock pins lost from their row
s/^(sram_clock_pins +rise +)64 /\160 /

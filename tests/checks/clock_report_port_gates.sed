# ----------------------------------------------------------------------
# clock_report_port_gates.sed   bad input, port gate rows off target
# ----------------------------------------------------------------------

# Write port gate of inbound slice 3 moved into the regional gate table
/^g_ch\[3\]\.u_ib_slice\.u_hold\.u_port_write\.u_icg /d
/^Regional gates,/{
n
a\
g_ch[3].u_ib_slice.u_hold.u_port_write.u_icg    250.0    100.0     40.0
}

# Read port gate of outbound slice 1 misses setup at its enable
s/^(g_ch\[1\]\.u_ob_slice\.u_hold\.u_port_read\.u_icg +[^ ]+ +[-0-9.]+) +[-0-9.]+/\1     -9.0/

# ----------------------------------------------------------------------
# port_gate_as_regional.sed   bad input, a port gate named as a regional gate
# ----------------------------------------------------------------------

s/\\g_ch\[3\]\.u_ib_slice\.u_hold\.u_port_write\.u_icg( +\()/g_ch_3__u_cg_ib_u_icg_copy_90\1/

# ----------------------------------------------------------------------
# port_read_open.sed   bad input, SRAM read port gates held open
# ----------------------------------------------------------------------
# The test pin inverted, so that every read port gate is open while
# scan_en is low. Surviving mutant 12 of the mutants check makes this
# change in the read gate of inbound slice 3 alone.

/^  irlc_port_gate u_port_read ($/,/^  );$/{
  s/^\(    \.scan_en (\)scan_en),$/\1~scan_en),/
}

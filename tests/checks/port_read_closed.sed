# ----------------------------------------------------------------------
# port_read_closed.sed   bad input, SRAM read port gates held closed
# ----------------------------------------------------------------------

/^  irlc_port_gate u_port_read ($/,/^  );$/{
  s/^\(    \.enable  (\)read_enable),$/\11'b0),/
}

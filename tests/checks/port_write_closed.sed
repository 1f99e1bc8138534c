# ----------------------------------------------------------------------
# port_write_closed.sed   bad input, SRAM write port gates held closed
# ----------------------------------------------------------------------

/^  irlc_port_gate u_port_write ($/,/^  );$/{
  s/^\(    \.enable  (\)write_enable),$/\11'b0),/
}

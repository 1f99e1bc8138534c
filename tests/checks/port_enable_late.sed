# ----------------------------------------------------------------------
# port_enable_late.sed   bad input, port gates on a registered enable
# ----------------------------------------------------------------------

/^module irlc_port_gate (/,/^endmodule/{
  s/^  ICGx2_ASAP7_75t_R u_icg ($/  logic enable_q; always_ff @(posedge clk) enable_q <= enable; ICGx2_ASAP7_75t_R u_icg (/
  s/^    \.ENA  (enable),$/    .ENA  (enable_q),/
}

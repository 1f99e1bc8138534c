# ----------------------------------------------------------------------
# reset_open_unreset.sed   bad input, fab_in_open without a reset value
# ----------------------------------------------------------------------

/^  always_ff @(posedge clk) begin$/,/^    end else begin$/{
  /^      fab_open   <= 1'b0;$/d
}

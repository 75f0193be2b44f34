// Probe in every lane
bind mac_lane pivot_probe #(.INDEX(INDEX)) u_pivot_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .pivot_here       (pivot_here),
  .reciprocal_valid (reciprocal_valid)
);

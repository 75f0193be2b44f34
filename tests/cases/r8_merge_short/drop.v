module lazarette_jd(clk, a, y, q);
  input clk;
  input a;
  output y;
  output q;
  sg13g2_buf_1 _2_ (
    .A(a),
    .X(_3_)
  );
  sg13g2_inv_1 _4_ (
    .A(_3_),
    .Y(y)
  );
  sg13g2_dfrbpq_1 \u_bias_removal.r$_DFF_P_  (
    .Q(q),
    .CLK(clk),
    .D(y),
    .RESET_B(a)
  );
endmodule

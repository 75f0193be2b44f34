module lazarette_jd(clk, a, y, q);
  input clk;
  input a;
  output y;
  output q;
  sg13g2_inv_1 _1_ (
    .A(a),
    .Y(y)
  );
  sg13g2_dfrbpq_1 \u_bias_removal.r$_DFF_P_  (
    .Q(q),
    .CLK(clk),
    .D(a),
    .RESET_B(a)
  );
endmodule

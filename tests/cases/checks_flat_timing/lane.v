module ppu_lane (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire one;
  wire first;
  wire middle;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 first_q (.CLK(clk_core), .D(d), .RESET_B(one), .Q(first));
  sg13g2_dlygate4sd3_1 delay (.A(first), .X(middle));
  sg13g2_dfrbpq_1 last_q (.CLK(clk_core), .D(middle), .RESET_B(one), .Q(q));
endmodule

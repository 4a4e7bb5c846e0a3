module borage_ppu (clk_core, din, dout);
  input clk_core;
  input din;
  output dout;
  wire one;
  wire launch;
  wire lane0;
  wire lane1;
  wire lane2;
  wire lane3;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 launch_q (.CLK(clk_core), .D(din), .RESET_B(one), .Q(launch));
  ppu_lane u_lane0 (.clk_core(clk_core), .d(launch), .q(lane0));
  ppu_lane u_lane1 (.clk_core(clk_core), .d(launch), .q(lane1));
  ppu_lane u_lane2 (.clk_core(clk_core), .d(launch), .q(lane2));
  ppu_lane u_lane3 (.clk_core(clk_core), .d(launch), .q(lane3));
  sg13g2_dfrbpq_1 capture_q (.CLK(clk_core), .D(lane0), .RESET_B(one), .Q(dout));
endmodule

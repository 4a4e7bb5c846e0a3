// Clock root mux: test_clk replaces the functional clock in scan shift
module ppu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode)
  );

endmodule

// Scan lock-up latch, transparent while the launching clock is low
module ppu_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  sg13g2_dllrq_1 u_cell (
    .Q       (q),
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1)
  );

endmodule

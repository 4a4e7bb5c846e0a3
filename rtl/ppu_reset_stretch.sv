// Holds a reset copy low for 2^WIDTH clock cycles after the reset releases
module ppu_reset_stretch #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic hold_n
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      hold_n <= 1'b0;
    end else if (!hold_n) begin
      count  <= count + 1'b1;
      hold_n <= &count;
    end
  end

endmodule

// Reset synchronizer: asserts at once, releases on the clock
// In scan shift, test_mode holds the output inactive so that the chains shift.
module ppu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_out_n = stage[STAGES-1] | test_mode;

endmodule

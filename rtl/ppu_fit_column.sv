// One MAC column of the fit: a registered 16 x 12 signed product
module ppu_fit_column (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] amplitude,
  input  logic               use_amplitude,
  input  logic signed [11:0] tap,
  output logic signed [27:0] product
);

  logic signed [15:0] factor;

  assign factor = use_amplitude ? amplitude : sample;

  always_ff @(posedge clk) begin
    product <= factor * tap;
  end

endmodule

// One MAC column of the fit: a registered 17 x 13 signed product
// The extra bit on each side lets the normalization feed unsigned parts of the sum and
// the reciprocal through the same multipliers.
module ppu_fit_column (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] amplitude,
  input  logic signed [11:0] tap,
  input  logic signed [16:0] norm_factor,
  input  logic signed [12:0] norm_weight,
  input  logic               use_amplitude,
  input  logic               use_norm,
  output logic signed [29:0] product
);

  logic signed [16:0] factor;
  logic signed [12:0] weight;

  always_comb begin
    if (use_norm) begin
      factor = norm_factor;
      weight = norm_weight;
    end else begin
      factor = use_amplitude ? 17'(amplitude) : 17'(sample);
      weight = 13'(tap);
    end
  end

  always_ff @(posedge clk) begin
    product <= factor * weight;
  end

endmodule

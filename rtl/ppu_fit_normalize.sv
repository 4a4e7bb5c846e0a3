// Amplitude normalization: the fit sum times the template's reciprocal energy, rounded at
// the template's shift and saturated to 16 bits, in three register stages.
module ppu_fit_normalize (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic signed [31:0] sum,
  input  logic [23:0]        reciprocal,
  input  logic [4:0]         shift,
  output logic signed [15:0] amplitude,
  output logic               saturated
);

  logic               stage_clk;
  logic signed [44:0] partial_low;
  logic signed [44:0] partial_high;
  logic signed [55:0] product;
  logic signed [55:0] half;
  logic signed [55:0] rounded;
  logic signed [55:0] shifted;
  logic               fits;

  // The three stages load together for three cycles, and the last load is the result
  ppu_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // Stage 1, two 32 x 12 partial products of the 24-bit reciprocal
  always_ff @(posedge stage_clk) begin
    partial_low <= sum * $signed({1'b0, reciprocal[11:0]});
    partial_high <= sum * $signed({1'b0, reciprocal[23:12]});
  end

  // Stage 2, product plus half a step of the shift, none for a shift of zero
  assign product = 56'({partial_high, 12'd0}) + 56'(partial_low);
  assign half = shift == 5'd0 ? 56'sd0 : 56'sd1 <<< (shift - 5'd1);

  always_ff @(posedge stage_clk) begin
    rounded <= product + half;
  end

  // Stage 3, arithmetic shift and saturation
  assign shifted = rounded >>> shift;
  assign fits = shifted[55:15] == {41{shifted[15]}};

  always_ff @(posedge stage_clk) begin
    if (fits) begin
      amplitude <= shifted[15:0];
    end else if (shifted[55]) begin
      amplitude <= -16'sd32768;
    end else begin
      amplitude <= 16'sd32767;
    end
    saturated <= !fits;
  end

endmodule

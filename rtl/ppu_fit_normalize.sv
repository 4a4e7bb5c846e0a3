// Amplitude normalization: the fit sum times the template's reciprocal energy, rounded at
// the template's shift and saturated to 16 bits. The MAC columns form the four partial
// products of the sum's two halves and the reciprocal's two halves (all four in one cycle
// with four columns, in two with three), and this unit adds them with the rounding half
// and then shifts and saturates.
module ppu_fit_normalize #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic signed [31:0]    sum,
  input  logic [23:0]           reciprocal,
  input  logic [4:0]            shift,

  // Partial products: second selects the product left over with three columns
  input  logic                  second,
  output logic [COLUMNS*17-1:0] norm_factor,
  output logic [COLUMNS*13-1:0] norm_weight,
  input  logic [COLUMNS*30-1:0] products,

  // Cycle strobes: add the first products, add the leftover, finish
  input  logic                  add_first,
  input  logic                  add_second,
  input  logic                  finish,

  output logic signed [15:0]    amplitude,
  output logic                  saturated
);

  logic [16:0]        sum_low;
  logic [16:0]        sum_high;
  logic [12:0]        reciprocal_low;
  logic [12:0]        reciprocal_high;
  logic signed [55:0] part [4];
  logic signed [55:0] half;
  logic               total_clk;
  logic signed [55:0] total;
  logic signed [55:0] shifted;
  logic               fits;
  logic               result_clk;

  // Operand halves, the low ones unsigned
  assign sum_low = {1'b0, sum[15:0]};
  assign sum_high = {sum[31], sum[31:16]};
  assign reciprocal_low = {1'b0, reciprocal[11:0]};
  assign reciprocal_high = {1'b0, reciprocal[23:12]};

  // Column k takes low-low, low-high, high-low and high-high in turn
  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      norm_factor[k*17 +: 17] = k < 2 ? sum_low : sum_high;
      norm_weight[k*13 +: 13] = k % 2 == 0 ? reciprocal_low : reciprocal_high;
    end
    if (second) begin
      norm_factor[16:0] = sum_high;
      norm_weight[12:0] = reciprocal_high;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_part
    localparam int COLUMN = k < COLUMNS ? k : 0;
    localparam int WEIGHT = k == 0 ? 0 : k == 1 ? 12 : k == 2 ? 16 : 28;
    logic signed [29:0] value;

    assign value = products[COLUMN*30 +: 30];
    assign part[k] = 56'(value) <<< WEIGHT;
  end

  // Sum of the parts plus half a step of the shift, none for a shift of zero
  assign half = shift == 5'd0 ? 56'sd0 : 56'sd1 <<< (shift - 5'd1);

  ppu_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (add_first || add_second),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  if (COLUMNS == 4) begin : g_one_cycle
    always_ff @(posedge total_clk) begin
      total <= part[0] + part[1] + part[2] + part[3] + half;
    end
  end else begin : g_two_cycles
    always_ff @(posedge total_clk) begin
      if (add_first) begin
        total <= part[0] + part[1] + part[2] + half;
      end else begin
        total <= total + part[3];
      end
    end
  end

  // Arithmetic shift and saturation
  assign shifted = total >>> shift;
  assign fits = shifted[55:15] == {41{shifted[15]}};

  ppu_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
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

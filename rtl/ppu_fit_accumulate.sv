// Running sum of the fit: the column products and the sum meet in a carry-save tree and
// a single carry-propagate adder, so that each accumulate takes one cycle.
module ppu_fit_accumulate #(
  parameter int COLUMNS = 4
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     enable,
  input  logic                     clear,
  input  logic [COLUMNS*30-1:0]    products,
  output logic signed [31:0]       sum
);

  logic        sum_clk;
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [31:0] addend;
  logic [31:0] next_sum;
  logic [31:0] next_carry;

  // Carry-save tree
  always_comb begin
    save_sum = clear ? 32'd0 : sum;
    save_carry = {{2{products[29]}}, products[29:0]};
    for (int i = 1; i < COLUMNS; i++) begin
      addend = {{2{products[i*30+29]}}, products[i*30 +: 30]};
      next_sum = save_sum ^ save_carry ^ addend;
      next_carry = ((save_sum & save_carry) | (save_sum & addend) | (save_carry & addend)) << 1;
      save_sum = next_sum;
      save_carry = next_carry;
    end
  end

  // Carry-propagate adder into the sum
  ppu_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= save_sum + save_carry;
  end

endmodule

// Onset phase: five-step restoring division, one step per pipeline stage
module ppu_onset_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] numerator,
  input  logic [15:0] denominator,

  output logic        busy,
  output logic        done,
  output logic [4:0]  quotient
);

  localparam int STEPS = 5;

  // The numerator is below the denominator, so every remainder fits 16 bits
  logic [STEPS:0]   valid_q;
  logic             start_clk;
  logic [15:0]      numerator_q;
  logic [15:0]      denominator_q;
  logic [15:0]      remainder [STEPS];
  logic [15:0]      divisor   [STEPS];
  logic [STEPS-1:0] partial   [STEPS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STEPS-1:0], start};
    end
  end

  ppu_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    numerator_q   <= numerator;
    denominator_q <= denominator;
  end

  assign remainder[0] = numerator_q;
  assign divisor[0]   = denominator_q;
  assign partial[0]   = '0;

  // Division steps
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic             step_clk;
    logic [16:0]      doubled;
    logic             fits;
    logic [STEPS-1:0] partial_q;

    ppu_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid_q[step]),
      .scan_en (scan_en),
      .gclk    (step_clk)
    );

    assign doubled = {remainder[step], 1'b0};
    assign fits    = doubled >= {1'b0, divisor[step]};

    always_ff @(posedge step_clk) begin
      partial_q <= {partial[step][STEPS-2:0], fits};
    end

    assign partial[step+1] = partial_q;

    if (step < STEPS - 1) begin : g_carry
      logic [15:0] trial;
      logic [15:0] remainder_q;
      logic [15:0] divisor_q;

      assign trial = doubled[15:0] - divisor[step];

      always_ff @(posedge step_clk) begin
        remainder_q <= fits ? trial : doubled[15:0];
        divisor_q   <= divisor[step];
      end

      assign remainder[step+1] = remainder_q;
      assign divisor[step+1]   = divisor_q;
    end
  end

  assign busy     = |valid_q;
  assign done     = valid_q[STEPS];
  assign quotient = partial[STEPS];

endmodule

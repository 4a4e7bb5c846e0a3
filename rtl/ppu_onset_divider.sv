// Onset phase: five-step restoring division, one step per pipeline stage
module ppu_onset_divider (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [15:0]      remainder_q   [STEPS];
  logic [15:0]      denominator_q [STEPS];
  logic [STEPS-1:0] quotient_q    [STEPS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STEPS-1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q[0]   <= numerator;
      denominator_q[0] <= denominator;
    end
  end

  assign quotient_q[0] = '0;

  // Division steps
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [16:0] doubled;
    logic        fits;

    assign doubled = {remainder_q[step], 1'b0};
    assign fits    = doubled >= {1'b0, denominator_q[step]};

    always_ff @(posedge clk) begin
      if (valid_q[step]) begin
        quotient_q[step+1] <= {quotient_q[step][STEPS-2:0], fits};
      end
    end

    if (step < STEPS - 1) begin : g_carry
      logic [15:0] trial;

      assign trial = doubled[15:0] - denominator_q[step];

      always_ff @(posedge clk) begin
        if (valid_q[step]) begin
          remainder_q[step+1]   <= fits ? trial : doubled[15:0];
          denominator_q[step+1] <= denominator_q[step];
        end
      end
    end
  end

  assign busy     = |valid_q;
  assign done     = valid_q[STEPS];
  assign quotient = quotient_q[STEPS];

endmodule

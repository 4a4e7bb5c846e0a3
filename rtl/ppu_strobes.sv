// Port registers for the control strobes, and the sample index equalization
// that the lanes take during an ADC reset. Every lane reads the same
// register, so run and veto reach all four lanes on the same edge. While the
// ADC side is in reset, once the sample FIFOs' read sides are held, we load
// the newest of the four lane indexes (compared modulo 2^38) into all lanes.
module ppu_strobes (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ctl_run,
  input  logic             ctl_veto,
  input  logic             ctl_ts_reset,

  input  logic             adc_hold_n,
  input  logic [3:0][37:0] lane_index,

  output logic             run,
  output logic             veto,
  output logic             ts_reset,
  output logic             index_load,
  output logic [37:0]      index_value
);

  // Cycles from the ADC reset copy falling to the first compare stage
  localparam logic [2:0] SETTLE = 3'd5;

  // Index a is newer than b when b - a, modulo 2^38, is at least half the range
  localparam logic [37:0] HALF_RANGE = 38'h20_0000_0000;

  logic [2:0]  delay;
  logic [37:0] newest_low;
  logic [37:0] newest_high;
  logic        lane0_newer;
  logic        lane2_newer;
  logic        low_newer;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run      <= 1'b0;
      veto     <= 1'b0;
      ts_reset <= 1'b0;
    end else begin
      run      <= ctl_run;
      veto     <= ctl_veto;
      ts_reset <= ctl_ts_reset;
    end
  end

  // Equalization sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (adc_hold_n) begin
      delay <= '0;
    end else if (delay != 3'd7) begin
      delay <= delay + 1'b1;
    end
  end

  // Newest index, pairwise and then overall
  assign lane0_newer = lane_index[1] - lane_index[0] >= HALF_RANGE;
  assign lane2_newer = lane_index[3] - lane_index[2] >= HALF_RANGE;
  assign low_newer   = newest_high - newest_low >= HALF_RANGE;

  always_ff @(posedge clk) begin
    if (delay == SETTLE) begin
      newest_low  <= lane0_newer ? lane_index[0] : lane_index[1];
      newest_high <= lane2_newer ? lane_index[2] : lane_index[3];
    end
  end

  always_ff @(posedge clk) begin
    if (delay == SETTLE + 3'd1) begin
      index_value <= low_newer ? newest_low : newest_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_load <= 1'b0;
    end else begin
      index_load <= !adc_hold_n && (delay == SETTLE + 3'd1);
    end
  end

endmodule

// Port registers for the control strobes, and the sample index equalization
// that the lanes take during an ADC reset. Every lane reads the same
// register, so run and veto reach all four lanes on the same edge. While the
// ADC side is in reset, once the sample FIFOs' read sides are held, we find
// the newest of the four lane indexes (compared modulo 2^38) one lane a cycle
// and load it into all lanes.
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

  // Cycles from the ADC reset copy falling to the first lane taken, which
  // leaves the lanes' last popped samples time to reach stat_index. The load
  // comes four cycles later, while the copy is still low.
  localparam logic [3:0] SETTLE = 4'd4;

  // Index a is newer than b when b - a, modulo 2^38, is at least half the range
  localparam logic [37:0] HALF_RANGE = 38'h20_0000_0000;

  logic [3:0]  delay;
  logic [1:0]  lane;
  logic        lane_newer;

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
  // We keep the newest index seen, lane 0 first and then one lane a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (adc_hold_n) begin
      delay <= '0;
    end else if (delay != 4'd15) begin
      delay <= delay + 1'b1;
    end
  end

  assign lane       = 2'(delay - SETTLE);
  assign lane_newer = index_value - lane_index[lane] >= HALF_RANGE;

  always_ff @(posedge clk) begin
    if (delay == SETTLE || (delay > SETTLE && delay <= SETTLE + 4'd3 && lane_newer)) begin
      index_value <= lane_index[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_load <= 1'b0;
    end else begin
      index_load <= !adc_hold_n && delay == SETTLE + 4'd3;
    end
  end

endmodule

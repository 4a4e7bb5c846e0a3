// Timestamp mark crossing from clk_core into adc_clk. A timestamp reset
// becomes a wanted mark, which is sent as a toggle of the request and turns
// into one adc_clk pulse on every lane's adc_ts_mark. A reset that arrives
// while a mark is still wanted or crossing is merged into it and counted. A
// mark wanted during an ADC reset waits for its end, and only a core reset
// returns both toggles to zero, so an ADC reset alone never makes a mark.
module ppu_ts_mark (
  // clk_core
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        adc_hold_core_n,
  input  logic        ts_reset,
  output logic [31:0] merged_marks,

  // adc_clk
  input  logic        adc_clk,
  input  logic        core_reset_adc_n,
  output logic        adc_ts_mark
);

  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic request_sync;
  logic wanted;
  logic busy;
  logic launch;

  // Core side
  ppu_sync u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy   = request != acknowledge_sync;
  assign launch = wanted && !busy && adc_hold_core_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b0;
      wanted  <= 1'b0;
    end else begin
      if (launch) begin
        request <= !request;
      end

      if (ts_reset && !wanted && !busy) begin
        wanted <= 1'b1;
      end else if (launch) begin
        wanted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      merged_marks <= '0;
    end else if (ts_reset && (wanted || busy)) begin
      merged_marks <= merged_marks + 1'b1;
    end
  end

  // ADC side
  ppu_sync u_request_sync (
    .clk   (adc_clk),
    .rst_n (core_reset_adc_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge adc_clk or negedge core_reset_adc_n) begin
    if (!core_reset_adc_n) begin
      acknowledge <= 1'b0;
      adc_ts_mark <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      adc_ts_mark <= request_sync != acknowledge;
    end
  end

endmodule

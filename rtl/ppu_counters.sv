// Rate and live-time counters with their snapshots. Each lane has five
// counters (onsets, events, lost, unresolved, live time), followed by the real
// time and the events dropped at the buffer. At the end of every PERIOD
// cycles each snapshot takes its counter plus that cycle's increment and the
// counter restarts at zero, so no increment is lost or counted twice.
module ppu_counters (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        stat_onset,
  input  logic [3:0]        stat_event,
  input  logic [3:0][1:0]   stat_lost,
  input  logic [3:0]        stat_unresolved,
  input  logic [3:0]        stat_live,
  input  logic              run,
  input  logic [9:0]        dropped,

  input  logic              period_write,
  input  logic [31:0]       period_wdata,
  output logic [31:0]       period,
  output logic [31:0]       snap_count,
  output logic [21:0][31:0] snapshot
);

  localparam int COUNTERS = 22;

  logic [3:0]               onset_q;
  logic [3:0]               event_q;
  logic [3:0][1:0]          lost_q;
  logic [3:0]               unresolved_q;
  logic [3:0]               live_q;

  logic [31:0]              remaining;
  logic                     period_end;
  logic [COUNTERS-1:0][9:0] increment;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] sum;

  // Lane statistics from the lane pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      onset_q      <= '0;
      event_q      <= '0;
      lost_q       <= '0;
      unresolved_q <= '0;
      live_q       <= '0;
    end else begin
      onset_q      <= stat_onset;
      event_q      <= stat_event;
      lost_q       <= stat_lost;
      unresolved_q <= stat_unresolved;
      live_q       <= stat_live;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      increment[5*lane]     = 10'(onset_q[lane]);
      increment[5*lane + 1] = 10'(event_q[lane]);
      increment[5*lane + 2] = 10'(lost_q[lane]);
      increment[5*lane + 3] = 10'(unresolved_q[lane]);
      increment[5*lane + 4] = 10'(live_q[lane]);
    end
    increment[20] = 10'(run);
    increment[21] = dropped;
  end

  // Period
  // The end flag is computed a cycle ahead from the down counter, which runs
  // from PERIOD to 1, so the snapshot cycle starts from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period     <= '0;
      remaining  <= '0;
      period_end <= 1'b0;
    end else if (period_write) begin
      period     <= period_wdata;
      remaining  <= period_wdata;
      period_end <= period_wdata == 32'd1;
    end else if (period != 32'd0) begin
      if (period_end) begin
        remaining  <= period;
        period_end <= period == 32'd1;
      end else begin
        remaining  <= remaining - 1'b1;
        period_end <= remaining == 32'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count <= '0;
    end else if (period_end) begin
      snap_count <= snap_count + 1'b1;
    end
  end

  // Counters and snapshots
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      sum[i] = count[i] + 32'(increment[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      snapshot <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (period_end || period_write) begin
          count[i] <= '0;
        end else begin
          count[i] <= sum[i];
        end
        if (period_end) begin
          snapshot[i] <= sum[i];
        end
      end
    end
  end

endmodule

// Onset detector, phase division and the onset queue.
// The detector thresholds d[n] = y[n] - y[n-2] on every sample (stage B) and
// raises an onset on a rising hit outside the hold-off. Run and veto only
// decide whether stage C queues the onset and starts the divider on its
// phase. An ADC reset acts once the samples in flight are done, re-arming the
// detector and dropping the queued onsets whose window it cut.
module ppu_onset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_coming,
  input  logic        sample_valid,
  input  logic [37:0] sample_index,
  input  logic [15:0] sample_y,
  input  logic [36:0] sample_count,
  output logic        hit,

  input  logic [37:0] next_index,
  input  logic        index_load,

  input  logic [15:0] onset_threshold,
  input  logic [5:0]  holdoff,
  input  logic        ctl_run,
  input  logic        ctl_veto,
  input  logic        rst_adc_n,
  output logic        read_hold,

  input  logic        pop,
  output logic        head_valid,
  output logic [42:0] head_key,
  output logic [36:0] head_count,
  output logic        head_complete,
  output logic        next_valid,
  output logic [37:0] next_sample,

  output logic [37:0] det_index,
  output logic        queue_empty,
  output logic        intake_closed,

  output logic        onset_counted,
  output logic [1:0]  onset_lost,
  output logic        live
);

  localparam logic [5:0] REARM_HOLDOFF = 6'd4;

  logic signed [15:0] y_now;
  logic signed [17:0] threshold_wide;
  logic signed [15:0] y_last_q;
  logic signed [15:0] y_before_q;
  logic signed [16:0] difference;
  logic signed [17:0] margin;
  logic signed [16:0] difference_q;
  logic signed [16:0] difference_last_q;
  logic               sample_clk;
  logic               hit_last_q;
  logic [5:0]         holdoff_q;
  logic               trigger;

  logic               stage_c_q;
  logic               stage_c_clk;
  logic               accept_q;
  logic [37:0]        det_index_q;
  logic [36:0]        count_last_q;
  logic               full;
  logic               push;

  logic signed [17:0] numerator;
  logic [15:0]        numerator_clamped;
  logic [15:0]        denominator;
  logic               phase_done;
  logic [4:0]         phase;
  logic               dividing;

  logic               adc_reset_q;
  logic               intake_idle;
  logic               rearm;
  logic               purge_left;
  logic               lost_age;
  logic               lost_purge;

  // Stage B: threshold
  assign y_now          = sample_y;
  assign threshold_wide = {2'b00, onset_threshold};
  assign difference     = 17'(y_now) - 17'(y_before_q);
  assign margin         = 18'(y_now) - 18'(y_before_q) - threshold_wide;
  assign hit            = margin >= 18'sd0;
  assign trigger        = hit && !hit_last_q && holdoff_q == 6'd0;

  // ADC reset
  // The reset acts between samples: it waits until the samples in flight
  // and the phases being divided are done, and it holds the FIFO until the
  // queue has been trimmed.
  assign intake_idle = !sample_coming && !sample_valid && !stage_c_q && !dividing;
  assign rearm       = adc_reset_q && intake_idle;
  assign read_hold   = adc_reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_reset_q <= 1'b0;
    end else if (!rst_adc_n) begin
      adc_reset_q <= 1'b1;
    end else if (rearm && !purge_left) begin
      adc_reset_q <= 1'b0;
    end
  end

  // Detector state
  // The gates below also open during reset, so that a reset held from power-up
  // reaches their flops in simulation as well.
  ppu_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (sample_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_last_q          <= '0;
      y_before_q        <= '0;
      difference_q      <= '0;
      difference_last_q <= '0;
    end else begin
      y_last_q          <= y_now;
      y_before_q        <= y_last_q;
      difference_q      <= difference;
      difference_last_q <= difference_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_last_q <= 1'b0;
      holdoff_q  <= '0;
    end else if (sample_valid) begin
      hit_last_q <= hit;
      if (trigger) begin
        holdoff_q <= holdoff;
      end else if (holdoff_q != 6'd0) begin
        holdoff_q <= holdoff_q - 6'd1;
      end
    end else if (rearm) begin
      hit_last_q <= 1'b1;
      holdoff_q  <= REARM_HOLDOFF;
    end
  end

  // Stage C: queue the onset
  // The onset is the sample before the one that raised it, and det_index_q
  // still holds that sample's index here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_c_q <= 1'b0;
      accept_q  <= 1'b0;
    end else begin
      stage_c_q <= sample_valid;
      accept_q  <= sample_valid && trigger && ctl_run && !ctl_veto;
    end
  end

  ppu_clock_gate u_stage_c_gate (
    .clk     (clk),
    .enable  (stage_c_q || !rst_n),
    .scan_en (scan_en),
    .gclk    (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_index_q  <= '1;
      count_last_q <= '1;
    end else begin
      det_index_q  <= sample_index;
      count_last_q <= sample_count;
    end
  end

  assign push = accept_q && !full;

  // Phase
  // The numerator lies in 0 to 65533 when the threshold is unchanged between
  // stages B and C. A rewrite in between could push it out, so it is clamped.
  assign numerator   = threshold_wide - 18'sd1 - 18'(difference_last_q);
  assign denominator = 16'(difference_q) - 16'(difference_last_q);

  always_comb begin
    if (numerator[17]) begin
      numerator_clamped = '0;
    end else if (numerator[16]) begin
      numerator_clamped = '1;
    end else begin
      numerator_clamped = numerator[15:0];
    end
  end

  ppu_onset_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (push),
    .numerator   (numerator_clamped),
    .denominator (denominator),
    .busy        (dividing),
    .done        (phase_done),
    .quotient    (phase)
  );

  ppu_onset_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_done   (stage_c_q),
    .push          (push),
    .push_onset    (det_index_q),
    .push_count    (count_last_q),
    .phase_done    (phase_done),
    .phase         (phase),
    .index         (next_index),
    .index_advance (sample_coming),
    .index_load    (index_load),
    .purge         (rearm),
    .purge_left    (purge_left),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .head_count    (head_count),
    .head_complete (head_complete),
    .next_valid    (next_valid),
    .next_sample   (next_sample),
    .full          (full),
    .lost_age      (lost_age),
    .lost_purge    (lost_purge)
  );

  assign det_index     = det_index_q;
  assign queue_empty   = !head_valid && !accept_q;
  assign intake_closed = !ctl_run || ((adc_reset_q || !rst_adc_n) && !sample_coming && !sample_valid);

  assign onset_counted = accept_q;
  assign onset_lost    = 2'(accept_q && full) + 2'(lost_age) + 2'(lost_purge);
  assign live          = ctl_run && !ctl_veto && !full;

endmodule

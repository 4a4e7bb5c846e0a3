// Sample index, count since mark, and baseline removal.
// A sample takes two cycles here. In the first (stage A) it gets its index
// and count, the rounded baseline is subtracted and the tracker's next value
// is prepared from the sample leaving the 16-sample delay line. In the second
// (stage B) the detector's hit decides the quiet flags and whether the tracker
// takes that value, so a new sample can follow right after.
module ppu_baseline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic [14:0] fifo_word,

  input  logic        index_load,
  input  logic [37:0] index_value,

  input  logic        hit,

  output logic        sample_valid,
  output logic [37:0] sample_index,
  output logic [15:0] sample_y,
  output logic [36:0] sample_count,
  output logic [37:0] next_index
);

  localparam int DELAY = 16;
  localparam logic [5:0] ACTIVE_SAMPLES = 6'd40;

  logic [13:0] sample;
  logic        mark;
  logic        stage_a_clk;
  logic        delay_clk;

  logic [37:0] index_q;
  logic        first_q;
  logic [21:0] baseline_q;
  logic [15:0] corrected;
  logic [21:0] tracked;
  logic [21:0] tracked_q;
  logic [13:0] sample_q;

  logic        valid_q;
  logic [37:0] sample_index_q;
  logic [15:0] sample_y_q;
  logic [36:0] sample_count_q;

  logic [13:0] delay_sample [DELAY];
  logic [DELAY-1:0] delay_quiet;
  logic [5:0]  active_q;
  logic        quiet;
  logic        take_update;

  assign sample = fifo_word[13:0];
  assign mark   = fifo_word[14];

  ppu_clock_gate u_stage_a_gate (
    .clk     (clk),
    .enable  (fifo_valid),
    .scan_en (scan_en),
    .gclk    (stage_a_clk)
  );

  ppu_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (valid_q),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  // Index and count since mark
  // The first sample after reset counts as marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= fifo_valid;
      if (index_load) begin
        index_q <= index_value;
      end else if (fifo_valid) begin
        index_q <= index_q + 38'd1;
      end
    end
  end

  always_ff @(posedge stage_a_clk) begin
    sample_index_q <= index_q;
    sample_count_q <= mark || first_q ? '0 : sample_count_q + 37'd1;
  end

  // Stage A: corrected sample
  // y = x - ((B + 128) >> 8) as one add, with the rounding bit as carry in
  assign corrected = first_q ? '0
                             : {2'b00, sample} + {2'b11, ~baseline_q[21:8]} + {15'd0, !baseline_q[7]};

  // Stage A: tracker step from the sample leaving the delay line
  // B + ((x << 8) - B) >>> 6 equals B + 4x - ceil(B / 64), because x << 8 has
  // no bits below 8. That turns the two chained adds into one three-input add.
  assign tracked = baseline_q
                 + {6'd0, delay_sample[DELAY-1], 2'b00}
                 + {6'h3f, ~baseline_q[21:6]}
                 + {21'd0, baseline_q[5:0] == 6'd0};

  always_ff @(posedge stage_a_clk) begin
    sample_y_q <= corrected;
    sample_q   <= sample;
    tracked_q  <= tracked;
  end

  // Stage B: quiet flags and tracker update
  assign quiet       = !(hit || active_q != 6'd0);
  assign take_update = valid_q && delay_quiet[DELAY-1] && !hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q     <= 1'b1;
      baseline_q  <= '0;
      delay_quiet <= '0;
      active_q    <= '0;
    end else begin
      if (fifo_valid && first_q) begin
        first_q    <= 1'b0;
        baseline_q <= {sample, 8'd0};
      end else if (take_update) begin
        baseline_q <= tracked_q;
      end
      if (valid_q) begin
        delay_quiet <= {delay_quiet[DELAY-2:0] & {(DELAY-1){!hit}}, quiet};
        if (hit) begin
          active_q <= ACTIVE_SAMPLES;
        end else if (active_q != 6'd0) begin
          active_q <= active_q - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_sample[0] <= sample_q;
    for (int i = 1; i < DELAY; i++) begin
      delay_sample[i] <= delay_sample[i-1];
    end
  end

  assign sample_valid = valid_q;
  assign sample_index = sample_index_q;
  assign sample_y     = sample_y_q;
  assign sample_count = sample_count_q;
  assign next_index   = index_q;

endmodule

// Fit engine of one lane. It dispatches the queue head once the window's 28 samples are
// in the history, reads the window and the phase's template, and sums their products on
// MAC_COLUMNS multipliers, which then also normalize the sum to the amplitude. A second
// pass reads both again, subtracts amplitude times template, writes the residual back
// through port B and checks it, and the event is pushed last. A pulse takes 26 cycles
// from dispatch to dispatch with four columns and 33 with three.
module ppu_fit #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Onset queue head and the entry after it
  input  logic        head_valid,
  input  logic [42:0] head_key,
  input  logic [36:0] head_count,
  input  logic        head_complete,
  input  logic        next_valid,
  input  logic [37:0] next_sample,
  output logic        pop,

  // History
  input  logic [37:0] written_index,
  output logic        history_read_enable,
  output logic [7:0]  history_read_row,
  input  logic [63:0] history_read_data,
  output logic        history_write_enable,
  output logic [7:0]  history_write_row,
  output logic [63:0] history_write_data,
  output logic [3:0]  history_write_mask,

  // Template store
  output logic        template_read,
  output logic [7:0]  template_addr,
  input  logic [47:0] template_data,

  // Events
  input  logic        space,
  output logic        push,
  output logic [42:0] push_key,
  output logic [61:0] push_data,
  output logic        engine_valid,
  output logic [42:0] engine_key,

  input  logic [15:0] residual_threshold,

  output logic        stat_event,
  output logic        stat_unresolved
);

  localparam int COLUMNS = MAC_COLUMNS;
  localparam int GROUPS = (28 + COLUMNS - 1) / COLUMNS;
  localparam int NORM_CYCLES = COLUMNS == 4 ? 1 : 2;

  // Schedule, in cycles after the dispatch
  localparam int STEP_ACCUMULATE = 5;
  localparam int STEP_NORM_READ = GROUPS + 2;
  localparam int STEP_NORMALIZE = GROUPS + 5;
  localparam int STEP_AMPLITUDE = STEP_NORMALIZE + NORM_CYCLES + 2;
  localparam int LAST_STEP = STEP_AMPLITUDE + GROUPS + 3;

  logic        busy;
  logic [5:0]  step;

  logic [37:0] onset;
  logic        window_written;
  logic [9:0]  head_start;
  logic [37:0] next_distance;
  logic        head_piled;
  logic        capture_clk;

  logic [36:0] count;
  logic [7:0]  window_row;
  logic [1:0]  window_offset;
  logic [4:0]  check_limit;
  logic        piled;

  logic [7:0]  feed_row;
  logic [1:0]  feed_offset;
  logic [4:0]  feed_phase;
  logic        sample_start;
  logic        tap_start;
  logic        tap_read;
  logic [7:0]  tap_addr;
  logic        norm_read;

  logic        reciprocal_clk;
  logic [23:0] reciprocal;
  logic [4:0]  shift;

  logic [COLUMNS*16-1:0] samples;
  logic [COLUMNS*12-1:0] taps;
  logic [COLUMNS*30-1:0] products;
  logic [COLUMNS*17-1:0] norm_factor;
  logic [COLUMNS*13-1:0] norm_weight;
  logic                  use_amplitude;
  logic                  use_norm;
  logic                  norm_second;
  logic                  accumulate_clear;

  logic signed [31:0] sum;
  logic signed [15:0] amplitude;
  logic               saturated;
  logic               unresolved;

  // Dispatch
  // pop is combinational so that it wins over an age drop of the same head in that cycle.
  // The window ends at o + 24, so every index below o + 25 must be written, compared
  // modulo 2^38 within half the range.
  assign onset = head_key[42:5];
  assign window_written = written_index - onset - 38'd25 < 38'h20_0000_0000;
  assign pop = !busy && head_valid && head_complete && space && window_written;

  // The residual check stops before the next onset when it lies inside the window
  assign head_start = onset[9:0] - 10'd3;
  assign next_distance = next_sample - onset;
  assign head_piled = next_valid && next_distance <= 38'd24;

  ppu_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_key <= '0;
      count <= '0;
      window_row <= '0;
      window_offset <= '0;
      check_limit <= '0;
      piled <= 1'b0;
    end else begin
      engine_key <= head_key;
      count <= head_count;
      window_row <= head_start[9:2];
      window_offset <= head_start[1:0];
      check_limit <= head_piled ? next_distance[4:0] + 5'd3 : 5'd28;
      piled <= head_piled;
    end
  end

  // Step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (pop) begin
      busy <= 1'b1;
      step <= 6'd1;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == 6'(LAST_STEP)) begin
        busy <= 1'b0;
      end
    end
  end

  assign engine_valid = busy;

  // Operand streams
  // The first pass starts in the dispatch cycle from the head itself, the second from the
  // captured copy, with the taps one cycle ahead of the samples so that amplitude times
  // tap meets its sample at the subtraction.
  assign feed_row = pop ? head_start[9:2] : window_row;
  assign feed_offset = pop ? head_start[1:0] : window_offset;
  assign feed_phase = pop ? head_key[4:0] : engine_key[4:0];
  assign sample_start = pop || (busy && step == 6'(STEP_AMPLITUDE - 3));
  assign tap_start = pop || (busy && step == 6'(STEP_AMPLITUDE - 4));

  ppu_fit_feed #(
    .COLUMNS       (COLUMNS),
    .WIDTH         (16),
    .HOLD_PREVIOUS (1'b1)
  ) u_sample_feed (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (sample_start),
    .base         (feed_row),
    .offset       (feed_offset),
    .read_enable  (history_read_enable),
    .read_addr    (history_read_row),
    .read_data    (history_read_data),
    .operand      (samples)
  );

  ppu_fit_feed #(
    .COLUMNS       (COLUMNS),
    .WIDTH         (12),
    .HOLD_PREVIOUS (COLUMNS != 4)
  ) u_tap_feed (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (tap_start),
    .base         ({feed_phase, 3'd0}),
    .offset       (2'd0),
    .read_enable  (tap_read),
    .read_addr    (tap_addr),
    .read_data    (template_data),
    .operand      (taps)
  );

  // Normalization word, read after the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_read <= 1'b0;
    end else begin
      norm_read <= busy && step == 6'(STEP_NORM_READ - 1);
    end
  end

  assign template_read = tap_read || norm_read;
  assign template_addr = norm_read ? {engine_key[4:0], 3'd7} : tap_addr;

  ppu_clock_gate u_reciprocal_gate (
    .clk     (clk),
    .enable  (busy && step == 6'(STEP_NORM_READ + 1)),
    .scan_en (scan_en),
    .gclk    (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= template_data[23:0];
    shift <= template_data[28:24];
  end

  // MAC columns
  // The columns multiply window samples by taps in the first pass, the halves of the sum
  // by the halves of the reciprocal for the normalization, and the amplitude by taps in
  // the second pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_clear <= 1'b0;
      use_norm <= 1'b0;
      norm_second <= 1'b0;
      use_amplitude <= 1'b0;
    end else begin
      accumulate_clear <= busy && step == 6'(STEP_ACCUMULATE - 1);
      use_norm <= busy && step >= 6'(STEP_NORMALIZE - 1) && step < 6'(STEP_NORMALIZE - 1 + NORM_CYCLES);
      norm_second <= busy && step == 6'(STEP_NORMALIZE) && NORM_CYCLES == 2;
      use_amplitude <= busy && step >= 6'(STEP_AMPLITUDE - 1);
    end
  end

  for (genvar i = 0; i < COLUMNS; i++) begin : g_column
    ppu_fit_column u_column (
      .clk           (clk),
      .sample        (samples[i*16 +: 16]),
      .amplitude     (amplitude),
      .tap           (taps[i*12 +: 12]),
      .norm_factor   (norm_factor[i*17 +: 17]),
      .norm_weight   (norm_weight[i*13 +: 13]),
      .use_amplitude (use_amplitude),
      .use_norm      (use_norm),
      .product       (products[i*30 +: 30])
    );
  end

  ppu_fit_accumulate #(
    .COLUMNS (COLUMNS)
  ) u_accumulate (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (busy && step >= 6'(STEP_ACCUMULATE) && step < 6'(STEP_ACCUMULATE + GROUPS)),
    .clear    (accumulate_clear),
    .products (products),
    .sum      (sum)
  );

  ppu_fit_normalize #(
    .COLUMNS (COLUMNS)
  ) u_normalize (
    .clk         (clk),
    .scan_en     (scan_en),
    .sum         (sum),
    .reciprocal  (reciprocal),
    .shift       (shift),
    .second      (norm_second),
    .norm_factor (norm_factor),
    .norm_weight (norm_weight),
    .products    (products),
    .add_first   (busy && step == 6'(STEP_NORMALIZE + 1)),
    .add_second  (busy && step == 6'(STEP_NORMALIZE + 2) && NORM_CYCLES == 2),
    .finish      (busy && step == 6'(STEP_AMPLITUDE - 1)),
    .amplitude   (amplitude),
    .saturated   (saturated)
  );

  // Subtraction, write-back and residual check
  ppu_fit_subtract #(
    .COLUMNS (COLUMNS)
  ) u_subtract (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (busy && step == 6'(STEP_AMPLITUDE)),
    .base_row           (window_row),
    .offset             (window_offset),
    .check_limit        (check_limit),
    .residual_threshold (residual_threshold),
    .products           (products),
    .samples            (samples),
    .write_enable       (history_write_enable),
    .write_row          (history_write_row),
    .write_data         (history_write_data),
    .write_mask         (history_write_mask),
    .unresolved         (unresolved)
  );

  // Event
  // Bit 58 (onsets lost) is left clear here and set by the unit that counts the losses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      stat_unresolved <= 1'b0;
    end else begin
      push <= busy && step == 6'(LAST_STEP - 1);
      stat_unresolved <= busy && step == 6'(LAST_STEP - 1) && unresolved;
    end
  end

  assign push_key = engine_key;
  assign push_data = {unresolved, piled, saturated, 1'b0, amplitude, count, engine_key[4:0]};
  assign stat_event = push;

  // The next fit reads the history only after this one's last write
  write_after_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(pop && history_write_enable)
  );

endmodule

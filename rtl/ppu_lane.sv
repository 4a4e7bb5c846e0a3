// One detector channel: sample capture, baseline, onset detection, the
// residual history and the fit engine, hardened once and placed four times.
module ppu_lane #(
  parameter int MAC_COLUMNS = 4
) (
  // West edge, ADC domain
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_ts_mark,

  // East edge, core domain
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,

  input  logic        ctl_run,
  input  logic        ctl_veto,
  input  logic        ctl_index_load,
  input  logic [37:0] ctl_index_value,

  input  logic        cfg_write,
  input  logic [1:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,

  input  logic        tpl_write,
  input  logic        tpl_read,
  input  logic [7:0]  tpl_addr,
  input  logic [47:0] tpl_wdata,
  output logic [47:0] tpl_rdata,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [42:0] evt_key,
  output logic [61:0] evt_data,

  output logic [42:0] wm_key,
  output logic        wm_unbounded,

  output logic        stat_idle,
  output logic [37:0] stat_index,
  output logic        stat_onset,
  output logic        stat_event,
  output logic [1:0]  stat_lost,
  output logic        stat_unresolved,
  output logic        stat_live,

  // Test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_clock;
  logic        adc_clock;

  logic [15:0] onset_threshold_q;
  logic [5:0]  holdoff_q;
  logic [15:0] residual_threshold_q;

  logic        capture_valid;
  logic [14:0] capture_word;
  logic        fifo_valid;
  logic [14:0] fifo_word;
  logic        read_hold;

  logic        sample_valid;
  logic [37:0] sample_index;
  logic [15:0] sample_y;
  logic [36:0] sample_count;
  logic [37:0] next_index;
  logic        hit;

  logic        head_valid;
  logic [42:0] head_key;
  logic [36:0] head_count;
  logic        head_complete;
  logic        next_valid;
  logic [37:0] next_sample;
  logic        pop;
  logic [37:0] det_index;
  logic        queue_empty;
  logic        intake_closed;
  logic        onset_counted;
  logic [1:0]  onset_lost;
  logic        live;

  logic [37:0] written_index;
  logic        history_read_enable;
  logic [7:0]  history_read_row;
  logic [63:0] history_read_data;
  logic        history_write_enable;
  logic [7:0]  history_write_row;
  logic [63:0] history_write_data;
  logic [3:0]  history_write_mask;

  logic        template_read;
  logic [7:0]  template_addr;
  logic [47:0] template_data;

  logic        space;
  logic        push;
  logic [42:0] push_key;
  logic [61:0] push_data;
  logic        engine_valid;
  logic [42:0] engine_key;
  logic        fit_event;
  logic        fit_unresolved;
  logic        event_empty;

  logic        stat_idle_q;
  logic        stat_onset_q;
  logic        stat_event_q;
  logic [1:0]  stat_lost_q;
  logic        stat_unresolved_q;
  logic        stat_live_q;

  // Clock roots
  ppu_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ppu_clock_mux u_adc_clock_mux (
    .clk_func  (adc_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (adc_clock)
  );

  // Configuration
  always_ff @(posedge core_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      onset_threshold_q    <= 16'd400;
      holdoff_q            <= 6'd4;
      residual_threshold_q <= 16'd300;
    end else if (cfg_write) begin
      case (cfg_addr)
        2'd0:    onset_threshold_q    <= cfg_wdata;
        2'd1:    holdoff_q            <= cfg_wdata[5:0];
        2'd2:    residual_threshold_q <= cfg_wdata;
        default: ;
      endcase
    end
  end

  // Samples
  ppu_adc_capture u_capture (
    .clk         (adc_clock),
    .rst_n       (adc_rst_n),
    .adc_data    (adc_data),
    .adc_ts_mark (adc_ts_mark),
    .write_valid (capture_valid),
    .write_word  (capture_word)
  );

  ppu_sample_fifo u_sample_fifo (
    .scan_en          (scan_en),
    .write_clk        (adc_clock),
    .write_rst_n      (adc_rst_n),
    .write_valid      (capture_valid),
    .write_word       (capture_word),
    .read_clk         (core_clock),
    .read_rst_n       (rst_core_n),
    .write_side_rst_n (rst_adc_n),
    .read_hold        (read_hold),
    .read_valid       (fifo_valid),
    .read_word        (fifo_word)
  );

  ppu_baseline u_baseline (
    .clk          (core_clock),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_word    (fifo_word),
    .index_load   (ctl_index_load),
    .index_value  (ctl_index_value),
    .hit          (hit),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_y     (sample_y),
    .sample_count (sample_count),
    .next_index   (next_index)
  );

  // Onsets
  ppu_onset u_onset (
    .clk             (core_clock),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .sample_coming   (fifo_valid),
    .sample_valid    (sample_valid),
    .sample_index    (sample_index),
    .sample_y        (sample_y),
    .sample_count    (sample_count),
    .hit             (hit),
    .next_index      (next_index),
    .index_load      (ctl_index_load),
    .onset_threshold (onset_threshold_q),
    .holdoff         (holdoff_q),
    .ctl_run         (ctl_run),
    .ctl_veto        (ctl_veto),
    .rst_adc_n       (rst_adc_n),
    .read_hold       (read_hold),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .head_count      (head_count),
    .head_complete   (head_complete),
    .next_valid      (next_valid),
    .next_sample     (next_sample),
    .det_index       (det_index),
    .queue_empty     (queue_empty),
    .intake_closed   (intake_closed),
    .onset_counted   (onset_counted),
    .onset_lost      (onset_lost),
    .live            (live)
  );

  // Residual history, templates and the fit
  ppu_history u_history (
    .clk           (core_clock),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .sample_y      (sample_y),
    .written_index (written_index),
    .read_enable   (history_read_enable),
    .read_row      (history_read_row),
    .read_data     (history_read_data),
    .write_enable  (history_write_enable),
    .write_row     (history_write_row),
    .write_data    (history_write_data),
    .write_mask    (history_write_mask)
  );

  ppu_template u_template (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .tpl_write (tpl_write),
    .tpl_read  (tpl_read),
    .tpl_addr  (tpl_addr),
    .tpl_wdata (tpl_wdata),
    .tpl_rdata (tpl_rdata),
    .fit_read  (template_read),
    .fit_addr  (template_addr),
    .fit_rdata (template_data)
  );

  ppu_fit #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_fit (
    .clk                  (core_clock),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_key             (head_key),
    .head_count           (head_count),
    .head_complete        (head_complete),
    .next_valid           (next_valid),
    .next_sample          (next_sample),
    .pop                  (pop),
    .written_index        (written_index),
    .history_read_enable  (history_read_enable),
    .history_read_row     (history_read_row),
    .history_read_data    (history_read_data),
    .history_write_enable (history_write_enable),
    .history_write_row    (history_write_row),
    .history_write_data   (history_write_data),
    .history_write_mask   (history_write_mask),
    .template_read        (template_read),
    .template_addr        (template_addr),
    .template_data        (template_data),
    .space                (space),
    .push                 (push),
    .push_key             (push_key),
    .push_data            (push_data),
    .engine_valid         (engine_valid),
    .engine_key           (engine_key),
    .residual_threshold   (residual_threshold_q),
    .stat_event           (fit_event),
    .stat_unresolved      (fit_unresolved)
  );

  // Events and watermark
  ppu_event_out u_event_out (
    .clk           (core_clock),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_key      (push_key),
    .push_data     (push_data),
    .space         (space),
    .engine_valid  (engine_valid),
    .engine_key    (engine_key),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .det_index     (det_index),
    .queue_empty   (queue_empty),
    .intake_closed (intake_closed),
    .onset_lost    (onset_lost != 2'd0),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_key       (evt_key),
    .evt_data      (evt_data),
    .wm_key        (wm_key),
    .wm_unbounded  (wm_unbounded),
    .empty         (event_empty)
  );

  // Status
  always_ff @(posedge core_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stat_idle_q       <= 1'b0;
      stat_onset_q      <= 1'b0;
      stat_event_q      <= 1'b0;
      stat_lost_q       <= '0;
      stat_unresolved_q <= 1'b0;
      stat_live_q       <= 1'b0;
    end else begin
      stat_idle_q       <= !ctl_run && queue_empty && !engine_valid && event_empty;
      stat_onset_q      <= onset_counted;
      stat_event_q      <= fit_event;
      stat_lost_q       <= onset_lost;
      stat_unresolved_q <= fit_unresolved;
      stat_live_q       <= live;
    end
  end

  assign stat_idle       = stat_idle_q;
  assign stat_index      = next_index;
  assign stat_onset      = stat_onset_q;
  assign stat_event      = stat_event_q;
  assign stat_lost       = stat_lost_q;
  assign stat_unresolved = stat_unresolved_q;
  assign stat_live       = stat_live_q;

  // Scan outputs
  // The flow restitches the chains; in RTL each output is a lock-up latch
  // behind its own input.
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    ppu_lockup_latch u_lockup (
      .clk (core_clock),
      .d   (scan_in[chain]),
      .q   (scan_out[chain])
    );
  end

endmodule

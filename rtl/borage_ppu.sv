// Four-lane pile-up recovery pulse processor: four ppu_lane partitions, the
// time-order merge into the event buffer, counters and the APB port.
module borage_ppu (
  // Core clock and control strobes
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ctl_run,
  input  logic        ctl_veto,
  input  logic        ctl_ts_reset,

  // ADC sample buses, west
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [13:0] adc_data0,
  input  logic [13:0] adc_data1,
  input  logic [13:0] adc_data2,
  input  logic [13:0] adc_data3,

  // Event stream, east
  input  logic        ro_clk,
  input  logic        ro_rst_n,
  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  // APB3, north
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_clock;
  logic             adc_clock;
  logic             ro_clock;
  logic             apb_clock;

  logic             rst_core_n;
  logic             core_hold_n;
  logic             adc_hold_core_n;
  logic             ro_hold_core_n;
  logic             rst_adc_side_n;
  logic             core_reset_adc_n;
  logic             rst_ro_n;
  logic             ro_hold_n;
  logic             core_hold_ro_n;
  logic             rst_apb_n;
  logic             core_hold_apb_n;
  logic             core_reset_apb_n;

  logic             run;
  logic             veto;
  logic             ts_reset;
  logic             index_load;
  logic [37:0]      index_value;
  logic             adc_ts_mark;
  logic [31:0]      merged_marks;

  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0][42:0] lane_key;
  logic [3:0][61:0] lane_data;
  logic [3:0][42:0] lane_wm_key;
  logic [3:0]       lane_wm_unbounded;
  logic [3:0]       stat_idle;
  logic [3:0][37:0] stat_index;
  logic [3:0]       stat_onset;
  logic [3:0]       stat_event;
  logic [3:0][1:0]  stat_lost;
  logic [3:0]       stat_unresolved;
  logic [3:0]       stat_live;
  logic [2:0][7:0]  scan_chain;

  logic [3:0]       cfg_write;
  logic [1:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       tpl_write;
  logic [3:0]       tpl_read;
  logic [7:0]       tpl_addr;
  logic [47:0]      tpl_wdata;
  logic [3:0][47:0] tpl_rdata;

  logic [3:0]       head_valid;
  logic [3:0][42:0] head_key;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_pop;
  logic [3:0][42:0] wm_key;
  logic [3:0]       wm_unbounded;

  logic             merge_valid;
  logic [63:0]      merge_data;
  logic             merge_ready;
  logic [9:0]       dropped;
  logic             buffer_empty;
  logic             buffer_full;
  logic             fetch_ready;
  logic             release_word;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             flush;

  logic             period_write;
  logic [31:0]      period_wdata;
  logic [31:0]      period;
  logic [31:0]      snap_count;
  logic [21:0][31:0] snapshot;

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

  ppu_clock_mux u_ro_clock_mux (
    .clk_func  (ro_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (ro_clock)
  );

  ppu_clock_mux u_apb_clock_mux (
    .clk_func  (pclk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // Resets
  ppu_reset u_reset (
    .clk_core         (core_clock),
    .adc_clk          (adc_clock),
    .ro_clk           (ro_clock),
    .pclk             (apb_clock),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .adc_rst_n        (adc_rst_n),
    .ro_rst_n         (ro_rst_n),
    .presetn          (presetn),
    .rst_core_n       (rst_core_n),
    .core_hold_n      (core_hold_n),
    .adc_hold_core_n  (adc_hold_core_n),
    .ro_hold_core_n   (ro_hold_core_n),
    .rst_adc_side_n   (rst_adc_side_n),
    .core_reset_adc_n (core_reset_adc_n),
    .rst_ro_n         (rst_ro_n),
    .ro_hold_n        (ro_hold_n),
    .core_hold_ro_n   (core_hold_ro_n),
    .rst_apb_n        (rst_apb_n),
    .core_hold_apb_n  (core_hold_apb_n),
    .core_reset_apb_n (core_reset_apb_n)
  );

  // Control strobes and timestamp mark
  ppu_strobes u_strobes (
    .clk          (core_clock),
    .rst_n        (rst_core_n),
    .ctl_run      (ctl_run),
    .ctl_veto     (ctl_veto),
    .ctl_ts_reset (ctl_ts_reset),
    .adc_hold_n   (adc_hold_core_n),
    .lane_index   (stat_index),
    .run          (run),
    .veto         (veto),
    .ts_reset     (ts_reset),
    .index_load   (index_load),
    .index_value  (index_value)
  );

  ppu_ts_mark u_ts_mark (
    .clk_core         (core_clock),
    .rst_core_n       (rst_core_n),
    .adc_hold_core_n  (adc_hold_core_n),
    .ts_reset         (ts_reset),
    .merged_marks     (merged_marks),
    .adc_clk          (adc_clock),
    .core_reset_adc_n (core_reset_adc_n),
    .adc_ts_mark      (adc_ts_mark)
  );

  // Lanes, north to south, chained for scan
  ppu_lane u_lane0 (
    .adc_clk         (adc_clock),
    .adc_rst_n       (rst_adc_side_n),
    .adc_data        (adc_data0),
    .adc_ts_mark     (adc_ts_mark),
    .clk_core        (core_clock),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (adc_hold_core_n),
    .ctl_run         (run),
    .ctl_veto        (veto),
    .ctl_index_load  (index_load),
    .ctl_index_value (index_value),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .tpl_write       (tpl_write[0]),
    .tpl_read        (tpl_read[0]),
    .tpl_addr        (tpl_addr),
    .tpl_wdata       (tpl_wdata),
    .tpl_rdata       (tpl_rdata[0]),
    .evt_valid       (lane_valid[0]),
    .evt_ready       (lane_ready[0]),
    .evt_key         (lane_key[0]),
    .evt_data        (lane_data[0]),
    .wm_key          (lane_wm_key[0]),
    .wm_unbounded    (lane_wm_unbounded[0]),
    .stat_idle       (stat_idle[0]),
    .stat_index      (stat_index[0]),
    .stat_onset      (stat_onset[0]),
    .stat_event      (stat_event[0]),
    .stat_lost       (stat_lost[0]),
    .stat_unresolved (stat_unresolved[0]),
    .stat_live       (stat_live[0]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_chain[0])
  );

  ppu_lane u_lane1 (
    .adc_clk         (adc_clock),
    .adc_rst_n       (rst_adc_side_n),
    .adc_data        (adc_data1),
    .adc_ts_mark     (adc_ts_mark),
    .clk_core        (core_clock),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (adc_hold_core_n),
    .ctl_run         (run),
    .ctl_veto        (veto),
    .ctl_index_load  (index_load),
    .ctl_index_value (index_value),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .tpl_write       (tpl_write[1]),
    .tpl_read        (tpl_read[1]),
    .tpl_addr        (tpl_addr),
    .tpl_wdata       (tpl_wdata),
    .tpl_rdata       (tpl_rdata[1]),
    .evt_valid       (lane_valid[1]),
    .evt_ready       (lane_ready[1]),
    .evt_key         (lane_key[1]),
    .evt_data        (lane_data[1]),
    .wm_key          (lane_wm_key[1]),
    .wm_unbounded    (lane_wm_unbounded[1]),
    .stat_idle       (stat_idle[1]),
    .stat_index      (stat_index[1]),
    .stat_onset      (stat_onset[1]),
    .stat_event      (stat_event[1]),
    .stat_lost       (stat_lost[1]),
    .stat_unresolved (stat_unresolved[1]),
    .stat_live       (stat_live[1]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  ppu_lane u_lane2 (
    .adc_clk         (adc_clock),
    .adc_rst_n       (rst_adc_side_n),
    .adc_data        (adc_data2),
    .adc_ts_mark     (adc_ts_mark),
    .clk_core        (core_clock),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (adc_hold_core_n),
    .ctl_run         (run),
    .ctl_veto        (veto),
    .ctl_index_load  (index_load),
    .ctl_index_value (index_value),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .tpl_write       (tpl_write[2]),
    .tpl_read        (tpl_read[2]),
    .tpl_addr        (tpl_addr),
    .tpl_wdata       (tpl_wdata),
    .tpl_rdata       (tpl_rdata[2]),
    .evt_valid       (lane_valid[2]),
    .evt_ready       (lane_ready[2]),
    .evt_key         (lane_key[2]),
    .evt_data        (lane_data[2]),
    .wm_key          (lane_wm_key[2]),
    .wm_unbounded    (lane_wm_unbounded[2]),
    .stat_idle       (stat_idle[2]),
    .stat_index      (stat_index[2]),
    .stat_onset      (stat_onset[2]),
    .stat_event      (stat_event[2]),
    .stat_lost       (stat_lost[2]),
    .stat_unresolved (stat_unresolved[2]),
    .stat_live       (stat_live[2]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  ppu_lane u_lane3 (
    .adc_clk         (adc_clock),
    .adc_rst_n       (rst_adc_side_n),
    .adc_data        (adc_data3),
    .adc_ts_mark     (adc_ts_mark),
    .clk_core        (core_clock),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (adc_hold_core_n),
    .ctl_run         (run),
    .ctl_veto        (veto),
    .ctl_index_load  (index_load),
    .ctl_index_value (index_value),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .tpl_write       (tpl_write[3]),
    .tpl_read        (tpl_read[3]),
    .tpl_addr        (tpl_addr),
    .tpl_wdata       (tpl_wdata),
    .tpl_rdata       (tpl_rdata[3]),
    .evt_valid       (lane_valid[3]),
    .evt_ready       (lane_ready[3]),
    .evt_key         (lane_key[3]),
    .evt_data        (lane_data[3]),
    .wm_key          (lane_wm_key[3]),
    .wm_unbounded    (lane_wm_unbounded[3]),
    .stat_idle       (stat_idle[3]),
    .stat_index      (stat_index[3]),
    .stat_onset      (stat_onset[3]),
    .stat_event      (stat_event[3]),
    .stat_lost       (stat_lost[3]),
    .stat_unresolved (stat_unresolved[3]),
    .stat_live       (stat_live[3]),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_out)
  );

  // Lane links
  ppu_lane_link #(
    .LANE (2'd0)
  ) u_link0 (
    .clk               (core_clock),
    .rst_n             (rst_core_n),
    .lane_valid        (lane_valid[0]),
    .lane_key          (lane_key[0]),
    .lane_data         (lane_data[0]),
    .lane_ready        (lane_ready[0]),
    .lane_wm_key       (lane_wm_key[0]),
    .lane_wm_unbounded (lane_wm_unbounded[0]),
    .head_valid        (head_valid[0]),
    .head_key          (head_key[0]),
    .head_data         (head_data[0]),
    .head_pop          (head_pop[0]),
    .wm_key            (wm_key[0]),
    .wm_unbounded      (wm_unbounded[0])
  );

  ppu_lane_link #(
    .LANE (2'd1)
  ) u_link1 (
    .clk               (core_clock),
    .rst_n             (rst_core_n),
    .lane_valid        (lane_valid[1]),
    .lane_key          (lane_key[1]),
    .lane_data         (lane_data[1]),
    .lane_ready        (lane_ready[1]),
    .lane_wm_key       (lane_wm_key[1]),
    .lane_wm_unbounded (lane_wm_unbounded[1]),
    .head_valid        (head_valid[1]),
    .head_key          (head_key[1]),
    .head_data         (head_data[1]),
    .head_pop          (head_pop[1]),
    .wm_key            (wm_key[1]),
    .wm_unbounded      (wm_unbounded[1])
  );

  ppu_lane_link #(
    .LANE (2'd2)
  ) u_link2 (
    .clk               (core_clock),
    .rst_n             (rst_core_n),
    .lane_valid        (lane_valid[2]),
    .lane_key          (lane_key[2]),
    .lane_data         (lane_data[2]),
    .lane_ready        (lane_ready[2]),
    .lane_wm_key       (lane_wm_key[2]),
    .lane_wm_unbounded (lane_wm_unbounded[2]),
    .head_valid        (head_valid[2]),
    .head_key          (head_key[2]),
    .head_data         (head_data[2]),
    .head_pop          (head_pop[2]),
    .wm_key            (wm_key[2]),
    .wm_unbounded      (wm_unbounded[2])
  );

  ppu_lane_link #(
    .LANE (2'd3)
  ) u_link3 (
    .clk               (core_clock),
    .rst_n             (rst_core_n),
    .lane_valid        (lane_valid[3]),
    .lane_key          (lane_key[3]),
    .lane_data         (lane_data[3]),
    .lane_ready        (lane_ready[3]),
    .lane_wm_key       (lane_wm_key[3]),
    .lane_wm_unbounded (lane_wm_unbounded[3]),
    .head_valid        (head_valid[3]),
    .head_key          (head_key[3]),
    .head_data         (head_data[3]),
    .head_pop          (head_pop[3]),
    .wm_key            (wm_key[3]),
    .wm_unbounded      (wm_unbounded[3])
  );

  // Merge, event buffer and stream
  ppu_merge u_merge (
    .clk          (core_clock),
    .rst_n        (rst_core_n),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .wm_key       (wm_key),
    .wm_unbounded (wm_unbounded),
    .out_valid    (merge_valid),
    .out_data     (merge_data),
    .out_ready    (merge_ready)
  );

  ppu_event_buffer u_event_buffer (
    .clk_core       (core_clock),
    .rst_core_n     (rst_core_n),
    .core_hold_n    (core_hold_n),
    .ro_hold_core_n (ro_hold_core_n),
    .in_valid       (merge_valid),
    .in_data        (merge_data),
    .in_ready       (merge_ready),
    .dropped        (dropped),
    .buffer_empty   (buffer_empty),
    .buffer_full    (buffer_full),
    .ro_clk         (ro_clock),
    .rst_ro_n       (rst_ro_n),
    .ro_hold_n      (ro_hold_n),
    .core_hold_ro_n (core_hold_ro_n),
    .fetch_ready    (fetch_ready),
    .release_word   (release_word),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .flush          (flush)
  );

  ppu_stream_out u_stream_out (
    .clk          (ro_clock),
    .rst_n        (rst_ro_n),
    .flush        (flush),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .fetch_ready  (fetch_ready),
    .release_word (release_word),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready)
  );

  // Counters and APB
  ppu_counters u_counters (
    .clk             (core_clock),
    .rst_n           (rst_core_n),
    .stat_onset      (stat_onset),
    .stat_event      (stat_event),
    .stat_lost       (stat_lost),
    .stat_unresolved (stat_unresolved),
    .stat_live       (stat_live),
    .run             (run),
    .dropped         (dropped),
    .period_write    (period_write),
    .period_wdata    (period_wdata),
    .period          (period),
    .snap_count      (snap_count),
    .snapshot        (snapshot)
  );

  ppu_apb u_apb (
    .pclk             (apb_clock),
    .rst_n            (rst_apb_n),
    .core_hold_apb_n  (core_hold_apb_n),
    .core_reset_apb_n (core_reset_apb_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr[11:2]),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .clk_core         (core_clock),
    .rst_core_n       (rst_core_n),
    .core_hold_n      (core_hold_n),
    .lane_idle        (stat_idle),
    .adc_hold_n       (adc_hold_core_n),
    .ro_hold_n        (ro_hold_core_n),
    .buffer_empty     (buffer_empty),
    .buffer_full      (buffer_full),
    .merged_marks     (merged_marks),
    .period_write     (period_write),
    .period_wdata     (period_wdata),
    .period           (period),
    .snap_count       (snap_count),
    .snapshot         (snapshot),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .tpl_write        (tpl_write),
    .tpl_read         (tpl_read),
    .tpl_addr         (tpl_addr),
    .tpl_wdata        (tpl_wdata),
    .tpl_rdata        (tpl_rdata)
  );

endmodule

// Four-state reset check of ppu_lane, for its RTL and its netlist
`timescale 1ns/10ps

module xprop_lane_tb;

  // Resets start high and fall at 10 ns, before the first clock edge, so
  // that every flop sees a real falling edge on its reset pin.
  logic clk_core = 0;
  logic adc_clk = 0;
  logic rst_core_n = 1;
  logic adc_rst_n = 1;
  logic rst_adc_n = 1;

  initial begin
    #20.0;
    fork
      forever #4.348 clk_core = ~clk_core;
      forever #10.0 adc_clk = ~adc_clk;
    join
  end

  logic        evt_valid;
  logic [42:0] evt_key;
  logic [61:0] evt_data;
  logic [42:0] wm_key;
  logic        wm_unbounded;
  logic        stat_idle;
  logic [37:0] stat_index;
  logic        stat_onset;
  logic        stat_event;
  logic [1:0]  stat_lost;
  logic        stat_unresolved;
  logic        stat_live;
  logic [47:0] tpl_rdata;
  logic [7:0]  scan_out;

  // A quiet baseline, run high and the event port always ready
  ppu_lane dut (
    .adc_clk         (adc_clk),
    .adc_rst_n       (adc_rst_n),
    .adc_data        (14'd1000),
    .adc_ts_mark     (1'b0),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_adc_n       (rst_adc_n),
    .ctl_run         (1'b1),
    .ctl_veto        (1'b0),
    .ctl_index_load  (1'b0),
    .ctl_index_value (38'd0),
    .cfg_write       (1'b0),
    .cfg_addr        (2'd0),
    .cfg_wdata       (16'd0),
    .tpl_write       (1'b0),
    .tpl_read        (1'b0),
    .tpl_addr        (8'd0),
    .tpl_wdata       (48'd0),
    .tpl_rdata       (tpl_rdata),
    .evt_valid       (evt_valid),
    .evt_ready       (1'b1),
    .evt_key         (evt_key),
    .evt_data        (evt_data),
    .wm_key          (wm_key),
    .wm_unbounded    (wm_unbounded),
    .stat_idle       (stat_idle),
    .stat_index      (stat_index),
    .stat_onset      (stat_onset),
    .stat_event      (stat_event),
    .stat_lost       (stat_lost),
    .stat_unresolved (stat_unresolved),
    .stat_live       (stat_live),
    .test_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Unknown values
  // Control outputs must be known in every sample. Data outputs count only
  // where their qualifier says they hold something.
  bit    checking = 0;
  int    samples = 0;
  int    bounded = 0;
  int    unknown_count [string];
  realtime first_unknown [string];

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      expect_known("evt_valid", 64'(evt_valid));
      expect_known("wm_unbounded", 64'(wm_unbounded));
      expect_known("stat_idle", 64'(stat_idle));
      expect_known("stat_index", 64'(stat_index));
      expect_known("stat_onset", 64'(stat_onset));
      expect_known("stat_event", 64'(stat_event));
      expect_known("stat_lost", 64'(stat_lost));
      expect_known("stat_unresolved", 64'(stat_unresolved));
      expect_known("stat_live", 64'(stat_live));
      if (evt_valid === 1'b1) begin
        expect_known("evt_key while evt_valid", 64'(evt_key));
        expect_known("evt_data while evt_valid", 64'(evt_data));
      end
      if (wm_unbounded === 1'b0) begin
        bounded++;
        expect_known("wm_key while bounded", 64'(wm_key));
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The lane's resets come as the top's reset block gives them. The ADC side
  // is also reset by a core reset, and rst_adc_n is the core domain's copy of
  // the ADC side's reset, released four adc_clk cycles after it.
  task automatic release_adc_side();
    repeat (2) @(negedge adc_clk);
    adc_rst_n = 1;
    repeat (4) @(negedge adc_clk);
    repeat (2) @(negedge clk_core);
    rst_adc_n = 1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #10.0;
    rst_core_n = 0;
    adc_rst_n = 0;
    rst_adc_n = 0;

    // Power-up reset, checked from its second microsecond on
    #1000.0;
    checking = 1;
    #1000.0;
    @(negedge clk_core);
    rst_core_n = 1;
    release_adc_side();
    core_cycles(400);

    // Core reset
    @(negedge clk_core);
    rst_core_n = 0;
    adc_rst_n = 0;
    rst_adc_n = 0;
    core_cycles(20);
    @(negedge clk_core);
    rst_core_n = 1;
    release_adc_side();
    core_cycles(300);

    // ADC reset
    @(negedge adc_clk);
    adc_rst_n = 0;
    repeat (2) @(negedge clk_core);
    rst_adc_n = 0;
    core_cycles(40);
    release_adc_side();
    core_cycles(300);

    $display("xprop: %0d samples of ppu_lane's outputs from 1 us into the first reset", samples);
    $display("xprop: watermark bounded in %0d samples, stat_index at %0d", bounded, stat_index);
    $display("xprop: data outputs judged only when qualified: evt_key and evt_data with evt_valid, wm_key with wm_unbounded low");
    if (unknown_count.size() == 0) begin
      $display("XPROP PASS: no control output of ppu_lane unknown after reset");
    end else begin
      foreach (unknown_count[name]) begin
        $display("xprop: %s unknown in %0d samples, first at %0t", name, unknown_count[name], first_unknown[name]);
      end
      $display("XPROP FAIL: unknown outputs of ppu_lane after reset: %0d", unknown_count.size());
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("XPROP FAIL: time-out");
    $fatal(1, "four-state check timed out");
  end

endmodule

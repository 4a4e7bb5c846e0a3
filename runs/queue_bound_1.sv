// Stimulus of runs/queue_bound_1.rst: chains of cut APB writes around a core reset
`timescale 1ns/1ps
module queue_bound_bench;

  localparam int WRITES = 8;

  real core_half = 4.348;
  real pclk_half = 18.0;

  logic clk_core = 0;
  logic pclk = 0;
  logic core_rst_n = 0;
  logic presetn = 1;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic [11:2] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

  logic rst_core_n;
  logic core_hold_n;
  logic rst_apb_n;
  logic core_hold_apb_n;
  logic core_reset_apb_n;
  logic [3:0] cfg_write;
  logic [15:0] cfg_wdata;

  bit done [WRITES];
  int trial = 0;
  int first_kind = 0;

  always #(core_half) clk_core = ~clk_core;
  always #(pclk_half) pclk = ~pclk;

  // Resets and port as the top wires them, lanes idle
  ppu_reset u_reset (
    .clk_core         (clk_core),
    .adc_clk          (1'b0),
    .ro_clk           (1'b0),
    .pclk             (pclk),
    .test_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .adc_rst_n        (1'b1),
    .ro_rst_n         (1'b1),
    .presetn          (presetn),
    .rst_core_n       (rst_core_n),
    .core_hold_n      (core_hold_n),
    .adc_hold_core_n  (),
    .ro_hold_core_n   (),
    .rst_adc_side_n   (),
    .core_reset_adc_n (),
    .rst_ro_n         (),
    .ro_hold_n        (),
    .core_hold_ro_n   (),
    .rst_apb_n        (rst_apb_n),
    .core_hold_apb_n  (core_hold_apb_n),
    .core_reset_apb_n (core_reset_apb_n)
  );

  ppu_apb u_apb (
    .pclk             (pclk),
    .rst_n            (rst_apb_n),
    .core_hold_apb_n  (core_hold_apb_n),
    .core_reset_apb_n (core_reset_apb_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (1'b1),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (),
    .apb_ready        (),
    .apb_slverr       (),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_hold_n      (core_hold_n),
    .lane_idle        (4'hF),
    .adc_hold_n       (1'b1),
    .ro_hold_n        (1'b1),
    .buffer_empty     (1'b1),
    .buffer_full      (1'b0),
    .merged_marks     ('0),
    .period_write     (),
    .period_wdata     (),
    .period           ('0),
    .snap_count       ('0),
    .snapshot         ('0),
    .cfg_write        (cfg_write),
    .cfg_addr         (),
    .cfg_wdata        (cfg_wdata),
    .tpl_write        (),
    .tpl_read         (),
    .tpl_addr         (),
    .tpl_wdata        (),
    .tpl_rdata        ('0)
  );

  // Register writes carried out in this trial
  always @(posedge clk_core)
    if (|cfg_write && cfg_wdata[15:4] == 12'(trial))
      done[cfg_wdata[3:0]] = 1;

  // One trial: core_rst_n low for 1 us, then a chain of eight writes with setup phases three pclk
  // periods apart, each cut by presetn from 0.5 ns after its setup edge for 5 ns. core_rst_n
  // rises at a random time 2 to 5 pclk periods after the first setup edge, so the second write is
  // sampled anywhere from two periods before the release to one after it. Writes 0 and 1 are
  // register writes, template stores or template loads (first_kind 0, 1, 2), the rest register
  // writes to ONSET_THRESHOLD carrying the trial and write number.
  task automatic run_trial(output bit lost, output real release_after);
    real first_sample;
    int first_done;

    trial++;
    foreach (done[i])
      done[i] = 0;
    @(posedge clk_core);
    #1;
    core_rst_n = 0;
    #(1000.0 + ($urandom % 100000) / 1000.0);
    @(posedge pclk);
    first_sample = $realtime + 2.0 * pclk_half;
    release_after = (2.0 + ($urandom % 3000) / 1000.0) * 2.0 * pclk_half;
    fork
      begin
        #(2.0 * pclk_half + release_after);
        core_rst_n = 1;
      end
      for (int k = 0; k < WRITES; k++) begin
        @(negedge pclk);
        apb_sel = 1;
        apb_enable = 0;
        apb_addr = {4'h1, 2'(k % 4), 4'h0};
        apb_wdata = 32'({12'(trial), 4'(k)});
        if (k < 2 && first_kind == 1)
          apb_addr = {4'h0, 6'h0A};
        if (k < 2 && first_kind == 2)
          apb_addr = {4'h0, 6'h0B};
        @(posedge pclk);
        #0.5;
        presetn = 0;
        apb_sel = 0;
        #5.0;
        presetn = 1;
        repeat (2) @(posedge pclk);
      end
    join
    #4000;

    // Refused writes come first, and none may be missing after the first carried out
    lost = 0;
    first_done = first_kind == 0 ? -1 : 1;
    for (int k = first_kind == 0 ? 0 : 2; k < WRITES; k++) begin
      if (done[k] && first_done < 0)
        first_done = k;
      if (!done[k] && first_done >= 0)
        lost = 1;
    end
    if (first_done < 0)
      lost = 1;
  endtask

  initial begin
    int period_from;
    int period_to;
    int divisor;
    int trials;
    int lost_trials;
    bit lost;
    real release_after;

    if (!$value$plusargs("core_half=%f", core_half))
      core_half = 4.348;
    if (!$value$plusargs("first_kind=%d", first_kind))
      first_kind = 0;
    if (!$value$plusargs("from=%d", period_from))
      period_from = 350;
    if (!$value$plusargs("to=%d", period_to))
      period_to = period_from;
    if (!$value$plusargs("divisor=%d", divisor))
      divisor = 10;
    if (!$value$plusargs("trials=%d", trials))
      trials = 1000;

    // One core reset after power-up, since the queue's pointers have no reset
    presetn = 0;
    #100;
    presetn = 1;
    @(posedge clk_core);
    #1;
    core_rst_n = 0;
    #1000;
    core_rst_n = 1;
    #2000;

    for (int period = period_from; period <= period_to; period++) begin
      pclk_half = period / (2.0 * divisor);
      lost_trials = 0;
      for (int t = 0; t < trials; t++) begin
        run_trial(lost, release_after);
        if (lost) begin
          lost_trials++;
          if (lost_trials <= 2) begin
            automatic string pattern = "";
            foreach (done[i])
              pattern = {pattern, done[i] ? "1" : "0"};
            $display("  lost: release %0.2f ns after the first setup edge, writes done %s", release_after,
                     pattern);
          end
        end
      end
      $display("clk_core %0.3f ns, pclk %0.3f ns, first kind %0d: %0d of %0d trials lost a write",
               2.0 * core_half, 2.0 * pclk_half, first_kind, lost_trials, trials);
    end
    $finish;
  end

endmodule

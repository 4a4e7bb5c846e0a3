// Four-state reset check of borage_ppu
`timescale 1ns/10ps

module xprop_top_tb;

  // Resets start high and fall at 10 ns, before the first clock edge, so
  // that every flop sees a real falling edge on its reset pin.
  logic clk_core = 0;
  logic adc_clk = 0;
  logic ro_clk = 0;
  logic pclk = 0;
  logic core_rst_n = 1;
  logic adc_rst_n = 1;
  logic ro_rst_n = 1;
  logic presetn = 1;

  initial begin
    #20.0;
    fork
      forever #4.348 clk_core = ~clk_core;
      forever #10.0 adc_clk = ~adc_clk;
      forever #8.0 ro_clk = ~ro_clk;
      forever #20.0 pclk = ~pclk;
    join
  end

  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic [7:0]  scan_out;

  // Quiet samples, run high and the stream always ready
  borage_ppu dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .ctl_run      (1'b1),
    .ctl_veto     (1'b0),
    .ctl_ts_reset (1'b0),
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_data0    (14'd1000),
    .adc_data1    (14'd1000),
    .adc_data2    (14'd1000),
    .adc_data3    (14'd1000),
    .ro_clk       (ro_clk),
    .ro_rst_n     (ro_rst_n),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (1'b1),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Unknown values
  // Control outputs must be known in every sample, the lanes' included. Data
  // outputs count only where their qualifier says they hold something.
  bit      checking = 0;
  int      samples = 0;
  int      reads = 0;
  int      unknown_count [string];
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

`define XPROP_LANE(L) \
      expect_known(`"u_lane``L.evt_valid`", 64'(dut.u_lane``L.evt_valid)); \
      expect_known(`"u_lane``L.wm_unbounded`", 64'(dut.u_lane``L.wm_unbounded)); \
      expect_known(`"u_lane``L.stat_idle`", 64'(dut.u_lane``L.stat_idle)); \
      expect_known(`"u_lane``L.stat_index`", 64'(dut.u_lane``L.stat_index)); \
      expect_known(`"u_lane``L.stat_onset`", 64'(dut.u_lane``L.stat_onset)); \
      expect_known(`"u_lane``L.stat_event`", 64'(dut.u_lane``L.stat_event)); \
      expect_known(`"u_lane``L.stat_lost`", 64'(dut.u_lane``L.stat_lost)); \
      expect_known(`"u_lane``L.stat_unresolved`", 64'(dut.u_lane``L.stat_unresolved)); \
      expect_known(`"u_lane``L.stat_live`", 64'(dut.u_lane``L.stat_live)); \
      if (dut.u_lane``L.wm_unbounded === 1'b0) begin \
        expect_known(`"u_lane``L.wm_key while bounded`", 64'(dut.u_lane``L.wm_key)); \
      end

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      expect_known("evt_valid", 64'(evt_valid));
      expect_known("apb_ready", 64'(apb_ready));
      expect_known("apb_slverr", 64'(apb_slverr));
      if (evt_valid === 1'b1) begin
        expect_known("evt_data while evt_valid", evt_data);
      end
      `XPROP_LANE(0)
      `XPROP_LANE(1)
      `XPROP_LANE(2)
      `XPROP_LANE(3)
    end
  end

`undef XPROP_LANE

  // APB read, with PRDATA judged in the cycle that PREADY is high
  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_sel <= 1;
    apb_write <= 0;
    apb_addr <= address;
    @(posedge pclk);
    apb_enable <= 1;
    do begin
      @(posedge pclk);
    end while (apb_ready !== 1'b1);
    expect_known("apb_rdata while apb_ready", 64'(apb_rdata));
    reads++;
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #10.0;
    core_rst_n = 0;
    adc_rst_n = 0;
    ro_rst_n = 0;
    presetn = 0;

    // Power-up reset, checked from its second microsecond on
    #1000.0;
    checking = 1;
    #1000.0;
    core_rst_n = 1;
    adc_rst_n = 1;
    ro_rst_n = 1;
    presetn = 1;
    core_cycles(300);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h104);

    // Each reset alone
    core_rst_n = 0;
    core_cycles(20);
    core_rst_n = 1;
    core_cycles(300);
    apb_read(12'h004);

    adc_rst_n = 0;
    core_cycles(20);
    adc_rst_n = 1;
    core_cycles(300);
    apb_read(12'h004);

    ro_rst_n = 0;
    core_cycles(20);
    ro_rst_n = 1;
    core_cycles(300);
    apb_read(12'h004);

    presetn = 0;
    core_cycles(20);
    presetn = 1;
    core_cycles(300);
    apb_read(12'h004);

    $display("xprop: %0d samples of borage_ppu's outputs from 1 us into the first reset, %0d APB reads", samples,
             reads);
    $display("xprop: data outputs judged only when qualified: evt_data with evt_valid, apb_rdata with apb_ready, wm_key with wm_unbounded low");
    if (unknown_count.size() == 0) begin
      $display("XPROP PASS: no control output of borage_ppu unknown after reset");
    end else begin
      foreach (unknown_count[name]) begin
        $display("xprop: %s unknown in %0d samples, first at %0t", name, unknown_count[name], first_unknown[name]);
      end
      $display("XPROP FAIL: unknown outputs of borage_ppu after reset: %0d", unknown_count.size());
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("XPROP FAIL: time-out");
    $fatal(1, "four-state check timed out");
  end

endmodule

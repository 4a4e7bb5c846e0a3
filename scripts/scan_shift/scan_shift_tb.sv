// Scan shift through every chain of a stitched netlist, in mode shift
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 128;
  localparam int FLUSH_MARGIN = 16;
  localparam int MAX_CYCLES = 4096;

  // Test clock at its 40 ns period, functional clocks left running
  logic test_clk = 0;
  logic clk_core = 0;
  logic adc_clk = 0;
  logic ro_clk = 0;
  logic pclk = 0;

  always #20.0 test_clk = ~test_clk;
  always #4.348 clk_core = ~clk_core;
  always #10.0 adc_clk = ~adc_clk;
  always #8.0 ro_clk = ~ro_clk;
  always #20.0 pclk = ~pclk;

  logic              test_mode = 1;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Design under test
  // Resets are held inactive and every other input at 0.
`ifdef LEVEL_TOP
  borage_ppu dut (
    .clk_core     (clk_core),
    .core_rst_n   (1'b1),
    .ctl_run      (1'b0),
    .ctl_veto     (1'b0),
    .ctl_ts_reset (1'b0),
    .adc_clk      (adc_clk),
    .adc_rst_n    (1'b1),
    .adc_data0    (14'd0),
    .adc_data1    (14'd0),
    .adc_data2    (14'd0),
    .adc_data3    (14'd0),
    .ro_clk       (ro_clk),
    .ro_rst_n     (1'b1),
    .evt_ready    (1'b0),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  ppu_lane dut (
    .adc_clk         (adc_clk),
    .adc_rst_n       (1'b1),
    .adc_data        (14'd0),
    .adc_ts_mark     (1'b0),
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
    .rst_adc_n       (1'b1),
    .ctl_run         (1'b0),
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
    .evt_ready       (1'b0),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  int   expected [CHAINS];
  int   measured [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen_low [CHAINS][MAX_CYCLES];
  logic seen_high [CHAINS][MAX_CYCLES];

  // Pattern bits
  // Each chain gets its own 16-bit LFSR seed, so that two crossed chains
  // never deliver each other's bits unnoticed. Bit 0 is always a 1 and marks
  // the head of the pattern after the flush.
  function automatic logic pattern_bit(int chain, int position);
    logic [15:0] state;
    if (position == 0) begin
      return 1'b1;
    end
    state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    for (int i = 0; i < position; i++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  int  longest;
  int  cycles;
  int  failures;
  bit  output_latch;
  bit  chain_ok;
  string name;

  initial begin
    failures = 0;
    longest = 0;
    output_latch = $test$plusargs("output_latch");
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, expected[k])) begin
        $display("SCAN SHIFT FAIL: no expected length for chain %0d", k);
        $fatal(1, "scan shift failed");
      end
      longest = expected[k] > longest ? expected[k] : longest;
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1, "scan shift failed");
    end

    // Flush with zeros
    repeat (longest + FLUSH_MARGIN) begin
      @(negedge test_clk);
      scan_in = '0;
    end

    // Pattern in, low and high phase of scan_out recorded
    for (int s = 0; s < cycles; s++) begin
      @(negedge test_clk);
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][s] = s < PATTERN_BITS ? pattern_bit(k, s) : 1'b0;
        scan_in[k] = sent[k][s];
      end
      #10.0;
      for (int k = 0; k < CHAINS; k++) begin
        seen_low[k][s] = scan_out[k];
      end
      @(posedge test_clk);
      #10.0;
      for (int k = 0; k < CHAINS; k++) begin
        seen_high[k][s] = scan_out[k];
      end
    end

    // Delay of each chain and the pattern behind it
    // The low phase of cycle s shows the bit sent in cycle s - length. A
    // lock-up latch passes its bit in the same cycle, so only flops count.
    for (int k = 0; k < CHAINS; k++) begin
      measured[k] = -1;
      chain_ok = 1;
      for (int s = 0; s < cycles && measured[k] < 0; s++) begin
        if (seen_low[k][s] !== 1'b0) begin
          measured[k] = s;
        end
      end
      if (measured[k] != expected[k]) begin
        chain_ok = 0;
      end
      for (int s = expected[k]; s < cycles && chain_ok; s++) begin
        if (seen_low[k][s] !== sent[k][s - expected[k]]) begin
          $display("scan shift: chain %0d cycle %0d: scan_out %b, sent %b", k, s, seen_low[k][s],
                   sent[k][s - expected[k]]);
          chain_ok = 0;
        end
      end

      // A lock-up latch at the output holds through the high phase
      for (int s = expected[k]; s < cycles - 1 && chain_ok; s++) begin
        if (output_latch && seen_high[k][s] !== seen_low[k][s]) begin
          $display("scan shift: chain %0d cycle %0d: scan_out moved in the high phase", k, s);
          chain_ok = 0;
        end
        if (!output_latch && seen_high[k][s] !== seen_low[k][s + 1]) begin
          $display("scan shift: chain %0d cycle %0d: scan_out did not move on the rising edge", k, s);
          chain_ok = 0;
        end
      end

      $display("scan chain %0d: expected %0d flops, pattern out after %0d shifts, %s", k, expected[k],
               measured[k], chain_ok ? "pass" : "FAIL");
      failures += chain_ok ? 0 : 1;
    end

    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule

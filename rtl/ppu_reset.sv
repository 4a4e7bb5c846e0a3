// Reset synchronizers for every clock domain and the reset copies that cross
// between domains. Each raw reset enters only its own ppu_reset_sync, and
// every lane gets the same synchronized signal. The copies that other domains
// read are stretched in their own domain and then synchronized on both edges,
// so they assert before a pointer cleared by the same reset can arrive through
// the longer pointer synchronizers, and they stay low until the receiving side
// has seen that pointer.
module ppu_reset (
  input  logic clk_core,
  input  logic adc_clk,
  input  logic ro_clk,
  input  logic pclk,
  input  logic test_mode,

  input  logic core_rst_n,
  input  logic adc_rst_n,
  input  logic ro_rst_n,
  input  logic presetn,

  // clk_core
  output logic rst_core_n,
  output logic core_hold_n,
  output logic adc_hold_core_n,
  output logic ro_hold_core_n,

  // adc_clk
  output logic rst_adc_side_n,
  output logic core_reset_adc_n,

  // ro_clk
  output logic rst_ro_n,
  output logic ro_hold_n,
  output logic core_hold_ro_n,

  // pclk
  output logic rst_apb_n,
  output logic core_hold_apb_n,
  output logic core_reset_apb_n
);

  logic adc_own_n;
  logic adc_hold_n;
  logic core_running;

  // Core domain
  ppu_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // 32 cycles cover the readout side clearing its pointer and that pointer
  // returning through four stages, and the APB side seeing the reset.
  ppu_reset_stretch #(
    .WIDTH (5)
  ) u_core_stretch (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .hold_n (core_hold_n)
  );

  // ADC domain, released only when both the ADC and the core reset are off
  ppu_reset_sync u_adc_sync (
    .clk       (adc_clk),
    .rst_in_n  (adc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_own_n)
  );

  ppu_reset_sync u_core_in_adc_sync (
    .clk       (adc_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_adc_n)
  );

  assign rst_adc_side_n = adc_own_n & core_reset_adc_n;

  // Four adc_clk cycles keep the core copy low past the index equalization,
  // and release it before the lanes' eight-entry sample FIFOs can fill.
  ppu_reset_stretch #(
    .WIDTH (2)
  ) u_adc_stretch (
    .clk    (adc_clk),
    .rst_n  (rst_adc_side_n),
    .hold_n (adc_hold_n)
  );

  ppu_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_adc_to_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (adc_hold_n),
    .q     (adc_hold_core_n)
  );

  // Readout domain
  ppu_reset_sync u_ro_sync (
    .clk       (ro_clk),
    .rst_in_n  (ro_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ro_n)
  );

  ppu_reset_stretch #(
    .WIDTH (4)
  ) u_ro_stretch (
    .clk    (ro_clk),
    .rst_n  (rst_ro_n),
    .hold_n (ro_hold_n)
  );

  // The write side must not take a core reset for a readout reset, so this
  // copy reads as released while the core itself is in reset.
  ppu_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ro_to_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ro_hold_n),
    .q     (ro_hold_core_n)
  );

  // The readout side clears its pointers on this copy, also while it is in
  // its own reset, so the synchronizer has no reset.
  ppu_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_to_ro (
    .clk   (ro_clk),
    .rst_n (1'b1),
    .d     (core_hold_n),
    .q     (core_hold_ro_n)
  );

  // APB domain
  ppu_reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  // Three stages, one more than the APB read pointer's, so that an access the
  // core finished just before its reset is still answered without an error.
  // Both copies run through presetn, because the command queue does.
  ppu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_core_to_apb (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_hold_n),
    .q     (core_hold_apb_n)
  );

  // Unstretched copy, used only to refuse accesses that begin in a core reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  ppu_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_to_apb (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_reset_apb_n)
  );

endmodule

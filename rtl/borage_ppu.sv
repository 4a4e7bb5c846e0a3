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

endmodule

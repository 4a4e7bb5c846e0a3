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

endmodule

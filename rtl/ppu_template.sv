// Template store of one lane, shared by the fit's reads and the load port from the top
module ppu_template (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Load port, used only while the lane is idle
  input  logic        tpl_write,
  input  logic        tpl_read,
  input  logic [7:0]  tpl_addr,
  input  logic [47:0] tpl_wdata,
  output logic [47:0] tpl_rdata,

  // Fit reads, data straight from the macro one cycle later
  input  logic        fit_read,
  input  logic [7:0]  fit_addr,
  output logic [47:0] fit_rdata
);

  logic       access;
  logic       write;
  logic [7:0] addr;
  logic       load_pending;
  logic       load_clk;

  // Port sharing
  // Loads come only while the lane is idle, so the fit simply wins a clash.
  assign access = fit_read | tpl_write | tpl_read;
  assign write = tpl_write & ~fit_read;
  assign addr = fit_read ? fit_addr : tpl_addr;

  ppu_sram_template u_sram (
    .clk    (clk),
    .enable (access),
    .write  (write),
    .addr   (addr),
    .wdata  (tpl_wdata),
    .rdata  (fit_rdata)
  );

  // Load read data, held until the next load read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= tpl_read & ~fit_read;
    end
  end

  ppu_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_pending),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_rdata <= '0;
    end else begin
      tpl_rdata <= fit_rdata;
    end
  end

  // A load that met a fit read would be lost
  load_while_fitting : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(fit_read && (tpl_write || tpl_read))
  );

endmodule

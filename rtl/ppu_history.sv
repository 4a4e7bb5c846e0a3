// Residual history of one lane: a ring of 1,024 samples in two two-port macros, four
// samples to a row, with port A reading rows for the fit and port B writing them.
// New samples wait in an 8-entry staging buffer. Port B takes the fit's residual rows
// first and writes one staged sample in any other cycle, except when the sample's row is
// the one that port A reads in that cycle, since the macro has no collision handling.
module ppu_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Corrected samples from the baseline
  input  logic        sample_valid,
  input  logic [37:0] sample_index,
  input  logic [15:0] sample_y,

  // Every sample below this index has had its write issued
  output logic [37:0] written_index,

  // Port A, rows for the fit
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,

  // Port B, residual rows from the fit, one mask bit per sample
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_mask
);

  localparam int DEPTH = 8;

  logic [DEPTH*26-1:0] stage_entry;
  logic [2:0]  stage_head;
  logic [2:0]  stage_tail;
  logic [3:0]  stage_count;
  logic [9:0]  head_address;
  logic [15:0] head_y;
  logic        stage_write;
  logic        drained;
  logic [37:0] next_index;
  logic        index_clk;

  logic [7:0]  port_row;
  logic [63:0] port_data;
  logic [3:0]  port_mask;

  // Staging entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [25:0] entry;

    ppu_clock_gate u_gate (
      .clk     (clk),
      .enable  (sample_valid && stage_tail == 3'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {sample_index[9:0], sample_y};
    end

    assign stage_entry[i*26 +: 26] = entry;
  end

  assign head_address = stage_entry[int'(stage_head)*26 + 16 +: 10];
  assign head_y = stage_entry[int'(stage_head)*26 +: 16];

  // Staged write when port B is free and port A is elsewhere
  assign stage_write = stage_count != 4'd0
                     && !write_enable
                     && !(read_enable && read_row == head_address[9:2]);
  assign drained = stage_write && stage_count == 4'd1 && !sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      if (sample_valid) begin
        stage_tail <= stage_tail + 3'd1;
      end
      if (stage_write) begin
        stage_head <= stage_head + 3'd1;
      end
      stage_count <= stage_count + 4'(sample_valid) - 4'(stage_write);
    end
  end

  // Written index
  // Counting up one per staged write is exact for consecutive samples and falls behind
  // after a forward index load, which only delays a dispatch. An empty buffer resyncs it.
  ppu_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (sample_valid || stage_write),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      written_index <= '0;
    end else begin
      if (sample_valid) begin
        next_index <= sample_index + 38'd1;
      end
      if (drained) begin
        written_index <= next_index;
      end else if (stage_write) begin
        written_index <= written_index + 38'd1;
      end
    end
  end

  // Port B
  always_comb begin
    if (write_enable) begin
      port_row = write_row;
      port_data = write_data;
      port_mask = write_mask;
    end else begin
      port_row = head_address[9:2];
      port_data = {4{head_y}};
      port_mask = stage_write ? 4'b0001 << head_address[1:0] : 4'b0000;
    end
  end

  // Macros, samples 4r and 4r+1 in the first, 4r+2 and 4r+3 in the second
  ppu_sram_history u_sram0 (
    .clk       (clk),
    .rd_enable (read_enable),
    .rd_addr   (read_row),
    .rd_data   (read_data[31:0]),
    .wr_enable (port_mask[1] | port_mask[0]),
    .wr_addr   (port_row),
    .wr_data   (port_data[31:0]),
    .wr_mask   ({{16{port_mask[1]}}, {16{port_mask[0]}}})
  );

  ppu_sram_history u_sram1 (
    .clk       (clk),
    .rd_enable (read_enable),
    .rd_addr   (read_row),
    .rd_data   (read_data[63:32]),
    .wr_enable (port_mask[3] | port_mask[2]),
    .wr_addr   (port_row),
    .wr_data   (port_data[63:32]),
    .wr_mask   ({{16{port_mask[3]}}, {16{port_mask[2]}}})
  );

  // Hazards
  port_b_on_read_row : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_enable && port_mask != 4'b0000 && port_row == read_row)
  );

  staging_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(sample_valid && stage_count == 4'(DEPTH))
  );

endmodule

// Sample FIFO from adc_clk into clk_core: 8 words of 15 bits, Gray pointers.
// The read side pops at most every other cycle. While the write side is in
// reset (write_side_rst_n low in clk_core) the read side holds and clears its
// pointer. The write pointer takes two more stages into clk_core than that
// reset copy did at the top, so reads stop before a cleared pointer arrives
// and no stale word is read.
module ppu_sample_fifo (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [14:0] write_word,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        write_side_rst_n,
  input  logic        read_hold,
  output logic        read_valid,
  output logic [14:0] read_word
);

  logic [14:0] storage [8];

  logic [3:0]  write_bin_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  write_bin_next;
  logic [3:0]  read_gray_sync;
  logic        full;
  logic        write_enable;

  logic [3:0]  read_bin_q;
  logic [3:0]  read_gray_q;
  logic [3:0]  read_bin_next;
  logic [3:0]  write_gray_sync;
  logic        empty;
  logic        pop;
  logic        read_valid_q;
  logic        read_word_clk;
  logic [14:0] read_word_q;

  // Write side
  ppu_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  assign full           = write_gray_q == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_enable   = write_valid && !full;
  assign write_bin_next = write_bin_q + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin_q  <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic        word_clk;
    logic [14:0] word_q;

    ppu_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (write_enable && write_bin_q[2:0] == 3'(word)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word;
    end

    assign storage[word] = word_q;
  end

  // Read side
  ppu_sync #(
    .WIDTH  (4),
    .STAGES (4)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  assign empty         = read_gray_q == write_gray_sync;
  assign pop           = !empty && write_side_rst_n && !read_hold && !read_valid_q;
  assign read_bin_next = read_bin_q + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin_q   <= '0;
      read_gray_q  <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= pop;
      if (!write_side_rst_n) begin
        read_bin_q  <= '0;
        read_gray_q <= '0;
      end else if (pop) begin
        read_bin_q  <= read_bin_next;
        read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  ppu_clock_gate u_read_gate (
    .clk     (read_clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word_q <= storage[read_bin_q[2:0]];
  end

  assign read_valid = read_valid_q;
  assign read_word  = read_word_q;

  // Samples are never dropped while the core keeps up
  no_overflow : assert property (
    @(posedge write_clk) write_valid |-> !full
  );

endmodule

// Event buffer: a 512 x 64 FIFO in two two-port macros, written on clk_core
// and read on ro_clk, with Gray pointers through four-stage synchronizers. An
// entry is freed only when its word has left at the port, so the write side
// knows exactly what the buffer holds. On a readout reset the write side waits
// for the final read pointer, counts the held events as dropped, rewinds to
// that pointer and drops what the merge delivers until the readout is back.
module ppu_event_buffer (
  // clk_core
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_hold_n,
  input  logic        ro_hold_core_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic [9:0]  dropped,
  output logic        buffer_empty,
  output logic        buffer_full,

  // ro_clk
  input  logic        ro_clk,
  input  logic        rst_ro_n,
  input  logic        ro_hold_n,
  input  logic        core_hold_ro_n,
  input  logic        fetch_ready,
  input  logic        release_word,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        flush
);

  typedef enum logic [1:0] {
    FLOW,
    DROP_WAIT,
    DROP_HELD
  } drop_state_t;

  drop_state_t drop_state;
  logic [2:0]  drop_wait;
  logic        rewind;
  logic        accept;

  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray_core;
  logic [9:0]  read_binary_core;
  logic [9:0]  read_pointer_core;
  logic [9:0]  used;

  logic        store_enable;
  logic [8:0]  store_address;
  logic [63:0] store_data;

  logic [9:0]  fetch_pointer;
  logic [9:0]  fetch_gray;
  logic [9:0]  taken_pointer;
  logic [9:0]  read_gray;
  logic [9:0]  write_gray_ro;
  logic        fetch;

  // Write side occupancy
  ppu_sync #(
    .WIDTH  (10),
    .STAGES (4)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_binary_core[i] = ^(read_gray_core >> i);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer_core <= '0;
    end else begin
      read_pointer_core <= read_binary_core;
    end
  end

  assign used         = write_pointer - read_pointer_core;
  assign buffer_full  = used[9];
  assign buffer_empty = used == 10'd0;

  // Readout reset handling
  // Eight cycles after the copy arrives, the read pointer that crossed
  // before the reset has passed the synchronizer and its binary register.
  assign rewind = drop_state == DROP_WAIT && drop_wait == 3'd7;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_state <= FLOW;
      drop_wait  <= '0;
    end else begin
      case (drop_state)
        FLOW: begin
          if (core_hold_n && !ro_hold_core_n) begin
            drop_state <= DROP_WAIT;
          end
        end
        DROP_WAIT: begin
          drop_wait <= drop_wait + 1'b1;
          if (rewind) begin
            drop_state <= DROP_HELD;
          end
        end
        default: begin
          if (ro_hold_core_n) begin
            drop_state <= FLOW;
          end
        end
      endcase
    end
  end

  // Write port
  // Ready comes from a register, counting this cycle's write, so the merge
  // never waits on the occupancy subtraction.
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_hold_n && (drop_state != FLOW || used + 10'(accept) < 10'd512);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      store_enable  <= 1'b0;
      dropped       <= '0;
    end else begin
      store_enable <= accept && drop_state == FLOW;
      write_gray   <= write_pointer ^ (write_pointer >> 1);

      if (rewind) begin
        write_pointer <= read_pointer_core;
      end else if (accept && drop_state == FLOW) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (rewind) begin
        dropped <= used + 10'(accept);
      end else begin
        dropped <= 10'(accept && drop_state != FLOW);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept && drop_state == FLOW) begin
      store_address <= write_pointer[8:0];
      store_data    <= in_data;
    end
  end

  // Storage
  ppu_sram_event u_sram_high (
    .wr_clk    (clk_core),
    .wr_enable (store_enable),
    .wr_addr   (store_address),
    .wr_data   (store_data[63:32]),
    .rd_clk    (ro_clk),
    .rd_enable (fetch),
    .rd_addr   (fetch_pointer[8:0]),
    .rd_data   (word_data[63:32])
  );

  ppu_sram_event u_sram_low (
    .wr_clk    (clk_core),
    .wr_enable (store_enable),
    .wr_addr   (store_address),
    .wr_data   (store_data[31:0]),
    .rd_clk    (ro_clk),
    .rd_enable (fetch),
    .rd_addr   (fetch_pointer[8:0]),
    .rd_data   (word_data[31:0])
  );

  // Read side
  ppu_sync #(
    .WIDTH  (10),
    .STAGES (4)
  ) u_write_pointer_sync (
    .clk   (ro_clk),
    .rst_n (rst_ro_n),
    .d     (write_gray),
    .q     (write_gray_ro)
  );

  assign flush      = !core_hold_ro_n;
  assign fetch_gray = fetch_pointer ^ (fetch_pointer >> 1);
  assign fetch      = ro_hold_n && core_hold_ro_n && fetch_ready && fetch_gray != write_gray_ro;

  // The read pointers have no reset. The core copy clears them, and a
  // readout reset must leave the taken pointer as it was for the write side.
  always_ff @(posedge ro_clk) begin
    if (!core_hold_ro_n) begin
      taken_pointer <= '0;
    end else if (release_word) begin
      taken_pointer <= taken_pointer + 1'b1;
    end

    if (!core_hold_ro_n) begin
      fetch_pointer <= '0;
    end else if (!ro_hold_n) begin
      fetch_pointer <= taken_pointer;
    end else if (fetch) begin
      fetch_pointer <= fetch_pointer + 1'b1;
    end

    read_gray <= taken_pointer ^ (taken_pointer >> 1);
  end

  always_ff @(posedge ro_clk or negedge rst_ro_n) begin
    if (!rst_ro_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fetch;
    end
  end

endmodule

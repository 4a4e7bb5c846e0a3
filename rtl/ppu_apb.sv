// APB3 slave on pclk. An access is captured on the edge that samples its
// setup phase outside presetn and written into a four-entry command queue
// that clk_core reads through Gray pointers, and apb_ready stays low until
// the core's read pointer has passed it. The queue, its pointers and the
// flags beside them survive presetn, so an access that presetn cut is still
// carried out once and only its answer is dropped, and several cut accesses
// can be in flight at once. While the core is held in reset the queue
// restarts from its first entry, and accesses that began in the reset are
// refused as they age.
module ppu_apb (
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              core_hold_apb_n,
  input  logic              core_reset_apb_n,

  input  logic              apb_sel,
  input  logic              apb_enable,
  input  logic              apb_write,
  input  logic [11:2]       apb_addr,
  input  logic [31:0]       apb_wdata,
  output logic [31:0]       apb_rdata,
  output logic              apb_ready,
  output logic              apb_slverr,

  // clk_core
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              core_hold_n,

  input  logic [3:0]        lane_idle,
  input  logic              adc_hold_n,
  input  logic              ro_hold_n,
  input  logic              buffer_empty,
  input  logic              buffer_full,
  input  logic [31:0]       merged_marks,

  output logic              period_write,
  output logic [31:0]       period_wdata,
  input  logic [31:0]       period,
  input  logic [31:0]       snap_count,
  input  logic [21:0][31:0] snapshot,

  output logic [3:0]        cfg_write,
  output logic [1:0]        cfg_addr,
  output logic [15:0]       cfg_wdata,

  output logic [3:0]        tpl_write,
  output logic [3:0]        tpl_read,
  output logic [7:0]        tpl_addr,
  output logic [47:0]       tpl_wdata,
  input  logic [3:0][47:0]  tpl_rdata
);

  localparam int DEPTH = 4;
  localparam int INDEX = $clog2(DEPTH);

  typedef logic [INDEX:0] count_t;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    BUSY
  } state_t;

  state_t              state;
  logic [2:0]          settle;
  logic [DEPTH-1:0][11:2] entry_addr;
  logic [DEPTH-1:0]       entry_write;
  logic [DEPTH-1:0][31:0] entry_wdata;
  count_t              fill;
  count_t              first;
  count_t [2:0]        aged;
  count_t              write_pointer;
  count_t              write_pointer_next;
  count_t              write_gray;
  count_t              read_gray;
  count_t              read_gray_sync;
  count_t              read_pointer;
  logic                clearing;
  logic                clearing_seen;
  logic                clearing_echo;
  logic                quiet;
  logic [31:0]         core_rdata;
  logic                core_slverr;
  logic                inert;
  logic                inert_seen;
  logic                restart;
  logic                empty_queue;
  logic                cleared;
  count_t              start_fill;
  count_t              start_first;
  count_t              first_next;
  count_t              held;
  logic                begin_access;
  logic                capture;
  logic                answered;
  logic                refuse;

  // Read pointer back from clk_core
  // It runs through presetn, so a command that left the queue is never
  // taken for one still held.
  ppu_sync #(
    .WIDTH (INDEX + 1)
  ) u_read_pointer_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  ppu_sync u_clearing_echo_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clearing_seen),
    .q     (clearing_echo)
  );

  always_comb begin
    for (int i = 0; i <= INDEX; i++) begin
      read_pointer[i] = ^(read_gray_sync >> i);
    end
  end

  // Core reset
  // On the first edge of the core hold's copy the queue restarts at entry 0,
  // and while the pclk side raises clearing, the core side holds its read
  // pointer at the published one. Commands captured in the hold wait in the
  // queue, and each is refused once the unstretched copy, four edges after
  // its capture, still shows the core in reset. Clearing ends once the core
  // is out of reset and its read pointer has come back equal to the
  // published one, and the published pointer steps on only when clearing
  // has come back low, so the core never follows a pointer that moves
  // ahead. The core runs what it was handed as soon as its hold ends.
  assign inert       = !core_hold_apb_n;
  assign restart     = inert && !inert_seen;
  assign quiet       = !clearing && !clearing_echo;
  assign empty_queue = restart || (inert && refuse);
  assign start_fill  = empty_queue ? '0 : fill;
  assign start_first = empty_queue ? '0 : first;

  always_comb begin
    first_next = start_first;
    if (inert && !core_reset_apb_n && !empty_queue) begin
      first_next = aged[2];
    end
  end

  // An access is also taken up in its access phase, for one whose setup
  // fell while presetn was still being released, or one that found the
  // queue full.
  assign begin_access = rst_n && state == IDLE && apb_sel && !(apb_enable && apb_ready);

  assign held    = empty_queue ? '0 : quiet ? fill - read_pointer : fill - first;
  assign capture = begin_access && held != count_t'(DEPTH);

  // The reset copy shows the core's state three cycles late, so a command
  // captured right after a core reset must not be refused before then.
  assign refuse = settle[2] && !core_reset_apb_n;

  assign answered = quiet && read_pointer == fill;

  // Queue
  always_ff @(posedge pclk) begin
    if (capture) begin
      entry_addr[start_fill[INDEX-1:0]]  <= apb_addr;
      entry_write[start_fill[INDEX-1:0]] <= apb_write;
      entry_wdata[start_fill[INDEX-1:0]] <= apb_wdata;
    end
  end

  // Pointers and flags, not reset by presetn
  // None of them has a reset. The age shifts in ones, and a core reset with
  // no capture for four edges empties the queue, so all are known after
  // power-up. Outside clearing the published pointer steps one entry per
  // edge up to the fill, so clk_core sees one bit of its Gray code change at
  // a time.
  assign cleared = core_reset_apb_n && clearing_echo && read_pointer == write_pointer;

  always_comb begin
    write_pointer_next = write_pointer;
    if (empty_queue || clearing) begin
      write_pointer_next = first_next;
    end else if (quiet && (write_pointer != fill || capture)) begin
      write_pointer_next = write_pointer + 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    inert_seen    <= inert;
    clearing      <= (inert && !core_reset_apb_n) || restart || (clearing && !cleared);
    fill          <= start_fill + capture;
    first         <= first_next;
    aged[0]       <= start_fill;
    aged[1]       <= empty_queue ? '0 : aged[0];
    aged[2]       <= empty_queue ? '0 : aged[1];
    write_pointer <= write_pointer_next;
    write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    settle        <= capture ? 3'b000 : {settle[1:0], 1'b1};
  end

  // Access sequence and response
  // Only a command captured since presetn is answered, once the read
  // pointer has passed it. One that was handed over before the core reset
  // and not carried out by then ends with an error.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready <= 1'b0;
      if ((state == BUSY || state == WAITING) && answered) begin
        state      <= IDLE;
        apb_ready  <= 1'b1;
        apb_slverr <= core_slverr;
        apb_rdata  <= core_rdata;
      end else if ((state == BUSY && inert) || (state == WAITING && inert && refuse)) begin
        state      <= IDLE;
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
      end else if (capture) begin
        state <= inert ? WAITING : BUSY;
      end else if (state == WAITING && !inert) begin
        state <= BUSY;
      end
    end
  end

  ppu_apb_core #(
    .DEPTH (DEPTH)
  ) u_core (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .core_hold_n  (core_hold_n),
    .clearing     (clearing),
    .clearing_seen (clearing_seen),
    .write_gray   (write_gray),
    .entry_addr   (entry_addr),
    .entry_write  (entry_write),
    .entry_wdata  (entry_wdata),
    .read_gray    (read_gray),
    .rdata        (core_rdata),
    .slverr       (core_slverr),
    .lane_idle    (lane_idle),
    .adc_hold_n   (adc_hold_n),
    .ro_hold_n    (ro_hold_n),
    .buffer_empty (buffer_empty),
    .buffer_full  (buffer_full),
    .merged_marks (merged_marks),
    .period_write (period_write),
    .period_wdata (period_wdata),
    .period       (period),
    .snap_count   (snap_count),
    .snapshot     (snapshot),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .tpl_write    (tpl_write),
    .tpl_read     (tpl_read),
    .tpl_addr     (tpl_addr),
    .tpl_wdata    (tpl_wdata),
    .tpl_rdata    (tpl_rdata)
  );

endmodule

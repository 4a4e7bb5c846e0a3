// APB3 slave on pclk. An access is captured on the edge that samples its
// setup phase outside presetn and carried into clk_core by a four-phase
// request and acknowledge, and apb_ready stays low until the acknowledge
// returns. Two commands can be held: the one in the handshake and one
// captured behind a command that presetn cut. Both, their flags and the
// request survive presetn, so a cut access is still carried out once and
// its answer dropped. An access that begins while the core is in reset ends
// with an error as soon as the reset copy is current.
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

  typedef enum logic [1:0] {
    IDLE,
    QUEUED,
    WAITING,
    BUSY
  } state_t;

  state_t      state;
  logic [2:0]  settle;
  logic        pending;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        next_valid;
  logic [11:2] next_addr;
  logic        next_write;
  logic [31:0] next_wdata;
  logic [31:0] core_rdata;
  logic        core_slverr;
  logic        begin_access;
  logic        command_free;
  logic        hold_free;
  logic        hold_leaving;
  logic        advance;
  logic        next_free;
  logic        capture_hold;
  logic        capture_next;
  logic        capture;
  logic        handshake_free;
  logic        refuse;
  logic        launch_pending;
  logic        launch_captured;
  logic        launch;

  // The acknowledge synchronizer keeps running through presetn, so the pclk
  // side never mistakes an acknowledge still in flight for a free handshake.
  ppu_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // An access is also taken up in its access phase, for one whose setup
  // fell while presetn was still being released, or one that found both
  // held commands taken.
  assign begin_access = rst_n && state == IDLE && apb_sel && !(apb_enable && apb_ready);

  // Held commands
  // The first feeds the handshake. The second takes an access that arrives
  // while the first still holds a command that presetn cut, and moves up as
  // soon as the first is free or its request falls.
  assign command_free = !pending && !request;
  assign hold_free    = command_free && !next_valid;
  assign hold_leaving = request && (acknowledge_sync || !core_hold_apb_n);
  assign advance      = next_valid && (command_free || hold_leaving) && !refuse;
  assign next_free    = !next_valid || advance;

  assign capture_hold = begin_access && hold_free;
  assign capture_next = begin_access && !hold_free && next_free;
  assign capture      = capture_hold || capture_next;

  assign handshake_free = !request && !acknowledge_sync;

  // The reset copy shows the core's state three cycles late, so a command
  // captured right after a core reset must not be refused before then.
  assign refuse = settle[2] && !core_reset_apb_n;

  assign launch_pending  = pending && !refuse && handshake_free && core_hold_apb_n;
  assign launch_captured = capture_hold && handshake_free && core_hold_apb_n;
  assign launch          = launch_pending || launch_captured;

  // The first follows the bus while both are free, so it is loaded on the
  // capture edge and then stays until the core has answered.
  always_ff @(posedge pclk) begin
    if (advance) begin
      hold_addr  <= next_addr;
      hold_write <= next_write;
      hold_wdata <= next_wdata;
    end else if (apb_sel && hold_free) begin
      hold_addr  <= apb_addr;
      hold_write <= apb_write;
      hold_wdata <= apb_wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_sel && next_free) begin
      next_addr  <= apb_addr;
      next_write <= apb_write;
      next_wdata <= apb_wdata;
    end
  end

  // Flags, age and request, not reset by presetn
  // None of them has a reset, so the core reset at power-up clears them, the
  // request through the held copy and the commands by refusing them. The
  // age shifts in ones so that it is known without a reset.
  always_ff @(posedge pclk) begin
    pending    <= (capture_hold && !launch_captured) || advance || (pending && !launch_pending && !refuse);
    next_valid <= capture_next || (next_valid && !advance && !refuse);
    settle     <= capture ? 3'b000 : {settle[1:0], 1'b1};
  end

  always_ff @(posedge pclk) begin
    if (!core_hold_apb_n) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  // Access sequence and response
  // Only a command captured since presetn is answered, when it is the one
  // that the acknowledge ends.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready <= 1'b0;
      if (state == BUSY && acknowledge_sync) begin
        state      <= IDLE;
        apb_ready  <= 1'b1;
        apb_slverr <= core_slverr;
        apb_rdata  <= core_rdata;
      end else if ((state == BUSY && !core_hold_apb_n) || ((state == WAITING || state == QUEUED) && refuse)) begin
        state      <= IDLE;
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
      end else if (launch_captured || (state == WAITING && launch_pending)) begin
        state <= BUSY;
      end else if (capture_hold || (state == QUEUED && advance)) begin
        state <= WAITING;
      end else if (capture_next) begin
        state <= QUEUED;
      end
    end
  end

  ppu_apb_core u_core (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .core_hold_n  (core_hold_n),
    .request      (request),
    .hold_addr    (hold_addr),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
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

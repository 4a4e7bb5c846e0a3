// Event FIFO of 8 entries whose head, in entry 0, drives the lane's event pins
// from flops, and the lane's watermark. The watermark is the key of the oldest
// onset still in the lane. Onsets leave in order, so that is the FIFO head,
// else the one in the engine, else the queue head. With none pending it is one
// sample below the newest sample that the detector has finished.
module ppu_event_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [42:0] push_key,
  input  logic [61:0] push_data,
  output logic        space,

  input  logic        engine_valid,
  input  logic [42:0] engine_key,
  input  logic        head_valid,
  input  logic [42:0] head_key,
  input  logic [37:0] det_index,
  input  logic        queue_empty,
  input  logic        intake_closed,
  input  logic        onset_lost,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [42:0] evt_key,
  output logic [61:0] evt_data,

  output logic [42:0] wm_key,
  output logic        wm_unbounded,
  output logic        empty
);

  localparam int DEPTH = 8;
  localparam int LOST_BIT = 58;

  logic [37:0]      onset_entry [DEPTH];
  logic [61:0]      data_entry  [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic             lost_q;
  logic             space_q;
  logic [42:0]      wm_key_q;
  logic             wm_unbounded_q;

  logic             transfer;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] write_entry;
  logic [61:0]      push_word;

  // Entry moves
  assign transfer      = valid_q[0] && evt_ready;
  assign valid_shifted = transfer ? valid_q >> 1 : valid_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_entry[i] = push && !valid_shifted[i] && (i == 0 || valid_shifted[i-1]);
    end
  end

  // The event carries any loss since the previous push
  always_comb begin
    push_word           = push_data;
    push_word[LOST_BIT] = push_data[LOST_BIT] || lost_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      lost_q  <= 1'b0;
    end else begin
      valid_q <= push ? {valid_shifted[DEPTH-2:0], 1'b1} : valid_shifted;
      lost_q  <= onset_lost || (lost_q && !push);
    end
  end

  // Each entry is clocked only when it moves or loads
  // The key's phase is not stored, because the event word holds the same bits.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_moves;
    logic [37:0] onset_q;
    logic [61:0] data_q;
    logic [37:0] onset_source;
    logic [61:0] data_source;

    if (i < DEPTH - 1) begin : g_shift
      assign entry_moves  = transfer && valid_q[i+1];
      assign onset_source = onset_entry[i+1];
      assign data_source  = data_entry[i+1];
    end else begin : g_last
      assign entry_moves  = 1'b0;
      assign onset_source = onset_q;
      assign data_source  = data_q;
    end

    ppu_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_moves || write_entry[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      onset_q <= write_entry[i] ? push_key[42:5] : onset_source;
      data_q  <= write_entry[i] ? push_word : data_source;
    end

    assign onset_entry[i] = onset_q;
    assign data_entry[i]  = data_q;
  end

  // Room for one more event besides the one in the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_q <= 1'b0;
    end else begin
      space_q <= !valid_q[DEPTH-1] && !(valid_q[DEPTH-2] && engine_valid);
    end
  end

  // Watermark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_key_q       <= '0;
      wm_unbounded_q <= 1'b1;
    end else begin
      if (valid_q[0]) begin
        wm_key_q <= evt_key;
      end else if (engine_valid) begin
        wm_key_q <= engine_key;
      end else if (head_valid) begin
        wm_key_q <= head_key;
      end else begin
        wm_key_q <= {det_index - 38'd1, 5'd0};
      end
      wm_unbounded_q <= !valid_q[0] && !engine_valid && queue_empty && intake_closed;
    end
  end

  assign space        = space_q;
  assign evt_valid    = valid_q[0];
  assign evt_key      = {onset_entry[0], data_entry[0][4:0]};
  assign evt_data     = data_entry[0];
  assign wm_key       = wm_key_q;
  assign wm_unbounded = wm_unbounded_q;
  assign empty        = !valid_q[0];

  // Order promise to the merge
  function automatic logic key_below(logic [42:0] key, logic [42:0] limit);
    return (key - limit) >= 43'h400_0000_0000;
  endfunction

  logic holding;
  assign holding = valid_q[0] || engine_valid || head_valid;

  event_not_below_watermark : assert property (
    @(posedge clk) transfer && !wm_unbounded_q |-> !key_below(evt_key, wm_key_q)
  );
  watermark_never_falls : assert property (
    @(posedge clk) !wm_unbounded_q && $past(!wm_unbounded_q) && !($past(holding, 2) && !$past(holding))
                   |-> !key_below(wm_key_q, $past(wm_key_q))
  );
  phase_in_both : assert property (
    @(posedge clk) push |-> push_key[4:0] == push_data[4:0]
  );
  push_has_room : assert property (
    @(posedge clk) push |-> !valid_q[DEPTH-1] || transfer
  );

endmodule

// Onset queue of 16 entries, kept in order with the head in entry 0.
// An entry holds the onset sample, its count since mark and its phase, which
// arrives from the divider a few cycles after the push. The head's age is
// tested in every cycle. An ADC reset drops the entries whose window is not
// yet complete and settles the newest complete one at once, without waiting
// for a sample. Both drops are counted as lost by the caller.
module ppu_onset_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_done,
  input  logic        push,
  input  logic [37:0] push_onset,
  input  logic [36:0] push_count,

  input  logic        phase_done,
  input  logic [4:0]  phase,

  input  logic [37:0] index,
  input  logic        index_advance,
  input  logic        index_load,

  input  logic        purge,
  output logic        purge_left,

  input  logic        pop,
  output logic        head_valid,
  output logic [42:0] head_key,
  output logic [36:0] head_count,
  output logic        head_complete,
  output logic        next_valid,
  output logic [37:0] next_sample,

  output logic        full,
  output logic        lost_age,
  output logic        lost_purge
);

  localparam int DEPTH = 16;

  // An onset's window is W0 = o - 3 to o + 24. It is complete once the
  // detector has taken sample o + 24, and the dispatch rule also waits for
  // o + 25 or an ADC reset, so each push is tracked over the 24 samples that
  // follow it.
  localparam int RECENT = 24;

  // The head is dropped when (N - 1) - (o - 3) > 960, with N the next index
  localparam logic [37:0] AGE_LIMIT = 38'd958;

  logic [37:0]      onset_entry [DEPTH];
  logic [36:0]      count_entry [DEPTH];
  logic [4:0]       phase_q     [DEPTH];
  logic [DEPTH-1:0] pending_q;
  logic [DEPTH-1:0] valid_q;

  logic [RECENT-1:0] recent_q;
  logic [4:0]        recent_count_q;
  logic              head_settled;
  logic              settle_oldest;

  logic [37:0] age_q;
  logic        age_stale_q;
  logic        age_advance_q;
  logic        aged;
  logic        age_fits;
  logic        complete_q;

  logic             remove_head;
  logic             drop_tail;
  logic             head_change;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] pending_shifted;
  logic [DEPTH-1:0] write_entry;
  logic [DEPTH-1:0] write_phase;

  // Recent pushes
  // Bit k of recent_q is set when the entry pushed k samples ago is still
  // queued and unsettled. Such entries are the newest ones, so the head has
  // had all of its window taken once more entries are queued than
  // recent_count_q counts.
  assign head_settled = recent_count_q < 5'(DEPTH) && valid_q[recent_count_q[3:0]];
  assign purge_left   = |recent_q[RECENT-2:0];
  assign drop_tail    = purge && purge_left && !sample_done;

  // Sample o + 25 may never come once the ADC side is in reset. The purge
  // re-arms the detector, so no later onset can fall in the oldest entry's
  // window, and that entry is settled when nothing is left to drop.
  assign settle_oldest = purge && !purge_left && !sample_done && recent_q[RECENT-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_q       <= '0;
      recent_count_q <= '0;
    end else begin
      if (sample_done) begin
        recent_q <= {recent_q[RECENT-2:0], push};
      end else if (drop_tail) begin
        recent_q[RECENT-2:0] <= recent_q[RECENT-2:0] & (recent_q[RECENT-2:0] - 1'b1);
      end else if (settle_oldest) begin
        recent_q[RECENT-1] <= 1'b0;
      end
      recent_count_q <= recent_count_q
                      + 5'(push)
                      - 5'(sample_done && recent_q[RECENT-1])
                      - 5'(drop_tail)
                      - 5'(settle_oldest);
    end
  end

  // Age of the head
  // age_q lags by a cycle, so we add the index step that followed it and
  // trust it only when the head and the index base have not changed since.
  assign aged = valid_q[0] && head_settled && !age_stale_q
             && (age_q > AGE_LIMIT || (age_advance_q && age_q == AGE_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_stale_q   <= 1'b1;
      age_advance_q <= 1'b0;
    end else begin
      age_stale_q   <= head_change || index_load;
      age_advance_q <= index_advance;
    end
  end

  always_ff @(posedge clk) begin
    age_q <= index - onset_entry[0];
  end

  // Head completion
  // head_complete comes from a flop, so it is raised only when the head
  // cannot also age out in the next cycle, to keep a pop and a drop apart.
  always_comb begin
    case ({age_advance_q, index_advance})
      2'b00:   age_fits = age_q <= AGE_LIMIT;
      2'b11:   age_fits = age_q <= AGE_LIMIT - 38'd2;
      default: age_fits = age_q <= AGE_LIMIT - 38'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
    end else begin
      complete_q <= valid_q[0] && head_settled && !pending_q[0] && age_fits
                 && !age_stale_q && !head_change && !index_load;
    end
  end

  // Entry moves
  assign remove_head = pop || aged;
  assign head_change = remove_head || (push && !valid_q[0]) || (drop_tail && !valid_q[1]);

  assign valid_shifted   = remove_head ? valid_q >> 1 : valid_q;
  assign valid_kept      = drop_tail ? valid_shifted >> 1 : valid_shifted;
  assign pending_shifted = remove_head ? pending_q >> 1 : pending_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_entry[i] = push && !valid_kept[i] && (i == 0 || valid_kept[i-1]);
    end
  end

  // The oldest pending entry takes the phase
  assign write_phase = {DEPTH{phase_done}} & pending_shifted & (~pending_shifted + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      pending_q <= '0;
    end else begin
      valid_q   <= push ? {valid_kept[DEPTH-2:0], 1'b1} : valid_kept;
      pending_q <= write_entry | (pending_shifted & ~write_phase & valid_kept);
    end
  end

  // Each entry's onset and count are clocked only when they move or load
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_moves;
    logic [37:0] onset_q;
    logic [36:0] count_q;
    logic [37:0] onset_source;
    logic [36:0] count_source;
    logic [4:0]  phase_source;

    if (i < DEPTH - 1) begin : g_shift
      assign entry_moves  = remove_head && valid_q[i+1];
      assign onset_source = onset_entry[i+1];
      assign count_source = count_entry[i+1];
      assign phase_source = remove_head ? phase_q[i+1] : phase_q[i];
    end else begin : g_last
      assign entry_moves  = 1'b0;
      assign onset_source = onset_q;
      assign count_source = count_q;
      assign phase_source = phase_q[i];
    end

    ppu_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_moves || write_entry[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      onset_q <= write_entry[i] ? push_onset : onset_source;
      count_q <= write_entry[i] ? push_count : count_source;
    end

    assign onset_entry[i] = onset_q;
    assign count_entry[i] = count_q;

    // The phase reads 0 until the divider delivers it, so a pending head
    // still gives a key that is not above its own.
    always_ff @(posedge clk) begin
      if (write_entry[i]) begin
        phase_q[i] <= '0;
      end else if (write_phase[i]) begin
        phase_q[i] <= phase;
      end else begin
        phase_q[i] <= phase_source;
      end
    end
  end

  assign head_valid    = valid_q[0];
  assign head_key      = {onset_entry[0], phase_q[0]};
  assign head_count    = count_entry[0];
  assign head_complete = complete_q;
  assign next_valid    = valid_q[1];
  assign next_sample   = onset_entry[1];
  assign full          = valid_q[DEPTH-1];
  assign lost_age      = aged;
  assign lost_purge    = drop_tail;

  // Hazards
  no_pop_when_not_complete : assert property (
    @(posedge clk) pop |-> head_complete && !aged
  );
  no_push_when_full : assert property (
    @(posedge clk) push |-> !full
  );
  recent_within_queue : assert property (
    @(posedge clk) recent_count_q != 5'd0 |-> valid_q[4'(recent_count_q - 5'd1)]
  );

endmodule

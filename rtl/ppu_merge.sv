// Time-order merge of the four lane links into the event buffer. Each lane
// offers its head's key, or its watermark when it holds none, and the head
// that comes first by key, with ties to the lower lane, is written and popped.
// The pairwise key compares take a register stage, so the choice in a cycle
// rests on the links as they stood a cycle before. A lane popped in that cycle
// is judged by its watermark if its link is now empty, and otherwise nothing
// is written until its next head has been compared.
module ppu_merge (
  input  logic             clk,
  input  logic             rst_n,

  // Lane links
  input  logic [3:0]       head_valid,
  input  logic [3:0][42:0] head_key,
  input  logic [3:0][63:0] head_data,
  output logic [3:0]       head_pop,
  input  logic [3:0][42:0] wm_key,
  input  logic [3:0]       wm_unbounded,

  // Event buffer
  output logic             out_valid,
  output logic [63:0]      out_data,
  input  logic             out_ready
);

  localparam int LANES = 4;
  localparam int PAIRS = 6;

  // Lane pairs, lower lane first
  localparam int LOW [PAIRS]  = '{0, 0, 0, 1, 1, 2};
  localparam int HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic [LANES-1:0][42:0] offer_key;
  logic [LANES-1:0]       offer_free;

  logic [PAIRS-1:0]       low_first;
  logic [PAIRS-1:0]       low_first_low_drained;
  logic [PAIRS-1:0]       low_first_high_drained;

  logic [LANES-1:0]       held_q;
  logic [PAIRS-1:0]       low_first_q;
  logic [PAIRS-1:0]       low_first_low_drained_q;
  logic [PAIRS-1:0]       low_first_high_drained_q;
  logic [LANES-1:0]       popped_q;

  logic                   blocked;
  logic [LANES-1:0]       held;
  logic [PAIRS-1:0]       order;
  logic [LANES-1:0]       win;

  // Key a comes no later than key b when b - a lies in the lower half of the
  // key range, which holds while no event waits half the range.
  function automatic logic not_after(logic [42:0] a, logic [42:0] b);
    return 43'(b - a) < 43'h400_0000_0000;
  endfunction

  // The lower lane goes first, unless the higher one has nothing to offer
  function automatic logic first_of_pair(logic [42:0] low_key, logic low_free,
                                         logic [42:0] high_key, logic high_free);
    return high_free || (!low_free && not_after(low_key, high_key));
  endfunction

  // Offers
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      offer_key[i]  = head_valid[i] ? head_key[i] : wm_key[i];
      offer_free[i] = !head_valid[i] && wm_unbounded[i];
    end
  end

  // Pairwise compares, also for either lane of a pair being emptied by a pop
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      low_first[p] = first_of_pair(offer_key[LOW[p]], offer_free[LOW[p]],
                                   offer_key[HIGH[p]], offer_free[HIGH[p]]);
      low_first_low_drained[p] = first_of_pair(wm_key[LOW[p]], wm_unbounded[LOW[p]],
                                               offer_key[HIGH[p]], offer_free[HIGH[p]]);
      low_first_high_drained[p] = first_of_pair(offer_key[LOW[p]], offer_free[LOW[p]],
                                                wm_key[HIGH[p]], wm_unbounded[HIGH[p]]);
    end
  end

  // Compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q                   <= '0;
      low_first_q              <= '0;
      low_first_low_drained_q  <= '0;
      low_first_high_drained_q <= '0;
      popped_q                 <= '0;
    end else begin
      held_q                   <= head_valid;
      low_first_q              <= low_first;
      low_first_low_drained_q  <= low_first_low_drained;
      low_first_high_drained_q <= low_first_high_drained;
      popped_q                 <= head_pop;
    end
  end

  // Choice
  // A head that arrived after the compares is held back a cycle, and its
  // lane's watermark still stands for it.
  assign blocked = |(popped_q & head_valid);

  always_comb begin
    held = held_q & ~popped_q;
    for (int p = 0; p < PAIRS; p++) begin
      if (popped_q[LOW[p]]) begin
        order[p] = low_first_low_drained_q[p];
      end else if (popped_q[HIGH[p]]) begin
        order[p] = low_first_high_drained_q[p];
      end else begin
        order[p] = low_first_q[p];
      end
    end
  end

  assign win[0] = !blocked && held[0] && order[0] && order[1] && order[2];
  assign win[1] = !blocked && held[1] && !order[0] && order[3] && order[4];
  assign win[2] = !blocked && held[2] && !order[1] && !order[3] && order[5];
  assign win[3] = !blocked && held[3] && !order[2] && !order[4] && !order[5];

  // Write
  always_comb begin
    out_data = '0;
    for (int i = 0; i < LANES; i++) begin
      out_data = out_data | ({64{win[i]}} & head_data[i]);
    end
  end

  assign out_valid = |win;
  assign head_pop  = win & {LANES{out_ready}};

  // Checks
  // The compare stage resets empty, so nothing is written in reset or in the
  // first cycle after it, and the checks need no reset term.
  function automatic logic goes_ahead(logic [42:0] key, int lane, logic [42:0] other_key, int other);
    return lane < other ? not_after(key, other_key) : !not_after(other_key, key);
  endfunction

  single_winner : assert property (
    @(posedge clk)
    $onehot0(win)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    written_head_is_held : assert property (
      @(posedge clk)
      win[i] |-> head_valid[i]
    );

    // The compare stage saw exactly the head that is written
    written_head_was_compared : assert property (
      @(posedge clk)
      win[i] |-> $past(head_valid[i]) && !$past(head_pop[i]) && head_key[i] == $past(head_key[i])
    );

    for (genvar j = 0; j < LANES; j++) begin : g_other
      if (j != i) begin : g_pair
        ahead_of_held_heads : assert property (
          @(posedge clk)
          win[i] && head_valid[j] |-> goes_ahead(head_key[i], i, head_key[j], j)
        );

        ahead_of_watermarks : assert property (
          @(posedge clk)
          win[i] && !held[j] && !$past(wm_unbounded[j])
          |-> goes_ahead(head_key[i], i, $past(wm_key[j]), j)
        );
      end
    end
  end

endmodule

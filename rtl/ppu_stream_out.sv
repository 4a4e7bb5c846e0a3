// Output stage of the event stream on ro_clk. Two entries, the head driving
// evt_data and a spare, take the words that the event buffer reads, and a
// fetch is allowed only when its word will find room. A word leaves in a cycle
// with evt_valid and evt_ready high. A core reset flushes everything but a
// word already shown, which stays until taken and then frees no buffer entry.
module ppu_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // Event buffer side
  input  logic        flush,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        fetch_ready,
  output logic        release_word,

  // Port
  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        head_stale;
  logic        take;
  logic        arrive;
  logic        head_free;
  logic [1:0]  count_next;

  assign take         = evt_valid && evt_ready;
  assign arrive       = word_valid && !flush;
  assign head_free    = !evt_valid || take;
  assign release_word = take && !head_stale;

  assign count_next  = 2'(evt_valid) + 2'(spare_valid) + 2'(word_valid) - 2'(take);
  assign fetch_ready = count_next < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid   <= 1'b0;
      spare_valid <= 1'b0;
      head_stale  <= 1'b0;
    end else if (flush) begin
      evt_valid   <= evt_valid && !take;
      spare_valid <= 1'b0;
      head_stale  <= 1'b1;
    end else if (head_free) begin
      evt_valid   <= spare_valid || arrive;
      spare_valid <= spare_valid && arrive;
      head_stale  <= 1'b0;
    end else if (arrive) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && head_free) begin
      if (spare_valid) begin
        evt_data <= spare_data;
      end else if (arrive) begin
        evt_data <= word_data;
      end
    end
    if (arrive && (spare_valid || !head_free)) begin
      spare_data <= word_data;
    end
  end

endmodule

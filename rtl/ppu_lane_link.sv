// Holding register between one lane and the merge. It takes the lane's events
// through a registered ready, so no path runs from the top back into a lane in
// one cycle, and holds up to two of them with the lane number added. Ready is
// set for the next cycle only when one more event would still fit, which two
// entries allow at one event a cycle.
module ppu_lane_link #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Lane side
  input  logic        lane_valid,
  input  logic [42:0] lane_key,
  input  logic [61:0] lane_data,
  output logic        lane_ready,
  input  logic [42:0] lane_wm_key,
  input  logic        lane_wm_unbounded,

  // Merge side
  output logic        head_valid,
  output logic [42:0] head_key,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic [42:0] wm_key,
  output logic        wm_unbounded
);

  logic        second_valid;
  logic [42:0] second_key;
  logic [61:0] second_data;
  logic [61:0] head_event;
  logic        take;
  logic [1:0]  count_next;

  assign take      = lane_valid && lane_ready;
  assign head_data = {LANE, head_event};

  assign count_next = 2'(head_valid) + 2'(second_valid) + 2'(take) - 2'(head_pop);

  // Entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      lane_ready   <= 1'b0;
    end else begin
      lane_ready <= count_next < 2'd2;
      if (head_pop || !head_valid) begin
        head_valid   <= second_valid || take;
        second_valid <= second_valid && take;
      end else if (take) begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop || !head_valid) begin
      if (second_valid) begin
        head_key   <= second_key;
        head_event <= second_data;
      end else if (take) begin
        head_key   <= lane_key;
        head_event <= lane_data;
      end
    end
    if (take && (second_valid || (head_valid && !head_pop))) begin
      second_key  <= lane_key;
      second_data <= lane_data;
    end
  end

  // Watermark copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_key       <= '0;
      wm_unbounded <= 1'b0;
    end else begin
      wm_key       <= lane_wm_key;
      wm_unbounded <= lane_wm_unbounded;
    end
  end

endmodule

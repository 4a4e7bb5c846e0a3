// Four-way time-order merge of the lane links' heads into the event buffer.
// Each cycle the oldest held head (modulo 2^43, ties to the lower lane) is
// written, but only when no lane without a held event could still emit an
// older one, which its watermark rules out. All pairwise compares run in
// parallel, so the choice is one subtract and a few gates deep.
module ppu_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][42:0] head_key,
  input  logic [3:0][63:0] head_data,
  output logic [3:0]       head_pop,

  input  logic [3:0][42:0] wm_key,
  input  logic [3:0]       wm_unbounded,

  output logic             out_valid,
  output logic [63:0]      out_data,
  input  logic             out_ready
);

  // a before b, modulo 2^43
  function automatic logic earlier(input logic [42:0] a, input logic [42:0] b);
    logic [42:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[42];
  endfunction

  // Head against head: lane i goes first
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          ahead[i][j] = 1'b1;
        end else if (i < j) begin
          ahead[i][j] = !earlier(head_key[j], head_key[i]);
        end else begin
          ahead[i][j] = earlier(head_key[i], head_key[j]);
        end
      end
    end
  end

  // Head against watermark: lane j can no longer emit ahead of head i
  logic [3:0][3:0] cleared;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          cleared[i][j] = 1'b1;
        end else if (j > i) begin
          cleared[i][j] = wm_unbounded[j] || !earlier(wm_key[j], head_key[i]);
        end else begin
          cleared[i][j] = wm_unbounded[j] || earlier(head_key[i], wm_key[j]);
        end
      end
    end
  end

  // Winner and its release
  logic [3:0] winner;
  logic       output_free;

  assign output_free = !out_valid || out_ready;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = head_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (head_valid[j]) begin
          winner[i] = winner[i] && ahead[i][j];
        end else begin
          winner[i] = winner[i] && cleared[i][j];
        end
      end
    end
  end

  assign head_pop = output_free ? winner : 4'b0000;

  // Output register
  logic [63:0] chosen_data;

  always_comb begin
    chosen_data = '0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i]) begin
        chosen_data = head_data[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= |winner;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && |winner) begin
      out_data <= chosen_data;
    end
  end

  // At most one head leaves a cycle
  always_comb begin
    if (rst_n) begin
      assert ($onehot0(head_pop));
    end
  end

endmodule

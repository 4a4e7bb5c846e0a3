// Read sequencer and funnel for one operand stream of the fit (window samples or taps).
// A pass reads the rows of the window in order and lines up COLUMNS operands a cycle.
// With HOLD_PREVIOUS the row before the one on the macro output is held, and the funnel
// picks the group out of the two, which covers a window that starts inside a row and
// groups of three. Without it each group is exactly one word, taken straight.
module ppu_fit_feed #(
  parameter int COLUMNS = 4,
  parameter int WIDTH = 16,
  parameter bit HOLD_PREVIOUS = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Pass request, one cycle ahead of the first read
  input  logic                     start,
  input  logic [7:0]               base,
  input  logic [1:0]               offset,

  // Macro port, data one cycle after the read
  output logic                     read_enable,
  output logic [7:0]               read_addr,
  input  logic [4*WIDTH-1:0]       read_data,

  // Operands, two cycles after their read
  output logic [COLUMNS*WIDTH-1:0] operand
);

  localparam int GROUPS = (28 + COLUMNS - 1) / COLUMNS;
  localparam bit PADDED = COLUMNS * GROUPS > 28;

  logic               active;
  logic [3:0]         group;
  logic [5:0]         position;
  logic [3:0]         next_row;
  logic               data_valid;
  logic               operand_clk;

  // Read sequence
  // A held stream starts with a read of row 0, so that it is held when group 0 arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      position <= '0;
      read_enable <= 1'b0;
      read_addr <= '0;
    end else if (start) begin
      active <= 1'b1;
      group <= '0;
      position <= {4'd0, offset};
      read_enable <= HOLD_PREVIOUS;
      read_addr <= base;
    end else if (active) begin
      read_enable <= 1'b1;
      read_addr <= base + {4'd0, next_row};
      position <= position + 6'(COLUMNS);
      group <= group + 4'd1;
      if (group == 4'(GROUPS - 1)) begin
        active <= 1'b0;
      end
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
    end
  end

  ppu_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (data_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  // Funnel and capture
  // Only the funnel (and for three columns the clearing of padding lanes) lies between
  // the macro output and the operand register, since the macro's clock to output leaves
  // little of the cycle.
  if (HOLD_PREVIOUS) begin : g_hold
    logic [3:0]         row;
    logic               read_new;
    logic [1:0]         access_select;
    logic [1:0]         data_select;
    logic [4*WIDTH-1:0] previous;
    logic [8*WIDTH-1:0] span;
    logic               previous_clk;
    logic [COLUMNS-1:0] access_keep;
    logic [COLUMNS-1:0] data_keep;

    // Group from the row after its first operand, which may be the row already read
    assign next_row = position[5:2] + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
        read_new <= 1'b0;
        access_select <= '0;
      end else if (start) begin
        row <= '0;
        read_new <= 1'b1;
      end else if (active) begin
        row <= next_row;
        read_new <= next_row != row;
        access_select <= position[1:0];
      end
    end

    always_ff @(posedge clk) begin
      data_select <= access_select;
    end

    // Padding lanes of the last group
    if (PADDED) begin : g_padded
      always_ff @(posedge clk) begin
        for (int i = 0; i < COLUMNS; i++) begin
          access_keep[i] <= COLUMNS * int'(group) + i < 28;
        end
        data_keep <= access_keep;
      end
    end else begin : g_full
      assign access_keep = '1;
      assign data_keep = access_keep;
    end

    // The row on the macro output is held when the read under way moves to a new row
    ppu_clock_gate u_previous_gate (
      .clk     (clk),
      .enable  (read_enable && read_new),
      .scan_en (scan_en),
      .gclk    (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous <= read_data;
    end

    assign span = {read_data, previous};

    always_ff @(posedge operand_clk) begin
      for (int i = 0; i < COLUMNS; i++) begin
        if (data_keep[i]) begin
          operand[i*WIDTH +: WIDTH] <= span[(int'(data_select) + i)*WIDTH +: WIDTH];
        end else begin
          operand[i*WIDTH +: WIDTH] <= '0;
        end
      end
    end
  end else begin : g_direct
    assign next_row = position[5:2];

    always_ff @(posedge operand_clk) begin
      operand <= read_data[COLUMNS*WIDTH-1:0];
    end
  end

endmodule

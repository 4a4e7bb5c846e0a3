// Residual pass of the fit: takes amplitude times template from the window, turns the
// residual groups back into history rows for port B and checks the residual against the
// threshold. A row is written in the cycle after its last window sample is computed, with
// the mask limited to window samples so that the row's other samples are left alone.
module ppu_fit_subtract #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pass request: one cycle ahead of the first residual group
  input  logic                  start,
  input  logic [7:0]            base_row,
  input  logic [1:0]            offset,
  input  logic [4:0]            check_limit,
  input  logic [15:0]           residual_threshold,

  // Column products (amplitude times tap) and the window samples of the same group
  input  logic [COLUMNS*30-1:0] products,
  input  logic [COLUMNS*16-1:0] samples,

  // Port B request, from flops
  output logic                  write_enable,
  output logic [7:0]            write_row,
  output logic [63:0]           write_data,
  output logic [3:0]            write_mask,

  output logic                  unresolved
);

  localparam int GROUPS = (28 + COLUMNS - 1) / COLUMNS;
  localparam int CYCLES = 31 / COLUMNS + 1;

  logic [COLUMNS*16-1:0] residual;
  logic [COLUMNS*16-1:0] residual_held;
  logic [8*16-1:0]       lanes;

  logic                  active;
  logic [3:0]            cycle;
  logic [5:0]            limit;
  logic [3:0]            row;
  logic [5:0]            row_end;
  logic                  emit;
  logic [1:0]            select;
  logic [3:0]            mask;

  logic                  check_valid;
  logic [5:0]            check_base;
  logic [COLUMNS-1:0]    over;

  // Residual of this cycle's group
  for (genvar i = 0; i < COLUMNS; i++) begin : g_lane
    logic signed [29:0] product;
    logic signed [16:0] scaled;
    logic signed [17:0] difference;

    assign product = products[i*30 +: 30];
    assign scaled = 17'((product + 30'sd1024) >>> 11);
    assign difference = 18'(signed'(samples[i*16 +: 16])) - 18'(scaled);

    always_comb begin
      if (difference > 18'sd32767) begin
        residual[i*16 +: 16] = 16'h7fff;
      end else if (difference < -18'sd32768) begin
        residual[i*16 +: 16] = 16'h8000;
      end else begin
        residual[i*16 +: 16] = difference[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    residual_held <= residual;
  end

  // Row sequence
  // Row r ends at window sample 4r + 3 - offset, and it is emitted in the cycle whose
  // group holds that sample, or one later for the last row when it lies past the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
      limit <= '0;
      row <= '0;
      row_end <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle <= '0;
      limit <= 6'(COLUMNS);
      row <= '0;
      row_end <= 6'd3 - {4'd0, offset};
    end else if (active) begin
      cycle <= cycle + 4'd1;
      limit <= limit + 6'(COLUMNS);
      if (emit) begin
        row <= row + 4'd1;
        row_end <= row_end + 6'd4;
      end
      if (cycle == 4'(CYCLES - 1)) begin
        active <= 1'b0;
      end
    end
  end

  assign emit = active && !row[3] && row_end < limit;

  // Row assembly from the held group and this cycle's group
  if (COLUMNS == 4) begin : g_lanes_full
    assign lanes = {residual, residual_held};
  end else begin : g_lanes_padded
    assign lanes = {{(8 - 2*COLUMNS)*16{1'b0}}, residual, residual_held};
  end

  assign select = 2'(row_end - limit + 6'(COLUMNS));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mask[i] = row_end + 6'(i) >= 6'd3 && row_end + 6'(i) <= 6'd30;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_row <= '0;
      write_mask <= '0;
    end else begin
      write_enable <= emit && mask != 4'b0000;
      write_row <= base_row + {4'd0, row};
      write_mask <= mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      write_data[i*16 +: 16] <= lanes[(int'(select) + COLUMNS - 3 + i)*16 +: 16];
    end
  end

  // Residual check over the samples before the next onset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_base <= '0;
    end else begin
      check_valid <= active && cycle < 4'(GROUPS);
      check_base <= limit - 6'(COLUMNS);
    end
  end

  for (genvar i = 0; i < COLUMNS; i++) begin : g_check
    logic signed [15:0] value;
    logic [16:0]        magnitude;

    assign value = residual_held[i*16 +: 16];
    assign magnitude = value[15] ? 17'(-17'(value)) : 17'(value);
    assign over[i] = check_base + 6'(i) < {1'b0, check_limit} && magnitude > {1'b0, residual_threshold};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unresolved <= 1'b0;
    end else if (start) begin
      unresolved <= 1'b0;
    end else if (check_valid && over != '0) begin
      unresolved <= 1'b1;
    end
  end

endmodule

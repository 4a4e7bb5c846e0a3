// clk_core side of the APB port: the register file and the template load
// port. A command starts when the synchronized write pointer of the pclk
// side's queue is ahead of the read pointer, after the stretched core reset,
// and runs from a copy of its entry. It ends by stepping the read pointer
// with the read data and error already in place. Neither the pointer nor
// the data is reset, so an access that ended just before a core reset is
// still answered.
module ppu_apb_core #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_hold_n,

  // Command queue on the pclk side
  input  logic              clearing,
  output logic              clearing_seen,
  input  logic [$clog2(DEPTH):0] write_gray,
  input  logic [DEPTH-1:0][11:2] entry_addr,
  input  logic [DEPTH-1:0]       entry_write,
  input  logic [DEPTH-1:0][31:0] entry_wdata,
  output logic [$clog2(DEPTH):0] read_gray,
  output logic [31:0]       rdata,
  output logic              slverr,

  // Status
  input  logic [3:0]        lane_idle,
  input  logic              adc_hold_n,
  input  logic              ro_hold_n,
  input  logic              buffer_empty,
  input  logic              buffer_full,
  input  logic [31:0]       merged_marks,

  // Counters
  output logic              period_write,
  output logic [31:0]       period_wdata,
  input  logic [31:0]       period,
  input  logic [31:0]       snap_count,
  input  logic [21:0][31:0] snapshot,

  // Lane configuration
  output logic [3:0]        cfg_write,
  output logic [1:0]        cfg_addr,
  output logic [15:0]       cfg_wdata,

  // Template load port
  output logic [3:0]        tpl_write,
  output logic [3:0]        tpl_read,
  output logic [7:0]        tpl_addr,
  output logic [47:0]       tpl_wdata,
  input  logic [3:0][47:0]  tpl_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4250_5055;
  localparam int INDEX = $clog2(DEPTH);

  typedef logic [INDEX:0] count_t;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TEMPLATE_ISSUE,
    TEMPLATE_WAIT
  } state_t;

  state_t      state;
  count_t      write_gray_sync;
  count_t      write_pointer;
  count_t      read_pointer;
  logic        clearing_sync;
  logic        start;
  logic        finish;

  logic [11:2] command_addr;
  logic        command_write;
  logic [31:0] command_wdata;

  logic [3:0]  idle_q;
  logic [10:0] template_address;
  logic [31:0] template_low;
  logic [15:0] template_high;
  logic [47:0] template_read_data;
  logic        template_reading;
  logic [1:0]  template_wait;

  logic [3:0][15:0] onset_threshold;
  logic [3:0][5:0]  holdoff;
  logic [3:0][15:0] residual_threshold;

  logic        global_region;
  logic        lane_region;
  logic [5:0]  word;
  logic [1:0]  lane;
  logic [3:0]  offset;
  logic [1:0]  template_lane;
  logic [3:0]  template_target;
  logic        template_store;
  logic        template_load;
  logic        template_ready;
  logic        mapped;
  logic        writable;
  logic        error;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // Queue pointers
  // While the pclk side clears, the read pointer follows the published write
  // pointer, which otherwise moves one entry at a time. The pclk side steps
  // it on only after clearing_seen has fallen, one edge after the last copy.
  ppu_sync #(
    .WIDTH (INDEX + 1)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  ppu_sync u_clearing_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clearing),
    .q     (clearing_sync)
  );

  always_comb begin
    for (int i = 0; i <= INDEX; i++) begin
      write_pointer[i] = ^(write_gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    clearing_seen <= clearing_sync;
    if (clearing_sync) begin
      read_pointer <= write_pointer;
      read_gray    <= write_gray_sync;
    end else if (finish) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  assign start = write_pointer != read_pointer && core_hold_n && !clearing_sync && state == IDLE;

  // Command copy
  always_ff @(posedge clk) begin
    if (start) begin
      command_addr  <= entry_addr[read_pointer[INDEX-1:0]];
      command_write <= entry_write[read_pointer[INDEX-1:0]];
      command_wdata <= entry_wdata[read_pointer[INDEX-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= '0;
    end else begin
      idle_q <= lane_idle;
    end
  end

  // Metal revision
  ppu_revision u_revision (
    .revision (revision)
  );

  // Decode
  assign global_region = command_addr[11:8] == 4'h0;
  assign lane_region   = command_addr[11:8] == 4'h1;
  assign word          = command_addr[7:2];
  assign lane          = command_addr[7:6];
  assign offset        = command_addr[5:2];

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b0;
    read_value = '0;
    if (lane_region) begin
      case (offset)
        4'h0: begin
          writable   = 1'b1;
          read_value = 32'(onset_threshold[lane]);
        end
        4'h1: begin
          writable   = 1'b1;
          read_value = 32'(holdoff[lane]);
        end
        4'h2: begin
          writable   = 1'b1;
          read_value = 32'(residual_threshold[lane]);
        end
        4'h4: read_value = snapshot[5*lane];
        4'h5: read_value = snapshot[5*lane + 1];
        4'h6: read_value = snapshot[5*lane + 2];
        4'h7: read_value = snapshot[5*lane + 3];
        4'h8: read_value = snapshot[5*lane + 4];
        default: mapped = 1'b0;
      endcase
    end else if (global_region) begin
      case (word)
        6'h00: read_value = IDENTIFICATION;
        6'h01: read_value = {21'd0, buffer_full, buffer_empty, !ro_hold_n, {4{!adc_hold_n}}, idle_q};
        6'h02: begin
          writable   = 1'b1;
          read_value = period;
        end
        6'h03: read_value = snap_count;
        6'h04: read_value = snapshot[20];
        6'h05: read_value = snapshot[21];
        6'h06: read_value = merged_marks;
        6'h07: read_value = 32'(revision);
        6'h08: begin
          writable   = 1'b1;
          read_value = 32'(template_address);
        end
        6'h09: begin
          writable   = 1'b1;
          read_value = template_low;
        end
        6'h0A: begin
          writable   = 1'b1;
          read_value = 32'(template_high);
        end
        6'h0B: writable = 1'b1;
        6'h0C: read_value = template_read_data[31:0];
        6'h0D: read_value = 32'(template_read_data[47:32]);
        default: mapped = 1'b0;
      endcase
    end else begin
      mapped = 1'b0;
    end
  end

  // Template access
  // A store needs every lane it reaches to be idle. A load reads the lane
  // selected in TPL_ADDR even with the broadcast bit set.
  assign template_lane  = template_address[9:8];
  assign template_store = global_region && command_write && word == 6'h0A;
  assign template_load  = global_region && command_write && word == 6'h0B;

  always_comb begin
    template_target = '0;
    if (template_address[10]) begin
      template_target = 4'b1111;
    end else begin
      template_target[template_lane] = 1'b1;
    end
  end

  assign template_ready = template_store ? (template_target & ~idle_q) == 4'd0 : idle_q[template_lane];

  assign error = !mapped || (command_write && !writable) || ((template_store || template_load) && !template_ready);

  // Sequence
  // A store ends on the edge that writes the lane's macro, so an access cut
  // by a core reset either stored its word and is answered, or did neither.
  // A load ends when the lane's registered read data has arrived.
  assign finish = (state == EXECUTE && (error || !(template_store || template_load)))
               || (state == TEMPLATE_WAIT && template_wait == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      template_reading <= 1'b0;
      template_wait    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          template_reading <= template_load;
          if (finish) begin
            state <= IDLE;
          end else begin
            state <= TEMPLATE_ISSUE;
          end
        end
        TEMPLATE_ISSUE: begin
          state         <= TEMPLATE_WAIT;
          template_wait <= template_reading ? 2'd2 : 2'd0;
        end
        default: begin
          template_wait <= template_wait - 1'b1;
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data
  // No reset here, as for the read pointer that admits it.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && finish) begin
      rdata  <= (error || command_write) ? 32'd0 : read_value;
      slverr <= error;
    end else if (state == TEMPLATE_WAIT && finish) begin
      rdata  <= '0;
      slverr <= 1'b0;
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_address   <= '0;
      template_low       <= '0;
      template_high      <= '0;
      template_read_data <= '0;
      for (int i = 0; i < 4; i++) begin
        onset_threshold[i]    <= 16'd400;
        holdoff[i]            <= 6'd4;
        residual_threshold[i] <= 16'd300;
      end
    end else begin
      if (state == EXECUTE && command_write && !error) begin
        if (lane_region) begin
          case (offset)
            4'h0: onset_threshold[lane] <= command_wdata[15:0];
            4'h1: holdoff[lane] <= command_wdata[5:0];
            default: residual_threshold[lane] <= command_wdata[15:0];
          endcase
        end else begin
          case (word)
            6'h08: template_address <= command_wdata[10:0];
            6'h09: template_low <= command_wdata;
            6'h0A: template_high <= command_wdata[15:0];
            default: ;
          endcase
        end
      end

      if (state == TEMPLATE_WAIT && finish) begin
        template_address[7:0] <= template_address[7:0] + 1'b1;
        if (template_reading) begin
          template_read_data <= tpl_rdata[template_lane];
        end
      end
    end
  end

  // Strobes to the lanes and the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write    <= '0;
      tpl_write    <= '0;
      tpl_read     <= '0;
      period_write <= 1'b0;
    end else begin
      cfg_write    <= '0;
      tpl_write    <= '0;
      tpl_read     <= '0;
      period_write <= 1'b0;
      if (state == EXECUTE && command_write && !error) begin
        if (lane_region) begin
          cfg_write[lane] <= 1'b1;
        end
        if (global_region && word == 6'h02) begin
          period_write <= 1'b1;
        end
      end
      if (state == TEMPLATE_ISSUE) begin
        if (template_reading) begin
          tpl_read[template_lane] <= 1'b1;
        end else begin
          tpl_write <= template_target;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      cfg_addr     <= offset[1:0];
      cfg_wdata    <= command_wdata[15:0];
      period_wdata <= command_wdata;
    end
  end

  assign tpl_addr  = template_address[7:0];
  assign tpl_wdata = {template_high, template_low};

endmodule

// ADC port registers of one lane, feeding the sample FIFO's write side
module ppu_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_ts_mark,

  output logic        write_valid,
  output logic [14:0] write_word
);

  logic [13:0] sample_q;
  logic        mark_q;
  logic        live_q;

  // Port registers
  // These must stay the first flops behind the pins, because their skew
  // across the four lanes is a sign-off target. Data needs no reset since
  // live_q decides what is written.
  always_ff @(posedge clk) begin
    sample_q <= adc_data;
    mark_q   <= adc_ts_mark;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
    end
  end

  assign write_valid = live_q;
  assign write_word  = {mark_q, sample_q};

endmodule

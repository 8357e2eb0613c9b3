// Offset removal between the sample input register and the demodulator. The
// accumulator integrates the sample less its own rounded mean, which it gives
// back as the accumulator divided by 4096, so the mean follows the converter
// offset with a time constant of 4,096 cycles. The output register takes the
// sample less the mean, saturated to 14 bits, one cycle after the input.
module offset_remover (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [13:0] sample,
  output logic signed [13:0] x
);

  logic signed [26:0] accumulator;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] mean;
  logic signed [15:0] difference;
  logic [2:0] top_bits;

  // The accumulator stays within +-(2^25 + 2^14), so neither it nor the
  // rounding term added to it can wrap in 27 bits.
  assign rounded = accumulator + 27'sd2048;
  assign mean = rounded[26:12];
  assign difference = 16'(sample) - 16'(mean);

  // accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + 27'(difference);
    end
  end

  // saturate to 14 bits
  assign top_bits = difference[15:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else if (top_bits == 3'b000 || top_bits == 3'b111) begin
      x <= difference[13:0];
    end else if (difference[15]) begin
      x <= 14'sh2000;
    end else begin
      x <= 14'sh1FFF;
    end
  end

endmodule

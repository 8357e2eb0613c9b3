// First stage of a two-stage signed multiplier. The product is registered as
// two parts, a * b[LOW_BITS-1:0] and a * b[B_BITS-1:LOW_BITS], and the user
// adds high * 2^LOW_BITS + low in its second stage together with whatever
// else that stage sums, so that neither stage holds a whole multiplier.
module partial_product #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter int LOW_BITS = B_BITS / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic signed [A_BITS+LOW_BITS:0] low,
  output logic signed [A_BITS+B_BITS-LOW_BITS-1:0] high
);

  logic signed [LOW_BITS:0] b_low;
  logic signed [B_BITS-LOW_BITS-1:0] b_high;

  assign b_low = {1'b0, b[LOW_BITS-1:0]};
  assign b_high = b[B_BITS-1:LOW_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
    end else begin
      low <= a * b_low;
      high <= a * b_high;
    end
  end

endmodule

// First stage of a pipelined signed multiplier: two registered partial products
module split_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 16,
  parameter int LOW_BITS = B_BITS / 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic issue,
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic signed [A_BITS+LOW_BITS:0] low_partial,
  output logic signed [A_BITS+B_BITS-LOW_BITS-1:0] high_partial
);

  logic signed [LOW_BITS:0] b_low;
  logic signed [B_BITS-LOW_BITS-1:0] b_high;

  assign b_low = $signed({1'b0, b[LOW_BITS-1:0]});
  assign b_high = b[B_BITS-1:LOW_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_partial <= '0;
      high_partial <= '0;
    end else if (issue) begin
      low_partial <= a * b_low;
      high_partial <= a * b_high;
    end
  end

endmodule

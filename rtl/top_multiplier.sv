// Two-stage signed multiplier, loaded only in the cycles it is issued.
// The second stage keeps only product bits OUT_SHIFT and up.
module top_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 16,
  parameter int OUT_SHIFT = 0,
  parameter int OUT_BITS = A_BITS + B_BITS - OUT_SHIFT
) (
  input  logic clk,
  input  logic rst_n,
  input  logic issue,
  input  logic signed [A_BITS-1:0] a,
  input  logic signed [B_BITS-1:0] b,
  output logic signed [OUT_BITS-1:0] product
);

  localparam int LOW_BITS = B_BITS / 2;

  logic signed [A_BITS+LOW_BITS:0] low_partial;
  logic signed [A_BITS+B_BITS-LOW_BITS-1:0] high_partial;
  logic signed [A_BITS+B_BITS-1:0] low_wide;
  logic signed [A_BITS+B_BITS-1:0] high_wide;
  logic signed [A_BITS+B_BITS-1:0] full_product;
  logic issued;

  split_multiplier #(
    .A_BITS(A_BITS),
    .B_BITS(B_BITS),
    .LOW_BITS(LOW_BITS)
  ) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .a(a),
    .b(b),
    .low_partial(low_partial),
    .high_partial(high_partial)
  );

  assign low_wide = (A_BITS+B_BITS)'(low_partial);
  assign high_wide = (A_BITS+B_BITS)'(high_partial);
  assign full_product = (high_wide <<< LOW_BITS) + low_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      product <= '0;
    end else begin
      issued <= issue;
      if (issued) begin
        product <= OUT_BITS'(full_product >>> OUT_SHIFT);
      end
    end
  end

endmodule

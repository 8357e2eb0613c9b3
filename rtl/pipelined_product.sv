// 16 x 16 signed product in two register stages, whose first stage also
// gives its two parts to a user that sums them into a wider result
module pipelined_product (
  input  logic clk,
  input  logic product_clk,
  input  logic rst_n,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [23:0] upper,
  output logic signed [23:0] lower,
  output logic signed [31:0] product
);

  // split b into a signed upper and an unsigned lower byte
  logic signed [7:0] b_upper;
  logic signed [8:0] b_lower;

  assign b_upper = b[15:8];
  assign b_lower = {1'b0, b[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
      lower <= '0;
    end else begin
      upper <= a * b_upper;
      lower <= a * b_lower;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (32'(upper) <<< 8) + 32'(lower);
    end
  end

endmodule

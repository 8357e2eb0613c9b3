// IQ demodulator: partial products, then their sum and the shift by 12
module demodulator (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [13:0] sample,
  input  logic signed [16:0] cos,
  input  logic signed [16:0] sin,
  output logic signed [17:0] d_i,
  output logic signed [17:0] d_q
);

  logic signed [22:0] low_i;
  logic signed [22:0] high_i;
  logic signed [22:0] low_q;
  logic signed [22:0] high_q;

  // Both products lie within +-2^28, so 30 bits hold them and the negation.
  // The low 12 bits are dropped by the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] product_i;
  logic signed [29:0] negated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // first stage
  partial_product #(
    .A_BITS(14),
    .B_BITS(17),
    .LOW_BITS(8)
  ) u_product_i (
    .clk(clk),
    .rst_n(rst_n),
    .a(sample),
    .b(cos),
    .low(low_i),
    .high(high_i)
  );

  partial_product #(
    .A_BITS(14),
    .B_BITS(17),
    .LOW_BITS(8)
  ) u_product_q (
    .clk(clk),
    .rst_n(rst_n),
    .a(sample),
    .b(sin),
    .low(low_q),
    .high(high_q)
  );

  // second stage
  assign product_i = (30'(high_i) <<< 8) + 30'(low_i);

  // The quadrature product is negated before the shift, because the shift
  // rounds towards minus infinity and -(p >>> 12) differs from (-p) >>> 12.
  assign negated_q = -(30'(high_q) <<< 8) - 30'(low_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_i <= '0;
      d_q <= '0;
    end else begin
      d_i <= product_i[29:12];
      d_q <= negated_q[29:12];
    end
  end

endmodule

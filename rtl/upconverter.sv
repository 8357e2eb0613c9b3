// Upconverter: partial products, difference, saturation, then the drive register
module upconverter (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [15:0] sp_i,
  input  logic signed [15:0] sp_q,
  input  logic signed [16:0] cos,
  input  logic signed [16:0] sin,
  output logic signed [15:0] drive,
  output logic clamped
);

  logic signed [24:0] low_i;
  logic signed [24:0] high_i;
  logic signed [24:0] low_q;
  logic signed [24:0] high_q;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] saturated;
  logic [2:0] top_bits;

  // partial products
  partial_product #(
    .A_BITS(16),
    .B_BITS(17),
    .LOW_BITS(8)
  ) u_product_i (
    .clk(clk),
    .rst_n(rst_n),
    .a(sp_i),
    .b(cos),
    .low(low_i),
    .high(high_i)
  );

  partial_product #(
    .A_BITS(16),
    .B_BITS(17),
    .LOW_BITS(8)
  ) u_product_q (
    .clk(clk),
    .rst_n(rst_n),
    .a(sp_q),
    .b(sin),
    .low(low_q),
    .high(high_q)
  );

  // Each product lies within +-2^30 and the difference within +-2^31.
  assign product_i = (33'(high_i) <<< 8) + 33'(low_i);
  assign product_q = (33'(high_q) <<< 8) + 33'(low_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= product_i - product_q;
    end
  end

  // shift by 15 and saturate
  assign top_bits = difference[32:30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
    end else if (top_bits == 3'b000 || top_bits == 3'b111) begin
      saturated <= difference[30:15];
    end else if (difference[32]) begin
      saturated <= 16'sh8000;
    end else begin
      saturated <= 16'sh7FFF;
    end
  end

  // The clamp is registered beside the saturation stage and reaches the
  // saturation flag with the clamped sample's edge at the drive register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= top_bits != 3'b000 && top_bits != 3'b111;
    end
  end

  // The output register is kept apart from the saturation stage so that it
  // can be placed at the south pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= '0;
    end else begin
      drive <= saturated;
    end
  end

endmodule

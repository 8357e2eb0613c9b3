// Third-order CIC decimator by LOOP_RATIO on I and Q. The integrators run
// every cycle in modulo arithmetic of CIC_BITS bits. The combs load once per
// frame at the decimation edge T_k behind a clock gate. The third comb, the
// scaling and the saturation are not registered here, so v holds from just
// after T_k for the whole frame and the image canceller loads it at T_k + 1.
module cic_decimator
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [FRAME_BITS-1:0] frame_phase,
  input  logic signed [DEMOD_BITS-1:0] d_i,
  input  logic signed [DEMOD_BITS-1:0] d_q,
  output logic signed [DECIM_BITS-1:0] v_i,
  output logic signed [DECIM_BITS-1:0] v_q
);

  localparam int WIDTH = CIC_BITS;
  localparam int SCALED_BITS = CIC_BITS - CIC_SHIFT;

  logic comb_load;
  logic comb_clk;
  logic signed [DEMOD_BITS-1:0] demod [2];
  logic signed [DECIM_BITS-1:0] decimated [2];

  // frame slots
  assign comb_load = frame_phase == FRAME_BITS'(LOOP_RATIO - 1);

  clock_gate u_comb_gate (
    .clk(clk),
    .enable(comb_load),
    .test_enable(scan_en),
    .gclk(comb_clk)
  );

  assign demod[0] = d_i;
  assign demod[1] = d_q;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic signed [WIDTH-1:0] integ1;
    logic signed [WIDTH-1:0] integ2;
    logic signed [WIDTH-1:0] integ3;
    logic signed [WIDTH-1:0] sum_last;
    logic signed [WIDTH-1:0] comb1;
    logic signed [WIDTH-1:0] comb2;
    logic signed [WIDTH-1:0] comb2_last;
    logic signed [WIDTH-1:0] difference1;
    logic signed [WIDTH-1:0] difference2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH-1:0] difference3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [SCALED_BITS-1:0] scaled;

    // integrators
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        integ1 <= '0;
        integ2 <= '0;
        integ3 <= '0;
      end else begin
        integ1 <= integ1 + WIDTH'(demod[ch]);
        integ2 <= integ2 + integ1;
        integ3 <= integ3 + integ2;
      end
    end

    // combs at T_k
    assign difference1 = integ3 - sum_last;
    assign difference2 = difference1 - comb1;

    always_ff @(posedge comb_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_last <= '0;
        comb1 <= '0;
        comb2 <= '0;
        comb2_last <= '0;
      end else begin
        sum_last <= integ3;
        comb1 <= difference1;
        comb2 <= difference2;
        comb2_last <= comb2;
      end
    end

    // third comb, scale and saturate
    assign difference3 = comb2 - comb2_last;
    assign scaled = difference3[WIDTH-1:CIC_SHIFT];

    if (SCALED_BITS > DECIM_BITS) begin : g_saturate
      logic [SCALED_BITS-DECIM_BITS:0] top_bits;

      assign top_bits = scaled[SCALED_BITS-1:DECIM_BITS-1];

      always_comb begin
        if (top_bits == '0 || top_bits == '1) begin
          decimated[ch] = scaled[DECIM_BITS-1:0];
        end else if (scaled[SCALED_BITS-1]) begin
          decimated[ch] = {1'b1, {(DECIM_BITS - 1){1'b0}}};
        end else begin
          decimated[ch] = {1'b0, {(DECIM_BITS - 1){1'b1}}};
        end
      end
    end else begin : g_exact
      assign decimated[ch] = DECIM_BITS'(scaled);
    end
  end

  assign v_i = decimated[0];
  assign v_q = decimated[1];

endmodule

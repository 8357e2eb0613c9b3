// Image canceller behind the CIC. The CIC passes the demodulation image at
// twice the NCO frequency with a real gain rho and the phase E of the NCO at
// its middle tap, so we subtract rho * conj(u_(k-1)) * E_k from each decimated
// value, the previous corrected value standing in for the wanted one. Two
// shared multipliers work through the frame's eleven products, and the result
// loads at T_k + 1. At loop ratios other than 8 the decimated value is only
// registered there.
module image_canceller
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [FRAME_BITS-1:0] frame_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [TRIG_BITS-1:0] cos,
  input  logic signed [TRIG_BITS-1:0] sin,
  input  logic [FREQ_BITS-1:0] freq_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [DECIM_BITS-1:0] v_i,
  input  logic signed [DECIM_BITS-1:0] v_q,
  output logic signed [DECIM_BITS-1:0] u_i,
  output logic signed [DECIM_BITS-1:0] u_q
);

  logic output_load;
  logic output_clk;
  logic signed [DECIM_BITS-1:0] u_next_i;
  logic signed [DECIM_BITS-1:0] u_next_q;

  assign output_load = frame_phase == '0;

  if (LOOP_RATIO == 8) begin : g_cancel
    localparam int PHASOR_BITS = TRIG_BITS;
    localparam int GAIN_BITS = 15;
    localparam int SLOPE_BITS = 10;
    localparam int FRACTION_BITS = 11;
    localparam int CORRECTION_BITS = 20;
    localparam int OPERAND_A_BITS = CORRECTION_BITS;
    localparam int OPERAND_B_BITS = DECIM_BITS;
    localparam int FACTOR_BITS = TRIG_BITS;
    localparam int LOW_BITS = 8;
    // Every result lies in bits 34:11 of a product or sum, so both are kept
    // modulo 2^35.
    localparam int SUM_BITS = 35;
    localparam int DIFFERENCE_BITS = CORRECTION_BITS + 1;

    logic early_load;
    logic late_load;
    logic gain_load;
    logic estimate_load;
    logic real_load;
    logic imag_load;
    logic phasor_load;
    logic product_a_load;
    logic product_b_load;
    logic invert_a;
    logic invert_b;
    logic early_clk;
    logic late_clk;
    logic gain_clk;
    logic estimate_clk;
    logic real_clk;
    logic imag_clk;
    logic phasor_real_clk;
    logic product_a_clk;
    logic product_b_clk;
    logic signed [TRIG_BITS-1:0] cos_early;
    logic signed [TRIG_BITS-1:0] sin_early;
    logic signed [TRIG_BITS-1:0] cos_late;
    logic signed [TRIG_BITS-1:0] sin_late;
    logic signed [PHASOR_BITS-1:0] phasor_i;
    logic signed [PHASOR_BITS-1:0] phasor_q;
    logic signed [GAIN_BITS-1:0] table_gain;
    logic signed [SLOPE_BITS-1:0] table_slope;
    logic signed [GAIN_BITS-1:0] gain;
    logic signed [CORRECTION_BITS-1:0] estimate;
    logic signed [CORRECTION_BITS-1:0] correction_i;
    logic signed [CORRECTION_BITS-1:0] correction_q;
    logic signed [OPERAND_A_BITS-1:0] operand_a;
    logic signed [FACTOR_BITS-1:0] factor_a;
    logic signed [OPERAND_B_BITS-1:0] operand_b;
    logic signed [FACTOR_BITS-1:0] factor_b;
    logic signed [OPERAND_A_BITS+LOW_BITS:0] low_a;
    logic signed [OPERAND_A_BITS+FACTOR_BITS-LOW_BITS-1:0] high_a;
    logic signed [OPERAND_B_BITS+LOW_BITS:0] low_b;
    logic signed [OPERAND_B_BITS+FACTOR_BITS-LOW_BITS-1:0] high_b;
    logic signed [SUM_BITS-1:0] product_a;
    logic signed [SUM_BITS-1:0] product_b;
    logic signed [SUM_BITS-1:0] addend_a;
    logic signed [SUM_BITS-1:0] addend_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_BITS-1:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [DIFFERENCE_BITS-1:0] difference_i;
    logic signed [DIFFERENCE_BITS-1:0] difference_q;

    // Frame slots. For the frame k being corrected, phase p loads at edge
    // T_k - 7 + p. The phasor of frame k + 1 is built in the last three slots
    // before T_k, from the NCO values of edges T_k - 9 and T_k - 8.
    assign early_load = frame_phase == 3'd7;
    assign late_load = frame_phase == 3'd0;
    assign gain_load = frame_phase == 3'd0 || frame_phase == 3'd1;
    assign estimate_load = frame_phase == 3'd2 || frame_phase == 3'd3;
    assign real_load = frame_phase == 3'd4;
    assign imag_load = frame_phase == 3'd5;
    assign phasor_load = frame_phase == 3'd6;
    assign product_a_load = frame_phase != 3'd0 && frame_phase != 3'd7;
    assign product_b_load = frame_phase != 3'd3 && frame_phase != 3'd4 && frame_phase != 3'd7;

    // NCO values of the next frame's middle taps, held from T_k - 8 and T_k - 7
    clock_gate u_early_gate (
      .clk(clk),
      .enable(early_load),
      .test_enable(scan_en),
      .gclk(early_clk)
    );

    clock_gate u_late_gate (
      .clk(clk),
      .enable(late_load),
      .test_enable(scan_en),
      .gclk(late_clk)
    );

    always_ff @(posedge early_clk or negedge rst_n) begin
      if (!rst_n) begin
        cos_early <= '0;
        sin_early <= '0;
      end else begin
        cos_early <= cos;
        sin_early <= sin;
      end
    end

    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) begin
        cos_late <= '0;
        sin_late <= '0;
      end else begin
        cos_late <= cos;
        sin_late <= sin;
      end
    end

    // multiplier operands
    always_comb begin
      case (frame_phase)
        3'd1: begin
          operand_a = OPERAND_A_BITS'(u_i);
          factor_a = phasor_i;
          operand_b = u_q;
          factor_b = phasor_q;
        end
        3'd2: begin
          operand_a = OPERAND_A_BITS'(u_i);
          factor_a = phasor_q;
          operand_b = u_q;
          factor_b = phasor_i;
        end
        3'd3, 3'd4: begin
          operand_a = estimate;
          factor_a = FACTOR_BITS'(gain);
          operand_b = u_q;
          factor_b = phasor_i;
        end
        3'd5: begin
          operand_a = OPERAND_A_BITS'(cos_early);
          factor_a = cos_late;
          operand_b = OPERAND_B_BITS'(sin_early);
          factor_b = sin_late;
        end
        3'd6: begin
          operand_a = OPERAND_A_BITS'(sin_early);
          factor_a = cos_late;
          operand_b = OPERAND_B_BITS'(cos_early);
          factor_b = sin_late;
        end
        default: begin
          operand_a = OPERAND_A_BITS'(u_i);
          factor_a = phasor_i;
          operand_b = OPERAND_B_BITS'(table_slope);
          factor_b = FACTOR_BITS'($signed({1'b0, freq_word[22:12]}));
        end
      endcase
    end

    // first stage of both multipliers
    clock_gate u_product_a_gate (
      .clk(clk),
      .enable(product_a_load),
      .test_enable(scan_en),
      .gclk(product_a_clk)
    );

    clock_gate u_product_b_gate (
      .clk(clk),
      .enable(product_b_load),
      .test_enable(scan_en),
      .gclk(product_b_clk)
    );

    partial_product #(
      .A_BITS(OPERAND_A_BITS),
      .B_BITS(FACTOR_BITS),
      .LOW_BITS(LOW_BITS)
    ) u_product_a (
      .clk(product_a_clk),
      .rst_n(rst_n),
      .a(operand_a),
      .b(factor_a),
      .low(low_a),
      .high(high_a)
    );

    partial_product #(
      .A_BITS(OPERAND_B_BITS),
      .B_BITS(FACTOR_BITS),
      .LOW_BITS(LOW_BITS)
    ) u_product_b (
      .clk(product_b_clk),
      .rst_n(rst_n),
      .a(operand_b),
      .b(factor_b),
      .low(low_b),
      .high(high_b)
    );

    // Second stage. One adder gives u_i E_i + u_q E_q in phase 2,
    // u_i E_q - u_q E_i in phase 3, c_a c_b - s_a s_b in phase 6 and
    // -(s_a c_b + c_a s_b) in phase 7. Both terms are negated before the
    // shift, as the floor of the shift requires.
    assign product_a = (SUM_BITS'(high_a) <<< LOW_BITS) + SUM_BITS'(low_a);
    assign product_b = (SUM_BITS'(high_b) <<< LOW_BITS) + SUM_BITS'(low_b);

    assign invert_a = frame_phase == 3'd7;
    assign invert_b = frame_phase == 3'd3 || frame_phase == 3'd6 || frame_phase == 3'd7;
    assign addend_a = invert_a ? ~product_a : product_a;
    assign addend_b = invert_b ? ~product_b : product_b;
    assign sum = addend_a + addend_b + SUM_BITS'(invert_a) + SUM_BITS'(invert_b);

    // gain from the table at T_k - 7, interpolated at T_k - 6
    image_gain u_gain_table (
      .index(freq_word[31:23]),
      .gain(table_gain),
      .slope(table_slope)
    );

    clock_gate u_gain_gate (
      .clk(clk),
      .enable(gain_load),
      .test_enable(scan_en),
      .gclk(gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= '0;
      end else if (frame_phase == 3'd0) begin
        gain <= table_gain;
      end else begin
        gain <= gain + product_b[FRACTION_BITS+GAIN_BITS-1:FRACTION_BITS];
      end
    end

    // conj(u) E, real part at T_k - 5 and imaginary part at T_k - 4
    clock_gate u_estimate_gate (
      .clk(clk),
      .enable(estimate_load),
      .test_enable(scan_en),
      .gclk(estimate_clk)
    );

    always_ff @(posedge estimate_clk or negedge rst_n) begin
      if (!rst_n) begin
        estimate <= '0;
      end else begin
        estimate <= sum[CORRECTION_BITS+14:15];
      end
    end

    // correction, real part at T_k - 3 and imaginary part at T_k - 2
    clock_gate u_real_gate (
      .clk(clk),
      .enable(real_load),
      .test_enable(scan_en),
      .gclk(real_clk)
    );

    clock_gate u_imag_gate (
      .clk(clk),
      .enable(imag_load),
      .test_enable(scan_en),
      .gclk(imag_clk)
    );

    always_ff @(posedge real_clk or negedge rst_n) begin
      if (!rst_n) begin
        correction_i <= '0;
      end else begin
        correction_i <= product_a[CORRECTION_BITS+12:13];
      end
    end

    always_ff @(posedge imag_clk or negedge rst_n) begin
      if (!rst_n) begin
        correction_q <= '0;
      end else begin
        correction_q <= product_a[CORRECTION_BITS+12:13];
      end
    end

    // phasor of the next frame, real part at T_k - 1 and imaginary part at T_k
    clock_gate u_phasor_real_gate (
      .clk(clk),
      .enable(phasor_load),
      .test_enable(scan_en),
      .gclk(phasor_real_clk)
    );

    always_ff @(posedge phasor_real_clk or negedge rst_n) begin
      if (!rst_n) begin
        phasor_i <= '0;
      end else begin
        phasor_i <= sum[PHASOR_BITS+14:15];
      end
    end

    always_ff @(posedge early_clk or negedge rst_n) begin
      if (!rst_n) begin
        phasor_q <= '0;
      end else begin
        phasor_q <= sum[PHASOR_BITS+14:15];
      end
    end

    // subtract and saturate
    assign difference_i = DIFFERENCE_BITS'(v_i) - DIFFERENCE_BITS'(correction_i);
    assign difference_q = DIFFERENCE_BITS'(v_q) - DIFFERENCE_BITS'(correction_q);
    assign u_next_i = saturate(difference_i);
    assign u_next_q = saturate(difference_q);
  end else begin : g_pass
    assign u_next_i = v_i;
    assign u_next_q = v_q;
  end

  function automatic logic signed [DECIM_BITS-1:0] saturate(logic signed [DECIM_BITS+2:0] value);
    logic [3:0] top_bits;
    top_bits = value[DECIM_BITS+2:DECIM_BITS-1];
    if (top_bits == '0 || top_bits == '1) begin
      return value[DECIM_BITS-1:0];
    end else if (value[DECIM_BITS+2]) begin
      return {1'b1, {(DECIM_BITS - 1){1'b0}}};
    end else begin
      return {1'b0, {(DECIM_BITS - 1){1'b1}}};
    end
  endfunction

  // corrected value at T_k + 1
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_i <= '0;
      u_q <= '0;
    end else begin
      u_i <= u_next_i;
      u_q <= u_next_q;
    end
  end

endmodule

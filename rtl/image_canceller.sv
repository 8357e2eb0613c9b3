// Image canceller behind the CIC. The CIC passes the demodulation image at
// twice the NCO frequency with a real gain rho and the phase E of the NCO at
// its middle tap, so we subtract rho * conj(u_(k-1)) * E_k from each decimated
// value, the previous corrected value standing in for the wanted one. Two
// multipliers, shared with the calibration, take the frame's fifteen products
// and the result loads at T_k + 1. At loop ratios other than 8 the decimated
// value is only registered there.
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
  input  logic signed [15:0] cal_factor_a,
  input  logic signed [15:0] cal_factor_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [DECIM_BITS-1:0] v_i,
  input  logic signed [DECIM_BITS-1:0] v_q,
  output logic signed [DECIM_BITS-1:0] u_i,
  output logic signed [DECIM_BITS-1:0] u_q,
  output logic signed [DECIM_BITS+16:0] cal_sum_real,
  output logic signed [DECIM_BITS+16:0] cal_sum_imag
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
    localparam int OPERAND_BITS = CORRECTION_BITS;
    localparam int FACTOR_BITS = TRIG_BITS;
    localparam int LOW_BITS = 8;
    // Every result lies in bits 34:11 of a product or sum, so both are kept
    // modulo 2^35. The calibration's sums need exactly 35 bits.
    localparam int SUM_BITS = DECIM_BITS + 17;
    localparam int DIFFERENCE_BITS = CORRECTION_BITS + 1;

    logic early_load;
    logic gain_load;
    logic real_load;
    logic imag_load;
    logic phasor_load;
    logic product_a_load;
    logic invert_a;
    logic invert_b;
    logic early_clk;
    logic gain_clk;
    logic real_clk;
    logic imag_clk;
    logic phasor_real_clk;
    logic product_a_clk;
    logic signed [TRIG_BITS-1:0] cos_early;
    logic signed [TRIG_BITS-1:0] sin_early;
    logic signed [TRIG_BITS-1:0] cos_late;
    logic signed [TRIG_BITS-1:0] sin_late;
    logic signed [PHASOR_BITS-1:0] phasor_i;
    logic signed [PHASOR_BITS-1:0] phasor_q;
    logic signed [GAIN_BITS-1:0] table_gain;
    logic signed [SLOPE_BITS-1:0] table_slope;
    logic signed [GAIN_BITS-1:0] gain;
    logic signed [SUM_BITS-1:0] sum_real;
    logic signed [SUM_BITS-1:0] sum_imag;
    logic signed [CORRECTION_BITS-1:0] estimate_i;
    logic signed [CORRECTION_BITS-1:0] estimate_q;
    logic signed [CORRECTION_BITS-1:0] correction_i;
    logic signed [CORRECTION_BITS-1:0] correction_q;
    logic signed [OPERAND_BITS-1:0] operand_a;
    logic signed [FACTOR_BITS-1:0] factor_a;
    logic signed [OPERAND_BITS-1:0] operand_b_held;
    logic signed [OPERAND_BITS-1:0] operand_b;
    logic signed [FACTOR_BITS-1:0] factor_b;
    logic signed [OPERAND_BITS+LOW_BITS:0] low_a;
    logic signed [OPERAND_BITS+FACTOR_BITS-LOW_BITS-1:0] high_a;
    logic signed [OPERAND_BITS+LOW_BITS:0] low_b;
    logic signed [OPERAND_BITS+FACTOR_BITS-LOW_BITS-1:0] high_b;
    logic signed [SUM_BITS-1:0] product_a;
    logic signed [SUM_BITS-1:0] product_b;
    logic signed [SUM_BITS-1:0] addend_a;
    logic signed [SUM_BITS-1:0] addend_b;
    logic signed [SUM_BITS-1:0] sum;
    logic signed [DIFFERENCE_BITS-1:0] difference_i;
    logic signed [DIFFERENCE_BITS-1:0] difference_q;

    // Frame slots. Phase p loads at edge T_k + 1 + p. While frame k is
    // calibrated, the same slots build the correction of frame k + 1 and the
    // phasor of frame k + 2.
    assign early_load = frame_phase == 3'd7;
    assign gain_load = frame_phase == 3'd0 || frame_phase == 3'd1;
    assign real_load = frame_phase == 3'd2 || frame_phase == 3'd4;
    assign imag_load = frame_phase == 3'd3 || frame_phase == 3'd5;
    assign phasor_load = frame_phase == 3'd6;
    assign product_a_load = frame_phase != 3'd0;

    // middle taps, c_a and s_a from T_k, c_b and s_b from T_k + 1
    clock_gate u_early_gate (
      .clk(clk),
      .enable(early_load),
      .test_enable(scan_en),
      .gclk(early_clk)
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

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        cos_late <= '0;
        sin_late <= '0;
      end else begin
        cos_late <= cos;
        sin_late <= sin;
      end
    end

    // W of the next frame, from the registers that held the calibration sums
    assign estimate_i = sum_real[SUM_BITS-1:15];
    assign estimate_q = sum_imag[SUM_BITS-1:15];

    // multiplier A operands
    always_comb begin
      case (frame_phase)
        3'd5, 3'd7: operand_a = OPERAND_BITS'(cos_early);
        3'd6: operand_a = estimate_i;
        default: operand_a = OPERAND_BITS'(u_i);
      endcase
    end

    always_comb begin
      case (frame_phase)
        3'd3: factor_a = phasor_i;
        3'd4: factor_a = phasor_q;
        3'd5: factor_a = cos_late;
        3'd6: factor_a = FACTOR_BITS'(gain);
        3'd7: factor_a = sin_late;
        default: factor_a = FACTOR_BITS'(cal_factor_a);
      endcase
    end

    // Multiplier B operands. The slope is decoded from the frequency word in
    // the same cycle, so it joins the registered operands last.
    always_comb begin
      case (frame_phase)
        3'd5, 3'd7: operand_b_held = OPERAND_BITS'(sin_early);
        3'd6: operand_b_held = estimate_q;
        default: operand_b_held = OPERAND_BITS'(u_q);
      endcase
    end

    assign operand_b = frame_phase == 3'd0 ? OPERAND_BITS'(table_slope) : operand_b_held;

    always_comb begin
      case (frame_phase)
        3'd0: factor_b = FACTOR_BITS'($signed({1'b0, freq_word[22:12]}));
        3'd3: factor_b = phasor_q;
        3'd4: factor_b = phasor_i;
        3'd5: factor_b = sin_late;
        3'd6: factor_b = FACTOR_BITS'(gain);
        3'd7: factor_b = cos_late;
        default: factor_b = FACTOR_BITS'(cal_factor_b);
      endcase
    end

    // First stage of both multipliers. A has nothing to do in phase 0, and B
    // is busy in every phase.
    clock_gate u_product_a_gate (
      .clk(clk),
      .enable(product_a_load),
      .test_enable(scan_en),
      .gclk(product_a_clk)
    );

    partial_product #(
      .A_BITS(OPERAND_BITS),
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
      .A_BITS(OPERAND_BITS),
      .B_BITS(FACTOR_BITS),
      .LOW_BITS(LOW_BITS)
    ) u_product_b (
      .clk(clk),
      .rst_n(rst_n),
      .a(operand_b),
      .b(factor_b),
      .low(low_b),
      .high(high_b)
    );

    // Second stage. One adder gives A - B in phases 2, 5 and 6, A + B in
    // phases 3 and 4, and -A - B in phase 0. Both terms of E_q are negated
    // before the shift, as the floor of the shift requires.
    assign product_a = (SUM_BITS'(high_a) <<< LOW_BITS) + SUM_BITS'(low_a);
    assign product_b = (SUM_BITS'(high_b) <<< LOW_BITS) + SUM_BITS'(low_b);

    assign invert_a = frame_phase == 3'd0;
    assign invert_b = frame_phase == 3'd0 || frame_phase == 3'd2 || frame_phase == 3'd5 || frame_phase == 3'd6;
    assign addend_a = invert_a ? ~product_a : product_a;
    assign addend_b = invert_b ? ~product_b : product_b;
    assign sum = addend_a + addend_b + SUM_BITS'(invert_a) + SUM_BITS'(invert_b);

    // gain from the table at T_k + 1, interpolated at T_k + 2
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

    // The calibration takes its sums at T_k + 5, the edge at which W_i of
    // the next frame replaces the real sum, and W_q follows the imaginary sum
    // at T_k + 6, so each pair shares one register.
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
        sum_real <= '0;
      end else begin
        sum_real <= sum;
      end
    end

    always_ff @(posedge imag_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_imag <= '0;
      end else begin
        sum_imag <= sum;
      end
    end

    assign cal_sum_real = sum_real;
    assign cal_sum_imag = sum_imag;

    // phasor, E_i at T_k + 7 and E_q at T_k + 1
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

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        phasor_q <= '0;
      end else begin
        phasor_q <= sum[PHASOR_BITS+14:15];
      end
    end

    // correction of the next frame at T_k + 8
    always_ff @(posedge early_clk or negedge rst_n) begin
      if (!rst_n) begin
        correction_i <= '0;
        correction_q <= '0;
      end else begin
        correction_i <= product_a[CORRECTION_BITS+12:13];
        correction_q <= product_b[CORRECTION_BITS+12:13];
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
    assign cal_sum_real = '0;
    assign cal_sum_imag = '0;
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

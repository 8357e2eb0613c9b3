// Program setpoint Sp and quadrature term Q from the program amplitude and
// phase, three frames in flight. The CORDIC rotation runs in the first frame
// and the square root of (AMIN - h)(AMIN + h) from T_k+5 to T_k+R+4, and Sp
// and Q are registered at T_k+3R. At R = 8 one multiplier issues a product in
// every cycle and K w takes three products through an accumulator; at other
// ratios each product has a multiplier of its own.
module program_setpoint (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [anhinga_pkg::FRAME_BITS-1:0] frame_phase,
  input  logic [15:0] amplitude,
  input  logic [15:0] phase,
  input  logic [15:0] amin,
  input  logic [15:0] drive_gain_i,
  input  logic [15:0] drive_gain_q,
  output logic [17:0] setpoint_i,
  output logic [17:0] setpoint_q,
  output logic [15:0] quad_i,
  output logic [15:0] quad_q
);

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FB = FRAME_BITS;

  // cycle phase ahead of each load edge T_k+e is (e-1) mod R
  localparam logic [FB-1:0] PROGRAM_PHASE = FB'(0);
  localparam logic [FB-1:0] GAIN_PHASE = FB'(1);
  localparam logic [FB-1:0] OUTPUT_PHASE = FB'(R - 1);
  localparam int ROOT_OFFSET = R - 4;

  logic program_clk;
  logic gain_clk;
  logic output_clk;

  logic [1:0] quadrant;
  logic [15:0] amplitude_first;
  logic [15:0] amplitude_second;
  logic signed [15:0] gain_first_i;
  logic signed [15:0] gain_first_q;
  logic signed [15:0] gain_second_i;
  logic signed [15:0] gain_second_q;

  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [16:0] unit_c;
  logic signed [16:0] unit_s;

  logic [15:0] share;
  logic [15:0] root_low;
  logic [16:0] root_high;
  logic [31:0] radicand;
  logic [FB:0] root_sum;
  logic [FB-1:0] root_step;
  logic [15:0] root;

  // stage gates
  clock_gate u_program_gate (
    .clk(clk),
    .enable(frame_phase == PROGRAM_PHASE),
    .test_enable(scan_en),
    .gclk(program_clk)
  );

  clock_gate u_gain_gate (
    .clk(clk),
    .enable(frame_phase == GAIN_PHASE),
    .test_enable(scan_en),
    .gclk(gain_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(frame_phase == OUTPUT_PHASE),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  // program values and drive gain
  always_ff @(posedge program_clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= '0;
      amplitude_first <= '0;
      amplitude_second <= '0;
    end else begin
      quadrant <= phase[15:14];
      amplitude_first <= amplitude;
      amplitude_second <= amplitude_first;
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_first_i <= '0;
      gain_first_q <= '0;
      gain_second_i <= '0;
      gain_second_q <= '0;
    end else begin
      gain_first_i <= drive_gain_i;
      gain_first_q <= drive_gain_q;
      gain_second_i <= gain_first_i;
      gain_second_q <= gain_first_q;
    end
  end

  // unit phasor
  cordic_rotate u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .step(frame_phase),
    .angle(phase[13:0]),
    .x(cordic_x),
    .y(cordic_y)
  );

  assign cosine = saturate16(20'(cordic_x));
  assign sine = saturate16(20'(cordic_y));

  always_ff @(posedge program_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_c <= '0;
      unit_s <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          unit_c <= 17'(cosine);
          unit_s <= 17'(sine);
        end
        2'd1: begin
          unit_c <= -17'(sine);
          unit_s <= 17'(cosine);
        end
        2'd2: begin
          unit_c <= -17'(cosine);
          unit_s <= -17'(sine);
        end
        default: begin
          unit_c <= 17'(sine);
          unit_s <= -17'(cosine);
        end
      endcase
    end
  end

  // radicand factors (AMIN - h) and (AMIN + h), the first zero once h reaches AMIN
  assign share = {1'b0, amplitude[15:1]};

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_low <= '0;
      root_high <= '0;
    end else begin
      root_low <= (amin > share) ? amin - share : 16'd0;
      root_high <= 17'(amin) + 17'(share);
    end
  end

  // square root steps at T_k+5 .. T_k+R+4
  assign root_sum = (FB+1)'(frame_phase) + (FB+1)'(ROOT_OFFSET);
  assign root_step = (root_sum >= (FB+1)'(R)) ? FB'(root_sum - (FB+1)'(R)) : FB'(root_sum);

  square_root u_square_root (
    .clk(clk),
    .rst_n(rst_n),
    .step(root_step),
    .radicand(radicand),
    .root(root)
  );

  if (R == 8) begin : g_shared
    // Cycle phase of each landing, one more than the phase of its issue
    localparam logic [FB-1:0] ACCUMULATOR_PHASE = FB'(2);
    localparam logic [FB-1:0] RADICAND_PHASE = FB'(3);
    localparam logic [FB-1:0] QUAD_HOLD_PHASE = FB'(4);
    localparam logic [FB-1:0] CEILING_PHASE = FB'(5);
    localparam logic [FB-1:0] QUAD_W_PHASE = FB'(6);
    localparam logic signed [34:0] ROUND_UP = 35'sd32767;

    logic signed [15:0] gain_third_i;
    logic signed [16:0] gain_difference;
    logic signed [17:0] gain_negative_sum;
    logic signed [16:0] quad_c;
    logic signed [16:0] quad_w_q;
    logic signed [17:0] quad_w_difference;

    logic signed [17:0] operand_a;
    logic signed [16:0] operand_b;
    logic signed [26:0] low_partial;
    logic signed [26:0] high_partial;
    logic signed [34:0] addend;
    logic signed [34:0] product_sum;
    logic signed [34:0] accumulator;
    logic signed [17:0] setpoint_hold_i;
    logic signed [17:0] setpoint_hold_q;
    logic signed [15:0] quad_hold_q;

    // operands of K w, loaded at T_k+17
    always_ff @(posedge program_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_third_i <= '0;
        gain_difference <= '0;
        gain_negative_sum <= '0;
        quad_w_difference <= '0;
      end else begin
        gain_third_i <= gain_second_i;
        gain_difference <= 17'(gain_second_i) - 17'(gain_second_q);
        gain_negative_sum <= -(18'(gain_second_i) + 18'(gain_second_q));
        quad_w_difference <= 18'(quad_w_q) - 18'(quad_c);
      end
    end

    // operands by issue phase
    always_comb begin
      case (frame_phase)
        3'd0: begin
          operand_a = signed'({2'b00, amplitude_second});
          operand_b = unit_s;
        end
        3'd1: begin
          operand_a = quad_w_difference;
          operand_b = 17'(gain_third_i);
        end
        3'd2: begin
          operand_a = signed'({1'b0, root_high});
          operand_b = signed'({1'b0, root_low});
        end
        3'd3: begin
          operand_a = 18'(quad_c);
          operand_b = gain_difference;
        end
        3'd4: begin
          operand_a = signed'({2'b00, root});
          operand_b = unit_s;
        end
        3'd5: begin
          operand_a = signed'({2'b00, root});
          operand_b = unit_c;
        end
        3'd6: begin
          operand_a = gain_negative_sum;
          operand_b = quad_w_q;
        end
        default: begin
          operand_a = signed'({2'b00, amplitude_second});
          operand_b = unit_c;
        end
      endcase
    end

    // first stage, issued in every cycle
    split_multiplier #(
      .A_BITS(18),
      .B_BITS(17),
      .LOW_BITS(8)
    ) u_multiplier (
      .clk(clk),
      .rst_n(rst_n),
      .issue(1'b1),
      .a(operand_a),
      .b(operand_b),
      .low_partial(low_partial),
      .high_partial(high_partial)
    );

    // second stage, with the addend of the landing product
    always_comb begin
      case (frame_phase)
        QUAD_HOLD_PHASE, OUTPUT_PHASE: addend = accumulator;
        CEILING_PHASE: addend = ROUND_UP;
        default: addend = '0;
      endcase
    end

    assign product_sum = (35'(high_partial) <<< 8) + 35'(low_partial) + addend;

    // landing registers
    always_ff @(posedge program_clk or negedge rst_n) begin
      if (!rst_n) begin
        setpoint_hold_i <= '0;
      end else begin
        setpoint_hold_i <= 18'(product_sum >>> 14);
      end
    end

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        setpoint_hold_q <= '0;
      end else begin
        setpoint_hold_q <= 18'(product_sum >>> 14);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
        radicand <= '0;
        quad_hold_q <= '0;
        quad_c <= '0;
        quad_w_q <= '0;
      end else begin
        case (frame_phase)
          ACCUMULATOR_PHASE: accumulator <= product_sum;
          RADICAND_PHASE: radicand <= product_sum[31:0];
          QUAD_HOLD_PHASE: quad_hold_q <= saturate16(20'(product_sum >>> 14));
          CEILING_PHASE: quad_c <= 17'(product_sum >>> 15);
          QUAD_W_PHASE: quad_w_q <= 17'(product_sum >>> 15);
          default: ;
        endcase
      end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        setpoint_i <= '0;
        setpoint_q <= '0;
        quad_i <= '0;
        quad_q <= '0;
      end else begin
        setpoint_i <= setpoint_hold_i;
        setpoint_q <= setpoint_hold_q;
        quad_i <= saturate16(20'(product_sum >>> 14));
        quad_q <= quad_hold_q;
      end
    end
  end else begin : g_separate
    localparam logic [FB-1:0] RADICAND_ISSUE = FB'(2);
    localparam logic [FB-1:0] PRODUCT_ISSUE = FB'(0);
    localparam logic [FB-1:0] QUAD_ISSUE = FB'(R - 2);

    logic signed [15:0] gain_third_i;
    logic signed [15:0] gain_third_q;
    logic signed [16:0] unit_minus_s;

    logic signed [17:0] setpoint_product_i;
    logic signed [17:0] setpoint_product_q;
    logic signed [16:0] quad_w_i;
    logic signed [16:0] quad_w_q;

    logic signed [25:0] low_ii;
    logic signed [24:0] high_ii;
    logic signed [25:0] low_qq;
    logic signed [24:0] high_qq;
    logic signed [25:0] low_iq;
    logic signed [24:0] high_iq;
    logic signed [25:0] low_qi;
    logic signed [24:0] high_qi;
    logic signed [33:0] quad_sum_i;
    logic signed [33:0] quad_sum_q;

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_third_i <= '0;
        gain_third_q <= '0;
      end else begin
        gain_third_i <= gain_second_i;
        gain_third_q <= gain_second_q;
      end
    end

    always_ff @(posedge program_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_minus_s <= '0;
      end else begin
        case (quadrant)
          2'd0: unit_minus_s <= -17'(sine);
          2'd1: unit_minus_s <= -17'(cosine);
          2'd2: unit_minus_s <= 17'(sine);
          default: unit_minus_s <= 17'(cosine);
        endcase
      end
    end

    top_multiplier #(
      .A_BITS(17),
      .B_BITS(18),
      .OUT_BITS(32)
    ) u_radicand (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == RADICAND_ISSUE),
      .a(signed'({1'b0, root_low})),
      .b(signed'({1'b0, root_high})),
      .product(radicand)
    );

    // products A u and m j u
    top_multiplier #(
      .A_BITS(17),
      .B_BITS(17),
      .OUT_SHIFT(14),
      .OUT_BITS(18)
    ) u_setpoint_i (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == PRODUCT_ISSUE),
      .a(signed'({1'b0, amplitude_second})),
      .b(unit_c),
      .product(setpoint_product_i)
    );

    top_multiplier #(
      .A_BITS(17),
      .B_BITS(17),
      .OUT_SHIFT(14),
      .OUT_BITS(18)
    ) u_setpoint_q (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == PRODUCT_ISSUE),
      .a(signed'({1'b0, amplitude_second})),
      .b(unit_s),
      .product(setpoint_product_q)
    );

    top_multiplier #(
      .A_BITS(17),
      .B_BITS(17),
      .OUT_SHIFT(15),
      .OUT_BITS(17)
    ) u_quad_w_i (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == PRODUCT_ISSUE),
      .a(signed'({1'b0, root})),
      .b(unit_minus_s),
      .product(quad_w_i)
    );

    top_multiplier #(
      .A_BITS(17),
      .B_BITS(17),
      .OUT_SHIFT(15),
      .OUT_BITS(17)
    ) u_quad_w_q (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == PRODUCT_ISSUE),
      .a(signed'({1'b0, root})),
      .b(unit_c),
      .product(quad_w_q)
    );

    // gain product K w, first stage
    split_multiplier #(
      .A_BITS(17),
      .B_BITS(16),
      .LOW_BITS(8)
    ) u_gain_ii (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == QUAD_ISSUE),
      .a(quad_w_i),
      .b(gain_third_i),
      .low_partial(low_ii),
      .high_partial(high_ii)
    );

    split_multiplier #(
      .A_BITS(17),
      .B_BITS(16),
      .LOW_BITS(8)
    ) u_gain_qq (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == QUAD_ISSUE),
      .a(quad_w_q),
      .b(gain_third_q),
      .low_partial(low_qq),
      .high_partial(high_qq)
    );

    split_multiplier #(
      .A_BITS(17),
      .B_BITS(16),
      .LOW_BITS(8)
    ) u_gain_iq (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == QUAD_ISSUE),
      .a(quad_w_q),
      .b(gain_third_i),
      .low_partial(low_iq),
      .high_partial(high_iq)
    );

    split_multiplier #(
      .A_BITS(17),
      .B_BITS(16),
      .LOW_BITS(8)
    ) u_gain_qi (
      .clk(clk),
      .rst_n(rst_n),
      .issue(frame_phase == QUAD_ISSUE),
      .a(quad_w_i),
      .b(gain_third_q),
      .low_partial(low_qi),
      .high_partial(high_qi)
    );

    // second stage: sums of the partial products
    assign quad_sum_i = (34'(high_ii) <<< 8) + 34'(low_ii) - (34'(high_qq) <<< 8) - 34'(low_qq);
    assign quad_sum_q = (34'(high_iq) <<< 8) + 34'(low_iq) + (34'(high_qi) <<< 8) + 34'(low_qi);

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        setpoint_i <= '0;
        setpoint_q <= '0;
        quad_i <= '0;
        quad_q <= '0;
      end else begin
        setpoint_i <= setpoint_product_i;
        setpoint_q <= setpoint_product_q;
        quad_i <= saturate16(20'(quad_sum_i >>> 14));
        quad_q <= saturate16(20'(quad_sum_q >>> 14));
      end
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule

// Unit testbench of program_setpoint against the specification's formulas

`timescale 1ns / 1ps

module program_setpoint_tb;

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FB = FRAME_BITS;
  localparam int FRAMES = 3000;
  localparam int RESETS = 8;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [FB-1:0] frame_phase;
  logic [15:0] amplitude = '0;
  logic [15:0] phase = '0;
  logic [15:0] amin = '0;
  logic [15:0] drive_gain_i = '0;
  logic [15:0] drive_gain_q = '0;
  logic [17:0] setpoint_i;
  logic [17:0] setpoint_q;
  logic [15:0] quad_i;
  logic [15:0] quad_q;

  program_setpoint dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .frame_phase(frame_phase),
    .amplitude(amplitude),
    .phase(phase),
    .amin(amin),
    .drive_gain_i(drive_gain_i),
    .drive_gain_q(drive_gain_q),
    .setpoint_i(setpoint_i),
    .setpoint_q(setpoint_q),
    .quad_i(quad_i),
    .quad_q(quad_q)
  );

  always #4 clk = ~clk;

  // frame counter as the top builds it, phase 0 just after T_k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= FB'(R - 3);
    end else begin
      frame_phase <= (frame_phase == FB'(R - 1)) ? '0 : frame_phase + 1'b1;
    end
  end

  // reference arithmetic
  function automatic longint wrap(longint value, int bits);
    longint field = value & ((longint'(1) << bits) - 1);
    if (field >= (longint'(1) << (bits - 1))) begin
      return field - (longint'(1) << bits);
    end
    return field;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top = (longint'(1) << (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic longint angle_step(int index);
    case (index)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic void unit_phasor(input longint angle, output longint unit_cos, output longint unit_sin);
    longint x = 19898;
    longint y = 0;
    longint z = angle & 16383;
    longint x_next;
    longint c;
    longint s;

    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = wrap(x - (y >>> i), 18);
        y = wrap(y + (x >>> i), 18);
        z = wrap(z - angle_step(i), 18);
      end else begin
        x_next = wrap(x + (y >>> i), 18);
        y = wrap(y - (x >>> i), 18);
        z = wrap(z + angle_step(i), 18);
      end
      x = x_next;
    end
    c = saturate(x, 16);
    s = saturate(y, 16);

    case ((angle >> 14) & 3)
      0: begin
        unit_cos = c;
        unit_sin = s;
      end
      1: begin
        unit_cos = -s;
        unit_sin = c;
      end
      2: begin
        unit_cos = -c;
        unit_sin = -s;
      end
      default: begin
        unit_cos = s;
        unit_sin = -c;
      end
    endcase
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    for (int b = 31; b >= 0; b--) begin
      if ((root | (longint'(1) << b)) * (root | (longint'(1) << b)) <= value) begin
        root = root | (longint'(1) << b);
      end
    end
    return root;
  endfunction

  // one frame: inputs as sampled, results as the specification gives them
  typedef struct {
    longint amplitude;
    longint phase;
    longint amin;
    longint gain_i;
    longint gain_q;
    longint setpoint_i;
    longint setpoint_q;
    longint quad_i;
    longint quad_q;
    longint root;
  } frame_t;

  frame_t frames [$];

  function automatic void evaluate(ref frame_t f);
    longint unit_cos;
    longint unit_sin;
    longint share;
    longint w_i;
    longint w_q;

    unit_phasor(f.phase, unit_cos, unit_sin);
    f.setpoint_i = wrap((f.amplitude * unit_cos) >>> 14, 18);
    f.setpoint_q = wrap((f.amplitude * unit_sin) >>> 14, 18);

    share = f.amplitude >> 1;
    f.root = (share < f.amin) ? isqrt(f.amin * f.amin - share * share) : 0;
    w_i = wrap((-(f.root * unit_sin)) >>> 15, 17);
    w_q = wrap((f.root * unit_cos) >>> 15, 17);
    f.quad_i = saturate((f.gain_i * w_i - f.gain_q * w_q) >>> 14, 16);
    f.quad_q = saturate((f.gain_i * w_q + f.gain_q * w_i) >>> 14, 16);
  endfunction

  // expected output registers
  longint expected_setpoint_i = 0;
  longint expected_setpoint_q = 0;
  longint expected_quad_i = 0;
  longint expected_quad_q = 0;

  int started = 0;
  int compared = 0;
  int mismatches = 0;
  int checked_cycles = 0;
  bit reset_active = 1'b1;

  // corners seen in frames that reached the outputs
  int seen_quadrant [4] = '{0, 0, 0, 0};
  int seen_amin_zero = 0;
  int seen_share_above = 0;
  int seen_share_just_below = 0;
  int seen_root = 0;
  int seen_gain_lowest = 0;
  int seen_quad_high = 0;
  int seen_quad_low = 0;
  int seen_resets = 0;
  int seen_change_edge [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic longint pin18(logic [17:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint pin16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  task automatic check_outputs();
    bit bad;
    bad = (setpoint_i !== 18'(expected_setpoint_i)) || (setpoint_q !== 18'(expected_setpoint_q))
       || (quad_i !== 16'(expected_quad_i)) || (quad_q !== 16'(expected_quad_q));
    if (bad) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("setpoint: error at cycle %0d, frame phase %0d: Sp (%0d, %0d) Q (%0d, %0d), expected Sp (%0d, %0d) Q (%0d, %0d)",
                 checked_cycles, frame_phase, pin18(setpoint_i), pin18(setpoint_q), pin16(quad_i), pin16(quad_q),
                 expected_setpoint_i, expected_setpoint_q, expected_quad_i, expected_quad_q);
      end
    end
    checked_cycles++;
  endtask

  task automatic count_corners(frame_t f);
    compared++;
    seen_quadrant[(f.phase >> 14) & 3]++;
    if (f.amin == 0) begin
      seen_amin_zero++;
    end
    if (f.amin != 0 && (f.amplitude >> 1) >= f.amin) begin
      seen_share_above++;
    end
    if ((f.amplitude >> 1) + 1 == f.amin) begin
      seen_share_just_below++;
    end
    if (f.root != 0) begin
      seen_root++;
    end
    if (f.gain_i == -32768 && f.gain_q == -32768 && f.root != 0) begin
      seen_gain_lowest++;
    end
    if (f.quad_i == 32767 || f.quad_q == 32767) begin
      seen_quad_high++;
    end
    if (f.quad_i == -32768 || f.quad_q == -32768) begin
      seen_quad_low++;
    end
  endtask

  // The reference takes the edge that ends the current cycle, with the
  // inputs that stand in that cycle: A and P at T_k+1, AMIN and K at T_k+2,
  // and Sp and Q of frame k-2 at T_k+8.
  task automatic model_edge();
    frame_t f;
    int slot;

    if (frame_phase == FB'(0)) begin
      f = '{default: 0};
      f.amplitude = longint'(amplitude);
      f.phase = longint'(phase);
      frames.push_back(f);
      started++;
    end

    if (frame_phase == FB'(1) && started > 0) begin
      slot = frames.size() - 1;
      frames[slot].amin = longint'(amin);
      frames[slot].gain_i = longint'(signed'(drive_gain_i));
      frames[slot].gain_q = longint'(signed'(drive_gain_q));
      evaluate(frames[slot]);
    end

    if (frame_phase == FB'(R - 1)) begin
      if (started >= 3) begin
        f = frames.pop_front();
        expected_setpoint_i = f.setpoint_i;
        expected_setpoint_q = f.setpoint_q;
        expected_quad_i = f.quad_i;
        expected_quad_q = f.quad_q;
        count_corners(f);
      end else begin
        expected_setpoint_i = 0;
        expected_setpoint_q = 0;
        expected_quad_i = 0;
        expected_quad_q = 0;
      end
    end
  endtask

  task automatic clear_model();
    frames.delete();
    started = 0;
    expected_setpoint_i = 0;
    expected_setpoint_q = 0;
    expected_quad_i = 0;
    expected_quad_q = 0;
  endtask

  // stimulus
  function automatic logic [15:0] pick_amplitude();
    case ($urandom_range(0, 9))
      0: return 16'd0;
      1: return 16'hFFFF;
      2: return 16'(($urandom_range(0, 1) << 15) | $urandom_range(0, 3));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_phase();
    logic [15:0] corner [8] = '{16'h0000, 16'h3FFF, 16'h4000, 16'h7FFF, 16'h8000, 16'hBFFF, 16'hC000, 16'hFFFF};
    if ($urandom_range(0, 5) == 0) begin
      return corner[$urandom_range(0, 7)];
    end
    return 16'($urandom);
  endfunction

  // AMIN may be chosen against the amplitude that frame k samples.
  function automatic logic [15:0] pick_amin(logic [15:0] current);
    logic [15:0] share = {1'b0, current[15:1]};
    case ($urandom_range(0, 11))
      0: return 16'd0;
      1: return 16'hFFFF;
      2: return share;
      3: return share + 16'd1;
      4: return (share > 16'd0) ? share - 16'd1 : 16'd0;
      5: return 16'(current >> 2);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_gain();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'd16384;
      3: return 16'd0;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic change_limits();
    seen_change_edge[frame_phase]++;
    amin = pick_amin(amplitude);
    if ($urandom_range(0, 3) == 0) begin
      drive_gain_i = 16'h8000;
      drive_gain_q = 16'h8000;
    end else begin
      drive_gain_i = pick_gain();
      drive_gain_q = pick_gain();
    end
  endtask

  int program_change_phase = 2;
  int reset_frames [RESETS];
  int reset_index = 0;
  int frame_count = 0;

  // Each negative edge checks the outputs of the last edge, sets the inputs
  // of the next, and steps the reference over it.
  initial begin
    for (int r = 0; r < RESETS; r++) begin
      reset_frames[r] = (r + 1) * FRAMES / (RESETS + 1) + $urandom_range(0, 20);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_active = 1'b0;

    while (frame_count < FRAMES) begin
      @(negedge clk);
      check_outputs();

      if (frame_phase == FB'(R - 1)) begin
        frame_count++;
      end

      // A and P change once per frame between T_k+2 and T_k+8, as the sequencer holds them from T_k.
      if (frame_phase == FB'(2)) begin
        program_change_phase = $urandom_range(2, R - 1);
      end
      if (frame_phase == FB'(program_change_phase) && $urandom_range(0, 7) != 0) begin
        amplitude = pick_amplitude();
        phase = pick_phase();
      end

      // AMIN and K change at any edge, those at T_k+1 and T_k+2 included.
      if ($urandom_range(0, 2) == 0) begin
        change_limits();
      end

      // core reset in mid-frame, at any phase
      if (reset_index < RESETS && frame_count >= reset_frames[reset_index] && frame_phase == FB'(reset_index % R)) begin
        reset_index++;
        seen_resets++;
        #1;
        rst_n = 1'b0;
        clear_model();
        repeat ($urandom_range(1, 3)) begin
          @(negedge clk);
          check_outputs();
        end
        rst_n = 1'b1;
      end

      model_edge();
    end

    report();
    $finish;
  end

  task automatic report();
    string missing;
    missing = "";
    for (int q = 0; q < 4; q++) begin
      if (seen_quadrant[q] == 0) begin
        missing = {missing, $sformatf(" quadrant%0d", q)};
      end
    end
    if (seen_amin_zero == 0) missing = {missing, " amin_zero"};
    if (seen_share_above == 0) missing = {missing, " share_at_or_above_amin"};
    if (seen_share_just_below == 0) missing = {missing, " share_just_below_amin"};
    if (seen_root == 0) missing = {missing, " nonzero_root"};
    if (seen_gain_lowest == 0) missing = {missing, " gain_-32768"};
    if (seen_quad_high == 0) missing = {missing, " quad_saturated_high"};
    if (seen_quad_low == 0) missing = {missing, " quad_saturated_low"};
    if (seen_resets != RESETS) missing = {missing, " resets"};
    for (int p = 0; p < R; p++) begin
      if (seen_change_edge[p] == 0) missing = {missing, $sformatf(" limits_change_phase%0d", p)};
    end

    $display("setpoint: %0d cycles checked, %0d frames compared, %0d mismatches, %0d resets",
             checked_cycles, compared, mismatches, seen_resets);
    $display("setpoint: quadrants %0d %0d %0d %0d, AMIN 0 %0d, h >= AMIN %0d, h = AMIN - 1 %0d, m > 0 %0d, K = -32768 %0d, Q at +max %0d, at -max %0d",
             seen_quadrant[0], seen_quadrant[1], seen_quadrant[2], seen_quadrant[3], seen_amin_zero,
             seen_share_above, seen_share_just_below, seen_root, seen_gain_lowest, seen_quad_high, seen_quad_low);
    if (missing != "") begin
      $display("setpoint: error: corners not reached:%s", missing);
    end

    if (mismatches != 0 || missing != "" || compared < FRAMES / 2 || checked_cycles < (FRAMES - 1) * R) begin
      $display("SETPOINT FAIL");
      $error("program_setpoint differs from the reference");
    end else begin
      $display("SETPOINT PASS");
    end
  endtask

  // watchdog
  initial begin
    #(64 * FRAMES * R * 1ns);
    $display("setpoint: error: watchdog");
    $display("SETPOINT FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

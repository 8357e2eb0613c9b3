// Image canceller and calibration against the specification's formulas

`timescale 1ns / 1ps

module canceller_tb;

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FIRST_FRAMES = 10000;
  localparam int SECOND_FRAMES = 10000;
  localparam int HISTORY = R * (FIRST_FRAMES + SECOND_FRAMES) + 64;
  localparam int FRAMES = HISTORY / R + 2;
  localparam int REPORT_LIMIT = 10;

  // pins of the two units
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [FRAME_BITS-1:0] frame_phase;
  logic signed [TRIG_BITS-1:0] cos = '0;
  logic signed [TRIG_BITS-1:0] sin = '0;
  logic [FREQ_BITS-1:0] freq_word = '0;
  logic signed [DECIM_BITS-1:0] v_i = '0;
  logic signed [DECIM_BITS-1:0] v_q = '0;
  logic [7:0] bin = '0;
  logic tbl_req = 1'b0;
  logic tbl_we = 1'b0;
  logic [7:0] tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic tbl_ack;
  logic [31:0] tbl_rdata;
  logic signed [DECIM_BITS-1:0] u_i;
  logic signed [DECIM_BITS-1:0] u_q;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [DECIM_BITS+16:0] sum_real;
  logic signed [DECIM_BITS+16:0] sum_imag;
  logic signed [15:0] cal_i;
  logic signed [15:0] cal_q;

  image_canceller u_canceller (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .cos(cos),
    .sin(sin),
    .freq_word(freq_word),
    .cal_factor_a(factor_a),
    .cal_factor_b(factor_b),
    .v_i(v_i),
    .v_q(v_q),
    .u_i(u_i),
    .u_q(u_q),
    .cal_sum_real(sum_real),
    .cal_sum_imag(sum_imag)
  );

  calibration u_calibration (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .v_i(u_i),
    .v_q(u_q),
    .shared_sum_real(sum_real),
    .shared_sum_imag(sum_imag),
    .bin(bin),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .factor_a(factor_a),
    .factor_b(factor_b),
    .cal_i(cal_i),
    .cal_q(cal_q)
  );

  always #4.3475 clk = ~clk;

  // Frame counter as the partition runs it: phase 0 just after each
  // decimation edge T_k = R k + 2, counted from the first edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= FRAME_BITS'(R - 3);
    end else if (frame_phase == FRAME_BITS'(R - 1)) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + 1'b1;
    end
  end

  // arithmetic of the formulas
  function automatic longint wrap(longint value, int bits);
    longint modulus;
    modulus = longint'(1) << bits;
    value = value & (modulus - 1);
    if (value >= modulus / 2) begin
      value = value - modulus;
    end
    return value;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end else if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  // gain table G(n) = round(8192 rho(n / 512)), n = 8 to 64
  longint gain_points [65];

  function automatic longint cic_gain_point(int n);
    real angle;
    real ratio;
    angle = 2.0 * 3.14159265358979323846 * real'(n) / 512.0;
    ratio = $sin(8.0 * angle) / (8.0 * $sin(angle));
    return longint'($floor(8192.0 * ratio * ratio * ratio + 0.5));
  endfunction

  function automatic longint rho(longint word);
    longint n;
    longint r;
    n = (word >> 23) & 'h1FF;
    r = (word >> 12) & 'h7FF;
    if (n < 8 || n >= 64) begin
      return 0;
    end
    return gain_points[n] + (((gain_points[n + 1] - gain_points[n]) * r) >>> 11);
  endfunction

  // Inputs as driven just after edge t, which edge t + 1 samples. Edges
  // count from the end of the latest reset, and t < 0 reads as 0.
  longint cos_at [HISTORY];
  longint sin_at [HISTORY];
  longint word_at [HISTORY];
  longint v_i_at [HISTORY];
  longint v_q_at [HISTORY];
  int bin_of [FRAMES];
  logic [31:0] table_words [256];

  function automatic longint history(ref longint values [HISTORY], input int t);
    return t < 0 ? 0 : values[t];
  endfunction

  // reference frames
  longint u_ref_i [FRAMES];
  longint u_ref_q [FRAMES];
  longint cal_ref_i [FRAMES];
  longint cal_ref_q [FRAMES];
  int frames_done;

  task automatic reference(input int k);
    int t_k;
    longint ca;
    longint sa;
    longint cb;
    longint sb;
    longint e_i;
    longint e_q;
    longint previous_i;
    longint previous_q;
    longint w_i;
    longint w_q;
    longint gain;
    longint p_i;
    longint p_q;
    longint g_i;
    longint g_q;
    t_k = R * k + 2;
    ca = history(cos_at, t_k - 17);
    sa = history(sin_at, t_k - 17);
    cb = history(cos_at, t_k - 16);
    sb = history(sin_at, t_k - 16);
    e_i = wrap((ca * cb - sa * sb) >>> 15, 17);
    e_q = wrap((-(sa * cb + ca * sb)) >>> 15, 17);
    previous_i = k > 0 ? u_ref_i[k - 1] : 0;
    previous_q = k > 0 ? u_ref_q[k - 1] : 0;
    w_i = wrap((previous_i * e_i + previous_q * e_q) >>> 15, 20);
    w_q = wrap((previous_i * e_q - previous_q * e_i) >>> 15, 20);
    gain = rho(history(word_at, t_k - 8));
    p_i = wrap((gain * w_i) >>> 13, 20);
    p_q = wrap((gain * w_q) >>> 13, 20);
    if (R == 8) begin
      u_ref_i[k] = saturate(history(v_i_at, t_k) - p_i, 18);
      u_ref_q[k] = saturate(history(v_q_at, t_k) - p_q, 18);
    end else begin
      u_ref_i[k] = history(v_i_at, t_k);
      u_ref_q[k] = history(v_q_at, t_k);
    end
    g_i = longint'($signed(table_words[bin_of[k]][15:0]));
    g_q = longint'($signed(table_words[bin_of[k]][31:16]));
    cal_ref_i[k] = saturate((u_ref_i[k] * g_i - u_ref_q[k] * g_q) >>> 16, 16);
    cal_ref_q[k] = saturate((u_ref_i[k] * g_q + u_ref_q[k] * g_i) >>> 16, 16);
  endtask

  // bench state
  int edge_count = -1;
  bit checking = 1'b0;
  int mismatches = 0;
  int checked_u = 0;
  int checked_cal = 0;
  int saturated_u = 0;
  int saturated_cal = 0;
  int cancelled = 0;
  bit stimulus_ok;

  function automatic longint random_trig();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) begin
      return -32768;
    end else if (pick == 1) begin
      return 32768;
    end
    return longint'($urandom_range(0, 65535)) - 32768;
  endfunction

  function automatic longint random_word();
    if ($urandom_range(0, 9) < 8) begin
      return longint'($urandom_range(8 << 23, (64 << 23) - 1));
    end
    return longint'($urandom());
  endfunction

  function automatic longint random_decimated();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 2) begin
      return longint'($urandom_range(0, 4095)) - 2048;
    end else if (pick == 2) begin
      return $urandom_range(0, 1) ? 131071 : -131072;
    end
    return longint'($urandom_range(0, 262143)) - 131072;
  endfunction

  // new inputs after every edge
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
    end
    #1;
    cos = TRIG_BITS'(random_trig());
    sin = TRIG_BITS'(random_trig());
    freq_word = FREQ_BITS'(random_word());
    v_i = DECIM_BITS'(random_decimated());
    v_q = DECIM_BITS'(random_decimated());
    if (edge_count >= 0 && edge_count < HISTORY) begin
      cos_at[edge_count] = longint'(cos);
      sin_at[edge_count] = longint'(sin);
      word_at[edge_count] = longint'(freq_word);
      v_i_at[edge_count] = longint'(v_i);
      v_q_at[edge_count] = longint'(v_q);
      // the bin of frame k from T_k - 3 to T_(k+1) - 3
      if ((edge_count + 1) % R == 0) begin
        bin = 8'(bin_of[(edge_count + 1) / R]);
      end
    end
  end

  // Outputs against the reference before every edge. u_k holds from
  // T_k + 1 and V_k from T_k + 5; both are 0 from reset until then.
  always @(negedge clk) begin
    int k;
    longint want_u_i;
    longint want_u_q;
    longint want_cal_i;
    longint want_cal_q;
    if (checking) begin
      if (!rst_n) begin
        want_u_i = 0;
        want_u_q = 0;
        want_cal_i = 0;
        want_cal_q = 0;
      end else begin
        while (R * frames_done + 2 <= edge_count && frames_done < FRAMES) begin
          reference(frames_done);
          frames_done++;
        end
        k = edge_count >= 3 ? (edge_count - 3) / R : -1;
        want_u_i = k >= 0 ? u_ref_i[k] : 0;
        want_u_q = k >= 0 ? u_ref_q[k] : 0;
        k = edge_count >= 7 ? (edge_count - 7) / R : -1;
        want_cal_i = k >= 0 ? cal_ref_i[k] : 0;
        want_cal_q = k >= 0 ? cal_ref_q[k] : 0;
        if (k >= 0 && (edge_count - 7) % R == 0) begin
          checked_cal++;
          if (want_cal_i == 32767 || want_cal_i == -32768 || want_cal_q == 32767 || want_cal_q == -32768) begin
            saturated_cal++;
          end
        end
        if (edge_count >= 3 && (edge_count - 3) % R == 0) begin
          k = (edge_count - 3) / R;
          checked_u++;
          if (want_u_i != history(v_i_at, R * k + 2) || want_u_q != history(v_q_at, R * k + 2)) begin
            cancelled++;
          end
          if (want_u_i == 131071 || want_u_i == -131072 || want_u_q == 131071 || want_u_q == -131072) begin
            saturated_u++;
          end
        end
      end
      if (longint'(u_i) != want_u_i || longint'(u_q) != want_u_q) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("canceller: mismatch at edge %0d: u = (%0d, %0d), expected (%0d, %0d)", edge_count, u_i, u_q,
                   want_u_i, want_u_q);
        end
      end
      if (longint'(cal_i) != want_cal_i || longint'(cal_q) != want_cal_q) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("canceller: mismatch at edge %0d: V = (%0d, %0d), expected (%0d, %0d)", edge_count, cal_i, cal_q,
                   want_cal_i, want_cal_q);
        end
      end
    end
  end

  // one table write through the register port
  task automatic write_table(input int address, input logic [31:0] word);
    @(posedge clk);
    #2;
    tbl_req = 1'b1;
    tbl_we = 1'b1;
    tbl_addr = 8'(address);
    tbl_wdata = word;
    @(posedge clk);
    #2;
    tbl_req = 1'b0;
    tbl_we = 1'b0;
    while (!tbl_ack) begin
      @(posedge clk);
    end
  endtask

  // Reset asserted between edges and released after a falling edge, so
  // that the next rising edge is edge 0.
  // The bins of the frames after it are chosen anew, and frame 0 reads its
  // word at the read slot that ends at edge 0.
  task automatic reset_between_edges(input int cycles);
    @(posedge clk);
    #($urandom_range(2, 6));
    rst_n = 1'b0;
    edge_count = -1;
    frames_done = 0;
    checking = 1'b1;
    for (int k = 0; k < FRAMES; k++) begin
      bin_of[k] = $urandom_range(0, 255);
    end
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
    end
    @(negedge clk);
    bin = 8'(bin_of[0]);
    #1;
    rst_n = 1'b1;
  endtask

  function automatic logic [31:0] random_gain_word();
    logic [15:0] g_i;
    logic [15:0] g_q;
    if ($urandom_range(0, 1)) begin
      g_i = 16'($urandom_range(0, 65535));
      g_q = 16'($urandom_range(0, 65535));
    end else begin
      g_i = 16'(longint'($urandom_range(0, 32767)) - 16384);
      g_q = 16'(longint'($urandom_range(0, 32767)) - 16384);
    end
    return {g_q, g_i};
  endfunction

  initial begin
    for (int n = 8; n <= 64; n++) begin
      gain_points[n] = cic_gain_point(n);
    end
    if (gain_points[8] != 6007 || gain_points[64] != 0) begin
      $display("canceller: gain table of the bench is off, G(8) = %0d, G(64) = %0d", gain_points[8], gain_points[64]);
      $display("CANCELLER FAIL");
      $fatal(1);
    end

    // table contents, written after a first reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int address = 0; address < 256; address++) begin
      table_words[address] = random_gain_word();
      write_table(address, table_words[address]);
    end

    // frames from a reset in mid-frame, twice
    reset_between_edges(3);
    repeat (R * FIRST_FRAMES) @(posedge clk);
    repeat ($urandom_range(0, R - 1)) @(posedge clk);
    reset_between_edges(2);
    repeat (R * SECOND_FRAMES) @(posedge clk);

    $display("canceller: %0d values of u checked, %0d of them corrected and %0d saturated", checked_u, cancelled,
             saturated_u);
    $display("canceller: %0d values of V checked, %0d of them saturated", checked_cal, saturated_cal);
    // At R = 8 most frames must be corrected and some saturated, at other
    // ratios the canceller is not built and none may be.
    if (R == 8) begin
      stimulus_ok = cancelled > checked_u / 2 && saturated_u > 0;
    end else begin
      stimulus_ok = cancelled == 0;
    end
    if (mismatches == 0 && checked_u > 1000 && stimulus_ok && saturated_cal > 0 && saturated_cal < checked_cal) begin
      $display("CANCELLER PASS");
      $finish;
    end
    $display("canceller: %0d mismatches", mismatches);
    $display("CANCELLER FAIL");
    $fatal(1);
  end

endmodule

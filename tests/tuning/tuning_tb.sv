// Tuning loop against the specification's formulas

`timescale 1ns / 1ps

module tuning_tb;

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FIRST_FRAMES = 10000;
  localparam int SECOND_FRAMES = 10000;
  localparam int HISTORY = R * (FIRST_FRAMES + SECOND_FRAMES) + 64;
  localparam int FRAMES = HISTORY / R + 2;
  localparam int REPORT_LIMIT = 10;
  localparam int FIRST_OUTPUT = R + 10;
  localparam longint ANGLES [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // pins of the unit
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [FRAME_BITS-1:0] frame_phase;
  logic [15:0] volt_i = '0;
  logic [15:0] volt_q = '0;
  logic [15:0] sp_i = '0;
  logic [15:0] sp_q = '0;
  logic [7:0] bin = '0;
  logic run = 1'b0;
  logic tune_en = 1'b0;
  logic [15:0] tune_kp = '0;
  logic [15:0] tune_ki = '0;
  logic [15:0] tune;
  logic tune_valid;
  logic tbl_req = 1'b0;
  logic tbl_we = 1'b0;
  logic [7:0] tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic tbl_ack;
  logic [31:0] tbl_rdata;

  tuning_loop u_tuning (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .volt_i(volt_i),
    .volt_q(volt_q),
    .volt_valid(1'b0),
    .sp_i(sp_i),
    .sp_q(sp_q),
    .bin(bin),
    .run(run),
    .tune_en(tune_en),
    .tune_kp(tune_kp),
    .tune_ki(tune_ki),
    .tune(tune),
    .tune_valid(tune_valid),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata)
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

  // CORDIC vectoring in 18-bit signed arithmetic, angle in 16-bit turns
  function automatic longint angle_of(longint x0, longint y0);
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = 32768;
    end else begin
      x = x0;
      y = y0;
      z = 0;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = wrap(x + (y >>> i), 18);
        y = wrap(y - (x >>> i), 18);
        z = z + ANGLES[i];
      end else begin
        x_next = wrap(x - (y >>> i), 18);
        y = wrap(y + (x >>> i), 18);
        z = z - ANGLES[i];
      end
      x = x_next;
    end
    return z & 'hFFFF;
  endfunction

  // Inputs as driven just after edge t, which edge t + 1 samples. Edges
  // count from the end of the latest reset.
  longint volt_i_at [HISTORY];
  longint volt_q_at [HISTORY];
  longint sp_i_at [HISTORY];
  longint sp_q_at [HISTORY];
  longint kp_at [HISTORY];
  longint ki_at [HISTORY];
  bit pi_at [HISTORY];
  int bin_of [FRAMES];
  logic [31:0] table_words [256];

  // reference frames
  longint tune_ref [FRAMES];
  longint tacc;
  int frames_done;
  int pi_frames;
  int saturated;
  int large_errors;

  task automatic reference(input int k);
    int t;
    longint error;
    longint ff;
    longint target;
    t = R * k + 2 + 6;
    ff = longint'($signed(table_words[bin_of[k]][15:0]));
    target = longint'(table_words[bin_of[k]][31:16]);
    error = wrap(angle_of(volt_i_at[t], volt_q_at[t]) - angle_of(sp_i_at[t], sp_q_at[t]) - target, 16);
    if (error > 8192 || error < -8192) begin
      large_errors++;
    end
    if (pi_at[t]) begin
      pi_frames++;
      tacc = saturate(tacc + ki_at[t] * error, 32);
      tune_ref[k] = saturate(ff + ((kp_at[t] * error) >>> 12) + (tacc >>> 16), 16);
      if (tune_ref[k] == 32767 || tune_ref[k] == -32768) begin
        saturated++;
      end
    end else begin
      tacc = 0;
      tune_ref[k] = ff;
    end
  endtask

  // bench state
  int edge_count = -1;
  bit checking = 1'b0;
  int mismatches = 0;
  int checked = 0;
  int run_length = 0;

  function automatic logic [15:0] random_vector_part();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) begin
      return 16'h8000;
    end else if (pick == 1) begin
      return 16'h0000;
    end else if (pick == 2) begin
      return 16'h7FFF;
    end
    return 16'($urandom_range(0, 65535));
  endfunction

  function automatic logic [15:0] random_gain();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 7) begin
      return 16'(longint'($urandom_range(0, 4095)) - 2048);
    end else if (pick == 7) begin
      return $urandom_range(0, 1) ? 16'h8000 : 16'h7FFF;
    end
    return 16'($urandom_range(0, 65535));
  endfunction

  // New inputs after every edge. The control bits are held for runs of
  // frames, so that the integral builds up and reaches its limits.
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
    end
    #1;
    volt_i = random_vector_part();
    volt_q = random_vector_part();
    sp_i = random_vector_part();
    sp_q = random_vector_part();
    tune_kp = random_gain();
    tune_ki = random_gain();
    if (run_length == 0) begin
      run_length = $urandom_range(1, 400);
      run = $urandom_range(0, 3) != 0;
      tune_en = $urandom_range(0, 3) != 0;
    end else begin
      run_length--;
    end
    if (edge_count >= 0 && edge_count < HISTORY) begin
      volt_i_at[edge_count] = longint'($signed(volt_i));
      volt_q_at[edge_count] = longint'($signed(volt_q));
      sp_i_at[edge_count] = longint'($signed(sp_i));
      sp_q_at[edge_count] = longint'($signed(sp_q));
      kp_at[edge_count] = longint'($signed(tune_kp));
      ki_at[edge_count] = longint'($signed(tune_ki));
      pi_at[edge_count] = run && tune_en;
      // the bin of frame k from T_k - 3 to T_(k+1) - 3
      if ((edge_count + 1) % R == 0) begin
        bin = 8'(bin_of[(edge_count + 1) / R]);
      end
    end
  end

  // Outputs against the reference before every edge. tune holds frame k's
  // bias from T_k + R + 8, and tune_valid is high just after that edge.
  always @(negedge clk) begin
    int k;
    longint want_tune;
    bit want_valid;
    if (checking) begin
      if (!rst_n) begin
        want_tune = 0;
        want_valid = 1'b0;
      end else begin
        while (R * frames_done + 2 + 6 <= edge_count && frames_done < FRAMES) begin
          reference(frames_done);
          frames_done++;
        end
        k = edge_count >= FIRST_OUTPUT ? (edge_count - FIRST_OUTPUT) / R : -1;
        want_tune = k >= 0 ? tune_ref[k] : 0;
        want_valid = k >= 0 && (edge_count - FIRST_OUTPUT) % R == 0;
        if (want_valid) begin
          checked++;
        end
      end
      if (longint'($signed(tune)) != want_tune || tune_valid != want_valid) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("tuning: mismatch at edge %0d: tune = %0d, valid %0b, expected %0d, valid %0b", edge_count,
                   $signed(tune), tune_valid, want_tune, want_valid);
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
  // that the next rising edge is edge 0. The bins of the frames after it
  // are chosen anew.
  task automatic reset_between_edges(input int cycles);
    @(posedge clk);
    #($urandom_range(2, 6));
    rst_n = 1'b0;
    edge_count = -1;
    frames_done = 0;
    tacc = 0;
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

  initial begin
    // table contents, written after a first reset
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int address = 0; address < 256; address++) begin
      table_words[address] = $urandom();
      if (address % 8 == 0) begin
        table_words[address][15:0] = $urandom_range(0, 1) ? 16'h7FF0 : 16'h8010;
      end
      write_table(address, table_words[address]);
    end

    // frames from a reset in mid-frame, twice
    reset_between_edges(3);
    repeat (R * FIRST_FRAMES) @(posedge clk);
    repeat ($urandom_range(0, R - 1)) @(posedge clk);
    reset_between_edges(2);
    repeat (R * SECOND_FRAMES) @(posedge clk);

    $display("tuning: %0d outputs checked, %0d with the PI on, %0d of those saturated, %0d phase errors over 45 degrees",
             checked, pi_frames, saturated, large_errors);
    if (mismatches == 0 && checked > 1000 && pi_frames > checked / 4 && saturated > 0 && saturated < pi_frames / 2) begin
      $display("TUNING PASS");
      $finish;
    end
    $display("tuning: %0d mismatches", mismatches);
    $display("TUNING FAIL");
    $fatal(1);
  end

endmodule

// Saturation flags of the RTL and the reference model, compared after every core edge

`timescale 1ns / 1ps

module flag_edges_tb;

  import anhinga_model_pkg::anhinga_model;

  localparam int CAVITIES = 4;
  localparam int FLAGS = CAVITIES + 1;
  localparam int SCAN_CHAINS = 11;
  localparam int EDGE_LIMIT = 1 << 17;
  localparam int ACCESS_LIMIT = 120;
  localparam int ERRORS_SHOWN = 40;

  // The model learns of a clearing write only at its acknowledge, eight or
  // nine edges after it landed, and then rebuilds the flag from the landing
  // edge on. Each edge is therefore compared this many edges late.
  localparam int LAG = 64;

  // top addresses
  localparam logic [15:0] TOP_CONTROL = 16'h0001;
  localparam logic [15:0] TOP_STATUS = 16'h0002;
  localparam logic [15:0] LOOP_KP = 16'h0003;
  localparam logic [15:0] LOOP_KI = 16'h0004;
  localparam logic [15:0] SEQ_LAST = 16'h0007;
  localparam logic [15:0] SEQ_SHIFT = 16'h0008;
  localparam logic [15:0] PROGRAM_TABLE = 16'h0400;

  // cavity offsets
  localparam logic [11:0] CAVITY_CONTROL = 12'h001;
  localparam logic [11:0] CAVITY_STATUS = 12'h002;
  localparam logic [11:0] NCO_TABLE = 12'h100;
  localparam logic [11:0] CAL_TABLE = 12'h200;
  localparam logic [11:0] BIAS_TABLE = 12'h300;

  // stimulus
  localparam logic [31:0] STRONG_WORD [2] = '{32'h7FFF_7FFF, 32'h8001_8001};
  localparam logic [31:0] MILD_WORD = 32'h2000_2000;
  localparam logic [31:0] UNITY_GAIN = 32'h0000_4000;
  localparam logic [15:0] BASE_AMPLITUDE = 16'd32768;
  localparam logic [15:0] FULL_AMPLITUDE = 16'd65535;
  localparam logic [15:0] PHASE = 16'hE000;
  localparam logic [15:0] KP_DOUBLE = 16'h2000;
  localparam logic [7:0] START_CODE = 8'h01;

  // pins
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic [7:0] evt_code = '0;
  logic evt_strobe = 1'b0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic signed [13:0] sample [CAVITIES] = '{default: '0};
  wire signed [15:0] drive [CAVITIES];
  wire signed [15:0] tune [CAVITIES];
  wire tune_valid [CAVITIES];

  anhinga dut (
    .cav0_sample(sample[0]), .cav0_drive(drive[0]), .cav0_tune(tune[0]), .cav0_tune_valid(tune_valid[0]),
    .cav1_sample(sample[1]), .cav1_drive(drive[1]), .cav1_tune(tune[1]), .cav1_tune_valid(tune_valid[1]),
    .core_clk(core_clk),
    .cav2_sample(sample[2]), .cav2_drive(drive[2]), .cav2_tune(tune[2]), .cav2_tune_valid(tune_valid[2]),
    .cav3_sample(sample[3]), .cav3_drive(drive[3]), .cav3_tune(tune[3]), .cav3_tune_valid(tune_valid[3]),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .core_rst_n(core_rst_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .evt_code(evt_code), .evt_strobe(evt_strobe),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in({SCAN_CHAINS{1'b0}}), .scan_out(scan_out)
  );

  anhinga_model model;
  int errors;
  longint flag_mismatches;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("flag_edges: error: %s", message);
  endfunction

  // Clocks
  // Both clocks and their offset are those of the sign-off testbench,
  // because the model places a clearing write by replaying the register
  // port on that reg_clk.
  real core_period = 8.695;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      core_period = requested;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #10.0;
      reg_clk = ~reg_clk;
    end
  end

  // RTL probes and the model's step
  // The probes are read at the edge, before the registers take it.
  longint edge_index = -1;
  bit rtl_set [FLAGS][EDGE_LIMIT];
  logic rtl_flag [FLAGS][EDGE_LIMIT];
  logic live_flag [FLAGS][EDGE_LIMIT];
  longint rtl_landing [FLAGS];

  function automatic logic [FLAGS-1:0] rtl_sets();
    return {dut.u_cavity3.u_registers.drive_clamped, dut.u_cavity2.u_registers.drive_clamped,
            dut.u_cavity1.u_registers.drive_clamped, dut.u_cavity0.u_registers.drive_clamped,
            dut.u_top_registers.loop_saturating};
  endfunction

  function automatic logic [FLAGS-1:0] rtl_clears();
    return {dut.u_cavity3.u_registers.write && dut.u_cavity3.u_registers.rb_addr == CAVITY_STATUS
              && dut.u_cavity3.u_registers.rb_wdata[2],
            dut.u_cavity2.u_registers.write && dut.u_cavity2.u_registers.rb_addr == CAVITY_STATUS
              && dut.u_cavity2.u_registers.rb_wdata[2],
            dut.u_cavity1.u_registers.write && dut.u_cavity1.u_registers.rb_addr == CAVITY_STATUS
              && dut.u_cavity1.u_registers.rb_wdata[2],
            dut.u_cavity0.u_registers.write && dut.u_cavity0.u_registers.rb_addr == CAVITY_STATUS
              && dut.u_cavity0.u_registers.rb_wdata[2],
            dut.u_top_registers.top_write && dut.u_top_registers.index == TOP_STATUS[4:0]
              && dut.u_top_registers.acc_wdata[3]};
  endfunction

  function automatic logic [FLAGS-1:0] rtl_flags();
    return {dut.u_cavity3.u_registers.drive_sat, dut.u_cavity2.u_registers.drive_sat,
            dut.u_cavity1.u_registers.drive_sat, dut.u_cavity0.u_registers.drive_sat,
            dut.u_top_registers.loop_sat};
  endfunction

  function automatic logic [FLAGS-1:0] model_flags();
    return {model.drive_sat[3], model.drive_sat[2], model.drive_sat[1], model.drive_sat[0], model.loop_sat};
  endfunction

  always @(posedge core_clk) begin
    automatic logic [FLAGS-1:0] sets = rtl_sets();
    automatic logic [FLAGS-1:0] clears = rtl_clears();
    automatic logic [FLAGS-1:0] flags;
    model.core_edge(core_rst_n, sample, evt_strobe, evt_code);
    edge_index++;
    flags = model_flags();
    for (int flag = 0; flag < FLAGS; flag++) begin
      rtl_set[flag][edge_index] = sets[flag] === 1'b1;
      if (clears[flag] === 1'b1)
        rtl_landing[flag] = edge_index;
      live_flag[flag][edge_index] = flags[flag];
    end
  end

  // Comparison
  // A model without a flag history, such as release 1.2.1's, is compiled
  // with MODEL_LIVE_FLAGS and compared with the flags that it gave just
  // after each edge.
  bit compare_drive;
  longint compare_from = -1;
  longint compared_edges;
  longint drive_compared;

  function automatic logic model_flag(int flag, longint index);
`ifdef MODEL_LIVE_FLAGS
    return live_flag[flag][index];
`else
    return model.flag_at(flag, index);
`endif
  endfunction

  function automatic void compare_edge(longint index);
    for (int flag = 0; flag < FLAGS; flag++)
      if (model_flag(flag, index) !== rtl_flag[flag][index]) begin
        flag_mismatches++;
        fail($sformatf("edge %0d: flag %0d is %b in the RTL and %b in the model", index, flag,
                       rtl_flag[flag][index], model_flag(flag, index)));
      end
    compared_edges++;
  endfunction

  always @(negedge core_clk) begin
    automatic logic [FLAGS-1:0] flags = rtl_flags();
    if (edge_index >= 0) begin
      for (int flag = 0; flag < FLAGS; flag++)
        rtl_flag[flag][edge_index] = flags[flag];
      if (compare_drive && !model.in_reset) begin
        drive_compared++;
        for (int c = 0; c < CAVITIES; c++)
          if (drive[c] !== model.drive[c])
            fail($sformatf("edge %0d: cavity %0d drive %0d, model %0d", edge_index, c, drive[c], model.drive[c]));
      end
      if (compare_from >= 0 && edge_index - LAG >= compare_from)
        compare_edge(edge_index - LAG);
    end
  end

  // Register writes
  // The request goes out on a rising reg_clk edge and the acknowledge is
  // sampled on a falling one, where the model takes the write. A write
  // reported in any other phase fits no landing edge in the model.
  int clearing_writes;
  int placed_exactly;
  int placed_among;
  int saturated_at_landing;
  int saturated_after_landing;
  int quiet_clears;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int cycles = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= addr;
    reg_wdata <= data;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("write to %04h not acknowledged", addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    model.write(addr, data);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
  endtask

  function automatic logic [15:0] status_address(int flag);
    return flag == 0 ? TOP_STATUS : {4'(flag), CAVITY_STATUS};
  endfunction

  function automatic logic [31:0] clear_word(int flag);
    return flag == 0 ? 32'h8 : 32'h4;
  endfunction

  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

`ifndef MODEL_LIVE_FLAGS
  // landing edges that the model fits, in decimal
  function automatic string model_landings();
    string text = "";
    foreach (model.landings[n])
      text = {text, n == 0 ? "" : " ", $sformatf("%0d", model.landings[n])};
    return text;
  endfunction
`endif

  // clearing write of one flag
  task automatic clearing_write(input int flag);
    longint landing;
    longint acknowledged;
    bit at_landing;
    bit after_landing = 0;

    rtl_landing[flag] = -1;
    reg_write(status_address(flag), clear_word(flag));
    acknowledged = edge_index;
    landing = rtl_landing[flag];
    clearing_writes++;
    if (landing < 0) begin
      fail($sformatf("clearing write of flag %0d never landed in the RTL", flag));
      return;
    end

`ifndef MODEL_LIVE_FLAGS
    if (!(landing inside {model.landings}))
      fail($sformatf("clearing write of flag %0d landed at edge %0d in the RTL, the model fits edges {%s}", flag,
                     landing, model_landings()));
    else if (model.landings.size() == 1)
      placed_exactly++;
    else begin
      placed_among++;
      $display("flag_edges: flag %0d landed at edge %0d, the model fits edges {%s}", flag, landing, model_landings());
    end
`endif

    at_landing = rtl_set[flag][landing];
    for (longint index = landing + 1; index <= acknowledged; index++)
      after_landing |= rtl_set[flag][index];
    wait_edges(2);
    saturated_at_landing += at_landing;
    saturated_after_landing += !at_landing && after_landing;
    quiet_clears += !at_landing && !after_landing;
    $display("flag_edges: flag %0d cleared at edge %0d, acknowledged after edge %0d, set at landing %0d, after it %0d, flag at acknowledge %b",
             flag, landing, acknowledged, at_landing, after_landing, rtl_flag[flag][acknowledged]);
  endtask

  task automatic fire_start();
    @(negedge core_clk);
    evt_code = START_CODE;
    evt_strobe = 1'b1;
    wait_edges(4);
    evt_strobe = 1'b0;
  endtask

  // One START per step, with the clearing write launched a step later each
  // time, so that its landing edge walks across the burst of clips.
  task automatic sweep(input int flag, input int first_delay, input int last_delay);
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      fork
        fire_start();
      join_none
      wait_edges(delay);
      clearing_write(flag);
      wait_edges(100);
    end
  endtask

  task automatic finish_run();
    wait_edges(LAG + 8);
    $display("flag_edges: %0d edges compared, drive compared at %0d edges, %0d flag mismatches", compared_edges,
             drive_compared, flag_mismatches);
    $display("flag_edges: %0d clearing writes, set at the landing edge %0d, set only between landing and acknowledge %0d, not set %0d",
             clearing_writes, saturated_at_landing, saturated_after_landing, quiet_clears);
`ifndef MODEL_LIVE_FLAGS
    $display("flag_edges: %0d clearing writes placed by the model on the RTL's landing edge alone, %0d among several",
             placed_exactly, placed_among);
    $display("flag_edges: %0d clearing writes left a flag unknown in the model", model.uncertain_clears);
    if (model.uncertain_clears != 0)
      fail("the model left a flag unknown");
`endif
    if (saturated_at_landing == 0 || saturated_after_landing == 0)
      fail("no clip fell at a landing edge or between a landing and its acknowledge");
    $display("flag_edges: %0d errors", errors);
    if (errors == 0)
      $display("FLAG EDGES PASS");
    else begin
      $display("FLAG EDGES FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    model = new();
    wait_edges(8);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_edges(16);
    compare_from = edge_index;

    // Partition flags
    // With the loop open and the strong NCO words, the drive of every
    // cavity clips for the one frame of full amplitude after each START.
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write({4'(c + 1), CAL_TABLE}, UNITY_GAIN);
      reg_write({4'(c + 1), BIAS_TABLE}, 32'h0);
      reg_write({4'(c + 1), NCO_TABLE}, STRONG_WORD[c % 2]);
      reg_write({4'(c + 1), CAVITY_CONTROL}, 32'h1);
    end
    reg_write(PROGRAM_TABLE + 0, 32'h0);
    reg_write(PROGRAM_TABLE + 1, {PHASE, BASE_AMPLITUDE});
    reg_write(PROGRAM_TABLE + 2, 32'h0);
    reg_write(PROGRAM_TABLE + 3, {PHASE, FULL_AMPLITUDE});
    reg_write(PROGRAM_TABLE + 4, 32'h0);
    reg_write(PROGRAM_TABLE + 5, {PHASE, BASE_AMPLITUDE});
    reg_write(SEQ_SHIFT, 32'h0);
    reg_write(SEQ_LAST, 32'h2);
    reg_write(TOP_CONTROL, 32'h0);
    wait_edges(256);
    compare_drive = 1;

    for (int c = 0; c < CAVITIES; c++)
      sweep(c + 1, 50, 80);

    // Top flag
    // With the loop closed at LOOP_KP = 2.0 and the mild words, D clips
    // at one edge after each START and the drive never does.
    compare_drive = 0;
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write({4'(c + 1), CAVITY_CONTROL}, 32'h0);
      reg_write({4'(c + 1), NCO_TABLE}, MILD_WORD);
      reg_write({4'(c + 1), CAVITY_CONTROL}, 32'h1);
    end
    reg_write(LOOP_KP, KP_DOUBLE);
    reg_write(LOOP_KI, 32'h0);
    reg_write(TOP_CONTROL, 32'h1);
    wait_edges(256);
    compare_drive = 1;
    sweep(0, 40, 70);

    // core reset during a clearing write
    compare_drive = 0;
    for (int delay = 0; delay < 6; delay++)
      for (int flag = 0; flag < 2; flag++) begin
        fork
          clearing_write(flag);
          begin
            @(posedge reg_clk);
            wait_edges(delay + 1);
            core_rst_n = 1'b0;
            wait_edges(12);
            core_rst_n = 1'b1;
          end
        join
        wait_edges(100);
      end

    finish_run();
  end

endmodule

// Top-level testbench of Anhinga-LLRF

`timescale 1ns / 1ps

module anhinga_tb;

  import anhinga_pkg::*;
  import anhinga_model_pkg::*;
  import cavity_environment_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int CAVITIES = 4;
  localparam real CIC_RESIDUE = (2.0 ** CIC_SHIFT) / (R * R * R);

  // top registers
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CONTROL = 16'h0001;
  localparam logic [15:0] TOP_STATUS = 16'h0002;
  localparam logic [15:0] LOOP_KP = 16'h0003;
  localparam logic [15:0] LOOP_KI = 16'h0004;
  localparam logic [15:0] AMIN = 16'h0005;
  localparam logic [15:0] DRIVE_GAIN = 16'h0006;
  localparam logic [15:0] SEQ_LAST = 16'h0007;
  localparam logic [15:0] SEQ_SHIFT = 16'h0008;
  localparam logic [15:0] SEQ_COMMAND = 16'h0009;
  localparam logic [15:0] EVT_CODES = 16'h000A;
  localparam logic [15:0] EVT_CODE_CAPTURE = 16'h000B;
  localparam logic [15:0] EVT_COUNT = 16'h000C;
  localparam logic [15:0] PM_POST = 16'h000D;
  localparam logic [15:0] PM_COMMAND = 16'h000E;
  localparam logic [15:0] PROGRAM_FREQ = 16'h000F;
  localparam logic [15:0] PROGRAM_AMP_PHASE = 16'h0010;
  localparam logic [15:0] PROGRAM_TABLE = 16'h0400;
  localparam logic [15:0] PM_BUFFER = 16'h0800;

  // cavity registers, offsets
  localparam logic [11:0] CAVITY_ID = 12'h000;
  localparam logic [11:0] CAVITY_CONTROL = 12'h001;
  localparam logic [11:0] CAVITY_STATUS = 12'h002;
  localparam logic [11:0] PHASE_OFFSET = 12'h003;
  localparam logic [11:0] BIN_BASE = 12'h004;
  localparam logic [11:0] BIN_SHIFT = 12'h005;
  localparam logic [11:0] TUNE_KP = 12'h006;
  localparam logic [11:0] TUNE_KI = 12'h007;
  localparam logic [11:0] CAPTURE_POST = 12'h008;
  localparam logic [11:0] CAPTURE_COMMAND = 12'h009;
  localparam logic [11:0] BIN = 12'h00A;
  localparam logic [11:0] TUNE = 12'h00B;
  localparam logic [11:0] NCO_TABLE = 12'h100;
  localparam logic [11:0] CAL_TABLE = 12'h200;
  localparam logic [11:0] BIAS_TABLE = 12'h300;
  localparam logic [11:0] CAPTURE_BUFFER = 12'h400;

  localparam logic [31:0] TOP_ID_VALUE = 32'h414E_0100;
  localparam logic [31:0] CAVITY_ID_VALUE = 32'h4341_0100;

  // default event codes
  localparam logic [7:0] EVENT_START = 8'h01;
  localparam logic [7:0] EVENT_STOP = 8'h02;
  localparam logic [7:0] EVENT_ADVANCE = 8'h03;
  localparam logic [7:0] EVENT_FREEZE = 8'h04;
  localparam logic [7:0] EVENT_CAPTURE = 8'h05;

  // codes that use every bit: start, stop, advance, freeze and capture, pairwise four bits apart
  localparam logic [7:0] CODE_SETS [2][5] = '{'{8'hA5, 8'h5A, 8'hC3, 8'h3C, 8'h96},
                                            '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h69}};

  // loop settings shared by the runs
  localparam real GAIN_MAGNITUDE = 0.5;
  localparam real GAIN_PHASE = 30.0 / 360.0;
  localparam int ACCESS_LIMIT = 120;

  // Converter offsets of the stand-ins, in LSB. The offset removal reaches
  // the largest of them 17,571 cycles after a core reset, so a wait longer
  // than this limit is a fault.
  localparam int CONVERTER_OFFSET [CAVITIES] = '{37, -23, 11, -41};
  localparam int SETTLE_LIMIT = 6 * 4096;

  // Loop gains act once per frame, so they scale with R to keep the loop's
  // bandwidth in core cycles, and hold times are counted in frames of R cycles.
  localparam int PROPORTIONAL_GAIN = 256 * R;
  localparam int INTEGRAL_GAIN = 2048 * R;
  localparam int SEGMENT_SHIFT = R <= 4 ? 6 : 5;
  localparam int SETTLE_FRAMES = 224 / R;
  localparam int HOLD_FRAMES = 480 / R;

  // A command by register reaches the datapath 5 to 12 cycles after its
  // request and the model a few cycles after that, so buffer pointers and
  // records of the two may lie this many frames apart after one.
  localparam int COMMAND_FRAMES = (12 + R - 1) / R + 1;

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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire [TOP_CHAINS-1:0] scan_out;
  logic signed [13:0] sample [CAVITIES];
  logic signed [13:0] shadow_sample [CAVITIES];
  wire signed [15:0] drive [CAVITIES];
  wire signed [15:0] tune [CAVITIES];
  wire tune_valid [CAVITIES];

  anhinga dut (
    .cav0_sample     (sample[0]),
    .cav0_drive      (drive[0]),
    .cav0_tune       (tune[0]),
    .cav0_tune_valid (tune_valid[0]),
    .cav1_sample     (sample[1]),
    .cav1_drive      (drive[1]),
    .cav1_tune       (tune[1]),
    .cav1_tune_valid (tune_valid[1]),
    .core_clk        (core_clk),
    .cav2_sample     (sample[2]),
    .cav2_drive      (drive[2]),
    .cav2_tune       (tune[2]),
    .cav2_tune_valid (tune_valid[2]),
    .cav3_sample     (sample[3]),
    .cav3_drive      (drive[3]),
    .cav3_tune       (tune[3]),
    .cav3_tune_valid (tune_valid[3]),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .evt_code        (evt_code),
    .evt_strobe      (evt_strobe),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // models and cavities
  anhinga_model model;
  anhinga_model shadow;
  cavity_environment environment [CAVITIES];

  // run state
  string test_name;
  int errors;
  real core_period = 8.695;
  real reg_period = 20.0;
  longint core_edges;
  int reset_epoch;
  bit was_in_reset;

  // output checks
  bit check_drive;
  bit check_tune;
  bit check_valid;
  bit loose_tune [CAVITIES];
  logic signed [15:0] tune_choice [CAVITIES][2];
  longint drive_checks [CAVITIES];

  // throughput and update interval
  bit measuring;
  longint measured_cycles;
  longint last_valid_edge [CAVITIES];
  int interval_min;
  int interval_max;

  // latency measurement against the shadow model
  int perturbation [CAVITIES];
  bit latency_armed;
  longint latency_start;
  int latency_found;
  int model_latency_found;
  int agree_run;

  // cavity traces for amplitude checks
  localparam int TRACE = 512;
  int sample_trace [CAVITIES][TRACE];
  int drive_trace [CAVITIES][TRACE];
  real total_trace [TRACE];
  bit watch_saturation;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic longint now_cycle();
    if (model == null || model.in_reset)
      return -1;
    return longint'(model.cycle);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] core cycle %0d (edge %0d, %0t): %s", test_name, now_cycle(), core_edges,
             $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void step(string message);
    $display("[%s] core cycle %0d: -- %s", test_name, now_cycle(), message);
  endfunction

  function automatic void note(string message);
    $display("[%s] core cycle %0d: %s", test_name, now_cycle(), message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and watchdog

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      core_period = requested;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // reg_clk starts at an offset so that its edges never meet core_clk's at the start
  initial begin
    #3.3;
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Models step on every core edge with the pins as sampled there

  event core_stepped;

  always @(posedge core_clk) begin
    model.core_edge(core_rst_n, sample, evt_strobe, evt_code);
    if (shadow != null)
      shadow.core_edge(core_rst_n, shadow_sample, evt_strobe, evt_code);
    core_edges++;
    if (model.in_reset && !was_in_reset) begin
      reset_epoch++;
      board_reset_registers();
    end
    was_in_reset = model.in_reset;
    open_windows();
    -> core_stepped;
  end

  // Outputs are compared half a cycle after the edge, and the next sample goes out then.
  always @(negedge core_clk) begin
    check_outputs();
    track_outputs();
    drive_samples();
  end

  // Output mismatches are reported in bursts of three, so that one fault
  // neither floods the log nor hides a later one; all of them are counted.
  longint mismatches;
  longint last_mismatch_edge = -1000;
  int burst;

  function automatic void mismatch(string message);
    if (core_edges - last_mismatch_edge > 100)
      burst = 0;
    last_mismatch_edge = core_edges;
    mismatches++;
    burst++;
    if (burst <= 3)
      $display("BENCH FAIL [%s] core cycle %0d (edge %0d, %0t): %s", test_name, now_cycle(), core_edges, $realtime,
               message);
  endfunction

  function automatic void check_outputs();
    for (int c = 0; c < CAVITIES; c++) begin
      if (check_drive) begin
        drive_checks[c]++;
        if (drive[c] !== model.drive[c])
          mismatch($sformatf("cavity %0d drive %0d, model %0d", c, drive[c], model.drive[c]));
      end
      if (check_valid && tune_valid[c] !== model.tune_valid[c])
        mismatch($sformatf("cavity %0d tune_valid %b, model %b", c, tune_valid[c], model.tune_valid[c]));
      if (check_tune) begin
        if (loose_tune[c]) begin
          if (tune[c] !== tune_choice[c][0] && tune[c] !== tune_choice[c][1])
            mismatch($sformatf("cavity %0d tune %0d, expected %0d or %0d while the bias word changes",
                               c, tune[c], tune_choice[c][0], tune_choice[c][1]));
        end else if (tune[c] !== model.tune[c]) begin
          mismatch($sformatf("cavity %0d tune %0d, model %0d", c, tune[c], model.tune[c]));
        end
      end
    end
  endfunction

  function automatic void track_outputs();
    int slot = int'(core_edges % TRACE);
    bit agree = 1;

    total_trace[slot] = real'(model.drive_total_i) * model.drive_total_i
                        + real'(model.drive_total_q) * model.drive_total_q;
    for (int c = 0; c < CAVITIES; c++) begin
      drive_trace[c][slot] = int'(drive[c]);
      if (watch_saturation && (drive[c] == 16'sh7FFF || drive[c] == -16'sh8000))
        fail($sformatf("cavity %0d drive saturated at %0d", c, drive[c]));
      if (tune_valid[c] === 1'b1) begin
        if (measuring && last_valid_edge[c] >= 0) begin
          int interval = int'(core_edges - last_valid_edge[c]);
          if (interval < interval_min)
            interval_min = interval;
          if (interval > interval_max)
            interval_max = interval;
        end
        last_valid_edge[c] = core_edges;
      end
    end
    if (measuring)
      measured_cycles++;

    if (shadow != null) begin
      for (int c = 0; c < CAVITIES; c++)
        if (drive[c] !== shadow.drive[c])
          agree = 0;
      agree_run = agree ? agree_run + 1 : 0;
      if (latency_armed && !model.in_reset && longint'(model.cycle) >= latency_start) begin
        if (!agree && latency_found < 0)
          latency_found = int'(longint'(model.cycle) - latency_start);
        for (int c = 0; c < CAVITIES; c++)
          if (model.drive[c] !== shadow.drive[c] && model_latency_found < 0)
            model_latency_found = int'(longint'(model.cycle) - latency_start);
      end
    end
  endfunction

  function automatic void drive_samples();
    int slot = int'((core_edges + 1) % TRACE);
    for (int c = 0; c < CAVITIES; c++) begin
      int saturated = environment[c].saturations;
      int clean = environment[c].step($isunknown(drive[c]) ? 0 : int'(drive[c]));
      int pinned = clean + perturbation[c];
      if (watch_saturation && environment[c].saturations != saturated)
        fail($sformatf("cavity %0d gap voltage saturated at %0d", c, clean));
      if (pinned > 8191)
        pinned = 8191;
      if (pinned < -8192)
        pinned = -8192;
      perturbation[c] = 0;
      sample[c] = 14'(pinned);
      shadow_sample[c] = 14'(clean);
      sample_trace[c][slot] = pinned;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register master
  //
  // Accesses go out on the rising edge of reg_clk and reg_ack is sampled on the
  // falling edge. A read is compared with every value that the model held for
  // the address while the access was open, since the core performs it on an
  // edge that the testbench does not see.

  typedef struct {
    int id;
    bit we;
    logic [15:0] addr;
    logic [31:0] data;
    bit check;
    logic [31:0] mask;
  } access_t;

  access_t queued;
  bit queued_valid;
  access_t active;
  bit active_valid;
  int active_age;
  int active_wait;
  logic [31:0] active_window [$];
  access_t orphan;
  bit orphan_valid;
  logic [31:0] orphan_window [$];
  bit [2:0] port_reset_sync = 3'b111;
  bit port_known;
  int issued;
  int last_finished;
  int acknowledged;
  logic [31:0] result_data [int];
  bit result_abandoned [int];
  event access_finished;

  task automatic wait_presented();
    while (!active_valid)
      @(negedge reg_clk);
  endtask

  function automatic bit quiet_read(logic [15:0] addr);
    return !(addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4 && addr[11:8] == 4'h1);
  endfunction

  function automatic void add_value(bit to_orphan, logic [31:0] value);
    if (to_orphan) begin
      foreach (orphan_window[i])
        if (orphan_window[i] === value)
          return;
      orphan_window.push_back(value);
    end else begin
      foreach (active_window[i])
        if (active_window[i] === value)
          return;
      active_window.push_back(value);
    end
  endfunction

  function automatic void open_windows();
    if (active_valid && !active.we && active.check && quiet_read(active.addr))
      add_value(0, model.read(active.addr));
    if (orphan_valid && !orphan.we && orphan.check && quiet_read(orphan.addr))
      add_value(1, model.read(orphan.addr));
  endfunction

  function automatic string window_text(bit from_orphan);
    string text = "";
    if (from_orphan) begin
      foreach (orphan_window[i])
        text = {text, $sformatf(" %h", orphan_window[i])};
    end else begin
      foreach (active_window[i])
        text = {text, $sformatf(" %h", active_window[i])};
    end
    return text;
  endfunction

  function automatic void finish_access(access_t a, bit from_orphan, bit abandoned, logic [31:0] data);
    if (!abandoned) begin
      acknowledged++;
      if (a.we) begin
        if (data !== 32'h0)
          fail($sformatf("write to %h acknowledged with reg_rdata %h", a.addr, data));
        model.write(a.addr, a.data);
        if (shadow != null)
          shadow.write(a.addr, a.data);
      end else begin
        logic [31:0] performed = model.read(a.addr);
        bit found = 0;
        if (shadow != null)
          void'(shadow.read(a.addr));
        add_value(from_orphan, performed);
        if (from_orphan) begin
          foreach (orphan_window[i])
            if ((orphan_window[i] & a.mask) === (data & a.mask))
              found = 1;
        end else begin
          foreach (active_window[i])
            if ((active_window[i] & a.mask) === (data & a.mask))
              found = 1;
        end
        if (a.check && !found)
          fail($sformatf("read of %h returned %h, model held%s (compared under %h)", a.addr, data,
                         window_text(from_orphan), a.mask));
      end
    end
    result_data[a.id] = data;
    result_abandoned[a.id] = abandoned;
    last_finished = a.id;
    -> access_finished;
  endfunction

  always @(posedge reg_clk) begin
    port_reset_sync = {port_reset_sync[1:0], reg_rst_n};
    if (!reg_rst_n) begin
      if (active_valid) begin
        if (orphan_valid)
          finish_access(orphan, 1, 1, '0);
        orphan = active;
        orphan_window = active_window;
        orphan_valid = 1;
        active_valid = 0;
      end
      reg_req <= 1'b0;
    end else if (!active_valid) begin
      if (queued_valid) begin
        active = queued;
        active_valid = 1;
        active_age = 0;
        active_wait = 0;
        queued_valid = 0;
        active_window.delete();
        if (!active.we && active.check && quiet_read(active.addr))
          add_value(0, model.read(active.addr));
        reg_req <= 1'b1;
        reg_we <= active.we;
        reg_addr <= active.addr;
        reg_wdata <= active.we ? active.data : $urandom;
      end else begin
        reg_req <= 1'b0;
      end
    end
  end

  // The port's own reset follows the pin by the two edges of its synchronizer,
  // so an acknowledge in those two cycles still belongs to the abandoned access.
  always @(negedge reg_clk) begin
    bit port_in_reset;
    port_in_reset = !port_reset_sync[2];
    if (port_in_reset)
      port_known = 1;
    if (!port_known) begin
      // nothing is judged before the port's reset has acted once
    end else if (port_in_reset) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b while the register port is in reset", reg_ack));
      if (orphan_valid) begin
        finish_access(orphan, 1, 1, '0);
        orphan_valid = 0;
      end
    end else if (reg_ack === 1'b1) begin
      if (orphan_valid) begin
        finish_access(orphan, 1, 0, reg_rdata);
        orphan_valid = 0;
      end else if (!active_valid) begin
        fail("reg_ack with no access outstanding");
      end else begin
        if (active_age < 3)
          fail($sformatf("access to %h acknowledged %0d cycles after its request", active.addr, active_age));
        finish_access(active, 0, 0, reg_rdata);
        active_valid = 0;
      end
    end else if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b", reg_ack));
    end

    // the time limit pauses while either domain is in reset
    if (active_valid) begin
      active_age++;
      if (reg_rst_n && !port_in_reset && !model.in_reset)
        active_wait++;
      if (active_wait > ACCESS_LIMIT) begin
        fail($sformatf("access to %h (%s) not acknowledged within %0d reg_clk cycles", active.addr,
                       active.we ? "write" : "read", ACCESS_LIMIT));
        finish_access(active, 0, 1, '0);
        active_valid = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access tasks

  task automatic reg_issue(input bit we, input logic [15:0] addr, input logic [31:0] data,
                           input bit check, output int id, input logic [31:0] mask = '1);
    while (queued_valid)
      @(posedge reg_clk);
    issued++;
    id = issued;
    queued = '{id: id, we: we, addr: addr, data: data, check: check, mask: mask};
    queued_valid = 1;
  endtask

  task automatic reg_wait(input int id, output logic [31:0] data, output bit abandoned);
    while (last_finished < id)
      @(access_finished);
    data = result_data[id];
    abandoned = result_abandoned[id];
    result_data.delete(id);
    result_abandoned.delete(id);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int id;
    logic [31:0] unused;
    bit abandoned;
    reg_issue(1, addr, data, 0, id);
    reg_wait(id, unused, abandoned);
  endtask

  // read, compared with the model
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int id;
    bit abandoned;
    reg_issue(0, addr, '0, 1, id);
    reg_wait(id, data, abandoned);
  endtask

  task automatic reg_read_masked(input logic [15:0] addr, input logic [31:0] mask, output logic [31:0] data);
    int id;
    bit abandoned;
    reg_issue(0, addr, '0, 1, id, mask);
    reg_wait(id, data, abandoned);
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] mask = '1);
    int id;
    logic [31:0] data;
    bit abandoned;
    reg_issue(0, addr, '0, 1, id, mask);
    reg_wait(id, data, abandoned);
  endtask

  // A freeze or rearm by register starts in one of two adjacent frames, so the
  // buffer pointers of the design and the model may differ by one from then on.
  bit pointers_loose;

  task automatic status_check(input logic [15:0] addr);
    if (!pointers_loose)
      reg_check(addr);
    else if (addr == TOP_STATUS)
      reg_check(addr, 32'h0000_FFFF);
    else
      reg_check(addr, 32'hFFFF_00FF);
  endtask

  // read, compared with an expected value of the testbench's own
  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    int id;
    bit abandoned;
    reg_issue(0, addr, '0, 0, id);
    reg_wait(id, data, abandoned);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h returned %h, expected %h under mask %h", what, addr, data,
                     expected, mask));
  endtask

  function automatic logic [15:0] cavity_address(int c, logic [11:0] offset);
    return {4'(c + 1), offset};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets, events and timing

  task automatic wait_cycles(int count);
    repeat (count) @(core_stepped);
  endtask

  task automatic wait_frames(int count);
    wait_cycles(count * R);
  endtask

  task automatic wait_out_of_reset();
    while (model.in_reset)
      @(core_stepped);
  endtask

  // waits for the edge t (model time) with t mod R = phase
  task automatic wait_phase(int phase);
    do
      @(core_stepped);
    while (model.in_reset || int'(model.cycle % R) != phase);
  endtask

  // The pin may fall at any point of a cycle except an edge, and the model samples it at the edges.
  task automatic core_reset(int cycles, real offset_ns = 0.0);
    @(negedge core_clk);
    if (offset_ns > 0.0)
      #(offset_ns);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    if (offset_ns > 0.0)
      #(offset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  int code_noise = 17;

  task automatic send_event(logic [7:0] code, int high = 3, int low = 3);
    @(negedge core_clk);
    evt_code = code;
    evt_strobe = 1'b1;
    repeat (high)
      @(negedge core_clk);
    evt_strobe = 1'b0;
    code_noise = code_noise * 75 % 65537;
    evt_code = 8'(code_noise);
    repeat (low - 1)
      @(negedge core_clk);
  endtask

  // both domains from power-up
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4)
      @(negedge core_clk);
    check_drive = 1;
    check_valid = 1;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_out_of_reset();
    wait_cycles(4);

    // the cavities forget whatever the outputs were before the reset acted
    for (int c = 0; c < CAVITIES; c++) begin
      environment[c].clear();
      environment[c].saturations = 0;
    end
    wait_offset_settled();
  endtask

  // The offset removal starts from 0 at every core reset. With the cavities
  // stopped and no noise, its output becomes exactly 0 once its rounded mean
  // equals the stand-in's offset, and it stays there. Until then the
  // demodulator sees the decaying offset, and a datapath write, which lands
  // at an edge that the interface leaves free, would change values that the
  // model computes at another edge. So every run waits for this after a core
  // reset and before its first such write.
  function automatic bit offset_settled();
    if (model.in_reset)
      return 0;
    for (int c = 0; c < CAVITIES; c++)
      if (model.offset_out[c] != 0 || (model.offset_acc[c] + 2048) >>> 12 != longint'(environment[c].offset))
        return 0;
    return 1;
  endfunction

  task automatic wait_offset_settled();
    int waited = 0;

    while (!offset_settled() && waited < SETTLE_LIMIT) begin
      @(core_stepped);
      waited++;
    end
    if (!offset_settled()) begin
      fail($sformatf("offset removal not settled %0d cycles after the reset", waited));
      return;
    end
    note($sformatf("offset removal settled, %0d cycles waited", waited));

    // demodulator, CIC combs and calibration drain
    wait_frames(4);
    wait_cycles(16);
  endtask

  // tune is the bias word of the current bin, so it is checked once that word is loaded
  task automatic enable_tune_check();
    wait_frames(4);
    wait_cycles(R + 10);
    check_tune = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Table contents and loop settings

  function automatic logic [31:0] nco_word(int j);
    real angle = PI / 2.0 * (j + 0.5) / 256.0;
    int sine = int'(32767.0 * $sin(angle));
    int cosine = int'(32767.0 * $cos(angle));
    return {16'(sine), 16'(cosine)};
  endfunction

  function automatic int clamp16(real value);
    if (value > 32767.0)
      return 32767;
    if (value < -32768.0)
      return -32768;
    return int'(value);
  endfunction

  function automatic logic [31:0] complex_word(real re, real im);
    return {16'(clamp16(im * 16384.0)), 16'(clamp16(re * 16384.0))};
  endfunction

  // calibration that turns the cavity's response at freq into the loop gain
  function automatic logic [31:0] calibration_word(int c, real freq_turns, real magnitude, real phase_turns);
    real re, im, target_re, target_im, power;
    environment[c].response(freq_turns, re, im);
    target_re = magnitude * $cos(2.0 * PI * phase_turns);
    target_im = magnitude * $sin(2.0 * PI * phase_turns);
    power = re * re + im * im;
    return complex_word(CIC_RESIDUE * (target_re * re + target_im * im) / power,
                        CIC_RESIDUE * (target_im * re - target_re * im) / power);
  endfunction

  // drive per calibrated volt, the inverse of the loop gain
  function automatic logic [31:0] drive_gain_word(real magnitude, real phase_turns);
    return complex_word($cos(2.0 * PI * phase_turns) / magnitude, -$sin(2.0 * PI * phase_turns) / magnitude);
  endfunction

  function automatic logic [31:0] frequency_word(real turns);
    return 32'(longint'(turns * 4294967296.0));
  endfunction

  function automatic real turns_of(logic [31:0] word);
    return real'(word) / 4294967296.0;
  endfunction

  function automatic int bin_of(logic [31:0] freq, logic [31:0] base, int shift);
    longint difference = longint'(freq) - longint'(base);
    if (difference < 0)
      return 0;
    if ((difference >> shift) > 255)
      return 255;
    return int'(difference >> shift);
  endfunction

  // NCO words that a constant frequency reaches from a zero accumulator
  function automatic void nco_words(logic [31:0] freq, logic [15:0] offset, ref bit used [256]);
    logic [31:0] phase = '0;
    bit closed = 0;
    for (int n = 0; n < 4096 && !closed; n++) begin
      logic [31:0] angle = phase + {offset, 16'h0000};
      used[angle[29:22]] = 1;
      phase += freq;
      closed = (phase == 0);
    end
    if (!closed)
      foreach (used[j])
        used[j] = 1;
  endfunction

  task automatic load_nco(int c, bit used [256]);
    for (int j = 0; j < 256; j++)
      if (used[j])
        reg_write(cavity_address(c, NCO_TABLE + 12'(j)), nco_word(j));
  endtask

  task automatic load_nco_full(int c);
    bit used [256];
    foreach (used[j])
      used[j] = 1;
    load_nco(c, used);
  endtask

  task automatic write_entry(int j, logic [31:0] freq, logic [15:0] amp, logic [15:0] phase);
    reg_write(PROGRAM_TABLE + 16'(2 * j), freq);
    reg_write(PROGRAM_TABLE + 16'(2 * j + 1), {phase, amp});
  endtask

  function automatic logic [31:0] bias_word(int feed_forward, int target);
    return {16'(target), 16'(feed_forward)};
  endfunction

  // Cavity gains of magnitude 0.5 with a phase shift of their own, a few
  // cycles late. Note that these phases, doubled, cancel in pairs, and so do
  // the four demodulation images in the vector sum.
  task automatic set_cavities(real freq_turns, real phases [CAVITIES] = '{0.05, 0.15, -0.10, 0.30});
    for (int c = 0; c < CAVITIES; c++)
      environment[c].set_gain(GAIN_MAGNITUDE, phases[c], freq_turns, 2 + c);
  endtask

  // Noise starts only once the run bits are set, because a run bit reaches the
  // datapath on an edge that the testbench does not know.
  task automatic set_noise(int amplitude);
    for (int c = 0; c < CAVITIES; c++)
      environment[c].noise = amplitude;
  endtask

  function automatic bit program_running();
    logic [31:0] status = model.read(TOP_STATUS);
    return status[0];
  endfunction

  function automatic bit program_waiting();
    logic [31:0] status = model.read(TOP_STATUS);
    return status[1];
  endfunction

  function automatic int model_capture_pointer(int c);
    logic [31:0] status = model.read(cavity_address(c, CAVITY_STATUS));
    return int'(status[15:8]);
  endfunction

  function automatic int model_pm_pointer();
    logic [31:0] status = model.read(TOP_STATUS);
    return int'(status[24:16]);
  endfunction

  task automatic wait_program_waiting();
    while (!program_waiting())
      @(core_stepped);
  endtask

  task automatic wait_program_stopped();
    while (program_running())
      @(core_stepped);
  endtask

  // ADVANCE at a wait, then on to the next wait or the end of the program
  task automatic advance_program(int high = 3, int low = 3);
    send_event(EVENT_ADVANCE, high, low);
    while (program_waiting())
      @(core_stepped);
    while (program_running() && !program_waiting())
      @(core_stepped);
  endtask

  function automatic real magnitude_of(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload
  //
  // All four cavities run on the program with the loop closed through the
  // cavity stand-ins, and every drive and tune sample is compared with the
  // model. After a core reset the loop latency is measured at every phase of
  // the frame against a shadow model that never saw the one-sample step.

  // A step of 8,000 leaves about 2 LSB in the offset removal's mean, which
  // decays over 4,096 cycles and shows as a few LSB of drive.
  localparam int STEP_RESIDUE = 16;

  function automatic bit drive_near_shadow(int limit);
    for (int c = 0; c < CAVITIES; c++)
      if (int'(drive[c]) - int'(shadow.drive[c]) > limit || int'(shadow.drive[c]) - int'(drive[c]) > limit)
        return 0;
    return 1;
  endfunction

  task automatic run_workload();
    real center = 1.0 / (2 * R);
    logic [31:0] center_word = frequency_word(center);
    real scale [8] = '{1.0, 1.1, 1.25, 1.15, 0.9, 0.8, 0.95, 1.0};
    int amps [8] = '{6000, 6000, 3000, 800, 0, 4500, 7000, 5000};
    logic [15:0] phases [8] = '{16'h1000, 16'h3000, 16'hF000, 16'hE000, 16'hE000, 16'h6000, 16'h6000, 16'h9000};
    logic [15:0] offsets [CAVITIES] = '{16'h0A3B, 16'h4C1F, 16'h93ED, 16'hD86C};
    logic [31:0] base = frequency_word(center * 0.7);
    int shift = 0;
    int top_bin;
    int latency [R];
    int model_latency [R];
    int worst = 0;
    int quiet;
    int slowest_return = 0;
    string text;

    while ((longint'(center_word) * 6 / 10 >> shift) > 40)
      shift++;
    top_bin = bin_of(frequency_word(center * 1.3), base, shift);

    shadow = new();
    set_cavities(center);
    power_up();

    step("tables");
    for (int c = 0; c < CAVITIES; c++) begin
      load_nco_full(c);
      reg_write(cavity_address(c, CAL_TABLE), complex_word(CIC_RESIDUE, 0.0));
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(300 + c, 0));
      for (int b = 1; b <= top_bin; b++) begin
        real bin_center = turns_of(base) + (b + 0.5) * (2.0 ** shift) / 4294967296.0;
        reg_write(cavity_address(c, CAL_TABLE + 12'(b)),
                  calibration_word(c, bin_center, GAIN_MAGNITUDE, GAIN_PHASE));
        reg_write(cavity_address(c, BIAS_TABLE + 12'(b)), bias_word(40 * b - 700 * c, 1500 * b + 4000 * c));
      end
    end
    for (int j = 0; j < 8; j++)
      write_entry(j, frequency_word(center * scale[j]), 16'(amps[j]), phases[j]);

    step("registers");
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, PHASE_OFFSET), 32'(offsets[c]));
      reg_write(cavity_address(c, BIN_BASE), base);
      reg_write(cavity_address(c, BIN_SHIFT), 32'(shift));
      reg_write(cavity_address(c, TUNE_KP), 32'(300 + 50 * c));
      reg_write(cavity_address(c, TUNE_KI), 32'(40 + 10 * c));
      reg_write(cavity_address(c, CAPTURE_POST), 32'(20 + c));
    end
    reg_write(LOOP_KP, PROPORTIONAL_GAIN);
    reg_write(LOOP_KI, INTEGRAL_GAIN);
    reg_write(SEQ_SHIFT, 6);
    reg_write(SEQ_LAST, 7);
    reg_write(PM_POST, 40);
    reg_write(TOP_CONTROL, 32'h3);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h3);
    enable_tune_check();
    set_noise(2);

    step("program start, then the counterphasing settings once the amplitude is above them");
    send_event(EVENT_START);
    measuring = 1;
    foreach (drive_checks[c])
      drive_checks[c] = 0;
    while (model.program_amp != 16'(amps[0]))
      @(core_stepped);
    wait_frames(2);
    reg_write(AMIN, 2048);
    reg_write(DRIVE_GAIN, drive_gain_word(GAIN_MAGNITUDE, GAIN_PHASE));

    step("segments, each entered with ADVANCE after a few frames of waiting");
    for (int j = 1; program_running(); ) begin
      if (program_waiting()) begin
        wait_frames(1 + j % 4);
        reg_check(TOP_STATUS);
        reg_check(PROGRAM_FREQ);
        send_event(EVENT_ADVANCE);
        while (program_waiting())
          @(core_stepped);
        j++;
      end else begin
        @(core_stepped);
      end
    end
    wait_program_stopped();
    for (int c = 0; c < CAVITIES; c++) begin
      reg_check(cavity_address(c, BIN));
      reg_check(cavity_address(c, TUNE));
    end
    wait_frames(30);
    measuring = 0;

    text = $sformatf("%0.2f", real'(drive_checks[0]) / measured_cycles);
    for (int c = 1; c < CAVITIES; c++)
      if (drive_checks[c] != drive_checks[0])
        fail($sformatf("cavity %0d had %0d drive samples checked, cavity 0 had %0d", c, drive_checks[c],
                       drive_checks[0]));
    if (drive_checks[0] != measured_cycles)
      fail($sformatf("%0d drive samples checked in %0d cycles", drive_checks[0], measured_cycles));
    if (interval_min != interval_max)
      fail($sformatf("tune_valid intervals range from %0d to %0d cycles", interval_min, interval_max));
    if (interval_max != R)
      fail($sformatf("loop update every %0d cycles, the frame is %0d", interval_max, R));
    note($sformatf("%0d cycles of sustained operation checked", measured_cycles));
    $display("FIGURE samples_per_cycle %s", text);
    $display("FIGURE update_interval_cycles %0d", interval_max);

    step("latency sweep on a quiet loop: proportional only, at the zero frequency of a stopped program");
    core_reset(6);
    wait_out_of_reset();
    for (int c = 0; c < CAVITIES; c++) begin
      environment[c].set_taps(3277, 0, 2 + c, 3 + c);
      environment[c].noise = 0;
    end
    wait_offset_settled();
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
    reg_write(LOOP_KP, 8192);
    reg_write(LOOP_KI, 0);
    reg_write(TOP_CONTROL, 32'h1);
    wait_frames(6);
    if (agree_run < 4 * R)
      fail("design and shadow model differ before the latency sweep");

    for (int m = 0; m < R; m++) begin
      latency[m] = 1000;
      model_latency[m] = 1000;
    end
    for (int trial = 0; trial < 2; trial++) begin
      for (int m = 0; m < R; m++) begin
        longint first = (longint'(model.cycle) / R + 3) * R + 2 - 6 - m;
        while (longint'(model.cycle) != first - 1)
          @(core_stepped);

        // A step stays in the offset removal's accumulator for thousands of
        // cycles, so the design never returns to a shadow that missed an
        // earlier step. The shadow starts again as a copy of the model, which
        // the design matches, on the edge before each step.
        shadow = new model;
        for (int c = 0; c < CAVITIES; c++)
          perturbation[c] = trial == 0 ? 8000 : -8000;
        latency_found = -1;
        model_latency_found = -1;
        latency_start = first;
        latency_armed = 1;
        while (latency_found < 0 && longint'(model.cycle) < first + 80)
          @(core_stepped);
        latency_armed = 0;
        if (latency_found < 0)
          fail($sformatf("no drive response to the step at frame phase %0d", m));
        else if (latency_found < latency[m])
          latency[m] = latency_found;
        if (model_latency_found >= 0 && model_latency_found < model_latency[m])
          model_latency[m] = model_latency_found;

        // The loop settles again, up to the few LSB of drive that the step
        // leaves in the offset removal's mean, before the next step.
        quiet = 0;
        for (int n = 1; n <= 40 * R && quiet < 4 * R; n++) begin
          @(negedge core_clk);
          quiet = drive_near_shadow(STEP_RESIDUE) ? quiet + 1 : 0;
          if (quiet == 4 * R && n > slowest_return)
            slowest_return = n;
        end
        if (quiet < 4 * R)
          fail($sformatf("drive not back within %0d LSB of the shadow model after the step at phase %0d",
                         STEP_RESIDUE, m));
      end
    end
    note($sformatf("drive back within %0d LSB of the shadow model for %0d cycles, at most %0d cycles after a step",
                   STEP_RESIDUE, 4 * R, slowest_return));

    text = "";
    for (int m = 0; m < R; m++) begin
      text = {text, $sformatf(" %0d", latency[m])};
      if (latency[m] > worst)
        worst = latency[m];
      if (latency[m] != model_latency[m])
        fail($sformatf("latency at frame phase %0d is %0d cycles, model %0d", m, latency[m], model_latency[m]));
    end
    note($sformatf("latency by sample position before the decimation edge:%s", text));
    if (worst > 43)
      fail($sformatf("loop latency %0d cycles exceeds the bound of 43", worst));
    $display("FIGURE loop_latency_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Run: counterphase
  //
  // Cavity gain 0.5 with a phase shift per cavity, calibration to a common
  // loop gain and DRIVE_GAIN set to its inverse. The program amplitude ramps
  // from 5000 (a voltage sum of 4.9 Amin) through the threshold to 0 and holds there.

  int counterphase_checks;

  task automatic check_counterphase(int amp, int amin);
    int share = amp >> 1;
    int root = share < amin ? int'($floor($sqrt(real'(amin * amin - share * share)))) : 0;
    real expected = $sqrt((amp / 2.0) * (amp / 2.0) + real'(root) * root);
    int window = 16 * R;
    real total_power = 0.0;
    real total_expected = 0.0;
    real total_amplitude;
    string text = "";

    for (int c = 0; c < CAVITIES; c++) begin
      real power = 0.0;
      real amplitude;
      for (int n = 0; n < window; n++) begin
        int slot = int'((core_edges - n) % TRACE);
        power += real'(sample_trace[c][slot]) * sample_trace[c][slot];
      end
      amplitude = $sqrt(2.0 * power / window);
      text = {text, $sformatf(" %0.0f", amplitude)};
      if (magnitude_of(amplitude - expected) > 0.02 * expected + 10.0)
        fail($sformatf("cavity %0d gap voltage %0.1f at program amplitude %0d, expected %0.1f", c, amplitude,
                       amp, expected));
    end
    // The drive trace of the current edge is written half a cycle later, and a
    // drive sample leaves 7 cycles after the D that it carries.
    for (int n = 1; n <= window; n++) begin
      int slot = int'((core_edges - n) % TRACE);
      real total = 0.0;
      total_expected += total_trace[int'((core_edges - n - 7) % TRACE)];
      for (int c = 0; c < CAVITIES; c++)
        total += drive_trace[c][slot];
      total_power += total * total;
    end
    total_amplitude = $sqrt(2.0 * total_power / window);
    total_expected = $sqrt(total_expected / window);
    if (magnitude_of(total_amplitude - total_expected) > 0.02 * total_expected + 10.0)
      fail($sformatf("sum of the drives %0.1f, total drive D %0.1f (RMS over the window)", total_amplitude,
                     total_expected));
    note($sformatf("amplitude %0d: gap voltages%s (expected %0.0f), drive sum %0.0f (D %0.0f)", amp, text,
                   expected, total_amplitude, total_expected));
    counterphase_checks++;
  endtask

  task automatic run_counterphase();
    real freq = 1.0 / (2 * R);
    logic [31:0] freq_word = frequency_word(freq);
    int amps [12] = '{5000, 5000, 5000, 5000, 4096, 4096, 3000, 3000, 1000, 1000, 0, 0};
    int amin = 2048;
    int steady = 0;
    int last_amp = -1;
    bit used [256];
    bit below_seen = 0;

    set_cavities(freq);
    power_up();

    nco_words(freq_word, 16'h0, used);
    for (int c = 0; c < CAVITIES; c++) begin
      load_nco(c, used);
      reg_write(cavity_address(c, CAL_TABLE), calibration_word(c, freq, GAIN_MAGNITUDE, GAIN_PHASE));
      reg_write(cavity_address(c, CAL_TABLE + 12'd16), calibration_word(c, freq, GAIN_MAGNITUDE, GAIN_PHASE));
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(256, 0));
      reg_write(cavity_address(c, BIAS_TABLE + 12'd16), bias_word(512 + c, 2048));
      reg_write(cavity_address(c, BIN_BASE), freq_word - (32'd16 << 16));
      reg_write(cavity_address(c, BIN_SHIFT), 16);
    end
    for (int j = 0; j < 12; j++)
      write_entry(j, freq_word, 16'(amps[j]), 16'h2400);
    reg_write(SEQ_SHIFT, SEGMENT_SHIFT);
    reg_write(SEQ_LAST, 11);
    reg_write(LOOP_KP, PROPORTIONAL_GAIN);
    reg_write(LOOP_KI, INTEGRAL_GAIN);
    reg_write(TOP_CONTROL, 32'h1);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
    enable_tune_check();

    send_event(EVENT_START);
    while (model.program_amp != 16'(amps[0]))
      @(core_stepped);
    wait_frames(2);
    reg_write(AMIN, 32'(amin));
    reg_write(DRIVE_GAIN, drive_gain_word(GAIN_MAGNITUDE, GAIN_PHASE));
    watch_saturation = 1;

    step("amplitude checks once the loop has settled on each held amplitude");
    while (1) begin
      wait_frames(1);
      if (int'(model.program_amp) == last_amp)
        steady++;
      else
        steady = 0;
      last_amp = int'(model.program_amp);
      if ((steady == SETTLE_FRAMES && last_amp != amps[0]) || steady == HOLD_FRAMES) begin
        check_counterphase(last_amp, amin);
        if ((last_amp >> 1) < amin)
          below_seen = 1;
      end
      if (!program_running() && last_amp == 0 && steady >= HOLD_FRAMES)
        break;
      for (int c = 0; c < CAVITIES; c++)
        if (model.setpoint_i[c] == 16'sh7FFF || model.setpoint_i[c] == -16'sh8000
            || model.setpoint_q[c] == 16'sh7FFF || model.setpoint_q[c] == -16'sh8000)
          fail($sformatf("cavity %0d setpoint saturated (%0d, %0d)", c, model.setpoint_i[c], model.setpoint_q[c]));
    end
    watch_saturation = 0;

    for (int c = 0; c < CAVITIES; c++)
      if (environment[c].saturations != 0)
        fail($sformatf("cavity %0d gap voltage saturated %0d times", c, environment[c].saturations));
    if (counterphase_checks < 6 || !below_seen)
      fail($sformatf("only %0d settled amplitudes were checked", counterphase_checks));
  endtask

  // ---------------------------------------------------------------------------
  // Run: quadrature
  //
  // AMIN above 32,768, so that the radicand of the square root uses all 32
  // bits, with a drive gain that saturates Q, loop and tuning gains with low
  // bits of their own, and phase offsets with random low bits. The loop runs
  // into saturation and the tuning integrator into both of its limits.
  //
  // No register write may change a datapath output in a frame that the
  // testbench cannot know. The program therefore opens on F = 0 with the NCO
  // word that the phase offset selects set to 0, so drive and volt stay 0
  // however large the setpoint while AMIN and DRIVE_GAIN are written. The bias
  // target of bin 0 is then set to cancel the phase error of that state, so
  // the tuning loop can be switched on with an error of exactly 0.

  function automatic bit loop_saturated(longint integrator);
    return integrator == 64'sd2147483647 || integrator == -64'sd2147483648;
  endfunction

  task automatic run_quadrature();
    real freq = 1.0 / (2 * R);
    logic [31:0] near_word = frequency_word(freq);
    logic [31:0] far_word = frequency_word(freq * 1.3);
    logic [15:0] offsets [CAVITIES] = '{16'h3A4B, 16'h7C19, 16'hB5E6, 16'hF08D};
    logic [31:0] points_f [8] = '{32'h0, 32'h0, near_word, far_word, far_word, near_word, far_word, near_word};
    int points_a [8] = '{40000, 40000, 61234, 9000, 65535, 23456, 50001, 0};
    logic [15:0] points_p [8] = '{16'h2B71, 16'h2B71, 16'h6E05, 16'hA3C9, 16'hD10F, 16'h1F80, 16'h8A52, 16'h5555};
    int shift = 0;
    int top_bin;
    bit tune_high = 0;
    bit tune_low = 0;
    bit drive_high = 0;
    bit drive_low = 0;
    bit done = 0;
    logic [3:0] canceller_limits [CAVITIES] = '{default: '0};
    int bias_moves = 0;
    logic [31:0] odd_word = 32'd24 << 22;
    logic [31:0] limit_word = 32'd16 << 22;
    bit odd_used [256];
    bit limit_used [256];

    while ((near_word >> shift) > 16)
      shift++;
    top_bin = bin_of(far_word, 0, shift) + 2;

    set_cavities(freq);
    power_up();

    step("tables: the NCO word at the offset angle is 0, bins past the near frequency aim the other way");
    for (int c = 0; c < CAVITIES; c++) begin
      load_nco_full(c);
      reg_write(cavity_address(c, NCO_TABLE + 12'(offsets[c][13:6])), 32'h0);
      reg_write(cavity_address(c, PHASE_OFFSET), 32'(offsets[c]));
      reg_write(cavity_address(c, BIN_SHIFT), 32'(shift));
      for (int b = 0; b <= top_bin; b++) begin
        real bin_center = (b + 0.5) * (2.0 ** shift) / 4294967296.0;
        reg_write(cavity_address(c, CAL_TABLE + 12'(b)),
                  calibration_word(c, bin_center, GAIN_MAGNITUDE, GAIN_PHASE));
        reg_write(cavity_address(c, BIAS_TABLE + 12'(b)),
                  bias_word(137 * b - 900 + 50 * c, b == 0 ? 0 : b <= 17 ? 16'h3000 : 16'hC800));
      end
    end
    foreach (points_f[j])
      write_entry(j, points_f[j], 16'(points_a[j]), points_p[j]);
    reg_write(SEQ_SHIFT, 4);
    reg_write(SEQ_LAST, 7);
    reg_write(LOOP_KP, PROPORTIONAL_GAIN + 16'h01B5);
    reg_write(LOOP_KI, INTEGRAL_GAIN + 16'h029D);
    reg_write(TOP_CONTROL, 32'h3);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
    enable_tune_check();

    step("program held at F = 0 while the loop integrator runs into saturation");
    send_event(EVENT_START);
    wait_program_waiting();
    while (!loop_saturated(model.loop_integ_i) || !loop_saturated(model.loop_integ_q))
      @(core_stepped);
    wait_frames(4);

    step("AMIN and DRIVE_GAIN written while drive and volt are held at 0");
    reg_write(AMIN, 32'hB6D3);
    reg_write(DRIVE_GAIN, 32'hE5C1_2A3B);
    wait_frames(6);
    for (int c = 0; c < CAVITIES; c++) begin
      if (model.volt_i[c] != 0 || model.volt_q[c] != 0 || drive[c] !== 16'sh0)
        fail($sformatf("cavity %0d is not quiet at F = 0 (volt %0d, %0d, drive %0d)", c, model.volt_i[c],
                       model.volt_q[c], drive[c]));
      reg_write(cavity_address(c, BIAS_TABLE),
                bias_word(-900 + 50 * c, 16'(anhinga_model_pkg::vector_angle(0, 0)
                                             - anhinga_model_pkg::vector_angle(longint'(model.setpoint_i[c]),
                                                                              longint'(model.setpoint_q[c])))));
    end
    wait_frames(3);
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, TUNE_KP), 32'h2D3F);
      reg_write(cavity_address(c, TUNE_KI), 32'h7A5B - 32'(c * 16'h1111));
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h3);
    end
    wait_frames(2);
    for (int c = 0; c < CAVITIES; c++)
      if (model.tune[c] != 16'(-900 + 50 * c))
        fail($sformatf("cavity %0d tune %0d before the sweep, the feed-forward is %0d", c, model.tune[c],
                       -900 + 50 * c));

    step("segments through both bin groups, with ADVANCE at each wait");
    set_noise(3);
    fork
      begin
        while (program_running()) begin
          advance_program();
          reg_check(TOP_STATUS);
          for (int c = 0; c < CAVITIES; c++) begin
            reg_check(cavity_address(c, TUNE));
            reg_check(cavity_address(c, BIN));
          end
        end
        wait_frames(20);
        done = 1;
      end
      while (!done) begin
        @(core_stepped);
        for (int c = 0; c < CAVITIES; c++) begin
          tune_high |= model.tune_acc[c] == 64'sd2147483647;
          tune_low |= model.tune_acc[c] == -64'sd2147483648;
          drive_high |= drive[c] === 16'sh7FFF;
          drive_low |= drive[c] === -16'sh8000;
        end
      end
    join
    if (!(tune_high && tune_low && drive_high && drive_low))
      fail($sformatf("limits reached: tuning integrator high %b, low %b, drive high %b, low %b", tune_high,
                     tune_low, drive_high, drive_low));

    // Every word that the NCO reaches holds one angle at magnitude 0.83,
    // (20133, 18333). For several quadrant pairs its middle-tap phasor sums
    // lie exactly 16 below a multiple of 2^15, so the low bits of the
    // canceller's products decide the phasor in many frames. The capture
    // buffer and the bias, which follows every frame's phase, show the
    // voltage of each frame. F is a multiple of 2^22, so few words are reached.
    step("image canceller at F = 24 * 2^22 on an NCO table of one angle, loop open, calibration gain 2");
    core_reset(6);
    wait_out_of_reset();
    set_noise(0);
    wait_offset_settled();
    nco_words(odd_word, 16'h0000, odd_used);
    for (int c = 0; c < CAVITIES; c++) begin
      foreach (odd_used[j])
        if (odd_used[j])
          reg_write(cavity_address(c, NCO_TABLE + 12'(j)), 32'h479D_4EA5);
      reg_write(cavity_address(c, BIN_SHIFT), 32'd31);
      reg_write(cavity_address(c, CAL_TABLE), complex_word(2.0 * CIC_RESIDUE, 0.0));
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(-900 + 50 * c, 0));
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h3);
      reg_write(cavity_address(c, TUNE_KP), 32'h0C00);
    end
    write_entry(0, odd_word, 16'd12000, 16'h2400);
    send_event(EVENT_START);
    set_noise(3);
    for (int n = 0; n < 500; n++) begin
      wait_frames(1);
      for (int c = 0; c < CAVITIES; c++)
        if (model.tune[c] != 16'(-900 + 50 * c))
          bias_moves++;
    end
    if (bias_moves < 4 * 250)
      fail($sformatf("the tuning bias left the feed-forward value in only %0d of 2000 cavity frames", bias_moves));
    send_event(EVENT_CAPTURE);
    wait_frames(4);
    for (int c = 0; c < CAVITIES; c++)
      frozen_capture(c, 0, 0, "the image canceller on an NCO table of one angle", 64);

    // A table of magnitude 1.41 doubles the image canceller's phasor, so its
    // loop gain exceeds 1 below about 2.5 MHz and its output runs into both
    // limits. With a table of magnitude 1 we found no input that reaches them.
    step("image canceller into both limits: NCO tables of magnitude 1.41, loop open, F = 16 * 2^22");
    core_reset(6);
    wait_out_of_reset();
    set_noise(0);
    wait_offset_settled();
    nco_words(limit_word, 16'h0000, limit_used);
    for (int c = 0; c < CAVITIES; c++) begin
      foreach (limit_used[j])
        if (limit_used[j])
          reg_write(cavity_address(c, NCO_TABLE + 12'(j)), 32'h7FFF_7FFF);
      reg_write(cavity_address(c, BIN_SHIFT), 32'(shift));
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(-900 + 50 * c, 0));
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h3);
      reg_write(cavity_address(c, TUNE_KP), 32'h0400);
    end
    write_entry(0, limit_word, 16'd20000, 16'h1C00);
    send_event(EVENT_START);
    for (int n = 0; n < 300 * R; n++) begin
      @(core_stepped);
      for (int c = 0; c < CAVITIES; c++)
        for (int iq = 0; iq < 2; iq++) begin
          if (model.decim[c][iq] == 64'sd131071)
            canceller_limits[c] |= 4'(1 << (2 * iq));
          if (model.decim[c][iq] == -64'sd131072)
            canceller_limits[c] |= 4'(2 << (2 * iq));
        end
    end
    if (anhinga_model_pkg::IMAGE_CANCEL)
      for (int c = 0; c < CAVITIES; c++)
        if (canceller_limits[c] != 4'hF)
          fail($sformatf("cavity %0d image canceller limits reached (Q low, Q high, I low, I high): %b", c,
                         canceller_limits[c]));
  endtask

  // ---------------------------------------------------------------------------
  // Run: step
  //
  // An amplitude step with the loop closed through the stand-ins at 2, 5 and
  // 10 MHz, where the image canceller is on. The stand-ins' phases lie close
  // together, so that the four images add in the vector sum instead of
  // cancelling. Settling and overshoot come from the design's post-mortem
  // buffer, which records the vector sum of every frame.

  localparam int STEP_POINTS = 3;
  localparam int STEP_MHZ [STEP_POINTS] = '{2, 5, 10};
  localparam int STEP_FROM = 2000;
  localparam int STEP_TO = 6000;
  localparam logic [15:0] STEP_PHASE = 16'h2400;
  localparam int STEP_HOLD_FRAMES = 160;
  localparam int STEP_WINDOW = 160;
  localparam int STEP_BEFORE = 8;

  // Sum loop, Step response: 1% settling in frames and overshoot in percent of the step
  localparam int STEP_SETTLE_BOUND [STEP_POINTS] = '{119, 59, 60};
  localparam int STEP_OVERSHOOT_BOUND [STEP_POINTS] = '{41, 23, 23};

  // The first frame whose error takes the new setpoint, and the post-mortem
  // entry that its record goes to. The loop takes Sp just after T_k + 7, and
  // the record of frame k - 1 is already written then.
  task automatic find_step_frame(longint setpoint_i, longint setpoint_q, output int entry,
                                 output longint new_i, output longint new_q);
    int slot;
    while (1) begin
      @(core_stepped);
      if (!model.in_reset && model.cycle >= 10 && (model.cycle - 10) % R == 0) begin
        slot = int'(((model.cycle - 10) / R) % anhinga_model_pkg::SLOTS);
        new_i = model.top_frame[slot].loop_setpoint_i;
        new_q = model.top_frame[slot].loop_setpoint_q;
        if (new_i != setpoint_i || new_q != setpoint_q) begin
          entry = int'(model.pm_pointer);
          return;
        end
      end
    end
  endtask

  task automatic run_step();
    real phases [CAVITIES] = '{0.02, 0.05, 0.08, 0.03};
    int loop_kp = PROPORTIONAL_GAIN;
    logic [31:0] status;
    logic [31:0] word;

    void'($value$plusargs("step_kp=%d", loop_kp));
    if (loop_kp != PROPORTIONAL_GAIN)
      note($sformatf("LOOP_KP %0d instead of %0d", loop_kp, PROPORTIONAL_GAIN));

    power_up();
    step("NCO tables");
    // Bin 0 is read while the program holds F at 0, so its words are loaded
    // too: an SRAM word that was never written is unknown in a netlist.
    for (int c = 0; c < CAVITIES; c++) begin
      load_nco_full(c);
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(100 * c - 150, 0));
      reg_write(cavity_address(c, CAL_TABLE), complex_word(CIC_RESIDUE, 0.0));
      reg_write(cavity_address(c, BIAS_TABLE + 12'd255), bias_word(-300 + 200 * c, 0));
    end
    enable_tune_check();

    for (int point = 0; point < STEP_POINTS; point++) begin
      real turns = STEP_MHZ[point] / 115.0;
      logic [31:0] freq_word = frequency_word(turns);
      longint before_i, before_q, after_i, after_q;
      real start_level, final_level, peak, band;
      int step_entry;
      int design_pointer;
      int settle;
      int unsettled;
      real overshoot;
      string label = $sformatf("%0dMHz", STEP_MHZ[point]);

      step($sformatf("%0d MHz: amplitude %0d, loop closed", STEP_MHZ[point], STEP_FROM));
      if (point > 0) begin
        core_reset(6);
        wait_out_of_reset();
      end
      set_noise(0);
      watch_saturation = 0;
      set_cavities(turns, phases);
      if (point > 0)
        wait_offset_settled();

      // bin 255 with the reset values of BIN_BASE and BIN_SHIFT
      for (int c = 0; c < CAVITIES; c++) begin
        reg_write(cavity_address(c, CAL_TABLE + 12'd255), calibration_word(c, turns, GAIN_MAGNITUDE, GAIN_PHASE));
        reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
      end
      write_entry(0, freq_word, 16'(STEP_FROM), STEP_PHASE);
      write_entry(1, freq_word, 16'(STEP_FROM), STEP_PHASE);
      write_entry(2, freq_word, 16'(STEP_TO), STEP_PHASE);
      reg_write(SEQ_LAST, 2);
      reg_write(LOOP_KP, 32'(loop_kp));
      reg_write(LOOP_KI, INTEGRAL_GAIN);
      reg_write(TOP_CONTROL, 32'h3);
      set_noise(2);
      watch_saturation = 1;
      send_event(EVENT_START);
      wait_program_waiting();
      wait_frames(STEP_HOLD_FRAMES);
      before_i = model.program_setpoint_i;
      before_q = model.program_setpoint_q;

      step($sformatf("%0d MHz: ADVANCE to amplitude %0d in one frame", STEP_MHZ[point], STEP_TO));
      fork
        send_event(EVENT_ADVANCE);
        find_step_frame(before_i, before_q, step_entry, after_i, after_q);
      join
      wait_frames(STEP_WINDOW + 2);
      send_event(EVENT_FREEZE);
      wait_frames(2);
      watch_saturation = 0;

      // the record window against the frozen pointer
      reg_read(TOP_STATUS, status);
      design_pointer = int'(status[24:16]);
      if (!status[2])
        fail($sformatf("%0d MHz: post-mortem buffer not frozen", STEP_MHZ[point]));
      if ((design_pointer - step_entry + 512) % 512 < STEP_WINDOW)
        fail($sformatf("%0d MHz: post-mortem pointer %0d holds fewer than %0d frames after entry %0d",
                       STEP_MHZ[point], design_pointer, STEP_WINDOW, step_entry));

      // sum of every frame from the design's records, each read against the model
      start_level = $sqrt(real'(before_i) * before_i + real'(before_q) * before_q);
      final_level = $sqrt(real'(after_i) * after_i + real'(after_q) * after_q);
      band = 0.01 * final_level;
      peak = 0.0;
      settle = 0;
      unsettled = 0;
      for (int n = -STEP_BEFORE; n < STEP_WINDOW; n++) begin
        real sum_i, sum_q, distance;
        reg_read(PM_BUFFER + 16'(2 * ((step_entry + n + 512) % 512)), word);
        sum_i = 4.0 * $signed(word[15:0]);
        sum_q = 4.0 * $signed(word[31:16]);
        if (n < 0) begin
          distance = $sqrt((sum_i - before_i) ** 2 + (sum_q - before_q) ** 2);
          if (distance > 0.01 * start_level)
            unsettled++;
        end else begin
          distance = $sqrt((sum_i - after_i) ** 2 + (sum_q - after_q) ** 2);
          if (distance > band)
            settle = n + 1;
          if ($sqrt(sum_i * sum_i + sum_q * sum_q) > peak)
            peak = $sqrt(sum_i * sum_i + sum_q * sum_q);
        end
      end
      overshoot = peak > final_level ? 100.0 * (peak - final_level) / (final_level - start_level) : 0.0;
      if (unsettled > 0)
        fail($sformatf("%0d MHz: %0d of the %0d frames before the step are more than 1%% from Sp (%0d, %0d)",
                       STEP_MHZ[point], unsettled, STEP_BEFORE, before_i, before_q));

      note($sformatf("%0d MHz: Sp from (%0d, %0d) to (%0d, %0d) at entry %0d, peak %0.0f", STEP_MHZ[point],
                     before_i, before_q, after_i, after_q, step_entry, peak));
      $display("FIGURE step_settle_frames_%s %0d", label, settle);
      $display("FIGURE step_overshoot_pct_%s %0.1f", label, overshoot);
      if (settle == STEP_WINDOW)
        fail($sformatf("%0d MHz: not settled to 1%% in %0d frames, the bound is %0d", STEP_MHZ[point], settle,
                       STEP_SETTLE_BOUND[point]));
      else if (settle > STEP_SETTLE_BOUND[point])
        fail($sformatf("%0d MHz: settling to 1%% took %0d frames, the bound is %0d", STEP_MHZ[point], settle,
                       STEP_SETTLE_BOUND[point]));
      if (overshoot > STEP_OVERSHOOT_BOUND[point])
        fail($sformatf("%0d MHz: overshoot %0.1f%% of the step, the bound is %0d%%", STEP_MHZ[point], overshoot,
                       STEP_OVERSHOOT_BOUND[point]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register map knowledge shared by the register runs

  typedef enum {UNMAPPED, READ_WRITE, READ_ONLY, WRITE_ONLY, STATUS_BITS, TABLE, BUFFER} kind_t;

  function automatic kind_t register_kind(logic [15:0] addr, output logic [31:0] mask, output logic [31:0] reset);
    logic [11:0] offset = addr[11:0];
    mask = '0;
    reset = '0;
    if (addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4) begin
      if (offset >= 12'h100 && offset < 12'h400) begin
        mask = '1;
        return TABLE;
      end
      if (offset >= 12'h400 && offset < 12'h600) begin
        mask = '1;
        return BUFFER;
      end
      case (offset)
        CAVITY_ID: begin mask = '1; reset = CAVITY_ID_VALUE; return READ_ONLY; end
        CAVITY_CONTROL: begin mask = 32'h3; return READ_WRITE; end
        CAVITY_STATUS: begin mask = 32'h0000_FF03; return STATUS_BITS; end
        PHASE_OFFSET: begin mask = 32'hFFFF; return READ_WRITE; end
        BIN_BASE: begin mask = '1; return READ_WRITE; end
        BIN_SHIFT: begin mask = 32'h1F; return READ_WRITE; end
        TUNE_KP, TUNE_KI: begin mask = 32'hFFFF; return READ_WRITE; end
        CAPTURE_POST: begin mask = 32'hFF; return READ_WRITE; end
        CAPTURE_COMMAND: return WRITE_ONLY;
        BIN: begin mask = 32'hFF; return READ_ONLY; end
        TUNE: begin mask = 32'hFFFF; return READ_ONLY; end
        default: return UNMAPPED;
      endcase
    end
    if (addr >= PROGRAM_TABLE && addr < PM_BUFFER) begin
      mask = '1;
      return TABLE;
    end
    if (addr >= PM_BUFFER && addr < 16'h0C00) begin
      mask = '1;
      return BUFFER;
    end
    case (addr)
      TOP_ID: begin mask = '1; reset = TOP_ID_VALUE; return READ_ONLY; end
      TOP_CONTROL: begin mask = 32'h3; return READ_WRITE; end
      TOP_STATUS: begin mask = 32'h01FF_1FF7; return STATUS_BITS; end
      LOOP_KP, LOOP_KI, AMIN: begin mask = 32'hFFFF; return READ_WRITE; end
      DRIVE_GAIN: begin mask = '1; reset = 32'h0000_4000; return READ_WRITE; end
      SEQ_LAST: begin mask = 32'h1FF; return READ_WRITE; end
      SEQ_SHIFT: begin mask = 32'hF; return READ_WRITE; end
      SEQ_COMMAND: return WRITE_ONLY;
      EVT_CODES: begin mask = '1; reset = 32'h0403_0201; return READ_WRITE; end
      EVT_CODE_CAPTURE: begin mask = 32'hFF; reset = 32'h05; return READ_WRITE; end
      EVT_COUNT: begin mask = 32'hFFFF; return READ_ONLY; end
      PM_POST: begin mask = 32'h1FF; return READ_WRITE; end
      PM_COMMAND: return WRITE_ONLY;
      PROGRAM_FREQ: begin mask = '1; return READ_ONLY; end
      PROGRAM_AMP_PHASE: begin mask = '1; return READ_ONLY; end
      default: return UNMAPPED;
    endcase
  endfunction

  // Registers and table words that no datapath output depends on while the
  // cavities are stopped and the program is at zero, so traffic on them can
  // be compared cycle by cycle during resets.
  logic [15:0] quiet_addresses [$];

  function automatic void collect_quiet_addresses();
    logic [15:0] top [10] = '{TOP_CONTROL, LOOP_KP, LOOP_KI, AMIN, DRIVE_GAIN, SEQ_LAST, SEQ_SHIFT,
                              EVT_CODES, EVT_CODE_CAPTURE, PM_POST};
    logic [11:0] cavity [7] = '{CAVITY_CONTROL, PHASE_OFFSET, BIN_BASE, BIN_SHIFT, TUNE_KP, TUNE_KI,
                                CAPTURE_POST};
    quiet_addresses.delete();
    foreach (top[i])
      quiet_addresses.push_back(top[i]);
    for (int c = 0; c < CAVITIES; c++)
      foreach (cavity[i])
        quiet_addresses.push_back(cavity_address(c, cavity[i]));
  endfunction

  // the run bit stays clear in traffic, because drive depends on it cycle by cycle
  function automatic logic [31:0] quiet_data(logic [15:0] addr, logic [31:0] data);
    if (addr[15:12] != 4'd0 && addr[11:0] == CAVITY_CONTROL)
      return data & 32'h2;
    return data;
  endfunction

  // scoreboard of the testbench's own, by address
  logic [31:0] board [logic [15:0]];

  // called on the edge at which the core registers are cleared
  function automatic void board_reset_registers();
    logic [31:0] mask, reset;
    foreach (quiet_addresses[i])
      if (register_kind(quiet_addresses[i], mask, reset) == READ_WRITE)
        board[quiet_addresses[i]] = reset;
  endfunction

  function automatic logic [31:0] board_value(logic [15:0] addr, logic [31:0] data);
    logic [31:0] mask, reset;
    void'(register_kind(addr, mask, reset));
    return data & mask;
  endfunction

  // random traffic of writes and read-backs, each checked against both the
  // scoreboard and the model; returns after count transfers
  int traffic_seed = 1;

  function automatic int next_random();
    traffic_seed = traffic_seed * 1103515245 + 12345;
    return (traffic_seed >>> 8) & 32'h7FFF_FFFF;
  endfunction

  function automatic logic [15:0] pick_address();
    int choice = next_random() % 100;
    if (choice < 55)
      return quiet_addresses[next_random() % quiet_addresses.size()];
    if (choice < 70)
      return PROGRAM_TABLE + 16'(next_random() % 1024);
    if (choice < 80)
      return cavity_address(next_random() % 4, CAL_TABLE + 12'(next_random() % 256));
    if (choice < 90)
      return cavity_address(next_random() % 4, BIAS_TABLE + 12'(1 + next_random() % 255));
    return cavity_address(next_random() % 4, NCO_TABLE + 12'(next_random() % 256));
  endfunction

  task automatic traffic_step(input bit allow_read = 1);
    logic [15:0] addr = pick_address();
    bit read = allow_read && board.exists(addr) && (next_random() % 3 == 0);
    int id;
    logic [31:0] data;
    bit abandoned;
    int epoch = reset_epoch;

    if (read) begin
      logic [31:0] expected = board[addr];
      reg_issue(0, addr, '0, 1, id);
      reg_wait(id, data, abandoned);
      if (!abandoned && epoch == reset_epoch && !model.in_reset && data !== expected)
        fail($sformatf("read-back of %h returned %h, scoreboard %h", addr, data, expected));
    end else begin
      logic [31:0] value = quiet_data(addr, $urandom);
      reg_issue(1, addr, value, 0, id);
      reg_wait(id, data, abandoned);
      if (!abandoned)
        board_apply(addr, value);
    end
  endtask

  // a write acknowledged while the core is in reset was performed before the reset and is lost
  function automatic void board_apply(logic [15:0] addr, logic [31:0] value);
    logic [31:0] mask, reset;
    kind_t kind = register_kind(addr, mask, reset);
    if (kind == TABLE || !model.in_reset)
      board[addr] = value & mask;
  endfunction

  // every scoreboard entry read back, with the model
  task automatic board_read_all();
    foreach (board[addr]) begin
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== board[addr])
        fail($sformatf("read-back of %h returned %h, scoreboard %h", addr, data, board[addr]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_core
  //
  // Core resets land at every point of a register access, after odd and even
  // numbers of transfers, while the traffic goes on. Accesses must be
  // acknowledged exactly once, writes neither lost nor replayed.

  // The words that a stopped cavity at the zero frequency reads, so that no
  // datapath value depends on a memory word that was never written.
  task automatic load_quiet_tables();
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(100 * c - 150, 0));
      reg_write(cavity_address(c, CAL_TABLE), complex_word(CIC_RESIDUE, 0.0));
      reg_write(cavity_address(c, NCO_TABLE), nco_word(0));
    end
    enable_tune_check();
  endtask

  task automatic run_reset_core();
    collect_quiet_addresses();
    power_up();
    load_quiet_tables();
    board_reset_registers();

    for (int round = 0; round < 24; round++) begin
      int transfers = 1 + round % 4;
      int delay = round * 13 % 32;
      int hold = 3 + round % 5;
      for (int n = 0; n < transfers + 1; n++)
        traffic_step();

      // reset during the next access, delay core cycles after its request
      fork
        traffic_step(0);
        begin
          wait_presented();
          wait_cycles(delay);
          core_reset(hold);
        end
      join

      // an access whose request rises in the first cycle out of reset
      wait_out_of_reset();
      if (round % 2 == 0)
        traffic_step();
      repeat (2)
        traffic_step();
    end

    step("a request already pending when the reset starts, and one raised during it");
    fork
      core_reset(20);
      begin
        wait_cycles(4);
        traffic_step(0);
      end
    join
    board_read_all();

    // The model follows the pin through its synchronizer, so the outputs are
    // not compared until it is in reset too. test_mode falls while the
    // synchronized reset is already low, so the release is the normal one.
    step("with test_mode high the core reset pin clears the outputs at once");
    wait_cycles(4 * R);
    for (int c = 0; c < CAVITIES; c++)
      if (tune[c] === 16'sh0)
        fail($sformatf("cavity %0d tune is 0 before the reset, so the check below shows nothing", c));
    @(negedge core_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    check_drive = 0;
    check_valid = 0;
    check_tune = 0;
    core_rst_n = 1'b0;
    #1;
    for (int c = 0; c < CAVITIES; c++)
      if (drive[c] !== 16'sh0 || tune[c] !== 16'sh0 || tune_valid[c] !== 1'b0)
        fail($sformatf("cavity %0d drive %0d, tune %0d, tune_valid %b just after the reset pin fell in test mode",
                       c, drive[c], tune[c], tune_valid[c]));
    while (!model.in_reset)
      @(core_stepped);
    check_drive = 1;
    check_valid = 1;
    check_tune = 1;
    repeat (8)
      @(negedge core_clk);
    test_mode = 1'b0;
    repeat (2)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_out_of_reset();
    repeat (2)
      traffic_step();
    board_read_all();
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_reg
  //
  // reg_rst_n pulses at every point of an access. An abandoned write may or may
  // not be performed, and its read-back decides which; nothing else may change.

  task automatic resolve_abandoned(logic [15:0] addr, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;
    int id;
    bit abandoned;
    logic [31:0] mask, reset;
    void'(register_kind(addr, mask, reset));
    reg_issue(0, addr, '0, 0, id);
    reg_wait(id, data, abandoned);
    if (data === (new_value & mask)) begin
      if (old_value !== (new_value & mask)) begin
        model.write(addr, new_value);
        note($sformatf("abandoned write to %h was performed", addr));
      end
      board[addr] = new_value & mask;
    end else if (data !== old_value) begin
      fail($sformatf("after an abandoned write to %h it reads %h, neither the old %h nor the new %h", addr,
                     data, old_value, new_value & mask));
    end
  endtask

  task automatic run_reset_reg();
    collect_quiet_addresses();
    power_up();
    load_quiet_tables();
    board_reset_registers();

    for (int round = 0; round < 28; round++) begin
      int transfers = 1 + round % 4;
      int delay = round % 14;
      logic [15:0] addr = quiet_addresses[next_random() % quiet_addresses.size()];
      logic [31:0] value = quiet_data(addr, $urandom);
      bit read = round % 3 == 1;
      logic [31:0] old_value = board[addr];
      int id;
      logic [31:0] data;
      bit abandoned;

      for (int n = 0; n < transfers + 1; n++)
        traffic_step();

      // reset in the middle of this access, the next one queued to go out at release
      reg_issue(read ? 0 : 1, addr, value, read, id);
      wait_presented();
      repeat (delay)
        @(negedge reg_clk);
      reg_reset(1 + round % 3);
      reg_wait(id, data, abandoned);
      if (!read) begin
        if (!abandoned)
          board_apply(addr, value);
        else
          resolve_abandoned(addr, old_value, value);
      end
      repeat (2)
        traffic_step();
    end

    step("table read in progress, one-cycle reg reset, a write at once, then its read-back");
    for (int round = 0; round < 10; round++) begin
      logic [15:0] table_addr = round % 2 == 0 ? cavity_address(round % 4, CAL_TABLE + 12'(round))
                                               : PROGRAM_TABLE + 16'(round * 3);
      logic [15:0] target = round % 3 == 0 ? cavity_address(2, BIAS_TABLE + 12'(20 + round)) : LOOP_KI;
      logic [31:0] value = 32'h5A00_0000 + 32'(round * 4099);
      int read_id, write_id;
      logic [31:0] data;
      bit abandoned;

      reg_issue(0, table_addr, '0, 0, read_id);
      wait_presented();
      repeat (2 + round % 6)
        @(negedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      queued = '{id: issued + 1, we: 1, addr: target, data: value, check: 0, mask: '1};
      issued++;
      write_id = issued;
      queued_valid = 1;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      reg_wait(read_id, data, abandoned);
      reg_wait(write_id, data, abandoned);
      if (abandoned)
        fail($sformatf("write to %h issued at the reset release was not acknowledged", target));
      board_apply(target, value);
      reg_expect(target, value & (target == LOOP_KI ? 32'hFFFF : 32'hFFFF_FFFF), '1,
                 "write issued at once after a reg reset");
    end

    // The synchronized reset must clear reg_ack even on the edge at which
    // the acknowledge would rise, so the pin falls at every edge of the window.
    step("one-cycle reg resets at every reg_clk edge of top and partition accesses");
    for (int round = 0; round < 72; round++) begin
      logic [15:0] addr = round % 3 == 0 ? LOOP_KP : cavity_address(round % 4, TUNE_KI);
      logic [31:0] value = 32'h0000_1000 + 32'(round * 1031);
      bit read = round % 4 == 1;
      logic [31:0] old_value = board[addr];
      int id;
      logic [31:0] data;
      bit abandoned;

      reg_issue(read ? 0 : 1, addr, value, read, id);
      wait_presented();
      repeat (round % 18)
        @(negedge reg_clk);
      reg_reset(1);
      reg_wait(id, data, abandoned);
      if (!read) begin
        if (!abandoned)
          board_apply(addr, value);
        else
          resolve_abandoned(addr, old_value, value);
      end
    end

    board_read_all();
  endtask

  // ---------------------------------------------------------------------------
  // Run: table_reset
  //
  // Every word of every table is written once, with core resets asserted at
  // scattered points of the writes, then every word is read back.

  function automatic logic [31:0] pattern(logic [15:0] addr);
    return {addr, ~addr} ^ 32'h3C96_A55A ^ (32'(addr) * 32'h0001_9E37);
  endfunction

  task automatic run_table_reset();
    logic [15:0] order [$];
    int resets = 0;

    power_up();
    reg_write(cavity_address(0, BIAS_TABLE), pattern(cavity_address(0, BIAS_TABLE)));
    for (int c = 1; c < CAVITIES; c++)
      reg_write(cavity_address(c, BIAS_TABLE), pattern(cavity_address(c, BIAS_TABLE)));
    enable_tune_check();

    step("word 0 of each table first, so that a write to a cleared address shows");
    for (int j = 0; j < 256; j++)
      for (int c = 0; c < CAVITIES; c++) begin
        order.push_back(cavity_address(c, NCO_TABLE + 12'(j)));
        order.push_back(cavity_address(c, CAL_TABLE + 12'(j)));
        if (j > 0)
          order.push_back(cavity_address(c, BIAS_TABLE + 12'(j)));
      end
    for (int j = 0; j < 1024; j++)
      order.push_back(PROGRAM_TABLE + 16'(j));

    foreach (order[i]) begin
      if (i % 173 == 40) begin
        int id;
        logic [31:0] data;
        bit abandoned;
        real offset = (i % 7) * core_period / 8.0 + 0.05;
        reg_issue(1, order[i], pattern(order[i]), 0, id);
        wait_presented();
        repeat (i % 9)
          @(negedge reg_clk);
        core_reset(2 + i % 4, offset);
        resets++;
        reg_wait(id, data, abandoned);
      end else begin
        reg_write(order[i], pattern(order[i]));
      end
    end
    note($sformatf("%0d table writes with %0d core resets among them", order.size(), resets));

    for (int c = 0; c < CAVITIES; c++) begin
      reg_expect(cavity_address(c, BIAS_TABLE), pattern(cavity_address(c, BIAS_TABLE)), '1, "bias word 0");
    end
    foreach (order[i])
      reg_expect(order[i], pattern(order[i]), '1, "table word after core resets");
    foreach (order[i])
      if (order[i] < 16'h0800 && i % 64 == 0)
        reg_check(order[i]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: freq_sweep
  //
  // The program sweeps the frequency word across the whole 32-bit range. Each
  // cavity has its own bin base and shift, and its bias word gives each bin a
  // feed-forward value of its own, so tune shows the bin that was used.

  task automatic run_freq_sweep();
    logic [31:0] bases [CAVITIES] = '{32'h1000_0000, 32'h3000_0000, 32'h0000_0000, 32'h8000_0000};
    int shifts [CAVITIES] = '{20, 22, 24, 0};
    logic [31:0] points [6] = '{32'h0800_0000, 32'h2800_0000, 32'h9000_0000, 32'hFFFF_FF00, 32'h0000_0100,
                                32'h0000_0100};
    int seq_shift = 5;
    bit needed [CAVITIES][256];
    bit seen [CAVITIES][256];
    logic [31:0] recent [$];
    logic [31:0] freq;
    int interior [CAVITIES];

    set_cavities(1.0 / (2 * R));
    power_up();

    step("bins reached by the program, from the sequencer's interpolation");
    for (int c = 0; c < CAVITIES; c++) begin
      needed[c][0] = 1;
      needed[c][255] = 1;
    end
    for (int j = 0; j < 5; j++) begin
      longint difference = longint'(points[j + 1]) - longint'(points[j]);
      for (int n = 0; n <= (1 << seq_shift); n++) begin
        freq = 32'(longint'(points[j]) + ((difference * n) >>> seq_shift));
        for (int c = 0; c < CAVITIES; c++)
          needed[c][bin_of(freq, bases[c], shifts[c])] = 1;
      end
    end

    load_nco_full(0);
    for (int c = 0; c < CAVITIES; c++) begin
      for (int b = 0; b < 256; b++)
        if (needed[c][b]) begin
          reg_write(cavity_address(c, CAL_TABLE + 12'(b)),
                    complex_word((0.6 + 0.1 * (b % 5)) * $cos(0.37 * b), (0.6 + 0.1 * (b % 5)) * $sin(0.37 * b)));
          reg_write(cavity_address(c, BIAS_TABLE + 12'(b)), bias_word(250 * b - 32000, 0));
        end
      reg_write(cavity_address(c, BIN_BASE), bases[c]);
      reg_write(cavity_address(c, BIN_SHIFT), shifts[c]);
    end
    for (int j = 0; j < 6; j++)
      write_entry(j, points[j], 16'd3000, 16'(j * 16'h2800));
    reg_write(SEQ_SHIFT, seq_shift);
    reg_write(SEQ_LAST, 5);
    reg_write(LOOP_KP, 1024);
    reg_write(TOP_CONTROL, 32'h1);
    reg_write(cavity_address(0, CAVITY_CONTROL), 32'h1);
    enable_tune_check();

    send_event(EVENT_START);
    fork
      begin
        while (program_running() || model.program_freq != points[5]) begin
          for (int c = 0; c < CAVITIES; c++)
            reg_check(cavity_address(c, BIN));
        end
      end
      begin
        recent.push_back(0);
        while (program_running() || model.program_freq != points[5]) begin
          @(core_stepped);
          if (model.cycle % R == 3) begin
            recent.push_back(model.program_freq);
            if (recent.size() > 6)
              void'(recent.pop_front());
          end
          for (int c = 0; c < CAVITIES; c++) begin
            if (tune_valid[c] === 1'b1) begin
              int b = (int'(tune[c]) + 32000) / 250;
              bit matched = 0;
              if (b < 0 || b > 255)
                b = 0;
              foreach (recent[i])
                if (bin_of(recent[i], bases[c], shifts[c]) == b)
                  matched = 1;
              if (!matched || (int'(tune[c]) + 32000) % 250 != 0)
                fail($sformatf("cavity %0d tune %0d is not the bias of a bin of the recent frequencies", c,
                               tune[c]));
              seen[c][b] = 1;
            end
          end
        end
      end
    join
    wait_frames(4);

    for (int c = 0; c < CAVITIES; c++) begin
      interior[c] = 0;
      for (int b = 1; b < 255; b++)
        interior[c] += seen[c][b];
      note($sformatf("cavity %0d used bin 0: %0d, bin 255: %0d, %0d bins interior", c, seen[c][0], seen[c][255],
                     interior[c]));
      if (!seen[c][0] || !seen[c][255])
        fail($sformatf("cavity %0d did not reach both saturated bins", c));
    end
    if (interior[0] < 5 || interior[1] < 5 || interior[2] < 5)
      fail("too few bins interior the range were used");
  endtask

  // ---------------------------------------------------------------------------
  // Run: events

  task automatic common_loop_setup(logic [31:0] freq_word, int amps [5], logic [15:0] phases [5], int bin);
    bit used [256];
    nco_words(freq_word, 16'h0, used);
    for (int c = 0; c < CAVITIES; c++) begin
      load_nco(c, used);
      reg_write(cavity_address(c, CAL_TABLE), calibration_word(c, turns_of(freq_word), GAIN_MAGNITUDE, GAIN_PHASE));
      reg_write(cavity_address(c, CAL_TABLE + 12'(bin)),
                calibration_word(c, turns_of(freq_word), GAIN_MAGNITUDE, GAIN_PHASE));
      reg_write(cavity_address(c, BIAS_TABLE), bias_word(-200 + c, 0));
      reg_write(cavity_address(c, BIAS_TABLE + 12'(bin)), bias_word(-200 + c, 0));
      reg_write(cavity_address(c, CAL_TABLE + 12'd255), complex_word(CIC_RESIDUE, 0.0));
      reg_write(cavity_address(c, BIAS_TABLE + 12'd255), bias_word(-200 + c, 0));
      reg_write(cavity_address(c, BIN_BASE), freq_word - (32'(bin) << 12));
      reg_write(cavity_address(c, BIN_SHIFT), 12);
    end
    for (int j = 0; j < 5; j++)
      write_entry(j, freq_word, 16'(amps[j]), phases[j]);
  endtask

  task automatic loop_registers();
    reg_write(LOOP_KP, PROPORTIONAL_GAIN);
    reg_write(LOOP_KI, INTEGRAL_GAIN);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
  endtask

  task automatic run_events();
    logic [31:0] freq_word = frequency_word(1.0 / (2 * R));
    int amps [5] = '{3000, 5000, 2000, 6000, 4000};
    logic [15:0] phases [5] = '{16'h0000, 16'h2000, 16'hC000, 16'h4000, 16'h1000};

    set_cavities(1.0 / (2 * R));
    power_up();
    common_loop_setup(freq_word, amps, phases, 5);
    reg_write(SEQ_SHIFT, 2);
    reg_write(SEQ_LAST, 4);
    reg_write(PM_POST, 3);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAPTURE_POST), 2 + c);
    reg_write(TOP_CONTROL, 32'h3);
    loop_registers();
    enable_tune_check();
    set_noise(1);

    step("start, waits and advances, with codes that match nothing in between");
    send_event(8'h77);
    reg_check(EVT_COUNT);
    send_event(EVENT_START);
    wait_frames(3);
    reg_check(TOP_STATUS);
    wait_program_waiting();
    reg_check(TOP_STATUS);
    advance_program(5, 4);

    step("back to back at the shortest legal spacing");
    send_event(EVENT_ADVANCE);
    send_event(EVENT_FREEZE);
    send_event(EVENT_CAPTURE);
    send_event(8'h00);
    send_event(EVENT_STOP);
    send_event(EVENT_START);
    wait_frames(3);
    reg_check(EVT_COUNT);
    reg_check(TOP_STATUS);
    for (int c = 0; c < CAVITIES; c++)
      reg_check(cavity_address(c, CAVITY_STATUS));

    step("STOP then START at every phase of the frame, which puts both at one step edge in some");
    for (int phase = 0; phase < R; phase++) begin
      wait_phase(phase);
      send_event(EVENT_STOP);
      send_event(EVENT_START);
      wait_frames(2);
      wait_program_waiting();
      send_event(EVENT_ADVANCE);
      wait_frames(1);
    end
    reg_check(TOP_STATUS);
    reg_check(EVT_COUNT);

    step("new codes; the old ones only count");
    wait_frames(2);
    reg_write(EVT_CODES, 32'h4433_2211);
    reg_write(EVT_CODE_CAPTURE, 32'h55);
    send_event(EVENT_START);
    send_event(EVENT_CAPTURE);
    wait_frames(2);
    reg_check(TOP_STATUS);
    send_event(8'h11);
    wait_frames(3);
    wait_program_waiting();
    send_event(8'h33);
    send_event(8'h44);
    send_event(8'h55);
    send_event(8'h22);
    wait_frames(3);
    reg_check(EVT_COUNT);
    reg_check(TOP_STATUS);
    for (int c = 0; c < CAVITIES; c++)
      reg_check(cavity_address(c, CAVITY_STATUS));
    reg_write(EVT_CODES, 32'h0403_0201);
    reg_write(EVT_CODE_CAPTURE, 32'h05);

    step("an ADVANCE taken while the sequencer runs a segment is ignored, and the step of that edge goes on");
    send_event(EVENT_STOP);
    wait_frames(2);
    reg_write(SEQ_SHIFT, 3);
    send_event(EVENT_START);
    wait_frames(4);
    send_event(EVENT_ADVANCE);
    wait_frames(3);
    reg_check(TOP_STATUS);
    wait_program_waiting();
    wait_frames(8);

    step("events during a core reset are dropped");
    fork
      core_reset(40);
      begin
        wait_cycles(5);
        send_event(EVENT_START);
        send_event(EVENT_FREEZE);
        send_event(EVENT_CAPTURE);
      end
    join
    wait_out_of_reset();
    reg_expect(EVT_COUNT, 0, '1, "events during a core reset");
    reg_expect(TOP_STATUS, 0, 32'h1FF7, "sequencer after events during a core reset");

    step("a strobe high across the reset release is no event");
    fork
      core_reset(12);
      begin
        wait_cycles(6);
        @(negedge core_clk);
        evt_code = EVENT_START;
        evt_strobe = 1'b1;
      end
    join
    wait_out_of_reset();
    wait_cycles(6);
    @(negedge core_clk);
    evt_strobe = 1'b0;
    wait_cycles(8);
    reg_expect(EVT_COUNT, 0, '1, "strobe held across the reset release");
    reg_expect(TOP_STATUS, 0, 32'h1FF7, "sequencer after a strobe held across the reset release");
    send_event(EVENT_START);
    wait_frames(3);
    reg_expect(EVT_COUNT, 1, '1, "first event after the reset");
    reg_check(TOP_STATUS);

    step("commands by register, each checked once the sequencer holds still");
    reg_write(SEQ_SHIFT, 2);
    reg_write(SEQ_LAST, 4);
    reg_write(TOP_CONTROL, 32'h2);
    send_event(EVENT_STOP);
    wait_frames(2);
    reg_write(SEQ_COMMAND, 32'h1);
    wait_program_waiting();
    wait_frames(2);
    reg_check(TOP_STATUS);
    reg_check(PROGRAM_AMP_PHASE);
    reg_write(SEQ_COMMAND, 32'h4);
    wait_frames(1);
    wait_program_waiting();
    wait_frames(2);
    reg_check(TOP_STATUS);
    reg_check(PROGRAM_AMP_PHASE);
    reg_write(SEQ_COMMAND, 32'h2);
    wait_frames(3);
    reg_check(TOP_STATUS);
    reg_write(SEQ_COMMAND, 32'h7);
    wait_frames(3);
    wait_program_waiting();
    wait_frames(2);
    reg_check(TOP_STATUS);
    reg_check(PROGRAM_AMP_PHASE);

    step("a START event and a register start close together");
    send_event(EVENT_STOP);
    wait_frames(2);
    fork
      reg_write(SEQ_COMMAND, 32'h1);
      send_event(EVENT_START);
    join
    wait_frames(3);
    wait_program_waiting();
    wait_frames(2);
    reg_check(TOP_STATUS);
    reg_check(PROGRAM_AMP_PHASE);
    reg_check(EVT_COUNT);

    step("codes that use every bit, each beside the eight codes one bit away, which match nothing");
    send_event(EVENT_STOP);
    pointers_loose = 1;
    rearm_buffers();
    for (int set = 0; set < 2; set++) begin
      logic [7:0] codes [5] = CODE_SETS[set];
      reg_write(EVT_CODES, {codes[3], codes[2], codes[1], codes[0]});
      reg_write(EVT_CODE_CAPTURE, 32'(codes[4]));
      wait_frames(2);

      // stopped and armed, so a false start, freeze or trigger shows
      send_near_misses(codes[0]);
      send_near_misses(codes[3]);
      send_near_misses(codes[4]);
      wait_frames(8);
      check_event_state();

      send_event(codes[0]);
      wait_frames(3);
      wait_program_waiting();
      check_event_state();

      // waiting, so a false stop or advance shows
      send_near_misses(codes[1]);
      send_near_misses(codes[2]);
      wait_frames(2);
      check_event_state();

      send_event(codes[2]);
      while (program_waiting())
        @(core_stepped);
      wait_program_waiting();
      check_event_state();

      send_event(codes[1]);
      send_event(codes[3]);
      send_event(codes[4]);
      wait_frames(12);
      check_event_state();
      rearm_buffers();
    end
    reg_write(EVT_CODES, 32'h0403_0201);
    reg_write(EVT_CODE_CAPTURE, 32'h05);
  endtask

  task automatic send_near_misses(logic [7:0] code);
    for (int b = 0; b < 8; b++)
      send_event(code ^ (8'h01 << b));
  endtask

  task automatic check_event_state();
    reg_check(EVT_COUNT);
    status_check(TOP_STATUS);
    for (int c = 0; c < CAVITIES; c++)
      status_check(cavity_address(c, CAVITY_STATUS));
  endtask

  task automatic rearm_buffers();
    reg_write(PM_COMMAND, 32'h2);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAPTURE_COMMAND), 32'h2);
    wait_frames(COMMAND_FRAMES + 1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: register_map

  task automatic check_all_registers();
    for (int a = 0; a <= 16'h0010; a++)
      status_check(16'(a));
    for (int c = 0; c < CAVITIES; c++)
      for (int offset = 0; offset <= 12'h00B; offset++)
        status_check(cavity_address(c, 12'(offset)));
  endtask

  task automatic run_register_map();
    logic [31:0] mask, reset;
    logic [15:0] unmapped [$];
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h0000_0000};
    logic [31:0] data;

    power_up();

    step("reset values, from the register table");
    for (int a = 0; a <= 16'h0010; a++) begin
      kind_t kind = register_kind(16'(a), mask, reset);
      if (kind == STATUS_BITS)
        reg_expect(16'(a), 0, 32'h0000_1FF7, "reset value");
      else if (kind != UNMAPPED)
        reg_expect(16'(a), reset, '1, "reset value");
    end
    for (int c = 0; c < CAVITIES; c++)
      for (int offset = 0; offset <= 12'h00A; offset++) begin
        logic [15:0] addr = cavity_address(c, 12'(offset));
        kind_t kind = register_kind(addr, mask, reset);
        if (kind == STATUS_BITS)
          reg_expect(addr, 0, 32'h0000_0003, "reset value");
        else
          reg_expect(addr, reset, '1, "reset value");
      end
    load_quiet_tables();
    check_all_registers();

    step("read-write fields, with the bits outside them reading 0");
    for (int a = 0; a <= 16'h0010; a++)
      if (register_kind(16'(a), mask, reset) == READ_WRITE)
        foreach (patterns[p]) begin
          reg_write(16'(a), patterns[p]);
          reg_expect(16'(a), patterns[p] & mask, '1, "read-write field");
        end
    reg_write(AMIN, 0);
    reg_write(DRIVE_GAIN, 32'h0000_4000);
    for (int c = 0; c < CAVITIES; c++)
      for (int offset = 0; offset <= 12'h00B; offset++) begin
        logic [15:0] addr = cavity_address(c, 12'(offset));
        if (register_kind(addr, mask, reset) == READ_WRITE)
          foreach (patterns[p]) begin
            reg_write(addr, patterns[p]);
            reg_expect(addr, patterns[p] & mask, '1, "read-write field");
          end
      end

    step("a value of its own in every register, so that no two addresses alias");
    for (int a = 0; a <= 16'h0010; a++)
      if (register_kind(16'(a), mask, reset) == READ_WRITE && a != TOP_CONTROL && a != AMIN)
        reg_write(16'(a), 32'h1357_9BDF * (a + 3));
    for (int c = 0; c < CAVITIES; c++)
      for (int offset = 3; offset <= 12'h008; offset++)
        reg_write(cavity_address(c, 12'(offset)), 32'h2468_ACE1 * (offset + 7 * c + 1));

    step("read-only and write-only registers");
    for (int a = 0; a <= 16'h0010; a++) begin
      kind_t kind = register_kind(16'(a), mask, reset);
      if (kind == READ_ONLY || kind == STATUS_BITS)
        reg_write(16'(a), 32'hFFFF_FFFF);
      else if (kind == WRITE_ONLY)
        reg_expect(16'(a), 0, '1, "write-only register");
    end
    reg_write(SEQ_COMMAND, 32'h0);
    reg_write(SEQ_COMMAND, 32'h2);
    reg_write(SEQ_COMMAND, 32'h4);
    reg_expect(SEQ_COMMAND, 0, '1, "write-only register");
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, CAVITY_ID), 32'h0);
      reg_write(cavity_address(c, BIN), 32'hFF);
      reg_write(cavity_address(c, TUNE), 32'h1234);
      reg_expect(cavity_address(c, CAPTURE_COMMAND), 0, '1, "write-only register");
    end
    check_all_registers();

    step("unmapped addresses read 0 and change nothing");
    unmapped = '{16'h0011, 16'h0012, 16'h00FF, 16'h0100, 16'h03FF, 16'h0C00, 16'h0FFF, 16'h5000, 16'h8001,
                 16'hFFFF};
    for (int c = 0; c < CAVITIES; c++) begin
      unmapped.push_back(cavity_address(c, 12'h00C));
      unmapped.push_back(cavity_address(c, 12'h0FF));
      unmapped.push_back(cavity_address(c, 12'h600));
      unmapped.push_back(cavity_address(c, 12'hFFF));
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, '1, "unmapped address");
    end
    check_all_registers();

    step("buffers frozen at once, then writes to them are ignored");
    pointers_loose = 1;
    reg_write(PM_POST, 0);
    reg_write(PM_COMMAND, 32'h1);
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, CAPTURE_POST), 0);
      reg_write(cavity_address(c, CAPTURE_COMMAND), 32'h1);
    end
    wait_frames(2);
    status_check(TOP_STATUS);
    for (int c = 0; c < CAVITIES; c++)
      status_check(cavity_address(c, CAVITY_STATUS));
    for (int i = 0; i < 4; i++) begin
      logic [15:0] addresses [2] = '{PM_BUFFER + 16'(i * 37), cavity_address(i, CAPTURE_BUFFER + 12'(i * 19 + 1))};
      foreach (addresses[k]) begin
        logic [31:0] previous;
        int id;
        bit abandoned;
        reg_issue(0, addresses[k], '0, 0, id);
        reg_wait(id, previous, abandoned);
        reg_write(addresses[k], ~previous);
        reg_expect(addresses[k], previous, '1, "write to a read-only buffer");
      end
    end
    reg_expect(PM_COMMAND, 0, '1, "write-only register");
    reg_write(PM_COMMAND, 32'h3);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAPTURE_COMMAND), 32'h2);
    wait_frames(2);
    status_check(TOP_STATUS);
    for (int c = 0; c < CAVITIES; c++)
      status_check(cavity_address(c, CAVITY_STATUS));

    step("table_busy: set by an NCO access while running, kept by writing 0, cleared by writing 1");
    reg_write(AMIN, 0);
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, PHASE_OFFSET), 0);
      reg_write(cavity_address(c, NCO_TABLE), nco_word(0));
    end
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h3);
      reg_check(cavity_address(c, CAVITY_CONTROL));
      reg_read(cavity_address(c, NCO_TABLE + 12'd7), data);
      reg_expect(cavity_address(c, CAVITY_STATUS), 1, 32'h1, "table_busy after a refused NCO read");
      reg_write(cavity_address(c, CAVITY_STATUS), 32'hFFFF_FFFE);
      reg_expect(cavity_address(c, CAVITY_STATUS), 1, 32'h1, "table_busy after writing 0");
      reg_write(cavity_address(c, CAVITY_STATUS), 32'h1);
      reg_expect(cavity_address(c, CAVITY_STATUS), 0, 32'h1, "table_busy after writing 1");
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h0);
    end
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run: table_access

  task automatic run_table_access();
    logic [31:0] freq_word = frequency_word(1.0 / (2 * R));
    int amps [5] = '{4000, 4000, 4000, 2500, 2500};
    logic [15:0] phases [5] = '{16'h1000, 16'h1000, 16'h3000, 16'h3000, 16'h5000};
    int bin = 9;
    logic [31:0] data;
    logic [31:0] old_word, new_word;

    set_cavities(1.0 / (2 * R));
    power_up();
    common_loop_setup(freq_word, amps, phases, bin);
    enable_tune_check();

    step("NCO table refused while the cavity runs");
    for (int c = 0; c < CAVITIES; c++) begin
      logic [15:0] word = cavity_address(c, NCO_TABLE + 12'(40 + c));
      reg_write(word, nco_word(40 + c));
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
      reg_write(word, 32'hDEAD_BEEF);
      reg_expect(cavity_address(c, CAVITY_STATUS), 1, 32'h1, "table_busy after a refused NCO write");
      reg_write(cavity_address(c, CAVITY_STATUS), 32'h1);
      reg_expect(cavity_address(c, CAVITY_STATUS), 0, 32'h1, "table_busy after clearing");
      reg_expect(word, 0, '1, "NCO read while running");
      reg_expect(cavity_address(c, CAVITY_STATUS), 1, 32'h1, "table_busy after a refused NCO read");
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h0);
      reg_expect(word, nco_word(40 + c), '1, "NCO word after a refused write");
      reg_check(cavity_address(c, CAVITY_STATUS));
      reg_write(word, 32'h0BAD_F00D);
      reg_expect(word, 32'h0BAD_F00D, '1, "NCO write while stopped");
      reg_write(word, nco_word(40 + c));
      reg_write(cavity_address(c, CAVITY_STATUS), 32'h1);
    end

    step("program running with the loop open, so that table words act without feedback");
    reg_write(SEQ_SHIFT, 3);
    reg_write(SEQ_LAST, 4);
    reg_write(TOP_CONTROL, 32'h2);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
    send_event(EVENT_START);
    wait_program_waiting();

    step("an entry not yet fetched takes effect when its segment comes");
    write_entry(3, freq_word, 16'd3100, 16'h3800);
    reg_check(PROGRAM_TABLE + 16'd6);
    reg_check(PROGRAM_TABLE + 16'd7);
    advance_program();
    reg_check(PROGRAM_AMP_PHASE);
    advance_program();
    reg_check(PROGRAM_AMP_PHASE);

    step("half-word writes to the program table");
    reg_write(PROGRAM_TABLE + 16'd20, 32'h1111_2222);
    reg_write(PROGRAM_TABLE + 16'd21, 32'h3333_4444);
    reg_write(PROGRAM_TABLE + 16'd20, 32'h5555_6666);
    reg_expect(PROGRAM_TABLE + 16'd21, 32'h3333_4444, '1, "upper half after a lower-half write");
    reg_write(PROGRAM_TABLE + 16'd21, 32'h7777_8888);
    reg_expect(PROGRAM_TABLE + 16'd20, 32'h5555_6666, '1, "lower half after an upper-half write");
    reg_expect(PROGRAM_TABLE + 16'd21, 32'h7777_8888, '1, "upper half");

    step("calibration and bias words of other bins while running");
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, CAL_TABLE + 12'(bin + 1)), 32'h1234_5678 + c);
      reg_write(cavity_address(c, BIAS_TABLE + 12'(bin + 1)), 32'h0ACE_0123 + c);
      reg_expect(cavity_address(c, CAL_TABLE + 12'(bin + 1)), 32'h1234_5678 + c, '1, "calibration word");
      reg_expect(cavity_address(c, BIAS_TABLE + 12'(bin + 1)), 32'h0ACE_0123 + c, '1, "bias word");
    end

    step("bias word of the current bin: tune takes the new value in one of two adjacent frames");
    for (int c = 0; c < CAVITIES; c++) begin
      logic [15:0] addr = cavity_address(c, BIAS_TABLE + 12'(bin));
      logic [31:0] fresh = bias_word(900 + 11 * c, 0);
      tune_choice[c][0] = model.tune[c];
      tune_choice[c][1] = 16'(900 + 11 * c);
      loose_tune[c] = 1;
      reg_write(addr, fresh);
      wait_frames(3);
      wait_cycles(R + 10);
      loose_tune[c] = 0;
      reg_expect(addr, fresh, '1, "bias word of the current bin");
    end

    step("calibration word of the current bin, seen in the capture records after it");
    for (int c = 0; c < CAVITIES; c++) begin
      logic [15:0] addr = cavity_address(c, CAL_TABLE + 12'(bin));
      reg_read(addr, old_word);
      new_word = {old_word[15:0], old_word[31:16]};
      reg_write(addr, new_word);
      reg_expect(addr, new_word, '1, "calibration word of the current bin");
    end
    wait_frames(4);
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, CAPTURE_POST), 0);
      reg_write(cavity_address(c, CAPTURE_COMMAND), 32'h1);
    end
    wait_frames(2);
    for (int c = 0; c < CAVITIES; c++) begin
      logic [31:0] status;
      logic [7:0] pointer;
      reg_read_masked(cavity_address(c, CAVITY_STATUS), 32'hFFFF_00FF, status);
      pointer = status[15:8];
      for (int back = 1; back <= 3; back++) begin
        logic [7:0] entry = pointer - 8'(back);
        reg_check(cavity_address(c, CAPTURE_BUFFER + {3'b000, entry, 1'b0}));
        reg_check(cavity_address(c, CAPTURE_BUFFER + {3'b000, entry, 1'b1}));
      end
    end

    step("capture and post-mortem buffers are read only");
    send_event(EVENT_FREEZE);
    wait_frames(2);
    for (int i = 0; i < 3; i++) begin
      logic [15:0] addresses [2] = '{PM_BUFFER + 16'(i * 5), cavity_address(i, CAPTURE_BUFFER + 12'(i * 3))};
      foreach (addresses[k]) begin
        logic [31:0] previous;
        int id;
        bit abandoned;
        reg_issue(0, addresses[k], '0, 0, id);
        reg_wait(id, previous, abandoned);
        reg_write(addresses[k], ~previous);
        reg_expect(addresses[k], previous, '1, "write to a read-only buffer");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: capture
  //
  // Both buffers record the running loop. Triggers and freezes by event are
  // exact; by register they land in one of two adjacent frames, and the
  // comparison with the model allows that one-frame offset.

  // The last count records before each pointer are compared. A command by
  // register starts or ends recording in one of two adjacent frames, so there
  // the design's records may sit up to shift_limit places from the model's;
  // every record must still match under one common offset.
  task automatic compare_records(logic [15:0] base_addr, int depth, int design_pointer, int model_pointer,
                                 int count, int shift_limit, string what);
    logic [31:0] design_words [$];
    logic [31:0] data;
    int id;
    bit abandoned;
    int matched_shift = 99;

    for (int back = 1; back <= count; back++)
      for (int half = 0; half < 2; half++) begin
        int entry = (design_pointer - back + depth) % depth;
        reg_issue(0, base_addr + 16'(2 * entry + half), '0, 0, id);
        reg_wait(id, data, abandoned);
        design_words.push_back(data);
      end
    for (int shift = -shift_limit; shift <= shift_limit && matched_shift == 99; shift++) begin
      bit all = 1;
      for (int back = 1; back <= count; back++)
        for (int half = 0; half < 2; half++) begin
          int entry = (model_pointer - back + shift + 2 * depth) % depth;
          if (design_words[2 * (back - 1) + half] !== model.read(base_addr + 16'(2 * entry + half)))
            all = 0;
        end
      if (all)
        matched_shift = shift;
    end
    if (matched_shift == 99) begin
      int entry = (model_pointer - 1 + depth) % depth;
      fail($sformatf("%s: last %0d records before pointer %0d match no model records near pointer %0d (newest %h_%h, model %h_%h)",
                     what, count, design_pointer, model_pointer, design_words[1], design_words[0],
                     model.read(base_addr + 16'(2 * entry + 1)), model.read(base_addr + 16'(2 * entry))));
    end else if (matched_shift != 0) begin
      note($sformatf("%s: records match the model %0d frame(s) apart", what, matched_shift));
    end
  endtask

  task automatic frozen_capture(int c, int pointer_slack, int shift_limit, string what, int count);
    logic [31:0] status;
    int design_pointer, model_pointer;
    int id;
    bit abandoned;
    reg_issue(0, cavity_address(c, CAVITY_STATUS), '0, 0, id);
    reg_wait(id, status, abandoned);
    model_pointer = model_capture_pointer(c);
    design_pointer = int'(status[15:8]);
    if (!status[1])
      fail($sformatf("cavity %0d capture not frozen after %s", c, what));
    if ((design_pointer - model_pointer + 256) % 256 > pointer_slack
        && (model_pointer - design_pointer + 256) % 256 > pointer_slack)
      fail($sformatf("cavity %0d capture pointer %0d after %s, model %0d", c, design_pointer, what, model_pointer));
    compare_records(cavity_address(c, CAPTURE_BUFFER), 256, design_pointer, model_pointer, count, shift_limit,
                    $sformatf("cavity %0d capture after %s", c, what));
  endtask

  task automatic frozen_post_mortem(int pointer_slack, int shift_limit, string what, int count);
    logic [31:0] status;
    int design_pointer, model_pointer;
    int id;
    bit abandoned;
    reg_issue(0, TOP_STATUS, '0, 0, id);
    reg_wait(id, status, abandoned);
    model_pointer = model_pm_pointer();
    design_pointer = int'(status[24:16]);
    if (!status[2])
      fail($sformatf("post-mortem buffer not frozen after %s", what));
    if ((design_pointer - model_pointer + 512) % 512 > pointer_slack
        && (model_pointer - design_pointer + 512) % 512 > pointer_slack)
      fail($sformatf("post-mortem pointer %0d after %s, model %0d", design_pointer, what, model_pointer));
    compare_records(PM_BUFFER, 512, design_pointer, model_pointer, count, shift_limit,
                    $sformatf("post-mortem after %s", what));
  endtask

  task automatic run_capture();
    logic [31:0] freq_word = frequency_word(1.0 / (2 * R));
    int amps [5] = '{3000, 6000, 1500, 4500, 4500};
    logic [15:0] phases [5] = '{16'h0000, 16'h4000, 16'hA000, 16'h2000, 16'h2000};
    int posts [CAVITIES] = '{6, 0, 17, 255};
    logic [31:0] status;

    set_cavities(1.0 / (2 * R));
    power_up();
    common_loop_setup(freq_word, amps, phases, 3);
    reg_write(SEQ_SHIFT, 6);
    reg_write(SEQ_LAST, 4);
    reg_write(TOP_CONTROL, 32'h1);
    reg_write(PM_POST, 9);
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAPTURE_POST), posts[c]);
    loop_registers();
    enable_tune_check();
    set_noise(2);
    send_event(EVENT_START);

    step("the capture pointer wraps before the first trigger");
    wait_frames(260);
    reg_check(TOP_STATUS);
    send_event(EVENT_CAPTURE);
    wait_frames(3);
    send_event(EVENT_CAPTURE);
    send_event(EVENT_FREEZE);
    wait_frames(12);
    send_event(EVENT_FREEZE);
    wait_frames(8);
    for (int c = 0; c < 3; c++)
      frozen_capture(c, 0, 0, "a trigger event", 24);
    frozen_post_mortem(0, 0, "a freeze event", 24);

    step("cavity 3 counts 255 records, so a trigger while counting is ignored there");
    reg_check(cavity_address(3, CAVITY_STATUS));
    send_event(EVENT_CAPTURE);
    wait_frames(4);
    reg_check(cavity_address(3, CAVITY_STATUS));

    step("rearm by register, in cavity 1 with the trigger bit set too: recording resumes in one of two frames");
    for (int c = 0; c < 3; c++)
      reg_write(cavity_address(c, CAPTURE_COMMAND), c == 1 ? 32'h3 : 32'h2);
    reg_write(PM_COMMAND, 32'h3);
    wait_frames(20);
    send_event(EVENT_CAPTURE);
    send_event(EVENT_FREEZE);
    wait_frames(20);
    for (int c = 0; c < 3; c++)
      frozen_capture(c, COMMAND_FRAMES, 0, "a rearm by register and a trigger event", 16);
    frozen_post_mortem(COMMAND_FRAMES, 0, "a rearm by register and a freeze event", 16);

    step("trigger and freeze by register");
    for (int c = 0; c < 3; c++)
      reg_write(cavity_address(c, CAPTURE_COMMAND), 32'h2);
    reg_write(PM_COMMAND, 32'h2);
    wait_frames(30);
    for (int c = 0; c < 3; c++)
      reg_write(cavity_address(c, CAPTURE_COMMAND), 32'h1);
    reg_write(PM_COMMAND, 32'h1);
    wait_frames(24);
    for (int c = 0; c < 3; c++)
      frozen_capture(c, 2 * COMMAND_FRAMES, COMMAND_FRAMES, "a trigger by register", 12);
    frozen_post_mortem(2 * COMMAND_FRAMES, COMMAND_FRAMES, "a freeze by register", 12);
    reg_check(cavity_address(3, CAVITY_STATUS));

    // The offset removal's first thousands of cycles after a reset reach the
    // pins only through a running cavity, and elsewhere every run waits them
    // out. Here each cavity is started by the first writes after a reset, at
    // the zero frequency of the stopped program, where drive stays 0 and the
    // image canceller is off. The landing edge of each start is free, but it
    // leaves the CIC after three frames, so only later records are compared.
    step("offset removal in its first 500 cycles after a core reset, through the capture buffer");
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, NCO_TABLE), nco_word(0));
      reg_write(cavity_address(c, CAL_TABLE + 12'd255), complex_word(CIC_RESIDUE, 0.0));
    end
    core_reset(6);
    wait_out_of_reset();
    for (int c = 0; c < CAVITIES; c++)
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
    wait_frames(40);
    send_event(EVENT_CAPTURE);
    wait_frames(4);
    for (int c = 0; c < CAVITIES; c++)
      frozen_capture(c, 0, 0, "a trigger event while the offset removal settles", 24);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin : main
    longint limit_ns;

    model = new();
    for (int c = 0; c < CAVITIES; c++) begin
      environment[c] = new(c + 1);
      environment[c].offset = CONVERTER_OFFSET[c];
      sample[c] = '0;
      shadow_sample[c] = '0;
      last_valid_edge[c] = -1;
    end
    interval_min = 1 << 30;
    interval_max = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload": limit_ns = 2_500_000;
      "table_reset": limit_ns = 3_500_000;
      default: limit_ns = 1_500_000;
    endcase
    fork
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
        $display("BENCH FAIL [%s] watchdog", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "counterphase": run_counterphase();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "table_reset": run_table_reset();
      "freq_sweep": run_freq_sweep();
      "events": run_events();
      "register_map": run_register_map();
      "table_access": run_table_access();
      "capture": run_capture();
      "quadrature": run_quadrature();
      "step": run_step();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // nothing left outstanding
    wait_cycles(4 * R);
    if (queued_valid || active_valid || orphan_valid)
      fail("register access still outstanding at the end of the run");
    if (last_finished != issued)
      fail($sformatf("%0d accesses issued, %0d finished", issued, last_finished));
    note($sformatf("%0d register accesses, %0d acknowledged, %0d core cycles", issued, acknowledged, core_edges));
    if (mismatches > 0)
      fail($sformatf("%0d output samples differed from the model", mismatches));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule

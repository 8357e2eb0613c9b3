// REVISION and ID of the top and the four partitions, read at the top's pins

`timescale 1ns / 1ps

module revision_tb;

  localparam int CAVITIES = 4;
  localparam int TARGETS = CAVITIES + 1;
  localparam int SCAN_CHAINS = 11;
  localparam int ACCESS_LIMIT = 120;

  localparam int IDLE_CYCLES = 12;

  // top addresses
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] LOOP_KP = 16'h0003;
  localparam logic [15:0] PM_POST = 16'h000D;
  localparam logic [15:0] TOP_REVISION = 16'h0013;

  // cavity offsets
  localparam logic [11:0] CAVITY_ID = 12'h000;
  localparam logic [11:0] BIN_SHIFT = 12'h005;
  localparam logic [11:0] CAPTURE_POST = 12'h008;
  localparam logic [11:0] CAVITY_REVISION = 12'h00D;
  localparam logic [11:0] NCO_WORD = 12'h10D;
  localparam logic [11:0] CAL_WORD = 12'h20D;
  localparam logic [11:0] BIAS_WORD = 12'h30D;

  localparam logic [31:0] TOP_ID_VALUE = 32'h414E_0100;
  localparam logic [31:0] CAVITY_ID_VALUE = 32'h4341_0100;

  // Unmapped addresses next to REVISION or one address bit away from it,
  // which must still read 0
  localparam logic [15:0] TOP_UNMAPPED [8] = '{16'h0011, 16'h0012, 16'h0014, 16'h0017, 16'h001B, 16'h0033,
                                               16'h0053, 16'h0093};
  localparam logic [11:0] CAVITY_UNMAPPED [8] = '{12'h00C, 12'h00E, 12'h00F, 12'h01D, 12'h02D, 12'h04D,
                                                  12'h08D, 12'h80D};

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
  wire [SCAN_CHAINS-1:0] scan_out;
  wire [15:0] drive [CAVITIES];
  wire [15:0] tune [CAVITIES];
  wire tune_valid [CAVITIES];

  anhinga dut (
    .cav0_sample     (14'd0),
    .cav0_drive      (drive[0]),
    .cav0_tune       (tune[0]),
    .cav0_tune_valid (tune_valid[0]),
    .cav1_sample     (14'd0),
    .cav1_drive      (drive[1]),
    .cav1_tune       (tune[1]),
    .cav1_tune_valid (tune_valid[1]),
    .core_clk        (core_clk),
    .cav2_sample     (14'd0),
    .cav2_drive      (drive[2]),
    .cav2_tune       (tune[2]),
    .cav2_tune_valid (tune_valid[2]),
    .cav3_sample     (14'd0),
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
    .evt_code        (8'd0),
    .evt_strobe      (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // expected words, from the plusargs
  logic [31:0] top_revision = 32'h0001_0300;
  logic [31:0] cavity_revision = 32'h0001_0300;

  int errors;
  int accesses;
  int acknowledges;
  int wrong_reads [TARGETS];
  int revision_reads [TARGETS];
  logic [31:0] last_revision [TARGETS];
  int fastest [2][TARGETS];
  int slowest [2][TARGETS];

  function automatic void fail(string message);
    errors++;
    $display("revision: error: %s", message);
  endfunction

  // target 0 is the top, 1 to 4 are cavities 0 to 3
  function automatic string target_name(int target);
    return target == 0 ? "top" : $sformatf("cavity %0d", target - 1);
  endfunction

  function automatic logic [15:0] cavity_address(int cavity, logic [11:0] offset);
    return {4'(cavity + 1), offset};
  endfunction

  function automatic logic [15:0] id_address(int target);
    return target == 0 ? TOP_ID : cavity_address(target - 1, CAVITY_ID);
  endfunction

  function automatic logic [15:0] revision_address(int target);
    return target == 0 ? TOP_REVISION : cavity_address(target - 1, CAVITY_REVISION);
  endfunction

  function automatic logic [31:0] expected_id(int target);
    return target == 0 ? TOP_ID_VALUE : CAVITY_ID_VALUE;
  endfunction

  function automatic logic [31:0] expected_revision(int target);
    return target == 0 ? top_revision : cavity_revision;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  //
  // Both clocks repeat every beat: 10 reg_clk cycles (200 ns), and 23 core
  // cycles at 115 MHz or 8 at 40 MHz. +beat_reg_cycles= and
  // +beat_core_cycles= give the first clock another beat, such as 10 and 25
  // for 8.000 ns. Each core edge is placed from its own index, so the
  // rounding to 1 ps never adds up, and two accesses that start at the same
  // reg_clk edge of the beat meet the core clock in the same phase. No core
  // edge comes within 178 ps of a reg_clk edge at 115 MHz, nor within
  // 1.25 ns at 40 MHz.

  int beat = 10;
  int core_cycles_per_beat = 23;
  real core_mhz [2];
  longint core_start_ps;
  longint core_half_cycles;
  bit slow_core_asked;
  bit slow_core;

  initial begin
    bit reg_cycles_given;
    bit core_cycles_given;
    reg_cycles_given = $value$plusargs("beat_reg_cycles=%d", beat);
    core_cycles_given = $value$plusargs("beat_core_cycles=%d", core_cycles_per_beat);
    if (reg_cycles_given != core_cycles_given || beat < 1 || core_cycles_per_beat < 1) begin
      $display("revision: error: +beat_reg_cycles= and +beat_core_cycles= go together, and both are positive");
      $display("REVISION FAIL");
      $fatal(1, "beat");
    end
    core_mhz[0] = 50.0 * core_cycles_per_beat / beat;
    core_mhz[1] = 40.0;
    $display("revision: %0d core cycles in %0d reg_clk cycles, core period %0.4f ns", core_cycles_per_beat, beat,
             20.0 * beat / core_cycles_per_beat);
    forever begin
      longint now_ps;
      core_half_cycles++;
      #(real'(core_start_ps + core_half_cycles * beat * 10000 / core_cycles_per_beat) / 1000.0 - $realtime);
      core_clk = ~core_clk;

      // The change is made after a falling edge, and the low phase then
      // lasts at least the new half cycle.
      if (slow_core_asked && !slow_core && core_clk == 1'b0) begin
        now_ps = longint'($realtime * 1000.0 + 0.5);
        core_start_ps = now_ps + (2050 - now_ps % 2500 + 2500) % 2500;
        core_half_cycles = 0;
        beat = 10;
        core_cycles_per_beat = 8;
        slow_core = 1;
      end
    end
  end

  initial begin
    #3.3;
    forever begin
      reg_clk = ~reg_clk;
      #10.0;
    end
  end

  // The count changes after the edge, so a task that wakes at an edge reads
  // that edge's index.
  longint reg_edges;

  always @(posedge reg_clk)
    reg_edges <= reg_edges + 1;

  // ---------------------------------------------------------------------------
  // Register master
  //
  // An access goes out on a rising edge of reg_clk, reg_ack is sampled on the
  // falling edge, and the pins return to 0 there. The answer time counts the
  // falling edges from the access up to the one that sees reg_ack.

  bit port_out_of_reset;

  always @(negedge reg_clk)
    if (port_out_of_reset) begin
      if (reg_ack === 1'b1)
        acknowledges++;
      else if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b", reg_ack));
    end

  // called at a rising edge of reg_clk
  task automatic access_here(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int cycles);
    cycles = 0;
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    accesses++;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("access to %04h not acknowledged within %0d reg_clk cycles", addr, ACCESS_LIMIT));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int cycles;
    @(posedge reg_clk);
    access_here(1'b1, addr, wdata, rdata, cycles);
    if (rdata !== '0)
      fail($sformatf("write to %04h answered with reg_rdata %08h", addr, rdata));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    int cycles;
    @(posedge reg_clk);
    access_here(1'b0, addr, '0, rdata, cycles);
  endtask

  // A read from an idle port at the given reg_clk edge of the beat
  task automatic timed_read(input logic [15:0] addr, input int position, output logic [31:0] rdata,
                            output int cycles);
    repeat (IDLE_CYCLES)
      @(posedge reg_clk);
    while (reg_edges % beat != position)
      @(posedge reg_clk);
    access_here(1'b0, addr, '0, rdata, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Checks

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, addr, data, expected));
  endtask

  // Each REVISION read is counted, and only the first wrong value of a
  // target is printed.
  function automatic void check_revision(int target, logic [31:0] data);
    revision_reads[target]++;
    last_revision[target] = data;
    if (data !== expected_revision(target)) begin
      if (wrong_reads[target] == 0)
        fail($sformatf("read of %04h gave %08h, expected %08h", revision_address(target), data,
                       expected_revision(target)));
      else
        errors++;
      wrong_reads[target]++;
    end
  endfunction

  task automatic read_revision(int target);
    logic [31:0] data;
    reg_read(revision_address(target), data);
    check_revision(target, data);
  endtask

  // ID and REVISION of a level answer on the same edge. At each of the ten
  // reg_clk edges of the beat, ID and then REVISION are read from an idle
  // port, and both must take the same number of reg_clk cycles. At 115 MHz
  // the ten edges meet the core clock in ten phases 0.87 ns apart, but an
  // answer one core cycle late can change that number in as few as one of
  // them. At 40 MHz a core cycle is longer than a reg_clk cycle, so it
  // changes the number in every phase.
  task automatic answer_edges(input int clock);
    for (int position = 0; position < beat; position++)
      for (int target = 0; target < TARGETS; target++) begin
        logic [31:0] data;
        int id_cycles;
        int revision_cycles;
        timed_read(id_address(target), position, data, id_cycles);
        if (data !== expected_id(target))
          fail($sformatf("ID: read of %04h gave %08h, expected %08h", id_address(target), data,
                         expected_id(target)));
        timed_read(revision_address(target), position, data, revision_cycles);
        check_revision(target, data);
        if (revision_cycles != id_cycles)
          fail($sformatf("%s REVISION answered after %0d reg_clk cycles and ID after %0d, both from beat edge %0d at %0g MHz",
                         target_name(target), revision_cycles, id_cycles, position, core_mhz[clock]));
        if (id_cycles < fastest[clock][target])
          fastest[clock][target] = id_cycles;
        if (id_cycles > slowest[clock][target])
          slowest[clock][target] = id_cycles;
      end
  endtask

  // Writes to REVISION and ID change nothing. The writable registers and
  // table words one or two address bits away from REVISION hold values of
  // their own around the writes, so a write that lands there is seen too.
  task automatic ignored_writes();
    reg_write(LOOP_KP, 32'h0000_5A3C);
    reg_write(PM_POST, 32'h0000_01A5);
    for (int cavity = 0; cavity < CAVITIES; cavity++) begin
      reg_write(cavity_address(cavity, BIN_SHIFT), 32'(5'h11 + cavity));
      reg_write(cavity_address(cavity, CAPTURE_POST), 32'(8'hC3 - cavity));
      reg_write(cavity_address(cavity, NCO_WORD), 32'h7FFF_0001 + cavity);
      reg_write(cavity_address(cavity, CAL_WORD), 32'h4000_C000 + cavity);
      reg_write(cavity_address(cavity, BIAS_WORD), 32'h1234_5678 + cavity);
    end

    for (int target = 0; target < TARGETS; target++) begin
      reg_write(revision_address(target), ~expected_revision(target));
      reg_write(id_address(target), ~expected_id(target));
      read_revision(target);
      expect_read(id_address(target), expected_id(target), "ID after writes");
      reg_write(revision_address(target), 32'hFFFF_FFFF);
      read_revision(target);
      reg_write(revision_address(target), 32'h0000_0000);
      read_revision(target);
    end

    expect_read(LOOP_KP, 32'h0000_5A3C, "LOOP_KP after the REVISION writes");
    expect_read(PM_POST, 32'h0000_01A5, "PM_POST after the REVISION writes");
    for (int cavity = 0; cavity < CAVITIES; cavity++) begin
      string after = $sformatf("cavity %0d after the REVISION writes", cavity);
      expect_read(cavity_address(cavity, BIN_SHIFT), 32'(5'h11 + cavity), {"BIN_SHIFT of ", after});
      expect_read(cavity_address(cavity, CAPTURE_POST), 32'(8'hC3 - cavity), {"CAPTURE_POST of ", after});
      expect_read(cavity_address(cavity, NCO_WORD), 32'h7FFF_0001 + cavity, {"NCO word 13 of ", after});
      expect_read(cavity_address(cavity, CAL_WORD), 32'h4000_C000 + cavity, {"calibration word 13 of ", after});
      expect_read(cavity_address(cavity, BIAS_WORD), 32'h1234_5678 + cavity, {"bias word 13 of ", after});
    end
  endtask

  task automatic unmapped_neighbours();
    foreach (TOP_UNMAPPED[i])
      expect_read(TOP_UNMAPPED[i], '0, "unmapped top address");
    for (int cavity = 0; cavity < CAVITIES; cavity++)
      foreach (CAVITY_UNMAPPED[i])
        expect_read(cavity_address(cavity, CAVITY_UNMAPPED[i]), '0, "unmapped cavity offset");
  endtask

  // ---------------------------------------------------------------------------
  // Verdict

  task automatic finish_run();
    repeat (IDLE_CYCLES)
      @(negedge reg_clk);
    if (acknowledges != accesses)
      fail($sformatf("%0d accesses, %0d acknowledges", accesses, acknowledges));
    for (int target = 0; target < TARGETS; target++)
      $display("revision: %s REVISION at %04h read %08h (expected %08h), %0d of %0d reads wrong; ID answered after %0d to %0d reg_clk cycles at %0g MHz and %0d to %0d at %0g MHz",
               target_name(target), revision_address(target), last_revision[target], expected_revision(target),
               wrong_reads[target], revision_reads[target], fastest[0][target], slowest[0][target], core_mhz[0],
               fastest[1][target], slowest[1][target], core_mhz[1]);
    $display("revision: %0d accesses", accesses);
    if (errors == 0) begin
      $display("REVISION PASS");
    end else begin
      $display("REVISION FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    if ($value$plusargs("top_revision=%h", top_revision))
      $display("revision: top expects %08h", top_revision);
    if ($value$plusargs("cavity_revision=%h", cavity_revision))
      $display("revision: partitions expect %08h", cavity_revision);
    for (int clock = 0; clock < 2; clock++)
      for (int target = 0; target < TARGETS; target++) begin
        fastest[clock][target] = ACCESS_LIMIT;
        slowest[clock][target] = 0;
      end

    // both resets from power-up
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4)
      @(negedge reg_clk);
    port_out_of_reset = 1;

    for (int target = 0; target < TARGETS; target++) begin
      expect_read(id_address(target), expected_id(target), "ID");
      read_revision(target);
    end
    unmapped_neighbours();
    ignored_writes();
    answer_edges(0);

    // the same at 40 MHz, from an idle port
    repeat (IDLE_CYCLES)
      @(posedge reg_clk);
    slow_core_asked = 1;
    wait (slow_core);
    answer_edges(1);
    finish_run();
  end

endmodule

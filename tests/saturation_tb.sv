// Saturation flags of the top and the four partitions, driven and read at the top's pins

`timescale 1ns / 1ps

module saturation_tb;

  localparam int CAVITIES = 4;
  localparam int TARGETS = CAVITIES + 1;
  localparam int SCAN_CHAINS = 11;
  localparam int ACCESS_LIMIT = 120;
  localparam int IDLE_CYCLES = 12;
  localparam int EDGE_LIMIT = 1 << 16;
  localparam realtime RUN_LIMIT = 2.0e6;

  // The netlists carry no package, so the loop ratio of the design (8) is
  // repeated here.
  localparam int R = 8;

  // top addresses
  localparam logic [15:0] TOP_CONTROL = 16'h0001;
  localparam logic [15:0] TOP_STATUS = 16'h0002;
  localparam logic [15:0] LOOP_KP = 16'h0003;
  localparam logic [15:0] LOOP_KI = 16'h0004;
  localparam logic [15:0] SEQ_LAST = 16'h0007;
  localparam logic [15:0] SEQ_SHIFT = 16'h0008;
  localparam logic [15:0] PM_COMMAND = 16'h000E;
  localparam logic [15:0] PROGRAM_TABLE = 16'h0400;

  // cavity offsets
  localparam logic [11:0] CAVITY_CONTROL = 12'h001;
  localparam logic [11:0] CAVITY_STATUS = 12'h002;
  localparam logic [11:0] NCO_TABLE = 12'h100;
  localparam logic [11:0] CAL_TABLE = 12'h200;
  localparam logic [11:0] BIAS_TABLE = 12'h300;

  localparam int DRIVE_SAT = 2;
  localparam int LOOP_SAT = 3;

  // Program points. Phase 0xE000 gives u = (23171, -23170), so Sp is
  // (46342, -46340) at the base amplitude and (92682, -92679) at full.
  localparam logic [15:0] BASE_AMPLITUDE = 16'd32768;
  localparam logic [15:0] FULL_AMPLITUDE = 16'd65535;
  localparam logic [15:0] PHASE = 16'hE000;

  // NCO word 0, the only one read with a frequency word and phase offset
  // of 0. With the loop open, the strong words give a drive of about
  // +-23170 at the base amplitude and clip at full amplitude, the positive
  // word at 32767 and the negative one at -32768. The mild word never clips.
  localparam logic [31:0] STRONG_WORD [2] = '{32'h7FFF_7FFF, 32'h8001_8001};
  localparam logic [31:0] MILD_WORD = 32'h2000_2000;
  localparam logic [31:0] UNITY_GAIN = 32'h0000_4000;

  // Drive of a cavity with the mild word: loop open at the base amplitude,
  // loop closed with LOOP_KP = 2.0 at the base amplitude, and D clipped
  localparam logic [15:0] MILD_OPEN = 16'd5792;
  localparam logic [15:0] MILD_CLOSED = 16'd11585;
  localparam logic [15:0] MILD_CLIPPED = 16'd16383;

  localparam logic [15:0] KP_DOUBLE = 16'h2000;
  localparam logic [15:0] KP_BALANCE = 16'hA57E;
  localparam logic [15:0] KP_HALF = 16'hC000;
  localparam logic [15:0] KI_FULL = 16'h7FFF;

  localparam logic [7:0] START_CODE = 8'h01;

  // top STATUS words that must leave loop_sat set
  localparam logic [31:0] IGNORED_WORDS [2] = '{32'hFFFF_FFF7, 32'h0000_0000};

  // Edges, from the specification. A START event whose strobe is first
  // sampled at T_k - 5 is taken at T_k. Program frame k + 2 then holds
  // entry 1, whose Sp reaches D_k+5 at T_k + 52 and the drive pins at
  // T_k + 59 to T_k + 66, and the partition's flag is set with each clipped
  // sample at the drive register, at T_k + 59 to T_k + 66.
  localparam int EVENT_LEAD = 5;
  localparam int LOOP_CLIP_EDGE = 52;

  // loop_sat rises at the edge after the update that saturates.
  localparam int LOOP_FLAG_LAG = 1;
  localparam int BURST_FIRST_DRIVE = 59;
  localparam int BURST_LAST_DRIVE = 66;
  localparam int PARTITION_LAST_SET = BURST_LAST_DRIVE;

  // A partition write lands at a + 4 and a top write at a + 2. A run bit
  // that lands at w gives the first nonzero drive at w + 8.
  localparam int TOP_EARLIER = 2;
  localparam int RUN_TO_DRIVE = 8;

  // loop_en is sampled just after T_k + 7, and D_k reaches the drive pins
  // at T_k + 19.
  localparam int LOOP_EN_SAMPLE = 7;
  localparam int LOOP_TO_DRIVE = 19;

  // pins
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [7:0] evt_code = '0;
  logic evt_strobe = 1'b0;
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
    .evt_code        (evt_code),
    .evt_strobe      (evt_strobe),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  int errors;
  int accesses;
  int acknowledges;
  int set_expected;
  int clear_expected;
  int partition_offset = -1;
  int top_offset = -1;

  function automatic void fail(string message);
    errors++;
    $display("saturation: error: %s", message);
  endfunction

  // target 0 is the top, 1 to 4 are cavities 0 to 3
  function automatic string target_name(int target);
    return target == 0 ? "top" : $sformatf("cavity %0d", target - 1);
  endfunction

  function automatic logic [15:0] cavity_address(int cavity, logic [11:0] offset);
    return {4'(cavity + 1), offset};
  endfunction

  function automatic logic [15:0] status_address(int target);
    return target == 0 ? TOP_STATUS : cavity_address(target - 1, CAVITY_STATUS);
  endfunction

  function automatic int flag_bit(int target);
    return target == 0 ? LOOP_SAT : DRIVE_SAT;
  endfunction

  function automatic string flag_name(int target);
    return target == 0 ? "loop_sat" : "drive_sat";
  endfunction

  function automatic int frame_edge(int k);
    return R * k + 2;
  endfunction

  function automatic bit clipped(logic [15:0] value);
    return value === 16'h7FFF || value === 16'h8000;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  //
  // Both clocks repeat every beat: 10 reg_clk cycles and 23 core cycles
  // (115 MHz) unless +beat_reg_cycles= and +beat_core_cycles= give another
  // beat, such as 10 and 25 for 8.000 ns. Each core edge is placed from its
  // own index, so the rounding to 1 ps never adds up, and an access launched
  // at the same reg_clk edge of the beat meets the core clock in the same
  // phase and lands the same number of core edges after its launch.

  int beat = 10;
  int beat_edges = 23;
  longint core_half_cycles;

  initial begin
    bit reg_cycles_given;
    bit core_cycles_given;
    reg_cycles_given = $value$plusargs("beat_reg_cycles=%d", beat);
    core_cycles_given = $value$plusargs("beat_core_cycles=%d", beat_edges);
    // The clearing-edge cases move a launch by whole beats until its landing
    // edge falls in the right phase of the frame, which needs an odd number
    // of core cycles per beat to reach every phase.
    if (reg_cycles_given != core_cycles_given || beat < 1 || beat_edges < 1 || beat_edges % 2 == 0) begin
      $display("saturation: error: +beat_reg_cycles= and +beat_core_cycles= go together, and both are positive with an odd number of core cycles");
      $display("SATURATION FAIL");
      $fatal(1, "beat");
    end
    $display("saturation: %0d core cycles in %0d reg_clk cycles, core period %0.4f ns", beat_edges, beat,
             20.0 * beat / beat_edges);
    forever begin
      core_half_cycles++;
      #(real'(core_half_cycles * beat * 10000 / beat_edges) / 1000.0 - $realtime);
      core_clk = ~core_clk;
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
  // Core edge count
  //
  // Edge 0 is the fourth rising edge at which core_rst_n is sampled high.
  // Every process that reads the count wakes on a falling edge of core_clk
  // or on a reg_clk edge, never on a rising core edge.

  int core_edge;
  bit edge_valid;
  int high_samples;

  always @(posedge core_clk)
    if (core_rst_n !== 1'b1) begin
      high_samples = 0;
      edge_valid = 0;
    end else begin
      if (high_samples < 4)
        high_samples++;
      if (edge_valid)
        core_edge++;
      else if (high_samples == 4) begin
        core_edge = 0;
        edge_valid = 1;
      end
    end

  // drive pins just after each edge
  logic [15:0] drive_log [CAVITIES][EDGE_LIMIT];

  always @(negedge core_clk)
    if (edge_valid && core_edge < EDGE_LIMIT)
      for (int cavity = 0; cavity < CAVITIES; cavity++)
        drive_log[cavity][core_edge] = drive[cavity];

  // tune_valid is high just after T_k + R + 8 in every frame, which holds the
  // count to the design's own frame phase.
  int tune_valid_misses;

  always @(negedge core_clk)
    if (edge_valid)
      for (int cavity = 0; cavity < CAVITIES; cavity++) begin
        logic expected;
        expected = core_edge >= frame_edge(1) + 8 && core_edge % R == 2;
        if (tune_valid[cavity] !== expected) begin
          if (tune_valid_misses < 4)
            fail($sformatf("cavity %0d tune_valid is %b just after edge %0d", cavity, tune_valid[cavity], core_edge));
          tune_valid_misses++;
        end
      end

  // returns on the falling edge after core edge index
  task automatic wait_edge(input int index);
    @(negedge core_clk);
    while (!edge_valid || core_edge < index)
      @(negedge core_clk);
    if (core_edge != index)
      fail($sformatf("edge %0d was already past when waited for (edge %0d)", index, core_edge));
  endtask

  task automatic wait_frames(input int frames);
    repeat (frames * R)
      @(negedge core_clk);
  endtask

  // An event whose strobe is first sampled high at the given edge, held for
  // four cycles
  task automatic fire_event(input logic [7:0] code, input int index);
    wait_edge(index - 1);
    evt_code = code;
    evt_strobe = 1'b1;
    repeat (4)
      @(negedge core_clk);
    evt_strobe = 1'b0;
  endtask

  task automatic start_program();
    @(negedge core_clk);
    fire_event(START_CODE, core_edge + 2);
    wait_frames(12);
  endtask

  // ---------------------------------------------------------------------------
  // Register master
  //
  // An access goes out on a rising edge of reg_clk, reg_ack is sampled on the
  // falling edge, and the pins return to 0 there.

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
                             output logic [31:0] rdata);
    int cycles;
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
    if (we && rdata !== '0)
      fail($sformatf("write to %04h answered with reg_rdata %08h", addr, rdata));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    @(posedge reg_clk);
    access_here(1'b1, addr, wdata, rdata);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    @(posedge reg_clk);
    access_here(1'b0, addr, '0, rdata);
  endtask

  // An idle port and the first reg_clk edge of a beat. Accesses launched
  // from here, beats later, land at a fixed number of core edges after the
  // launch, which the landing measurements below find.
  longint beat_start;
  int beat_edge;

  task automatic align_to_beat();
    repeat (IDLE_CYCLES)
      @(posedge reg_clk);
    while (reg_edges % beat != 0)
      @(posedge reg_clk);
    beat_start = reg_edges;
    beat_edge = core_edge;
  endtask

  task automatic launch_write(input int beats, input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    while (reg_edges != beat_start + beats * beat)
      @(posedge reg_clk);
    if (core_edge != beat_edge + beats * beat_edges)
      fail($sformatf("launch after %0d beats at core edge %0d, expected %0d", beats, core_edge,
                     beat_edge + beats * beat_edges));
    access_here(1'b1, addr, wdata, rdata);
  endtask

  // ---------------------------------------------------------------------------
  // Flag reads
  //
  // Every failure of a flag names what was expected at its end, "expected
  // set" or "expected clear".

  // A design without loop_sat (+loop_sat not given) must read the top's bit
  // 3 as 0 wherever the flag would be set.
  bit has_loop_sat = $test$plusargs("loop_sat");
  int loop_sat_absent = 0;

  task automatic expect_flag(input int target, input bit expected, input string what,
                             output logic [31:0] data);
    reg_read(status_address(target), data);
    if (target == 0 && !has_loop_sat) begin
      loop_sat_absent += expected;
      expected = 1'b0;
    end
    if (expected)
      set_expected++;
    else
      clear_expected++;
    if (data[flag_bit(target)] !== expected)
      fail($sformatf("%s: %s STATUS read %08h, %s expected %s", what, target_name(target), data,
                     flag_name(target), expected ? "set" : "clear"));
  endtask

  task automatic check_flag(input int target, input bit expected, input string what);
    logic [31:0] data;
    expect_flag(target, expected, what, data);
  endtask

  task automatic check_all(input bit [TARGETS-1:0] expected, input string what);
    for (int target = 0; target < TARGETS; target++)
      check_flag(target, expected[target], what);
  endtask

  // ---------------------------------------------------------------------------
  // Setup

  task automatic write_program_entry(input int entry, input logic [15:0] amplitude,
                                     input logic [15:0] phase = PHASE);
    reg_write(PROGRAM_TABLE + 16'(2 * entry), 32'h0);
    reg_write(PROGRAM_TABLE + 16'(2 * entry + 1), {phase, amplitude});
  endtask

  task automatic set_nco_word(input int cavity, input logic [31:0] word);
    reg_write(cavity_address(cavity, NCO_TABLE), word);
  endtask

  task automatic set_run(input int cavity, input bit run);
    reg_write(cavity_address(cavity, CAVITY_CONTROL), {31'h0, run});
  endtask

  // Entry 0 and 2 at the base amplitude and entry 1 at full, one frame each.
  // SEQ_LAST = 1 holds full amplitude after a START, SEQ_LAST = 2 gives one
  // frame of it and then holds the base. Entries 4 and 5 hold full amplitude
  // at other phases. The table is written once, before the first START,
  // because the fetch at which a rewritten entry takes effect is free.
  task automatic setup();
    for (int cavity = 0; cavity < CAVITIES; cavity++) begin
      reg_write(cavity_address(cavity, CAL_TABLE), UNITY_GAIN);
      reg_write(cavity_address(cavity, BIAS_TABLE), 32'h0);
      set_nco_word(cavity, STRONG_WORD[cavity % 2]);
    end
    write_program_entry(0, BASE_AMPLITUDE);
    write_program_entry(1, FULL_AMPLITUDE);
    write_program_entry(2, BASE_AMPLITUDE);
    write_program_entry(3, BASE_AMPLITUDE);
    write_program_entry(4, FULL_AMPLITUDE, 16'h0000);
    write_program_entry(5, FULL_AMPLITUDE, 16'h4000);
    write_program_entry(6, BASE_AMPLITUDE);
    reg_write(SEQ_SHIFT, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Partitions, continuous clipping
  //
  // With full amplitude held, the run bit makes the drive clip at every
  // edge. The write of the run bit also gives the landing edge of a
  // partition write, from the first nonzero drive sample.

  int landing_offsets [CAVITIES];

  task automatic partition_continuous(input int cavity);
    int target = cavity + 1;
    int launch;
    int first = -1;
    logic [31:0] data;

    align_to_beat();
    launch = core_edge;
    launch_write(0, cavity_address(cavity, CAVITY_CONTROL), 32'h1);
    wait_edge(launch + 81);
    for (int index = launch + 1; index <= launch + 80; index++)
      if (drive_log[cavity][index] !== 16'h0) begin
        first = index;
        break;
      end
    if (first < 0) begin
      fail($sformatf("cavity %0d drive still 0 80 edges after the run bit was written", cavity));
      landing_offsets[cavity] = -1;
    end else begin
      landing_offsets[cavity] = first - RUN_TO_DRIVE - launch;
      $display("saturation: cavity %0d run bit landed %0d core edges after its launch (first drive %04h at edge %0d)",
               cavity, landing_offsets[cavity], drive_log[cavity][first], first);
      for (int index = first; index < first + 16; index++)
        if (!clipped(drive_log[cavity][index]))
          fail($sformatf("cavity %0d drive %04h at edge %0d does not clip at full amplitude", cavity,
                         drive_log[cavity][index], index));
    end

    // set, and only here
    for (int other = 0; other < TARGETS; other++)
      check_flag(other, other == target, $sformatf("clipping in cavity %0d", cavity));

    // held
    set_run(cavity, 1'b0);
    wait_frames(2);
    for (int read = 0; read < 3; read++) begin
      check_flag(target, 1'b1, $sformatf("held, read %0d", read + 1));
      wait_frames(4);
    end

    // writes of 0 to the bit, then of 1
    reg_write(status_address(target), ~(32'h1 << DRIVE_SAT));
    check_flag(target, 1'b1, "after a write of fffffffb");
    reg_write(status_address(target), 32'h0);
    check_flag(target, 1'b1, "after a write of 0");
    reg_write(status_address(target), 32'h1 << DRIVE_SAT);
    check_flag(target, 1'b0, "after a write of 4");
    check_flag(target, 1'b0, "after a write of 4, read 2");
  endtask

  // ---------------------------------------------------------------------------
  // Partitions, clearing edge
  //
  // One frame at full amplitude clips the drive at eight consecutive edges,
  // and the clearing write lands at an exact offset from the last edge that
  // sets the flag: one edge before it, at it, or one edge after it. Only the
  // last leaves the flag clear.

  task automatic partition_clearing_edge(input int cavity, input int offset);
    int target = cavity + 1;
    int landing;
    int start;
    int beats;
    string what = $sformatf("clearing write landing %0d edges from the last clipping edge", offset);

    align_to_beat();
    for (beats = 0; beats < 64; beats++) begin
      landing = beat_edge + beats * beat_edges + partition_offset;
      start = landing - offset - PARTITION_LAST_SET;
      if (start % R == 2 && start - EVENT_LEAD >= beat_edge + 3)
        break;
    end
    fork
      fire_event(START_CODE, start - EVENT_LEAD);
    join_none
    launch_write(beats, status_address(target), 32'h1 << DRIVE_SAT);
    wait_edge(start + BURST_LAST_DRIVE + 25);

    for (int index = start + 40; index <= start + BURST_LAST_DRIVE + 24; index++)
      if (clipped(drive_log[cavity][index]) != (index >= start + BURST_FIRST_DRIVE && index <= start + BURST_LAST_DRIVE))
        fail($sformatf("cavity %0d drive %04h at edge %0d, clipping expected at edges %0d to %0d only", cavity,
                       drive_log[cavity][index], index, start + BURST_FIRST_DRIVE, start + BURST_LAST_DRIVE));

    for (int read = 0; read < 3; read++)
      check_flag(target, offset <= 0, $sformatf("%s, read %0d", what, read + 1));
    reg_write(status_address(target), 32'h1 << DRIVE_SAT);
    check_flag(target, 1'b0, $sformatf("%s, cleared again", what));
  endtask

  // ---------------------------------------------------------------------------
  // Top, landing edge of a write
  //
  // loop_en that lands at T_k + 7 closes the loop from frame k on, and one
  // that lands at T_k + 8 from frame k + 1. Cavity 0 runs with the mild
  // word and shows the change of D at its drive pins.

  task automatic loop_enable_landing(input int after_sample);
    int landing;
    int start;
    int beats;
    int expected;
    int first = -1;

    align_to_beat();
    for (beats = 1; beats < 64; beats++) begin
      landing = beat_edge + beats * beat_edges + top_offset;
      start = landing - LOOP_EN_SAMPLE - after_sample;
      if (start % R == 2)
        break;
    end
    expected = start + (after_sample == 0 ? 0 : R) + LOOP_TO_DRIVE;
    launch_write(beats, TOP_CONTROL, 32'h1);
    wait_edge(expected + 2 * R + 1);
    for (int index = beat_edge + beats * beat_edges; index <= expected + 2 * R; index++)
      if (drive_log[0][index] === MILD_CLOSED) begin
        first = index;
        break;
      end
    if (first != expected)
      fail($sformatf("loop_en predicted to land at T_k + %0d (edge %0d) closed the loop at drive edge %0d, expected %0d",
                     LOOP_EN_SAMPLE + after_sample, landing, first, expected));
    reg_write(TOP_CONTROL, 32'h0);
    wait_frames(4);
    if (drive_log[0][core_edge - 1] !== MILD_OPEN)
      fail($sformatf("cavity 0 drive %04h with the loop open, expected %04h", drive_log[0][core_edge - 1], MILD_OPEN));
  endtask

  // ---------------------------------------------------------------------------
  // Top, clearing edge
  //
  // With LOOP_KP = 2.0 and LOOP_KI = 0, D clips only in the frame whose
  // error comes from full amplitude, at T_k + 52 alone, and the flag rises
  // at T_k + 53. The offsets count from that edge.

  task automatic top_clearing_edge(input int offset);
    int landing;
    int start;
    int beats;
    string what = $sformatf("clearing write landing %0d edges from the flag's setting edge", offset);

    align_to_beat();
    for (beats = 0; beats < 64; beats++) begin
      landing = beat_edge + beats * beat_edges + top_offset;
      start = landing - offset - LOOP_CLIP_EDGE - LOOP_FLAG_LAG;
      if (start % R == 2 && start - EVENT_LEAD >= beat_edge + 3)
        break;
    end
    fork
      fire_event(START_CODE, start - EVENT_LEAD);
    join_none
    launch_write(beats, TOP_STATUS, 32'h1 << LOOP_SAT);
    wait_edge(start + BURST_LAST_DRIVE + 25);

    for (int index = start + 40; index <= start + BURST_LAST_DRIVE + 24; index++)
      if ((drive_log[0][index] === MILD_CLIPPED) != (index >= start + BURST_FIRST_DRIVE && index <= start + BURST_LAST_DRIVE))
        fail($sformatf("cavity 0 drive %04h at edge %0d, the clipped D expected at edges %0d to %0d only",
                       drive_log[0][index], index, start + BURST_FIRST_DRIVE, start + BURST_LAST_DRIVE));

    for (int read = 0; read < 3; read++)
      check_flag(0, offset <= 0, $sformatf("%s, read %0d", what, read + 1));
    reg_write(TOP_STATUS, 32'h1 << LOOP_SAT);
    check_flag(0, 1'b0, $sformatf("%s, cleared again", what));
  endtask

  // ---------------------------------------------------------------------------
  // Top, continuous clipping and the other STATUS bits
  //
  // The sequencer waits at entry 1 (full amplitude) with seq_wait set, and
  // the post-mortem buffer is frozen, so bits 0, 1, 2, 12:4 and 24:16 hold
  // still while bit 3 is written.

  task automatic top_continuous();
    logic [31:0] settled;
    logic [31:0] data;

    reg_write(PM_COMMAND, 32'h1);
    reg_write(TOP_CONTROL, 32'h3);
    start_program();
    wait_frames(4);
    expect_flag(0, 1'b1, "continuous clipping of D", settled);
    if (settled[2:0] !== 3'b111 || settled[12:4] !== 9'd1)
      fail($sformatf("top STATUS %08h: running, waiting, frozen and entry 1 expected for the write checks", settled));

    reg_write(TOP_CONTROL, 32'h2);
    wait_frames(2);
    for (int read = 0; read < 3; read++) begin
      expect_flag(0, 1'b1, $sformatf("held, read %0d", read + 1), data);
      if ((data & ~32'h8) !== (settled & ~32'h8))
        fail($sformatf("top STATUS %08h, other bits expected as %08h", data, settled));
      wait_frames(4);
    end

    foreach (IGNORED_WORDS[index]) begin
      reg_write(TOP_STATUS, IGNORED_WORDS[index]);
      expect_flag(0, 1'b1, $sformatf("after a write of %08h", IGNORED_WORDS[index]), data);
      if ((data & ~32'h8) !== (settled & ~32'h8))
        fail($sformatf("top STATUS %08h after a write of %08h, other bits expected as %08h", data, IGNORED_WORDS[index], settled));
    end
    reg_write(TOP_STATUS, 32'h8);
    for (int read = 0; read < 2; read++) begin
      expect_flag(0, 1'b0, $sformatf("after a write of 8, read %0d", read + 1), data);
      if ((data & ~32'h8) !== (settled & ~32'h8))
        fail($sformatf("top STATUS %08h after a write of 8, other bits expected as %08h", data, settled));
    end
    for (int cavity = 0; cavity < CAVITIES; cavity++)
      check_flag(cavity + 1, 1'b0, "the loop clipping");
  endtask

  // ---------------------------------------------------------------------------
  // Top, integrator alone
  //
  // LOOP_KI = 32767 drives the integrator to its limits in 12 frames of
  // full amplitude, and LOOP_KP = -23170 then holds D at (9, -28),
  // so from there on only sat32 clips, at T_k + 11. Cavity 0 shows D at
  // its drive pins, which must stay small from the clearing write on.

  task automatic integrator_alone();
    int landing;
    int last;

    reg_write(TOP_CONTROL, 32'h0);
    reg_write(SEQ_LAST, 32'h1);
    start_program();
    reg_write(LOOP_KI, {16'h0, KI_FULL});
    reg_write(LOOP_KP, {16'h0, KP_BALANCE});
    reg_write(TOP_CONTROL, 32'h1);
    wait_frames(24);

    align_to_beat();
    landing = beat_edge + top_offset;
    launch_write(0, TOP_STATUS, 32'h1 << LOOP_SAT);
    wait_frames(3);
    check_flag(0, 1'b1, "integrator clipping alone");
    last = core_edge + 16;
    wait_edge(last + 1);
    for (int index = landing + LOOP_TO_DRIVE - 12; index <= last; index++)
      if ($signed(drive_log[0][index]) > 64 || $signed(drive_log[0][index]) < -64 || $isunknown(drive_log[0][index]))
        fail($sformatf("cavity 0 drive %04h at edge %0d, D expected within +-256 with the integrator at its limit",
                       drive_log[0][index], index));

    reg_write(TOP_CONTROL, 32'h0);
    wait_frames(2);
    reg_write(TOP_STATUS, 32'h8);
    wait_frames(4);
    check_flag(0, 1'b0, "loop open at full amplitude");
    reg_write(LOOP_KI, 32'h0);
    reg_write(LOOP_KP, {16'h0, KP_DOUBLE});
  endtask

  // ---------------------------------------------------------------------------
  // Top, the integrator of one component
  //
  // Entry 4 and entry 5 (below) drive only I or only Q to full amplitude.
  // With LOOP_KI = 32767 that component's integrator reaches its limit,
  // and LOOP_KP = -16384 then holds its D near 23, while the other
  // component's integrator and D stay small. The clearing write after the
  // ramp leaves that one integrator as the only clipping sum.

  task automatic integrator_component(input int entry, input string component);
    int landing;
    int last;

    reg_write(TOP_CONTROL, 32'h0);
    reg_write(SEQ_LAST, entry);
    start_program();
    reg_write(LOOP_KI, {16'h0, KI_FULL});
    reg_write(LOOP_KP, {16'h0, KP_HALF});
    reg_write(TOP_CONTROL, 32'h1);
    wait_frames(24);

    align_to_beat();
    landing = beat_edge + top_offset;
    launch_write(0, TOP_STATUS, 32'h1 << LOOP_SAT);
    wait_frames(3);
    check_flag(0, 1'b1, $sformatf("integrator_%s clipping alone", component));
    last = core_edge + 16;
    wait_edge(last + 1);
    for (int index = landing + LOOP_TO_DRIVE - 12; index <= last; index++)
      if ($signed(drive_log[0][index]) > 64 || $signed(drive_log[0][index]) < -64 || $isunknown(drive_log[0][index]))
        fail($sformatf("cavity 0 drive %04h at edge %0d, D expected within +-256 with integrator_%s at its limit",
                       drive_log[0][index], index, component));

    reg_write(TOP_CONTROL, 32'h0);
    wait_frames(2);
    reg_write(TOP_STATUS, 32'h8);
    wait_frames(4);
    check_flag(0, 1'b0, $sformatf("integrator_%s clipping alone, loop opened and cleared", component));
    reg_write(LOOP_KI, 32'h0);
    reg_write(LOOP_KP, {16'h0, KP_DOUBLE});
  endtask

  // ---------------------------------------------------------------------------
  // Top, one component
  //
  // Entry 4 (phase 0) gives Sp = (131066, 7), so that only D_i clips, and
  // entry 5 (phase 0x4000) Sp = (-8, 131066), so that only D_q clips. The
  // program passes the earlier entries with the loop open.

  task automatic single_component(input int entry, input string component);
    reg_write(TOP_CONTROL, 32'h0);
    reg_write(SEQ_LAST, entry);
    reg_write(TOP_STATUS, 32'h8);
    start_program();
    reg_write(TOP_CONTROL, 32'h1);
    wait_frames(4);
    reg_write(TOP_CONTROL, 32'h0);
    wait_frames(2);
    check_flag(0, 1'b1, $sformatf("D_%s clipping alone", component));
    reg_write(TOP_STATUS, 32'h8);
    check_flag(0, 1'b0, $sformatf("D_%s clipping alone, cleared", component));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic resets();
    set_run(0, 1'b0);
    set_nco_word(0, STRONG_WORD[0]);
    for (int cavity = 0; cavity < CAVITIES; cavity++)
      set_run(cavity, 1'b1);
    reg_write(TOP_CONTROL, 32'h1);
    wait_frames(4);
    check_all('1, "every level clipping");

    // the register port alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4)
      @(negedge reg_clk);
    check_all('1, "after reg_rst_n alone");

    // the core, while every level clips
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_edge(4 * R);
    check_all('0, "after core_rst_n");
    wait_frames(8);
    check_all('0, "after core_rst_n, read 2");
  endtask

  // ---------------------------------------------------------------------------
  // Verdict

  task automatic finish_run();
    repeat (IDLE_CYCLES)
      @(negedge reg_clk);
    if (acknowledges != accesses)
      fail($sformatf("%0d accesses, %0d acknowledges", accesses, acknowledges));
    if (tune_valid_misses > 4)
      fail($sformatf("%0d tune_valid samples in all off the frame phase", tune_valid_misses));
    $display("saturation: %0d reads expected a flag set, %0d expected it clear", set_expected, clear_expected);
    if (!has_loop_sat)
      $display("saturation: no loop_sat in the design, %0d reads of the top that would expect it set expected 0",
               loop_sat_absent);
    $display("saturation: %0d accesses", accesses);
    if (errors == 0) begin
      $display("SATURATION PASS");
    end else begin
      $display("SATURATION FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT);
    fail($sformatf("no verdict after %0.0f ns", RUN_LIMIT));
    finish_run();
  end

  initial begin
    // both resets from power-up
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4)
      @(negedge reg_clk);
    port_out_of_reset = 1;

    check_all('0, "after power-up");
    setup();

    // partitions, full amplitude held
    reg_write(SEQ_LAST, 32'h1);
    start_program();
    for (int cavity = 0; cavity < CAVITIES; cavity++)
      partition_continuous(cavity);
    partition_offset = landing_offsets[0];
    for (int cavity = 1; cavity < CAVITIES; cavity++)
      if (landing_offsets[cavity] != partition_offset)
        fail($sformatf("cavity %0d run bit landed %0d edges after its launch, cavity 0 %0d", cavity,
                       landing_offsets[cavity], partition_offset));
    if (partition_offset < 0) begin
      fail("no landing edge, the clearing edge cases are not run");
      finish_run();
    end
    top_offset = partition_offset - TOP_EARLIER;

    // partitions, one frame at full amplitude
    reg_write(SEQ_LAST, 32'h2);
    start_program();
    for (int cavity = 0; cavity < CAVITIES; cavity++) begin
      set_run(cavity, 1'b1);
      wait_frames(2);
      reg_write(status_address(cavity + 1), 32'h1 << DRIVE_SAT);
      check_flag(cavity + 1, 1'b0, "base amplitude");
      for (int offset = -1; offset <= 1; offset++)
        partition_clearing_edge(cavity, offset);
      set_run(cavity, 1'b0);
    end
    check_flag(0, 1'b0, "clipping in the partitions with the loop open");

    // top, with cavity 0 showing D
    set_nco_word(0, MILD_WORD);
    set_run(0, 1'b1);
    reg_write(LOOP_KP, {16'h0, KP_DOUBLE});
    reg_write(LOOP_KI, 32'h0);
    wait_frames(2);
    loop_enable_landing(0);
    loop_enable_landing(1);
    reg_write(TOP_CONTROL, 32'h1);
    wait_frames(4);
    check_flag(0, 1'b0, "loop closed at the base amplitude");
    for (int offset = -1; offset <= 1; offset++)
      top_clearing_edge(offset);
    top_continuous();
    integrator_alone();
    integrator_component(4, "i");
    integrator_component(5, "q");
    single_component(4, "i");
    single_component(5, "q");
    reg_write(SEQ_LAST, 32'h1);
    start_program();
    check_flag(1, 1'b0, "cavity 0 with the mild word");

    resets();
    finish_run();
  end

endmodule

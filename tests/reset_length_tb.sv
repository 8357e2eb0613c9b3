// Register port against core resets of 2 to 10 core cycles, placed at every point of an access

`timescale 1ns / 1ps

module reset_length_tb;

  localparam int SHORTEST = 2;
  localparam int LONGEST = 10;
  localparam int LENGTHS = LONGEST - SHORTEST + 1;

  // A trial launches three accesses back to back, LEAD_CYCLES reg_clk
  // cycles after its reference edge, and starts one core reset at core
  // edge 1 to POSITIONS after that edge. The first launch falls near core
  // edge 10, so the resets start from 8 core edges before it until after
  // the last acknowledge of most trials.
  localparam int LEAD_CYCLES = 4;
  localparam int POSITIONS = 120;
  localparam int ACCESSES_PER_TRIAL = 3;

  // Core edges from the edge that samples acc_req to the acknowledge: a top
  // register answers at the first, a partition or table later. The access
  // lands at the acknowledge edge or at the first edge.
  localparam int LATENCIES [4] = '{1, 2, 6, 14};
  localparam int VARIANTS = 16;

  localparam int ACCESS_LIMIT = 120;
  localparam int QUIET_CYCLES = 8;
  localparam int EXAMPLES = 3;
  localparam int TAGS = 1 << 15;
  localparam int MAX_ACCESSES = 1 << 20;
  localparam realtime REG_HALF = 10.0;
  localparam realtime PHASE_BIN = 0.1;
  localparam int PHASE_BINS = 128;

  // ---------------------------------------------------------------------------
  // Design: the port behind the top's two reset synchronizers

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
  wire core_reset_n;
  wire reg_reset_n;
  wire acc_req;
  wire acc_we;
  wire [15:0] acc_addr;
  wire [31:0] acc_wdata;
  logic acc_ack = 1'b0;
  logic [31:0] acc_rdata = '0;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(1'b0),
    .rst_n(core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode(1'b0),
    .rst_n(reg_reset_n)
  );

  // The synchronized core reset reaches the port this much after its core
  // edge, like a clock-to-output delay, so that a reg_clk edge just after a
  // core edge still sees the old level.
  real reset_delay = 0.0;
  logic port_reset_n = 1'b0;

  always @(core_reset_n)
    port_reset_n <= #(reset_delay) core_reset_n;

  register_port dut (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(port_reset_n),
    .scan_en(1'b0),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

  // ---------------------------------------------------------------------------
  // Settings

  real core_period;
  int minimum_cycles;
  int rounds = 1;
  int errors;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || !$value$plusargs("minimum_cycles=%d", minimum_cycles)) begin
      $display("reset_length: error: +period_ns= and +minimum_cycles= are required");
      $display("RESET LENGTH FAIL");
      $fatal(1, "missing plusargs");
    end
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("reset_delay_ns=%f", reset_delay));
    if (core_period < 1.0 || reset_delay < 0.0 || reset_delay > 2.0 || minimum_cycles < SHORTEST || minimum_cycles > LONGEST || rounds < 1
        || rounds * LENGTHS * POSITIONS * VARIANTS * ACCESSES_PER_TRIAL > MAX_ACCESSES) begin
      $display("reset_length: error: period %0.3f ns, minimum %0d cycles or %0d rounds out of range", core_period,
               minimum_cycles, rounds);
      $display("RESET LENGTH FAIL");
      $fatal(1, "plusargs out of range");
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  //
  // Each core edge is placed from its own index, so the rounding to 1 ps
  // never adds up and the period is exact on average. reg_clk is that of
  // the other benches, 50 MHz from 3.3 ns.

  longint core_half_cycles;
  longint core_edges;
  realtime last_core_rise;

  initial begin
    wait (core_period > 0.0);
    forever begin
      core_half_cycles++;
      #(core_half_cycles * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_edges++;
        last_core_rise = $realtime;
      end
    end
  end

  initial begin
    #3.3;
    forever begin
      reg_clk = ~reg_clk;
      #REG_HALF;
    end
  end

  // ---------------------------------------------------------------------------
  // Accesses
  //
  // Access n carries tag n mod 2^15 in its address: bit 15 is 0 for a write
  // and 1 for a read. A write's data is built from the tag, and every
  // address reads as {address, ~address}, so the data tells which address
  // answered.

  function automatic logic [31:0] word_of(logic [15:0] address);
    return {address, ~address};
  endfunction

  function automatic logic [31:0] write_data(int tag);
    return {16'hA500 ^ 16'(tag), 16'(tag)};
  endfunction

  int tag_owner [TAGS];
  int tag_latency [TAGS];
  int tag_landing [TAGS];

  bit access_write [MAX_ACCESSES];
  logic [15:0] access_address [MAX_ACCESSES];
  int access_length [MAX_ACCESSES];
  realtime acknowledged_at [MAX_ACCESSES];
  logic [31:0] answer [MAX_ACCESSES];
  int landings [MAX_ACCESSES];
  longint last_epoch [MAX_ACCESSES];
  realtime first_landing [MAX_ACCESSES];
  realtime landed_at [MAX_ACCESSES];
  bit landed_twice [MAX_ACCESSES];
  bit replayed [MAX_ACCESSES];
  bit in_flight [MAX_ACCESSES];
  bit evaluated [MAX_ACCESSES];
  bit counted_doubled [MAX_ACCESSES];

  int accesses;
  int outstanding = -1;
  int current_length;
  longint launch_edge;
  longint reset_edge;
  longint answer_edge;
  longint shortest_span = 1 << 30;
  longint longest_span;

  // counts per reset length
  int trials [LENGTHS];
  int launched [LENGTHS];
  int held [LENGTHS];
  int replays [LENGTHS];
  int lost [LENGTHS];
  int doubled [LENGTHS];
  int wrong [LENGTHS];
  int unexpected [LENGTHS];
  int phantoms [LENGTHS];
  int timeouts [LENGTHS];
  int shown [LENGTHS];
  int earliest [LENGTHS];
  int latest [LENGTHS];

  function automatic string kind(int n);
    return access_write[n] ? "write" : "read";
  endfunction

  // Below the minimum a case is the documented behaviour and is printed as
  // a note. From the minimum on it is an error.
  function automatic void report(int length, string message);
    int index = length - SHORTEST;
    if (length >= minimum_cycles)
      errors++;
    if (shown[index] < EXAMPLES) begin
      shown[index]++;
      $display("reset_length: %s: %0d cycles at %0.3f ns: %s", length >= minimum_cycles ? "error" : "note", length,
               core_period, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Responder in place of the top's core side
  //
  // It samples acc_req as the top's decode does, performs the access at its
  // landing edge and raises acc_ack for one cycle at its answer edge, both
  // counted from the edge that sampled acc_req. The synchronized core reset
  // drops an access that has not been answered.

  logic pending = 1'b0;
  int elapsed;
  logic [15:0] held_address;
  logic held_write;
  logic [31:0] held_data;
  longint epoch;

  always @(negedge port_reset_n)
    epoch++;

  function automatic void perform(logic [15:0] address, logic write, logic [31:0] data);
    int tag = int'(address[14:0]);
    int n = tag_owner[tag];
    if (n < 0 || address[15] === write || (write && data !== write_data(tag))) begin
      phantoms[current_length - SHORTEST]++;
      report(current_length, $sformatf("the port issued %s %04h with data %08h, which no access holds",
                                       write ? "a write to" : "a read of", address, data));
      return;
    end
    if (landings[n] > 0 && last_epoch[n] == epoch)
      landed_twice[n] = 1;
    if (landings[n] > 0 && last_epoch[n] != epoch)
      replayed[n] = 1;
    if (landings[n] == 0)
      first_landing[n] = $realtime;
    landings[n]++;
    last_epoch[n] = epoch;

    // an access already counted, performed once more
    if (evaluated[n] && !counted_doubled[n]) begin
      counted_doubled[n] = 1;
      doubled[access_length[n] - SHORTEST]++;
      report(access_length[n], $sformatf("%s %04h performed again at %0.3f ns, after its acknowledge at %0.3f ns",
                                         kind(n), access_address[n], $realtime, acknowledged_at[n]));
    end
    landed_at[n] = $realtime;
  endfunction

  always @(posedge core_clk or negedge port_reset_n)
    if (!port_reset_n) begin
      pending <= 1'b0;
      acc_ack <= 1'b0;
    end else begin
      acc_ack <= 1'b0;
      if (acc_req) begin
        pending <= 1'b1;
        elapsed <= 0;
        held_address <= acc_addr;
        held_write <= acc_we;
        held_data <= acc_wdata;
      end else if (pending) begin
        automatic int tag = int'(held_address[14:0]);
        if (elapsed + 1 == tag_landing[tag])
          perform(held_address, held_write, held_data);
        if (elapsed + 1 == tag_latency[tag]) begin
          acc_ack <= 1'b1;
          acc_rdata <= word_of(held_address);
          pending <= 1'b0;
        end
        elapsed <= elapsed + 1;
      end
    end

  // ---------------------------------------------------------------------------
  // Register master
  //
  // An access goes out on a rising edge of reg_clk, reg_ack is sampled on the
  // falling edge, and the pins return to 0 there, as in the other benches.
  // The acknowledge time is the rising edge at which reg_ack rose.

  bit monitoring;
  int acknowledges;
  int unknown_acknowledges;

  always @(negedge reg_clk)
    if (monitoring) begin
      if (reg_ack === 1'b1)
        acknowledges++;
      else if (reg_ack !== 1'b0)
        unknown_acknowledges++;
    end

  // phase of each launch against the core clock
  bit phase_seen [PHASE_BINS];

  task automatic access(input bit write, input int latency, input int landing, output bit timed_out);
    int n = accesses++;
    int tag = n % TAGS;
    int cycles = 0;
    logic [15:0] address = {~write, 15'(tag)};

    tag_owner[tag] = n;
    tag_latency[tag] = latency;
    tag_landing[tag] = landing;
    access_write[n] = write;
    access_address[n] = address;
    access_length[n] = current_length;
    acknowledged_at[n] = -1.0;
    launched[current_length - SHORTEST]++;

    @(posedge reg_clk);
    if (launch_edge < 0)
      launch_edge = core_edges;
    phase_seen[int'(($realtime - last_core_rise) / PHASE_BIN) % PHASE_BINS] = 1;
    outstanding = n;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? write_data(tag) : 32'h0;
    timed_out = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        timed_out = 1;
        break;
      end
    end while (reg_ack !== 1'b1);
    if (!timed_out) begin
      acknowledged_at[n] = $realtime - REG_HALF;
      answer[n] = reg_rdata;
      answer_edge = core_edges;
    end
    outstanding = -1;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (timed_out) begin
      timeouts[current_length - SHORTEST]++;
      report(current_length, $sformatf("%s %04h not acknowledged within %0d reg_clk cycles", kind(n), address,
                                       ACCESS_LIMIT));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset
  //
  // The pin falls on a falling core edge and is sampled low at exactly
  // `cycles` rising edges, the first of them the `position`-th rising edge
  // after the trial's reference edge. The access outstanding at that first
  // low sample is marked in flight.

  task automatic core_reset(input int position, input int cycles);
    @(posedge core_clk);
    repeat (position - 1)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    reset_edge = core_edges;
    if (outstanding >= 0)
      in_flight[outstanding] = 1;
    repeat (cycles - 1)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // both resets, long, after a time-out
  task automatic recover();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (2 * QUIET_CYCLES)
      @(posedge reg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  //
  // Variant bits: 0 the first access is a read, 1 and 2 the responder's
  // latency, 3 the access lands at the first edge instead of at the answer.
  // The second access is of the other kind and the third is a read. Each
  // access takes the next latency of the list.

  int trial_count;

  function automatic void evaluate(int first, int last);
    for (int n = first; n < last; n++) begin
      int index = access_length[n] - SHORTEST;
      evaluated[n] = 1;
      held[index] += in_flight[n];
      replays[index] += replayed[n];
      if (acknowledged_at[n] < 0.0)
        continue;
      if (landings[n] == 0 || first_landing[n] >= acknowledged_at[n]) begin
        lost[index]++;
        report(access_length[n], $sformatf("%s %04h acknowledged at %0.3f ns without being performed", kind(n),
                                           access_address[n], acknowledged_at[n]));
      end
      if (landed_twice[n] || (landings[n] > 1 && landed_at[n] >= acknowledged_at[n])) begin
        doubled[index]++;
        counted_doubled[n] = 1;
        report(access_length[n], $sformatf("%s %04h performed %0d times, the last at %0.3f ns, %s (acknowledged at %0.3f ns)",
                                           kind(n), access_address[n], landings[n], landed_at[n],
                                           landed_twice[n] ? "twice without a reset between" : "after its acknowledge",
                                           acknowledged_at[n]));
      end
      if (access_write[n] ? answer[n] !== 32'h0 : answer[n] !== word_of(access_address[n])) begin
        string source;
        wrong[index]++;
        if (answer[n] === 32'h0)
          source = "0";
        else if (answer[n][15:0] === ~answer[n][31:16])
          source = $sformatf("the word of %04h", answer[n][31:16]);
        else
          source = $sformatf("%08h", answer[n]);
        report(access_length[n], $sformatf("%s %04h answered with %s", kind(n), access_address[n], source));
      end
    end
  endfunction

  task automatic trial(input int length, input int position, input int variant);
    int first = accesses;
    int acknowledged_before = acknowledges;
    int answered = 0;
    bit timed_out = 0;
    int latency_index = (variant >> 1) & 3;

    current_length = length;
    trials[length - SHORTEST]++;
    launch_edge = -1;

    // every third trial a reg_clk cycle later, so that both phases of an
    // exact 5:2 ratio are launched
    repeat (QUIET_CYCLES + trial_count % 3)
      @(posedge reg_clk);
    trial_count++;

    fork
      core_reset(position, length);
      begin
        repeat (LEAD_CYCLES - 1)
          @(posedge reg_clk);
        for (int k = 0; k < ACCESSES_PER_TRIAL && !timed_out; k++) begin
          bit write = k == 2 ? 1'b0 : (k == 0) ^ variant[0];
          int latency = LATENCIES[(latency_index + k) % 4];
          access(write, latency, variant[3] ? 1 : latency, timed_out);
          answered += !timed_out;
        end
      end
    join

    begin
      int offset = int'(reset_edge - launch_edge);
      int index = length - SHORTEST;
      if (offset < earliest[index])
        earliest[index] = offset;
      if (offset > latest[index])
        latest[index] = offset;
      if (!timed_out && answer_edge - launch_edge < shortest_span)
        shortest_span = answer_edge - launch_edge;
      if (!timed_out && answer_edge - launch_edge > longest_span)
        longest_span = answer_edge - launch_edge;
    end

    repeat (QUIET_CYCLES)
      @(posedge reg_clk);
    if (acknowledges - acknowledged_before != answered) begin
      unexpected[length - SHORTEST] += acknowledges - acknowledged_before - answered;
      report(length, $sformatf("%0d acknowledges for %0d answered accesses", acknowledges - acknowledged_before,
                               answered));
    end
    evaluate(first, accesses);
    if (timed_out)
      recover();
  endtask

  // ---------------------------------------------------------------------------
  // Verdict

  task automatic finish_run();
    int failures = 0;
    int phases = 0;
    int period_bins = int'($ceil(core_period / PHASE_BIN));

    foreach (phase_seen[bin])
      phases += phase_seen[bin];
    $display("reset_length: period %0.3f ns, minimum %0d cycles, %0d trials, launches in %0d of %0d phase bins of %0.1f ns",
             core_period, minimum_cycles, trial_count, phases, period_bins, PHASE_BIN);
    $display("reset_length: reset delay %0.3f ns, %0d rounds, the accesses of a trial acknowledged %0d to %0d core edges after the first launch",
             reset_delay, rounds, shortest_span, longest_span);
    for (int index = 0; index < LENGTHS; index++) begin
      int length = index + SHORTEST;
      $display("reset_length: length %0d: %0d trials, %0d accesses, %0d in flight at a reset, %0d replayed, %0d lost, %0d doubled, %0d wrong data, %0d unexpected acknowledges, %0d phantom, %0d time-outs, resets from %0d to %0d core edges after the first launch",
               length, trials[index], launched[index], held[index], replays[index], lost[index], doubled[index],
               wrong[index], unexpected[index], phantoms[index], timeouts[index], earliest[index], latest[index]);
      if (length >= minimum_cycles) begin
        failures += lost[index] + doubled[index] + wrong[index] + unexpected[index] + phantoms[index] + timeouts[index];
        if (held[index] == 0 || replays[index] == 0) begin
          errors++;
          $display("reset_length: error: no access was in flight at a reset of %0d cycles, or none was performed again", length);
        end
      end
    end
    if (unknown_acknowledges != 0) begin
      errors++;
      $display("reset_length: error: reg_ack unknown at %0d falling edges", unknown_acknowledges);
    end
    $display("reset_length: %0d failures at %0d cycles or more, %0d errors", failures, minimum_cycles, errors);
    if (errors == 0) begin
      $display("RESET LENGTH PASS");
    end else begin
      $display("RESET LENGTH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    foreach (tag_owner[tag])
      tag_owner[tag] = -1;
    for (int index = 0; index < LENGTHS; index++) begin
      earliest[index] = POSITIONS;
      latest[index] = -POSITIONS;
    end
    wait (core_period > 0.0);

    // both resets from power-up
    repeat (12)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (QUIET_CYCLES)
      @(negedge reg_clk);
    monitoring = 1;

    for (int round = 0; round < rounds; round++)
      for (int variant = 0; variant < VARIANTS; variant++)
        for (int position = 1; position <= POSITIONS; position++)
          for (int length = SHORTEST; length <= LONGEST; length++)
            trial(length, position, variant);
    finish_run();
  end

endmodule

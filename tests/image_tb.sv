// Demodulation image at twice the NCO frequency, seen in the calibrated voltage

`timescale 1ns / 1ps

module image_tb;

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int CAVITIES = 4;
  localparam int RECORDS = 256;
  localparam real PI = 3.14159265358979323846;
  localparam real TWO_TO_32 = 4294967296.0;

  // top registers
  localparam logic [15:0] PROGRAM_FREQ = 16'h000F;
  localparam logic [15:0] PROGRAM_TABLE = 16'h0400;

  // cavity registers, offsets
  localparam logic [11:0] CAVITY_CONTROL = 12'h001;
  localparam logic [11:0] CAVITY_STATUS = 12'h002;
  localparam logic [11:0] PHASE_OFFSET = 12'h003;
  localparam logic [11:0] NCO_TABLE = 12'h100;
  localparam logic [11:0] CAL_TABLE = 12'h200;
  localparam logic [11:0] CAPTURE_BUFFER = 12'h400;

  // default event codes
  localparam logic [7:0] EVENT_START = 8'h01;
  localparam logic [7:0] EVENT_CAPTURE = 8'h05;

  // gap voltage, about half of the 14-bit range
  localparam real AMPLITUDE = 4096.0;
  localparam real GAP_PHASE [CAVITIES] = '{0.10, 0.35, -0.20, 0.45};
  localparam logic [15:0] OFFSETS [CAVITIES] = '{16'h0A3B, 16'h4C1F, 16'h93ED, 16'hD86C};

  // Unity calibration after the CIC's residual gain R^3 / 2^SH.
  localparam real CIC_GAIN = real'(R * R * R) / (2.0 ** CIC_SHIFT);
  localparam int UNITY_GAIN = int'(16384.0 / CIC_GAIN);

  // The wanted term of x * (c - j s) is half the amplitude at the table's scale.
  localparam real UNIT_VOLT = AMPLITUDE / 2.0 * 32767.0 / 4096.0 * CIC_GAIN * UNITY_GAIN / 65536.0;

  // The offset removal sees a constant sample until the NCO starts, and its
  // mean can then be some 400 LSB off. A record must come from a frame that
  // began 12 of its time constants later, which leaves under 0.01 LSB, and
  // that is long after the CIC and the canceller settled.
  localparam int SETTLE_CYCLES = 12 * 4096;
  localparam int ACCESS_LIMIT = 200;

  // bench tolerances on the mean voltage, which the image averages out of
  localparam real MEAN_TOLERANCE = 0.01;
  localparam real PHASE_TOLERANCE_DEGREES = 1.0;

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
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire [TOP_CHAINS-1:0] scan_out;
  logic signed [13:0] sample [CAVITIES];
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  real core_clk_mhz;
  real limit_pct = 1.0;
  real modulation_pct = 0.0;
  real table_scale = 1.0;
  int offset_lsb = 0;
  real harmonic_pct = 0.0;
  int harmonic_phases = 1;
  real harmonic_turns = 0.0;
  real points_khz [$];
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("image: error: %s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // The sweep points are in kHz, so their NCO words need the core clock's
  // frequency. A run without it stops here.
  initial begin
    if (!$value$plusargs("core_clk_mhz=%f", core_clk_mhz) || core_clk_mhz <= 0.0) begin
      $display("image: error: no core clock frequency given (+core_clk_mhz=F)");
      $display("IMAGE FAIL");
      $finish;
    end
    forever #(500.0 / core_clk_mhz) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Core edge count
  //
  // Edge 0 is the fourth rising edge at which core_rst_n is sampled high.
  // core_rst_n only moves on falling edges, so the count never races it.

  int high_edges;
  longint edge_count = -1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      high_edges = 0;
    else
      high_edges++;
    edge_count = high_edges >= 4 ? longint'(high_edges - 4) : -1;
  end

  // ---------------------------------------------------------------------------
  // Gap voltage
  //
  // The NCO accumulator is 0 until the program's word reaches the partition
  // input register at edge start_edge, and grows by the word every edge after:
  // acc(t) = word * (t - start_edge). The sample captured at edge t reaches
  // the mixer one edge later, through the offset removal, with the table angle
  // of acc(t - 3), so it is computed from that phase, at full precision, plus
  // the cavity's offset and its own gap-voltage phase.

  logic [31:0] nco_word_now;
  longint start_edge = -1;

  function automatic real accumulator_turns(longint t);
    longint steps = (start_edge < 0 || t < start_edge) ? 0 : t - start_edge;
    longint unsigned phase = (longint'(nco_word_now) * steps) & 64'hFFFF_FFFF;
    return real'(phase) / TWO_TO_32;
  endfunction

  function automatic int gap_sample(int c, longint t);
    real turns = accumulator_turns(t - 3) + real'(OFFSETS[c]) / 65536.0 + GAP_PHASE[c];
    real envelope = AMPLITUDE * (1.0 + modulation_pct / 100.0 * $cos(2.0 * PI * real'(t) / (37.0 * R)));
    real harmonic = AMPLITUDE * harmonic_pct / 100.0 * $cos(4.0 * PI * turns + 2.0 * PI * harmonic_turns);
    return int'(envelope * $cos(2.0 * PI * turns) + harmonic) + offset_lsb;
  endfunction

  // The sample for edge t goes out on the falling edge before it.
  bit range_reported;

  always @(negedge core_clk) begin
    for (int c = 0; c < CAVITIES; c++) begin
      int value = edge_count < 0 ? 0 : gap_sample(c, edge_count + 1);
      if ((value > 8191 || value < -8192) && !range_reported) begin
        fail($sformatf("cavity %0d sample %0d outside 14 bits", c, value));
        range_reported = 1;
      end
      sample[c] = 14'(value);
    end
  end

  // The program amplitude is 0 and the loop is open, so every drive sample
  // must be 0 while a point is measured.
  bit watch_drive;

  always @(negedge core_clk) begin
    if (watch_drive)
      for (int c = 0; c < CAVITIES; c++)
        if (drive[c] !== 16'sd0) begin
          fail($sformatf("cavity %0d drive %0d while the program amplitude is 0", c, drive[c]));
          watch_drive = 0;
        end
  end

  // The self-test takes the offset removal out by holding its accumulator at
  // 0, which keeps its cycle, so that a sample offset reaches the mixer.
  initial begin
    if ($test$plusargs("hold_offset_removal")) begin
      force dut.u_cavity0.u_offset.accumulator = '0;
      force dut.u_cavity1.u_offset.accumulator = '0;
      force dut.u_cavity2.u_offset.accumulator = '0;
      force dut.u_cavity3.u_offset.accumulator = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register master
  //
  // An access goes out on a rising edge of reg_clk, reg_ack is sampled on the
  // falling edge, and reg_req falls there too.

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("access to %h not acknowledged within %0d reg_clk cycles", addr, ACCESS_LIMIT));
        $display("IMAGE FAIL");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
    if ($isunknown(data))
      fail($sformatf("read of %h returned %h", addr, data));
  endtask

  function automatic logic [15:0] cavity_address(int c, logic [11:0] offset);
    return {4'(c + 1), offset};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets, events and timing

  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(posedge core_clk);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_edge(0);
  endtask

  // Returns e, the first edge that samples the strobe high.
  task automatic send_event(input logic [7:0] code, output longint sampled);
    @(negedge core_clk);
    evt_code = code;
    evt_strobe = 1'b1;
    sampled = edge_count + 1;
    repeat (4)
      @(negedge core_clk);
    evt_strobe = 1'b0;
    repeat (4)
      @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tables and settings

  function automatic logic [31:0] quarter_wave(int j);
    real angle = PI / 2.0 * (j + 0.5) / 256.0;
    int sine = int'(table_scale * 32767.0 * $sin(angle));
    int cosine = int'(table_scale * 32767.0 * $cos(angle));
    return {16'(sine), 16'(cosine)};
  endfunction

  // smallest and largest word magnitude, 32768 = 1
  task automatic table_magnitudes();
    real smallest = 2.0;
    real largest = 0.0;
    for (int j = 0; j < 256; j++) begin
      logic [31:0] word = quarter_wave(j);
      real sine = real'(signed'(word[31:16]));
      real cosine = real'(signed'(word[15:0]));
      real magnitude = $sqrt(sine * sine + cosine * cosine) / 32768.0;
      if (magnitude < smallest)
        smallest = magnitude;
      if (magnitude > largest)
        largest = magnitude;
    end
    $display("FIGURE image_table_magnitude_min %0.5f", smallest);
    $display("FIGURE image_table_magnitude_max %0.5f", largest);
  endtask

  function automatic logic [31:0] frequency_word(real khz);
    return 32'(longint'(khz / (1000.0 * core_clk_mhz) * TWO_TO_32 + 0.5));
  endfunction

  function automatic string mhz_label(real khz);
    string text = $sformatf("%0.4f", khz / 1000.0);
    while (text.len() > 1 && text[text.len() - 1] == "0")
      text = text.substr(0, text.len() - 2);
    if (text[text.len() - 1] == ".")
      text = text.substr(0, text.len() - 2);
    return text;
  endfunction

  // comma-separated list of frequencies in kHz
  function automatic void parse_points(string text);
    int first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        real value;
        if (i > first && $sscanf(text.substr(first, i - 1), "%f", value) == 1)
          points_khz.push_back(value);
        else
          fail($sformatf("cannot read the sweep point list '%s'", text));
        first = i + 1;
      end
    end
  endfunction

  task automatic load_tables();
    for (int c = 0; c < CAVITIES; c++)
      for (int j = 0; j < 256; j++) begin
        reg_write(cavity_address(c, NCO_TABLE + 12'(j)), quarter_wave(j));
        reg_write(cavity_address(c, CAL_TABLE + 12'(j)), 32'(UNITY_GAIN));
      end
  endtask

  // ---------------------------------------------------------------------------
  // One sweep point
  //
  // The program holds entry 0 at the point's word with amplitude 0 and the
  // loop open, so the drive stays 0. START is sent as an event because its
  // timing is exact. It is taken at the first step edge T at or after e + 3,
  // and after the fetch frame the partitions see the word in fw(T + R + 2),
  // which is where the accumulator starts to grow.

  task automatic measure_point(input real khz, output real ripple_pct);
    logic [31:0] word = frequency_word(khz);
    logic [31:0] data;
    longint sampled;
    longint step_edge;
    longint capture_edge;
    real worst = 0.0;
    real expected_volt = UNIT_VOLT * table_scale;

    watch_drive = 0;
    core_reset();
    watch_drive = 1;
    nco_word_now = word;
    start_edge = -1;

    reg_write(PROGRAM_TABLE + 16'd0, word);
    reg_write(PROGRAM_TABLE + 16'd1, 32'h0);
    reg_write(PROGRAM_TABLE + 16'd2, word);
    reg_write(PROGRAM_TABLE + 16'd3, 32'h0);
    for (int c = 0; c < CAVITIES; c++) begin
      reg_write(cavity_address(c, PHASE_OFFSET), 32'(OFFSETS[c]));
      reg_write(cavity_address(c, CAVITY_CONTROL), 32'h1);
    end

    send_event(EVENT_START, sampled);
    step_edge = sampled + 3;
    while ((step_edge - 2) % R != 0)
      step_edge++;
    start_edge = step_edge + R + 2;

    wait_edge(start_edge + 4 + SETTLE_CYCLES);
    reg_read(PROGRAM_FREQ, data);
    if (data !== word)
      fail($sformatf("program frequency %h, expected %h", data, word));
    wait_edge(edge_count + (RECORDS + 1) * R);
    send_event(EVENT_CAPTURE, capture_edge);
    wait_edge(capture_edge + 4 + 2 * R);

    for (int c = 0; c < CAVITIES; c++) begin
      logic [31:0] status;
      int pointer;
      real magnitude [RECORDS];
      real sum_magnitude = 0.0;
      real sum_i = 0.0;
      real sum_q = 0.0;
      real mean;
      real smallest = 1.0e9;
      real largest = 0.0;
      real mean_volt;
      real phase_error;
      real deviation;

      reg_read(cavity_address(c, CAVITY_STATUS), status);
      if (status[1] !== 1'b1)
        fail($sformatf("cavity %0d capture buffer not frozen after the capture event", c));
      pointer = int'(status[15:8]);

      // oldest record first
      for (int k = 0; k < RECORDS; k++) begin
        int entry = (pointer + k) % RECORDS;
        real volt_i;
        real volt_q;
        reg_read(cavity_address(c, CAPTURE_BUFFER + 12'(2 * entry)), data);
        volt_i = real'(signed'(data[15:0]));
        volt_q = real'(signed'(data[31:16]));
        magnitude[k] = $sqrt(volt_i * volt_i + volt_q * volt_q);
        sum_magnitude += magnitude[k];
        sum_i += volt_i;
        sum_q += volt_q;
        if (magnitude[k] < smallest)
          smallest = magnitude[k];
        if (magnitude[k] > largest)
          largest = magnitude[k];
      end
      mean = sum_magnitude / RECORDS;
      deviation = (largest - mean > mean - smallest) ? largest - mean : mean - smallest;

      // The image averages out of the complex mean, which must be the wanted
      // voltage. A miss means the bench, not the image, is wrong.
      mean_volt = $sqrt(sum_i * sum_i + sum_q * sum_q) / RECORDS;
      phase_error = $atan2(sum_q, sum_i) / (2.0 * PI) - GAP_PHASE[c];
      phase_error = (phase_error - $floor(phase_error + 0.5)) * 360.0;
      $display("image: %s MHz cavity %0d: |V| mean %0.2f, min %0.2f, max %0.2f, %s",
               mhz_label(khz), c, mean, smallest, largest,
               $sformatf("complex mean %0.2f (expected %0.2f), phase error %0.3f deg", mean_volt, expected_volt,
                         phase_error));
      if (mean_volt < expected_volt * (1.0 - MEAN_TOLERANCE) || mean_volt > expected_volt * (1.0 + MEAN_TOLERANCE))
        fail($sformatf("cavity %0d mean voltage %0.2f, the gap voltage gives %0.2f", c, mean_volt, expected_volt));
      if (phase_error > PHASE_TOLERANCE_DEGREES || phase_error < -PHASE_TOLERANCE_DEGREES)
        fail($sformatf("cavity %0d mean voltage %0.3f deg off the gap voltage's phase", c, phase_error));

      if (mean > 0.0 && 100.0 * deviation / mean > worst)
        worst = 100.0 * deviation / mean;
    end
    ripple_pct = worst;
  endtask

  // ---------------------------------------------------------------------------
  // Sweep

  initial begin : main
    string list;
    real worst;
    int misses;

    for (int c = 0; c < CAVITIES; c++)
      sample[c] = '0;
    void'($value$plusargs("limit_pct=%f", limit_pct));
    void'($value$plusargs("modulation_pct=%f", modulation_pct));
    void'($value$plusargs("table_scale=%f", table_scale));
    void'($value$plusargs("offset_lsb=%d", offset_lsb));
    void'($value$plusargs("harmonic_pct=%f", harmonic_pct));
    void'($value$plusargs("harmonic_phases=%d", harmonic_phases));
    if (harmonic_phases < 1) begin
      fail($sformatf("%0d harmonic phases, at least 1 is needed", harmonic_phases));
      harmonic_phases = 1;
    end
    if ($value$plusargs("points_khz=%s", list))
      parse_points(list);
    else
      fail("no sweep points given (+points_khz=F1,F2,...)");

    // about 0.6 ms of simulated time per measurement, so 2 ms each
    fork
      begin
        #(2.0e6 * (points_khz.size() * harmonic_phases + 1) * 1ns);
        $display("image: error: watchdog, the sweep did not finish");
        $display("IMAGE FAIL");
        $finish;
      end
    join_none

    // both domains from power-up
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_edge(4);
    load_tables();
    table_magnitudes();
    worst = 0.0;
    misses = 0;
    $display("image: core_clk %0.3f MHz, tables loaded at %0.1f us, limit %0.3f%%, modulation %0.3f%%", core_clk_mhz,
             $realtime / 1000.0, limit_pct, modulation_pct);
    $display("image: table scale %0.4f, sample offset %0d LSB, second harmonic %0.3f%% in %0d phases%s",
             table_scale, offset_lsb, harmonic_pct, harmonic_phases,
             $test$plusargs("hold_offset_removal") ? ", offset removal held off" : "");

    // A point's figure is the worst over the harmonic's phases, which are
    // spread evenly over one turn of the harmonic.
    // The block's variables are static, so they are cleared for each point.
    foreach (points_khz[p]) begin
      real point_worst;
      real worst_turns;
      int phases_over;
      point_worst = 0.0;
      worst_turns = 0.0;
      phases_over = 0;
      for (int phase = 0; phase < harmonic_phases; phase++) begin
        real ripple;
        harmonic_turns = real'(phase) / real'(harmonic_phases);
        measure_point(points_khz[p], ripple);

        // the verdict is taken on the figure as printed
        ripple = $floor(ripple * 10000.0 + 0.5) / 10000.0;
        if (harmonic_phases > 1)
          $display("image: %s MHz, harmonic phase %0.4f turn: ripple %0.4f%%", mhz_label(points_khz[p]),
                   harmonic_turns, ripple);
        if (ripple > limit_pct)
          phases_over++;
        if (ripple > point_worst) begin
          point_worst = ripple;
          worst_turns = harmonic_turns;
        end
      end
      $display("FIGURE image_ripple_pct_%s %0.4f", mhz_label(points_khz[p]), point_worst);
      if (harmonic_phases > 1) begin
        $display("FIGURE image_worst_phase_turns_%s %0.4f", mhz_label(points_khz[p]), worst_turns);
        $display("FIGURE image_phases_over_limit_%s %0d", mhz_label(points_khz[p]), phases_over);
      end
      if (point_worst > worst)
        worst = point_worst;
      if (point_worst > limit_pct)
        misses++;
    end
    $display("FIGURE image_ripple_pct_worst %0.4f", worst);
    $display("image: %0d of %0d sweep points over %0.3f%%", misses, points_khz.size(), limit_pct);

    if (errors == 0 && misses == 0 && points_khz.size() > 0)
      $display("IMAGE PASS");
    else
      $display("IMAGE FAIL");
    $finish;
  end

endmodule

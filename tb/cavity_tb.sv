// Partition testbench: the cavity's own ports across its core reset

`timescale 1ns / 1ps

module cavity_tb;

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;

  // cavity registers, offsets
  localparam logic [11:0] CAVITY_ID = 12'h000;
  localparam logic [11:0] CAVITY_STATUS = 12'h002;
  localparam logic [11:0] TUNE_KP = 12'h006;
  localparam logic [11:0] CAPTURE_POST = 12'h008;
  localparam logic [11:0] CAPTURE_COMMAND = 12'h009;

  localparam logic [31:0] CAVITY_ID_VALUE = 32'h4341_0100;
  localparam logic [31:0] KP_PATTERN = 32'h0000_1234;
  localparam int ACK_LIMIT = 16;
  localparam int RESET_CYCLES = 10;

  // pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic frame = 1'b0;
  logic [SAMPLE_BITS-1:0] sample = '0;
  logic [FREQ_BITS-1:0] freq_word = '0;
  logic [SETPOINT_BITS-1:0] setpoint_i = '0;
  logic [SETPOINT_BITS-1:0] setpoint_q = '0;
  logic rb_req = 1'b0;
  logic rb_we = 1'b0;
  logic [RB_ADDR_BITS-1:0] rb_addr = '0;
  logic [DATA_BITS-1:0] rb_wdata = '0;
  logic capture_trigger = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CAVITY_CHAINS-1:0] scan_in = '0;
  wire [DRIVE_BITS-1:0] drive;
  wire [TUNE_BITS-1:0] tune;
  wire tune_valid;
  wire [VOLT_BITS-1:0] volt_i;
  wire [VOLT_BITS-1:0] volt_q;
  wire volt_valid;
  wire rb_ack;
  wire [DATA_BITS-1:0] rb_rdata;
  wire [CAVITY_CHAINS-1:0] scan_out;

  cavity dut (
    .sample          (sample),
    .drive           (drive),
    .tune            (tune),
    .tune_valid      (tune_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .frame           (frame),
    .freq_word       (freq_word),
    .setpoint_i      (setpoint_i),
    .setpoint_q      (setpoint_q),
    .volt_i          (volt_i),
    .volt_q          (volt_q),
    .volt_valid      (volt_valid),
    .rb_req          (rb_req),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .capture_trigger (capture_trigger),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  string test_name;
  int errors;
  real core_period = 8.695;

  // ---------------------------------------------------------------------------
  // Reporting

  // edges since the reset ended: edge 0 is the first at which core_rst_n is high
  longint edge_count = -1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] edge %0d (%0t): %s", test_name, edge_count, $realtime, message);
  endfunction

  function automatic void step(string message);
    $display("[%s] edge %0d: -- %s", test_name, edge_count, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock and frame strobe

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      core_period = requested;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    edge_count <= core_rst_n ? edge_count + 1 : -1;

  // The top's strobe is high just after every edge t with t mod R = 0, and
  // low while the core is in reset. The testbench moves every input on the
  // falling edge, half a cycle later.
  always @(negedge core_clk)
    frame = core_rst_n && edge_count >= 0 && edge_count % R == 0;

  // ---------------------------------------------------------------------------
  // Register bus

  int acks_expected;
  int acks_seen;

  always @(negedge core_clk)
    if (rb_ack === 1'b1) begin
      acks_seen++;
      if (acks_seen > acks_expected)
        fail("rb_ack with no access outstanding");
    end

  // An access is outstanding from the edge that samples rb_req, so the
  // acknowledge must come at most ACK_LIMIT edges after it.
  task automatic wait_ack(input longint request_edge, output logic [31:0] data, output longint ack_edge);
    acks_expected++;
    while (rb_ack !== 1'b1) begin
      if (edge_count - request_edge >= ACK_LIMIT) begin
        fail($sformatf("no rb_ack within %0d cycles of the request at edge %0d", ACK_LIMIT, request_edge));
        data = 'x;
        ack_edge = edge_count;
        return;
      end
      @(negedge core_clk);
    end
    data = rb_rdata;
    ack_edge = edge_count;
    @(negedge core_clk);
  endtask

  task automatic bus_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] data, output longint request_edge, output longint ack_edge);
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_we = we;
    rb_addr = addr;
    rb_wdata = wdata;
    request_edge = edge_count + 1;
    @(negedge core_clk);
    rb_req = 1'b0;
    rb_we = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    wait_ack(request_edge, data, ack_edge);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    longint request_edge;
    longint ack_edge;
    bus_access(1'b1, addr, wdata, data, request_edge, ack_edge);
    if (data !== '0)
      fail($sformatf("write to 0x%03h returned rb_rdata 0x%08h", addr, data));
  endtask

  task automatic bus_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    longint request_edge;
    longint ack_edge;
    bus_access(1'b0, addr, '0, data, request_edge, ack_edge);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Capture status

  // Records are written at T_k + 7 = kR + 9 for every frame k while the
  // buffer is not frozen, so a pointer read between two edges lies between
  // the counts of records up to each. The runs are too short to wrap it.
  function automatic int records_by(longint at_edge);
    return at_edge < 9 ? 0 : int'((at_edge - 9) / R) + 1;
  endfunction

  task automatic expect_capture(input bit frozen, input bit recording, input string what);
    logic [31:0] data;
    longint request_edge;
    longint ack_edge;
    int pointer;
    int low;
    int high;
    bus_access(1'b0, CAVITY_STATUS, '0, data, request_edge, ack_edge);
    pointer = int'(data[15:8]);
    if (data[1] !== frozen)
      fail($sformatf("%s: capture frozen reads %b, expected %b (STATUS 0x%08h)", what, data[1], frozen, data));
    if (recording) begin
      low = records_by(request_edge - 1);
      high = records_by(ack_edge);
    end else begin
      low = 0;
      high = 0;
    end
    if (pointer < low || pointer > high)
      fail($sformatf("%s: capture pointer reads %0d, expected %0d to %0d", what, pointer, low, high));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic enter_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES - 1)
      @(negedge core_clk);
  endtask

  // ends the reset on the next falling edge, so the rising edge after it is edge 0
  task automatic leave_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_trigger();
    @(negedge core_clk);
    capture_trigger = 1'b1;
    @(negedge core_clk);
    capture_trigger = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run

  // Every input is registered, and a register in reset holds its reset
  // value, so a strobe that only the last edge in reset samples is lost.
  // The same strobes one cycle later are the first that the partition takes:
  // the trigger at edge 1 freezes the buffer at once, since CAPTURE_POST is 0
  // after reset, before the first record at edge 9.
  task automatic run_reset_edges();
    logic [31:0] data;
    longint ack_edge;

    step("power-up");
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2 * R)
      @(negedge core_clk);
    bus_expect(CAVITY_ID, CAVITY_ID_VALUE, "identifier");
    expect_capture(1'b0, 1'b1, "after power-up");

    step("trigger and write sampled at the last edge in reset");
    enter_reset();
    capture_trigger = 1'b1;
    rb_req = 1'b1;
    rb_we = 1'b1;
    rb_addr = TUNE_KP;
    rb_wdata = KP_PATTERN;
    leave_reset();
    capture_trigger = 1'b0;
    rb_req = 1'b0;
    rb_we = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    repeat (4 * R)
      @(negedge core_clk);
    expect_capture(1'b0, 1'b1, "trigger in reset");
    bus_expect(TUNE_KP, '0, "write in reset");

    step("trigger and write sampled at edge 0");
    enter_reset();
    leave_reset();
    capture_trigger = 1'b1;
    rb_req = 1'b1;
    rb_we = 1'b1;
    rb_addr = TUNE_KP;
    rb_wdata = KP_PATTERN;
    @(negedge core_clk);
    capture_trigger = 1'b0;
    rb_req = 1'b0;
    rb_we = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    wait_ack(0, data, ack_edge);
    if (data !== '0)
      fail($sformatf("write at edge 0 returned rb_rdata 0x%08h", data));
    repeat (4 * R)
      @(negedge core_clk);
    expect_capture(1'b1, 1'b0, "trigger at edge 0");
    bus_expect(TUNE_KP, KP_PATTERN, "write at edge 0");

    step("reset while a capture counts");
    bus_write(CAPTURE_COMMAND, 32'h2);
    bus_write(CAPTURE_POST, 32'd100);
    pulse_trigger();
    repeat (2 * R)
      @(negedge core_clk);
    bus_expect(CAPTURE_POST, 32'd100, "post count");
    enter_reset();
    leave_reset();
    repeat (4 * R)
      @(negedge core_clk);
    expect_capture(1'b0, 1'b1, "reset while counting");
    bus_expect(CAPTURE_POST, '0, "post count after reset");
    bus_expect(TUNE_KP, '0, "gain after reset");

    step("trigger after the reset");
    pulse_trigger();
    repeat (R)
      @(negedge core_clk);
    begin
      logic [31:0] status;
      longint request_edge;
      bus_access(1'b0, CAVITY_STATUS, '0, status, request_edge, ack_edge);
      if (status[1] !== 1'b1)
        fail($sformatf("trigger after the reset: capture not frozen (STATUS 0x%08h)", status));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_edges";

    fork
      begin
        #(200_000 * 1ns);
        fail("watchdog: run not finished after 200 us");
        $display("BENCH FAIL [%s] watchdog", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "reset_edges": run_reset_edges();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    repeat (4 * R)
      @(negedge core_clk);
    if (acks_seen != acks_expected)
      fail($sformatf("%0d accesses, %0d acknowledged", acks_expected, acks_seen));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule

// Unit testbench of the partition's register read-back (cavity_registers)

`timescale 1ns / 1ps

module readback_tb;

  import anhinga_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] PHASE_OFFSET = 12'h003;
  localparam logic [11:0] BIN_BASE = 12'h004;
  localparam logic [11:0] BIN_SHIFT = 12'h005;
  localparam logic [11:0] TUNE_KP = 12'h006;
  localparam logic [11:0] TUNE_KI = 12'h007;
  localparam logic [11:0] CAPTURE_POST = 12'h008;
  localparam logic [11:0] CAPTURE_COMMAND = 12'h009;
  localparam logic [11:0] BIN = 12'h00A;
  localparam logic [11:0] TUNE = 12'h00B;
  localparam logic [11:0] REVISION = 12'h00D;
  localparam logic [11:0] UNMAPPED = 12'h0F0;
  localparam logic [11:0] NCO_WORD = 12'h105;
  localparam logic [11:0] CAL_WORD = 12'h2A0;
  localparam logic [11:0] BIAS_WORD = 12'h3FF;
  localparam logic [11:0] CAPTURE_WORD = 12'h401;

  // bus and unit pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rb_req = 1'b0;
  logic rb_we = 1'b0;
  logic [11:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic [7:0] bin = '0;
  logic [15:0] tune = '0;
  logic capture_frozen = 1'b0;
  logic [7:0] capture_pointer = '0;
  logic [3:0] table_ack = '0;
  logic nco_refused = 1'b0;
  logic [31:0] table_rdata [4];
  wire rb_ack;
  wire [31:0] rb_rdata;
  wire run;
  wire tune_en;
  wire [15:0] phase_offset;
  wire [31:0] bin_base;
  wire [4:0] bin_shift;
  wire [15:0] tune_kp;
  wire [15:0] tune_ki;
  wire [7:0] capture_post;
  wire capture_trigger_cmd;
  wire capture_rearm_cmd;
  wire [3:0] table_req;
  wire [3:0] table_we;
  wire [7:0] nco_addr;
  wire [7:0] cal_addr;
  wire [7:0] bias_addr;
  wire [8:0] capture_addr;
  wire [31:0] table_wdata [4];

  // The bench drives the partition's pins, and these registers take them as
  // the partition's input registers do.
  logic rb_req_q;
  logic rb_we_q;
  logic [11:0] rb_addr_q;
  logic [31:0] rb_wdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req_q <= 1'b0;
      rb_we_q <= 1'b0;
      rb_addr_q <= '0;
      rb_wdata_q <= '0;
    end else begin
      rb_req_q <= rb_req;
      rb_we_q <= rb_we;
      rb_addr_q <= rb_addr;
      rb_wdata_q <= rb_wdata;
    end
  end

  cavity_registers dut (
    .clk(clk),
    .rst_n(rst_n),
    .rb_req(rb_req_q),
    .rb_we(rb_we_q),
    .rb_addr(rb_addr_q),
    .rb_wdata(rb_wdata_q),
    .pin_req(rb_req),
    .pin_we(rb_we),
    .pin_addr(rb_addr),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata),
    .run(run),
    .tune_en(tune_en),
    .phase_offset(phase_offset),
    .bin_base(bin_base),
    .bin_shift(bin_shift),
    .tune_kp(tune_kp),
    .tune_ki(tune_ki),
    .capture_post(capture_post),
    .capture_trigger_cmd(capture_trigger_cmd),
    .capture_rearm_cmd(capture_rearm_cmd),
    .bin(bin),
    .tune(tune),
    .capture_frozen(capture_frozen),
    .capture_pointer(capture_pointer),
    .nco_tbl_req(table_req[0]),
    .nco_tbl_we(table_we[0]),
    .nco_tbl_addr(nco_addr),
    .nco_tbl_wdata(table_wdata[0]),
    .nco_tbl_ack(table_ack[0]),
    .nco_tbl_rdata(table_rdata[0]),
    .nco_tbl_refused(nco_refused),
    .cal_tbl_req(table_req[1]),
    .cal_tbl_we(table_we[1]),
    .cal_tbl_addr(cal_addr),
    .cal_tbl_wdata(table_wdata[1]),
    .cal_tbl_ack(table_ack[1]),
    .cal_tbl_rdata(table_rdata[1]),
    .bias_tbl_req(table_req[2]),
    .bias_tbl_we(table_we[2]),
    .bias_tbl_addr(bias_addr),
    .bias_tbl_wdata(table_wdata[2]),
    .bias_tbl_ack(table_ack[2]),
    .bias_tbl_rdata(table_rdata[2]),
    .capture_tbl_req(table_req[3]),
    .capture_tbl_we(table_we[3]),
    .capture_tbl_addr(capture_addr),
    .capture_tbl_wdata(table_wdata[3]),
    .capture_tbl_ack(table_ack[3]),
    .capture_tbl_rdata(table_rdata[3])
  );

  always #5 clk = ~clk;

  int errors;
  int accesses;
  int answers;
  longint edge_count;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk)
    if (rb_ack === 1'b1)
      answers++;

  function automatic void fail(string message);
    errors++;
    $display("readback: edge %0d: %s", edge_count, message);
  endfunction

  // One access. The pins are driven for one cycle from a falling edge. The
  // next rising edge loads the input registers and the read selects, and
  // rb_ack must be high just after the one after that, as at release 1.0.
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        input int wait_edges, output logic [31:0] data);
    longint request_edge;
    @(negedge clk);
    rb_req = 1'b1;
    rb_we = we;
    rb_addr = addr;
    rb_wdata = wdata;
    accesses++;
    @(negedge clk);
    request_edge = edge_count;
    rb_req = 1'b0;
    rb_we = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    repeat (wait_edges - 1) begin
      if (rb_ack === 1'b1)
        fail($sformatf("access to %03h answered early", addr));
      @(negedge clk);
    end
    if (rb_ack !== 1'b1)
      fail($sformatf("access to %03h not answered %0d edges after its request", addr, wait_edges));
    data = rb_rdata;
    if (edge_count - request_edge != longint'(wait_edges - 1))
      fail("edge count out of step");
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    access(1'b1, addr, wdata, 2, data);
    if (data !== '0)
      fail($sformatf("write to %03h answered %08h", addr, data));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, addr, '0, 2, data);
    if (data !== expected)
      fail($sformatf("read of %03h gave %08h, expected %08h", addr, data, expected));
  endtask

  // A table access: the unit acknowledges `delay` cycles after the request
  // with its word, and the answer follows at the next edge.
  task automatic table_access(input int index, input bit we, input logic [11:0] addr, input logic [31:0] word,
                              input bit refused, input logic [31:0] expected);
    logic [31:0] data;
    @(negedge clk);
    rb_req = 1'b1;
    rb_we = we;
    rb_addr = addr;
    accesses++;
    @(negedge clk);
    if (table_req[index] !== 1'b1 || table_we[index] !== we)
      fail($sformatf("table %0d request not passed on", index));
    rb_req = 1'b0;
    rb_we = 1'b0;
    rb_addr = '0;
    repeat (3)
      @(negedge clk);
    table_ack[index] = 1'b1;
    nco_refused = refused;
    table_rdata[index] = word;
    @(negedge clk);
    table_ack[index] = 1'b0;
    nco_refused = 1'b0;
    table_rdata[index] = 32'hDEAD_BEEF;
    if (rb_ack !== 1'b1)
      fail($sformatf("table access to %03h not answered at the edge after its acknowledge", addr));
    data = rb_rdata;
    if (data !== expected)
      fail($sformatf("table access to %03h gave %08h, expected %08h", addr, data, expected));
  endtask

  // A read of a field that the datapath moves returns its value just before
  // the answer edge, as at release 1.0. `change_at` is 1 to move the field
  // just after the edge that loads the input registers and 2 just after the
  // answer edge.
  task automatic datapath_read(input int change_at, input logic [7:0] first_bin, input logic [7:0] second_bin,
                               input logic [7:0] expected);
    logic [31:0] data;
    bin = first_bin;
    @(negedge clk);
    rb_req = 1'b1;
    rb_addr = BIN;
    accesses++;
    @(negedge clk);
    rb_req = 1'b0;
    rb_addr = '0;
    if (change_at == 1)
      bin = second_bin;
    @(negedge clk);
    if (change_at == 2)
      bin = second_bin;
    if (rb_ack !== 1'b1)
      fail("BIN read not answered");
    data = rb_rdata;
    if (data !== {24'h0, expected})
      fail($sformatf("BIN read with a change after edge %0d gave %08h, expected %02h", change_at, data, expected));
  endtask

  initial begin
    logic [31:0] data;
    foreach (table_rdata[i])
      table_rdata[i] = 32'hDEAD_BEEF;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk);

    // reset values and read-only registers
    expect_register(ID, 32'h4341_0100);
    expect_register(REVISION, 32'h0001_0300);
    expect_register(CONTROL, '0);
    expect_register(STATUS, '0);
    expect_register(UNMAPPED, '0);

    // every register written, each write answered with 0, with the datapath
    // fields nonzero
    bin = 8'h9C;
    tune = 16'hB00B;
    capture_frozen = 1'b1;
    capture_pointer = 8'hC4;
    write_register(ID, 32'hFFFF_FFFF);
    write_register(CONTROL, 32'hFFFF_FFFE);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(PHASE_OFFSET, 32'h1234_A5C3);
    write_register(BIN_BASE, 32'h89AB_CDEF);
    write_register(BIN_SHIFT, 32'hFFFF_FFF3);
    write_register(TUNE_KP, 32'h0F0F_8001);
    write_register(TUNE_KI, 32'hF0F0_7FFE);
    write_register(CAPTURE_POST, 32'hFFFF_FF5A);
    write_register(CAPTURE_COMMAND, 32'h0000_0000);
    write_register(BIN, 32'hFFFF_FFFF);
    write_register(TUNE, 32'hFFFF_FFFF);
    write_register(REVISION, 32'hFFFF_FFFF);
    write_register(UNMAPPED, 32'hFFFF_FFFF);

    // read back, bits outside the fields 0
    expect_register(ID, 32'h4341_0100);
    expect_register(CONTROL, 32'h0000_0002);
    expect_register(STATUS, 32'h0000_C402);
    expect_register(PHASE_OFFSET, 32'h0000_A5C3);
    expect_register(BIN_BASE, 32'h89AB_CDEF);
    expect_register(BIN_SHIFT, 32'h0000_0013);
    expect_register(TUNE_KP, 32'h0000_8001);
    expect_register(TUNE_KI, 32'h0000_7FFE);
    expect_register(CAPTURE_POST, 32'h0000_005A);
    expect_register(CAPTURE_COMMAND, '0);
    expect_register(BIN, 32'h0000_009C);
    expect_register(TUNE, 32'h0000_B00B);
    expect_register(REVISION, 32'h0001_0300);
    expect_register(UNMAPPED, '0);
    if (run !== 1'b0 || tune_en !== 1'b1 || phase_offset !== 16'hA5C3)
      fail("CONTROL or PHASE_OFFSET fields wrong");

    // datapath fields read one edge after the decode
    datapath_read(1, 8'h11, 8'h22, 8'h22);
    datapath_read(2, 8'h33, 8'h44, 8'h33);

    // table answers
    table_access(0, 1'b0, NCO_WORD, 32'h7FFF_0001, 1'b0, 32'h7FFF_0001);
    table_access(1, 1'b0, CAL_WORD, 32'h4000_C000, 1'b0, 32'h4000_C000);
    table_access(2, 1'b1, BIAS_WORD, 32'h1234_5678, 1'b0, '0);
    table_access(3, 1'b0, CAPTURE_WORD, 32'hA5A5_5A5A, 1'b0, 32'hA5A5_5A5A);
    table_access(0, 1'b0, NCO_WORD, 32'h7FFF_0001, 1'b1, '0);
    expect_register(STATUS, 32'h0000_C403);
    write_register(STATUS, 32'h0000_0001);
    expect_register(STATUS, 32'h0000_C402);

    repeat (4)
      @(negedge clk);
    if (answers != accesses)
      fail($sformatf("%0d accesses, %0d answers", accesses, answers));
    if (errors == 0)
      $display("READBACK PASS");
    else
      $display("READBACK FAIL %0d errors", errors);
    $finish;
  end

endmodule

// Core-side register decode: top registers, table ports and partition buses
//
// One access at a time arrives from the register port, and its address and
// data stay put until the next acc_req. We decode the target in the cycle
// after acc_req, one select per top register among them, and write or read a
// top register in the next, so local accesses answer two cycles after
// acc_req. Table and partition accesses send a one-cycle request and answer in
// the cycle after the unit's acknowledge. Every other unit answers from
// registers that hold 0 outside its answer, so the read-back multiplexer is
// an AND-OR of registers.
module top_registers
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // access from the register port
  input  logic acc_req,
  input  logic acc_we,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic acc_ack,
  output logic [31:0] acc_rdata,

  // register fields
  output logic loop_en,
  output logic seq_wait,
  output logic [15:0] loop_kp,
  output logic [15:0] loop_ki,
  output logic [15:0] amin,
  output logic [15:0] drive_gain_i,
  output logic [15:0] drive_gain_q,
  output logic [8:0] seq_last,
  output logic [3:0] seq_shift,
  output logic [7:0] code_start,
  output logic [7:0] code_stop,
  output logic [7:0] code_advance,
  output logic [7:0] code_freeze,
  output logic [7:0] code_capture,
  output logic [8:0] pm_post,

  // command pulses
  output logic seq_start,
  output logic seq_stop,
  output logic seq_advance,
  output logic pm_freeze,
  output logic pm_rearm,

  // status
  input  logic seq_running,
  input  logic seq_waiting,
  input  logic [8:0] seq_entry,
  input  logic pm_frozen,
  input  logic [8:0] pm_pointer,
  input  logic loop_saturating,
  input  logic [15:0] evt_count,
  input  logic [31:0] program_freq,
  input  logic [15:0] program_amplitude,
  input  logic [15:0] program_phase,

  // program table
  output logic prog_tbl_req,
  output logic prog_tbl_we,
  output logic [9:0] prog_tbl_addr,
  output logic [31:0] prog_tbl_wdata,
  input  logic prog_tbl_ack,
  input  logic [31:0] prog_tbl_rdata,

  // post-mortem buffer, read only
  output logic pm_tbl_req,
  output logic [9:0] pm_tbl_addr,
  input  logic pm_tbl_ack,
  input  logic [31:0] pm_tbl_rdata,

  // partition register buses
  output logic [3:0] rb_req,
  output logic rb_we,
  output logic [RB_ADDR_BITS-1:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [3:0] rb_ack,
  input  logic [3:0][31:0] rb_rdata
);

  // top register addresses
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CONTROL = 5'h01;
  localparam logic [4:0] ADDR_STATUS = 5'h02;
  localparam logic [4:0] ADDR_LOOP_KP = 5'h03;
  localparam logic [4:0] ADDR_LOOP_KI = 5'h04;
  localparam logic [4:0] ADDR_AMIN = 5'h05;
  localparam logic [4:0] ADDR_DRIVE_GAIN = 5'h06;
  localparam logic [4:0] ADDR_SEQ_LAST = 5'h07;
  localparam logic [4:0] ADDR_SEQ_SHIFT = 5'h08;
  localparam logic [4:0] ADDR_SEQ_COMMAND = 5'h09;
  localparam logic [4:0] ADDR_EVT_CODES = 5'h0A;
  localparam logic [4:0] ADDR_EVT_CODE_CAPTURE = 5'h0B;
  localparam logic [4:0] ADDR_EVT_COUNT = 5'h0C;
  localparam logic [4:0] ADDR_PM_POST = 5'h0D;
  localparam logic [4:0] ADDR_PM_COMMAND = 5'h0E;
  localparam logic [4:0] ADDR_PROGRAM_FREQ = 5'h0F;
  localparam logic [4:0] ADDR_PROGRAM_AMP_PHASE = 5'h10;
  localparam logic [4:0] ADDR_REVISION = 5'h13;

  logic decoded;
  logic top_select;
  logic program_select;
  logic post_mortem_select;
  logic [3:0] cavity_select;
  logic local_select;
  logic remote_ack;
  logic answer;
  logic top_write;
  logic [4:0] index;
  logic [16:0] read_select;
  logic revision_select;
  logic [23:0] revision;
  logic [31:0] register_read;
  logic [31:0] response;
  logic response_clk;
  logic kp_write;
  logic ki_write;
  logic amin_write;
  logic kp_clk;
  logic ki_clk;
  logic amin_clk;
  logic field_clk;
  logic loop_sat;

  // table and partition requests share the held access
  assign prog_tbl_we = acc_we;
  assign prog_tbl_addr = acc_addr[9:0];
  assign prog_tbl_wdata = acc_wdata;
  assign pm_tbl_addr = acc_addr[9:0];
  assign rb_we = acc_we;
  assign rb_addr = acc_addr[RB_ADDR_BITS-1:0];
  assign rb_wdata = acc_wdata;

  // address decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 1'b0;
      top_select <= 1'b0;
      program_select <= 1'b0;
      post_mortem_select <= 1'b0;
      cavity_select <= '0;
    end else begin
      decoded <= acc_req;
      top_select <= acc_addr[15:5] == 11'h000;
      program_select <= acc_addr[15:10] == 6'h01;
      post_mortem_select <= acc_addr[15:10] == 6'h02;
      cavity_select[0] <= acc_addr[15:12] == 4'h1;
      cavity_select[1] <= acc_addr[15:12] == 4'h2;
      cavity_select[2] <= acc_addr[15:12] == 4'h3;
      cavity_select[3] <= acc_addr[15:12] == 4'h4;
    end
  end

  // A post-mortem write never reaches the buffer. It is answered here like a
  // write to a read-only register.
  assign local_select = ~program_select & ~(post_mortem_select & ~acc_we) & ~|cavity_select;

  assign index = acc_addr[4:0];
  assign top_write = decoded & acc_we & top_select;

  // The read selects follow the held address and need no reset, because the
  // answer register loads only with an acknowledge.
  always_ff @(posedge clk) begin
    for (int address = 0; address < 17; address++) begin
      read_select[address] <= acc_addr == 16'(address);
    end
    revision_select <= acc_addr == 16'(ADDR_REVISION);
  end

  // revision cells
  for (genvar position = 0; position < 24; position++) begin : g_revision
    revision_cell #(
      .VALUE(TOP_REVISION[position])
    ) u_revision (
      .level(revision[position])
    );
  end

  // top register read
  assign register_read = ({32{read_select[ADDR_ID]}} & TOP_ID)
                       | ({32{read_select[ADDR_CONTROL]}} & {30'h0, seq_wait, loop_en})
                       | ({32{read_select[ADDR_STATUS]}} & {7'h00, pm_pointer, 3'h0, seq_entry, loop_sat, pm_frozen, seq_waiting, seq_running})
                       | ({32{read_select[ADDR_LOOP_KP]}} & {16'h0000, loop_kp})
                       | ({32{read_select[ADDR_LOOP_KI]}} & {16'h0000, loop_ki})
                       | ({32{read_select[ADDR_AMIN]}} & {16'h0000, amin})
                       | ({32{read_select[ADDR_DRIVE_GAIN]}} & {drive_gain_q, drive_gain_i})
                       | ({32{read_select[ADDR_SEQ_LAST]}} & {23'h000000, seq_last})
                       | ({32{read_select[ADDR_SEQ_SHIFT]}} & {28'h0000000, seq_shift})
                       | ({32{read_select[ADDR_EVT_CODES]}} & {code_freeze, code_advance, code_stop, code_start})
                       | ({32{read_select[ADDR_EVT_CODE_CAPTURE]}} & {24'h000000, code_capture})
                       | ({32{read_select[ADDR_EVT_COUNT]}} & {16'h0000, evt_count})
                       | ({32{read_select[ADDR_PM_POST]}} & {23'h000000, pm_post})
                       | ({32{read_select[ADDR_PROGRAM_FREQ]}} & program_freq)
                       | ({32{read_select[ADDR_PROGRAM_AMP_PHASE]}} & {program_phase, program_amplitude})
                       | ({32{revision_select}} & {8'h00, revision});

  // response data, zero for an unmapped address
  assign response = register_read | prog_tbl_rdata | pm_tbl_rdata
                  | rb_rdata[0] | rb_rdata[1] | rb_rdata[2] | rb_rdata[3];

  assign remote_ack = (program_select & prog_tbl_ack) | (post_mortem_select & pm_tbl_ack) | |(cavity_select & rb_ack);
  assign answer = (decoded & local_select) | remote_ack;

  // requests and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_tbl_req <= 1'b0;
      pm_tbl_req <= 1'b0;
      rb_req <= '0;
      acc_ack <= 1'b0;
    end else begin
      prog_tbl_req <= decoded & program_select;
      pm_tbl_req <= decoded & post_mortem_select & ~acc_we;
      rb_req <= {4{decoded}} & cavity_select;
      acc_ack <= answer;
    end
  end

  // answer data
  clock_gate u_response_gate (
    .clk(clk),
    .enable(answer),
    .test_enable(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
    end else begin
      acc_rdata <= response;
    end
  end

  // write gates
  assign kp_write = top_write & (index == ADDR_LOOP_KP);
  assign ki_write = top_write & (index == ADDR_LOOP_KI);
  assign amin_write = top_write & (index == ADDR_AMIN);

  clock_gate u_kp_gate (
    .clk(clk),
    .enable(kp_write),
    .test_enable(scan_en),
    .gclk(kp_clk)
  );

  clock_gate u_ki_gate (
    .clk(clk),
    .enable(ki_write),
    .test_enable(scan_en),
    .gclk(ki_clk)
  );

  clock_gate u_amin_gate (
    .clk(clk),
    .enable(amin_write),
    .test_enable(scan_en),
    .gclk(amin_clk)
  );

  // The narrow registers share one gate on any top write.
  clock_gate u_field_gate (
    .clk(clk),
    .enable(top_write),
    .test_enable(scan_en),
    .gclk(field_clk)
  );

  // wide registers
  always_ff @(posedge kp_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= '0;
    end else begin
      loop_kp <= acc_wdata[15:0];
    end
  end

  always_ff @(posedge ki_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_ki <= '0;
    end else begin
      loop_ki <= acc_wdata[15:0];
    end
  end

  always_ff @(posedge amin_clk or negedge rst_n) begin
    if (!rst_n) begin
      amin <= '0;
    end else begin
      amin <= acc_wdata[15:0];
    end
  end

  // narrow registers
  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_en <= 1'b0;
      seq_wait <= 1'b0;
      seq_last <= '0;
      seq_shift <= '0;
      pm_post <= '0;
    end else begin
      if (index == ADDR_CONTROL) begin
        loop_en <= acc_wdata[0];
        seq_wait <= acc_wdata[1];
      end
      if (index == ADDR_SEQ_LAST) begin
        seq_last <= acc_wdata[8:0];
      end
      if (index == ADDR_SEQ_SHIFT) begin
        seq_shift <= acc_wdata[3:0];
      end
      if (index == ADDR_PM_POST) begin
        pm_post <= acc_wdata[8:0];
      end
    end
  end

  // Bit 3 of STATUS is write-1-to-clear, and a saturation at the clearing
  // edge wins. The other STATUS bits ignore writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_sat <= 1'b0;
    end else if (loop_saturating) begin
      loop_sat <= 1'b1;
    end else if (top_write && index == ADDR_STATUS && acc_wdata[3]) begin
      loop_sat <= 1'b0;
    end
  end

  // Registers that reset to a value other than zero stay on the free-running
  // clock. The domain reset is low from the start of a simulation without an
  // edge, so only the clock edges in reset load their value there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_gain_i <= 16'h4000;
      drive_gain_q <= '0;
      code_start <= 8'h01;
      code_stop <= 8'h02;
      code_advance <= 8'h03;
      code_freeze <= 8'h04;
      code_capture <= 8'h05;
    end else if (top_write) begin
      if (index == ADDR_DRIVE_GAIN) begin
        drive_gain_i <= acc_wdata[15:0];
        drive_gain_q <= acc_wdata[31:16];
      end
      if (index == ADDR_EVT_CODES) begin
        code_start <= acc_wdata[7:0];
        code_stop <= acc_wdata[15:8];
        code_advance <= acc_wdata[23:16];
        code_freeze <= acc_wdata[31:24];
      end
      if (index == ADDR_EVT_CODE_CAPTURE) begin
        code_capture <= acc_wdata[7:0];
      end
    end
  end

  // Command writes with several bits set keep only the first in the order
  // start, stop, advance, and rearm wins over freeze.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      seq_stop <= 1'b0;
      seq_advance <= 1'b0;
      pm_freeze <= 1'b0;
      pm_rearm <= 1'b0;
    end else begin
      seq_start <= top_write & (index == ADDR_SEQ_COMMAND) & acc_wdata[0];
      seq_stop <= top_write & (index == ADDR_SEQ_COMMAND) & ~acc_wdata[0] & acc_wdata[1];
      seq_advance <= top_write & (index == ADDR_SEQ_COMMAND) & ~acc_wdata[0] & ~acc_wdata[1] & acc_wdata[2];
      pm_freeze <= top_write & (index == ADDR_PM_COMMAND) & acc_wdata[0] & ~acc_wdata[1];
      pm_rearm <= top_write & (index == ADDR_PM_COMMAND) & acc_wdata[1];
    end
  end

endmodule

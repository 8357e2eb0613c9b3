// Register slave of one cavity. A register access is answered at the edge
// after rb_req, and a table access is passed on to the unit that owns the
// table and answered at the edge after that unit's acknowledge. The read
// selects are decoded from the partition's pins and load with rb_req, so
// the read-back multiplexer picks among registers and the revision cells
// only, with no address decode in front of it, and adds no cycle.
module cavity_registers
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rb_req,
  input  logic rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  input  logic pin_req,
  input  logic pin_we,
  input  logic [11:0] pin_addr,
  output logic rb_ack,
  output logic [31:0] rb_rdata,
  output logic run,
  output logic tune_en,
  output logic [15:0] phase_offset,
  output logic [31:0] bin_base,
  output logic [4:0] bin_shift,
  output logic [15:0] tune_kp,
  output logic [15:0] tune_ki,
  output logic [7:0] capture_post,
  output logic capture_trigger_cmd,
  output logic capture_rearm_cmd,
  input  logic [7:0] bin,
  input  logic [15:0] tune,
  input  logic capture_frozen,
  input  logic [7:0] capture_pointer,
  input  logic drive_clamped,
  output logic nco_tbl_req,
  output logic nco_tbl_we,
  output logic [7:0] nco_tbl_addr,
  output logic [31:0] nco_tbl_wdata,
  input  logic nco_tbl_ack,
  input  logic [31:0] nco_tbl_rdata,
  input  logic nco_tbl_refused,
  output logic cal_tbl_req,
  output logic cal_tbl_we,
  output logic [7:0] cal_tbl_addr,
  output logic [31:0] cal_tbl_wdata,
  input  logic cal_tbl_ack,
  input  logic [31:0] cal_tbl_rdata,
  output logic bias_tbl_req,
  output logic bias_tbl_we,
  output logic [7:0] bias_tbl_addr,
  output logic [31:0] bias_tbl_wdata,
  input  logic bias_tbl_ack,
  input  logic [31:0] bias_tbl_rdata,
  output logic capture_tbl_req,
  output logic capture_tbl_we,
  output logic [8:0] capture_tbl_addr,
  output logic [31:0] capture_tbl_wdata,
  input  logic capture_tbl_ack,
  input  logic [31:0] capture_tbl_rdata
);

  // register offsets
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

  // table decode
  logic nco_select;
  logic cal_select;
  logic bias_select;
  logic capture_select;
  logic table_select;

  assign nco_select = rb_addr[11:8] == 4'h1;
  assign cal_select = rb_addr[11:8] == 4'h2;
  assign bias_select = rb_addr[11:8] == 4'h3;
  assign capture_select = rb_addr[11:9] == 3'b010;
  assign table_select = nco_select || cal_select || bias_select || capture_select;

  // table ports
  assign nco_tbl_req = rb_req && nco_select;
  assign nco_tbl_we = rb_we;
  assign nco_tbl_addr = rb_addr[7:0];
  assign nco_tbl_wdata = rb_wdata;

  assign cal_tbl_req = rb_req && cal_select;
  assign cal_tbl_we = rb_we;
  assign cal_tbl_addr = rb_addr[7:0];
  assign cal_tbl_wdata = rb_wdata;

  assign bias_tbl_req = rb_req && bias_select;
  assign bias_tbl_we = rb_we;
  assign bias_tbl_addr = rb_addr[7:0];
  assign bias_tbl_wdata = rb_wdata;

  assign capture_tbl_req = rb_req && capture_select;
  assign capture_tbl_we = rb_we;
  assign capture_tbl_addr = rb_addr[8:0];
  assign capture_tbl_wdata = rb_wdata;

  // register writes
  logic write;
  logic table_busy;
  logic drive_sat;

  assign write = rb_req && rb_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      tune_en <= 1'b0;
      phase_offset <= '0;
      bin_base <= '0;
      bin_shift <= '0;
      tune_kp <= '0;
      tune_ki <= '0;
      capture_post <= '0;
    end else if (write) begin
      case (rb_addr)
        CONTROL: begin
          run <= rb_wdata[0];
          tune_en <= rb_wdata[1];
        end
        PHASE_OFFSET: phase_offset <= rb_wdata[15:0];
        BIN_BASE: bin_base <= rb_wdata;
        BIN_SHIFT: bin_shift <= rb_wdata[4:0];
        TUNE_KP: tune_kp <= rb_wdata[15:0];
        TUNE_KI: tune_ki <= rb_wdata[15:0];
        CAPTURE_POST: capture_post <= rb_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_trigger_cmd <= 1'b0;
      capture_rearm_cmd <= 1'b0;
    end else begin
      capture_trigger_cmd <= write && rb_addr == CAPTURE_COMMAND && rb_wdata[0];
      capture_rearm_cmd <= write && rb_addr == CAPTURE_COMMAND && rb_wdata[1];
    end
  end

  // An access is outstanding alone, so a STATUS write never meets a
  // refused NCO access on the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
    end else if (nco_tbl_ack && nco_tbl_refused) begin
      table_busy <= 1'b1;
    end else if (write && rb_addr == STATUS && rb_wdata[0]) begin
      table_busy <= 1'b0;
    end
  end

  // A saturation at the clearing edge wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_sat <= 1'b0;
    end else if (drive_clamped) begin
      drive_sat <= 1'b1;
    end else if (write && rb_addr == STATUS && rb_wdata[2]) begin
      drive_sat <= 1'b0;
    end
  end

  // register reads
  logic [11:0] read_select;
  logic revision_select;
  logic [23:0] revision;
  logic [31:0] register_data;

  // The pins are one cycle ahead of rb_req, so the selects of a read load at
  // the edge that loads rb_req and are 0 outside a register read; they need
  // no reset. The CAPTURE_COMMAND select is never read and is dropped.
  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 12; offset++) begin
      read_select[offset] <= pin_req && !pin_we && pin_addr == 12'(offset);
    end
    revision_select <= pin_req && !pin_we && pin_addr == REVISION;
  end

  // revision cells
  for (genvar position = 0; position < 24; position++) begin : g_revision
    revision_cell #(
      .VALUE(CAVITY_REVISION[position])
    ) u_revision (
      .level(revision[position])
    );
  end

  assign register_data = ({32{read_select[ID]}} & CAVITY_ID)
                       | ({32{read_select[CONTROL]}} & {30'h0, tune_en, run})
                       | ({32{read_select[STATUS]}} & {16'h0, capture_pointer, 5'h0, drive_sat, capture_frozen, table_busy})
                       | ({32{read_select[PHASE_OFFSET]}} & {16'h0, phase_offset})
                       | ({32{read_select[BIN_BASE]}} & bin_base)
                       | ({32{read_select[BIN_SHIFT]}} & {27'h0, bin_shift})
                       | ({32{read_select[TUNE_KP]}} & {16'h0, tune_kp})
                       | ({32{read_select[TUNE_KI]}} & {16'h0, tune_ki})
                       | ({32{read_select[CAPTURE_POST]}} & {24'h0, capture_post})
                       | ({32{read_select[BIN]}} & {24'h0, bin})
                       | ({32{read_select[TUNE]}} & {16'h0, tune})
                       | ({32{revision_select}} & {8'h0, revision});

  // table answers
  logic table_read;
  logic table_ack;
  logic nco_pick;
  logic [31:0] table_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else if (rb_req) begin
      table_read <= !rb_we;
    end
  end

  assign table_ack = nco_tbl_ack || cal_tbl_ack || bias_tbl_ack || capture_tbl_ack;

  // One access is outstanding at a time, so at most one acknowledge is high
  // and the answering table's data can be picked with an AND-OR.
  assign nco_pick = nco_tbl_ack && !nco_tbl_refused;
  assign table_data = ({32{nco_pick}} & nco_tbl_rdata)
                    | ({32{cal_tbl_ack}} & cal_tbl_rdata)
                    | ({32{bias_tbl_ack}} & bias_tbl_rdata)
                    | ({32{capture_tbl_ack}} & capture_tbl_rdata);

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= (rb_req && !table_select) || table_ack;
      rb_rdata <= register_data | (table_read ? table_data : 32'h0);
    end
  end

endmodule

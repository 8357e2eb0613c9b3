// Capture buffer of one cavity. Every frame writes the calibrated voltage and
// the drive setpoint into the next word of the 256 x 64 buffer at T_k + 7.
// A trigger lets the post-trigger count of records through and then freezes
// the buffer until a rearm. Register reads take the cycles between records.
module capture_buffer
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [FRAME_BITS-1:0] frame_phase,
  input  logic [15:0] volt_i,
  input  logic [15:0] volt_q,
  input  logic volt_valid,
  input  logic [15:0] sp_i,
  input  logic [15:0] sp_q,
  input  logic trigger,
  input  logic rearm,
  input  logic [7:0] post,
  output logic frozen,
  output logic [7:0] pointer,
  input  logic tbl_req,
  input  logic tbl_we,
  input  logic [8:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic tbl_ack,
  output logic [31:0] tbl_rdata
);

  localparam logic [FRAME_BITS-1:0] RECORD_PHASE = FRAME_BITS'(6 % LOOP_RATIO);
  localparam logic [3:0] FIRST_RECORD = 4'd9;

  // Frames are timed from frame_phase alone. volt_valid marks the record
  // edge as well, and the table port takes no writes.
  logic unused_inputs;
  assign unused_inputs = volt_valid ^ (^tbl_wdata);

  logic record_slot;

  assign record_slot = frame_phase == RECORD_PHASE;

  // Count edges up to T_0 + 7 so that the frame before frame 0, which
  // reaches its record edge soon after reset, writes nothing.
  logic [3:0] settle;
  logic settled;

  assign settled = settle == FIRST_RECORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  // A record on the trigger's own edge is written but not counted, and a
  // rearm drops a trigger that comes with it.
  logic counting;
  logic [7:0] remaining;
  logic trigger_taken;
  logic record;

  assign trigger_taken = trigger && !rearm && !counting && !frozen;
  assign record = record_slot && settled && !frozen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      counting <= 1'b0;
      remaining <= '0;
    end else if (rearm) begin
      frozen <= 1'b0;
      counting <= 1'b0;
    end else if (trigger_taken) begin
      if (post == 8'd0) begin
        frozen <= 1'b1;
      end else begin
        counting <= 1'b1;
        remaining <= post;
      end
    end else if (record && counting) begin
      remaining <= remaining - 8'd1;
      if (remaining == 8'd1) begin
        counting <= 1'b0;
        frozen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (record) begin
      pointer <= pointer + 8'd1;
    end
  end

  // register reads between records
  logic pending;
  logic pending_we;
  logic [8:0] pending_addr;
  logic serve;
  logic [2:0] serve_delay;

  assign serve = pending && !record_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_we <= 1'b0;
      pending_addr <= '0;
    end else if (tbl_req) begin
      pending <= 1'b1;
      pending_we <= tbl_we;
      pending_addr <= tbl_addr;
    end else if (serve) begin
      pending <= 1'b0;
    end
  end

  // buffer
  logic buffer_en;
  logic [7:0] buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata;

  assign buffer_en = record || (serve && !pending_we);
  assign buffer_addr = record ? pointer : pending_addr[8:1];
  assign buffer_wdata = {sp_q, sp_i, volt_q, volt_i};

  sram_256x64 u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .en(buffer_en),
    .we(record),
    .addr(buffer_addr),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata)
  );

  // acknowledge with the addressed half, one edge after the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_delay <= '0;
      tbl_ack <= 1'b0;
    end else begin
      serve_delay <= {serve_delay[1:0], serve};
      tbl_ack <= serve_delay[2];
    end
  end

  // read stage, picked by tbl_ack
  always_ff @(posedge clk) begin
    tbl_rdata <= pending_addr[0] ? buffer_rdata[63:32] : buffer_rdata[31:0];
  end

endmodule

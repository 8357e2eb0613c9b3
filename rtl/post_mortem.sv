// Post-mortem buffer: one record of the loop per frame into a 512x64 ring.
// The record is written at T_k+13 from the sum held since T_k+11 and the
// drive register. A freeze lets exactly `post` more records through and then
// stops recording until a rearm. Register reads take any other cycle.
module post_mortem (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [anhinga_pkg::FRAME_BITS-1:0] frame_phase,
  input  logic [17:0] sum_i,
  input  logic [17:0] sum_q,
  input  logic [17:0] drive_i,
  input  logic [17:0] drive_q,
  input  logic freeze,
  input  logic rearm,
  input  logic [8:0] post,
  output logic frozen,
  output logic [8:0] pointer,
  input  logic tbl_req,
  input  logic tbl_we,
  input  logic [9:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic tbl_ack,
  output logic [31:0] tbl_rdata
);

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FB = FRAME_BITS;

  // sum held at T_k+11, record written at T_k+13
  localparam logic [FB-1:0] HOLD_PHASE = FB'(10 % R);
  localparam logic [FB-1:0] WRITE_PHASE = FB'(12 % R);

  logic [15:0] held_sum_i;
  logic [15:0] held_sum_q;
  logic hold_clk;
  logic record;
  logic [3:0] warmup;
  logic counting;
  logic [8:0] remaining;
  logic request_pending;
  logic request_write;
  logic [9:0] request_addr;
  logic issue;
  logic read_issue;
  logic issued;
  logic read_issued;
  logic issued_late;
  logic read_late;
  logic answer_ready;
  logic read_ready;
  logic unused_bits;
  logic sram_en;
  logic sram_we;
  logic [8:0] sram_addr;
  logic [63:0] sram_rdata;

  // sum hold
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(frame_phase == HOLD_PHASE),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sum_i <= '0;
      held_sum_q <= '0;
    end else begin
      held_sum_i <= sum_i[17:2];
      held_sum_q <= sum_q[17:2];
    end
  end

  // The first frame has T_0 at edge 2, so the record edges before edge 15
  // carry no frame and are skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= '0;
    end else if (warmup != 4'd15) begin
      warmup <= warmup + 4'd1;
    end
  end

  // record, freeze and rearm
  assign record = (frame_phase == WRITE_PHASE) && !frozen && (warmup == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      counting <= 1'b0;
      remaining <= '0;
      pointer <= '0;
    end else begin
      if (record) begin
        pointer <= pointer + 9'd1;
      end
      if (rearm) begin
        frozen <= 1'b0;
        counting <= 1'b0;
      end else if (freeze && !frozen && !counting) begin
        if (post == 9'd0) begin
          frozen <= 1'b1;
        end else begin
          counting <= 1'b1;
          remaining <= post;
        end
      end else if (record && counting) begin
        remaining <= remaining - 9'd1;
        if (remaining == 9'd1) begin
          counting <= 1'b0;
          frozen <= 1'b1;
        end
      end
    end
  end

  // register reads in the free cycles
  assign issue = request_pending && (frame_phase != WRITE_PHASE);
  assign read_issue = issue && !request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      issued <= 1'b0;
      read_issued <= 1'b0;
      issued_late <= 1'b0;
      read_late <= 1'b0;
      answer_ready <= 1'b0;
      read_ready <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      if (tbl_req) begin
        request_pending <= 1'b1;
        request_write <= tbl_we;
        request_addr <= tbl_addr;
      end else if (issue) begin
        request_pending <= 1'b0;
      end
      issued <= issue;
      read_issued <= read_issue;
      issued_late <= issued;
      read_late <= read_issued;
      answer_ready <= issued_late;
      read_ready <= read_late;
      tbl_ack <= answer_ready;
    end
  end

  // The buffer is read only, so a write is acknowledged without an access.
  assign sram_en = record || read_issue;
  assign sram_we = record;
  assign sram_addr = record ? pointer : request_addr[9:1];

  sram_512x64 u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .en(sram_en),
    .we(sram_we),
    .addr(sram_addr),
    .wdata({drive_q[17:2], drive_i[17:2], held_sum_q, held_sum_i}),
    .wmask(2'b11),
    .rdata(sram_rdata)
  );

  // The read stage loads at every edge and holds 0 outside a read answer,
  // so it needs no reset.
  always_ff @(posedge clk) begin
    tbl_rdata <= !read_ready ? 32'd0 : (request_addr[0] ? sram_rdata[63:32] : sram_rdata[31:0]);
  end

  assign unused_bits = ^{tbl_wdata, sum_i[1:0], sum_q[1:0], drive_i[1:0], drive_q[1:0]};

endmodule

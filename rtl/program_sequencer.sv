// Program sequencer: linear interpolation of frequency, amplitude and phase
// between the points of the 512x64 program table, one step per frame at the
// decimation edge T_k. The table is read at T_k (entry 0 on a start) and at
// T_k+1 (entry 1 on a start, entry j+2 otherwise), so the next segment's
// points are always in hand when a segment ends. Register accesses take the
// cycles between those two reads.
module program_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [anhinga_pkg::FRAME_BITS-1:0] frame_phase,
  input  logic start,
  input  logic stop,
  input  logic advance,
  input  logic [8:0] seq_last,
  input  logic [3:0] seq_shift,
  input  logic seq_wait,
  input  logic tbl_req,
  input  logic tbl_we,
  input  logic [9:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic [31:0] freq,
  output logic [15:0] amplitude,
  output logic [15:0] phase,
  output logic running,
  output logic waiting,
  output logic [8:0] entry
);

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FB = FRAME_BITS;

  // cycle phases: step at the end of STEP_PHASE, table reads captured at T_k and T_k+1
  localparam logic [FB-1:0] STEP_PHASE = FB'(R - 1);
  localparam logic [FB-1:0] FETCH_PHASE = FB'(0);
  localparam logic [FB-1:0] FIRST_DATA_PHASE = FB'(2);
  localparam logic [FB-1:0] AHEAD_DATA_PHASE = FB'(3);
  localparam logic [FB-1:0] LAST_FREE_PHASE = FB'(R - 2);

  logic step_edge;
  logic step_clk;
  logic fetching;
  logic start_pending;
  logic stop_pending;
  logic advance_pending;
  logic take_start;
  logic take_stop;
  logic take_advance;

  logic [31:0] start_f;
  logic [15:0] start_a;
  logic [15:0] start_p;
  logic [31:0] next_f;
  logic [15:0] next_a;
  logic [15:0] next_p;
  logic [63:0] fetched;
  logic signed [32:0] diff_f;
  logic signed [16:0] diff_a;
  logic signed [15:0] diff_p;
  logic signed [47:0] sum_f;
  logic signed [31:0] sum_a;
  logic signed [31:0] sum_p;
  logic signed [47:0] step_f;
  logic signed [31:0] step_a;
  logic signed [31:0] step_p;
  logic [31:0] shifted_f;
  logic [15:0] shifted_a;
  logic [15:0] shifted_p;
  logic [15:0] count;
  logic [16:0] count_next;
  logic segment_end;
  logic load_segment;
  logic first_data;
  logic segment_clk;
  logic point_clk;
  logic [8:0] entry_next;

  logic request_pending;
  logic request_write;
  logic [9:0] request_addr;
  logic [31:0] request_wdata;
  logic request_clk;
  logic issue;
  logic issued;
  logic issued_late;
  logic read_issued;
  logic read_late;
  logic answer_ready;
  logic read_ready;
  logic fetch_first;
  logic fetch_ahead;
  logic sram_en;
  logic sram_we;
  logic [8:0] sram_addr;
  logic [1:0] sram_wmask;
  logic [63:0] sram_rdata;

  // commands
  assign step_edge = (frame_phase == STEP_PHASE);
  assign take_start = !fetching && (start_pending || start);
  assign take_stop = !fetching && (stop_pending || stop);
  assign take_advance = !fetching && (advance_pending || advance);

  // Commands that arrive while the start fetch runs are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      stop_pending <= 1'b0;
      advance_pending <= 1'b0;
    end else if (step_edge || fetching) begin
      start_pending <= 1'b0;
      stop_pending <= 1'b0;
      advance_pending <= 1'b0;
    end else begin
      start_pending <= start_pending || start;
      stop_pending <= stop_pending || stop;
      advance_pending <= advance_pending || advance;
    end
  end

  // step arithmetic
  assign step_f = sum_f + 48'(diff_f);
  assign step_a = sum_a + 32'(diff_a);
  assign step_p = sum_p + 32'(diff_p);
  assign count_next = 17'(count) + 17'd1;
  assign segment_end = (count_next >> seq_shift) != 17'd0;
  assign shifted_f = 32'(step_f >>> seq_shift);
  assign shifted_a = 16'(step_a >>> seq_shift);
  assign shifted_p = 16'(step_p >>> seq_shift);
  assign entry_next = entry + 9'd1;

  // A start completes like the end of a segment, with entry 0 as the next point.
  assign load_segment = step_edge && (fetching || (!take_start && !take_stop && running && !waiting && segment_end));

  // sequencer state
  clock_gate u_step_gate (
    .clk(clk),
    .enable(step_edge),
    .test_enable(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      entry <= '0;
      count <= '0;
      sum_f <= '0;
      sum_a <= '0;
      sum_p <= '0;
      freq <= '0;
      amplitude <= '0;
      phase <= '0;
    end else begin
      if (fetching) begin
        fetching <= 1'b0;
        running <= (seq_last != 9'd0);
        waiting <= 1'b0;
        entry <= '0;
        count <= '0;
        sum_f <= '0;
        sum_a <= '0;
        sum_p <= '0;
        freq <= next_f;
        amplitude <= next_a;
        phase <= next_p;
      end else begin
        // All pending commands are taken together, in the order start, stop, advance.
        if (take_start) begin
          fetching <= 1'b1;
        end
        if (take_stop) begin
          running <= 1'b0;
        end
        if (take_advance && waiting) begin
          waiting <= 1'b0;
        end
      end

      if (!fetching && !take_start && !take_stop && running && !waiting) begin
        if (segment_end) begin
          entry <= entry_next;
          count <= '0;
          sum_f <= '0;
          sum_a <= '0;
          sum_p <= '0;
          freq <= next_f;
          amplitude <= next_a;
          phase <= next_p;
          if (entry_next == seq_last) begin
            running <= 1'b0;
          end else if (seq_wait) begin
            waiting <= 1'b1;
          end
        end else begin
          count <= count_next[15:0];
          sum_f <= step_f;
          sum_a <= step_a;
          sum_p <= step_p;
          freq <= start_f + shifted_f;
          amplitude <= start_a + shifted_a;
          phase <= start_p + shifted_p;
        end
      end
    end
  end

  // segment points and differences
  assign first_data = fetching && (frame_phase == FIRST_DATA_PHASE);

  clock_gate u_segment_gate (
    .clk(clk),
    .enable(load_segment),
    .test_enable(scan_en),
    .gclk(segment_clk)
  );

  clock_gate u_point_gate (
    .clk(clk),
    .enable(load_segment || first_data),
    .test_enable(scan_en),
    .gclk(point_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_f <= '0;
      start_a <= '0;
      start_p <= '0;
      diff_f <= '0;
      diff_a <= '0;
      diff_p <= '0;
    end else begin
      start_f <= next_f;
      start_a <= next_a;
      start_p <= next_p;
      diff_f <= signed'({1'b0, fetched[31:0]}) - signed'({1'b0, next_f});
      diff_a <= signed'({1'b0, fetched[47:32]}) - signed'({1'b0, next_a});
      diff_p <= signed'(fetched[63:48] - next_p);
    end
  end

  // The first point of a start comes straight from the table, the others
  // from the read held at T_k+1.
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_f <= '0;
      next_a <= '0;
      next_p <= '0;
    end else if (load_segment) begin
      next_f <= fetched[31:0];
      next_a <= fetched[47:32];
      next_p <= fetched[63:48];
    end else begin
      next_f <= sram_rdata[31:0];
      next_a <= sram_rdata[47:32];
      next_p <= sram_rdata[63:48];
    end
  end

  // At R = 4 the second read lands in the cycle before the step edge.
  if (R == 4) begin : g_fetch_direct
    assign fetched = sram_rdata;
  end else begin : g_fetch_held
    logic ahead_clk;
    logic [63:0] ahead;

    clock_gate u_ahead_gate (
      .clk(clk),
      .enable(frame_phase == AHEAD_DATA_PHASE),
      .test_enable(scan_en),
      .gclk(ahead_clk)
    );

    always_ff @(posedge ahead_clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead <= '0;
      end else begin
        ahead <= sram_rdata;
      end
    end

    assign fetched = ahead;
  end

  // table port
  assign issue = request_pending && (frame_phase != FETCH_PHASE) && (frame_phase <= LAST_FREE_PHASE);

  clock_gate u_request_gate (
    .clk(clk),
    .enable(tbl_req),
    .test_enable(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= tbl_we;
      request_addr <= tbl_addr;
      request_wdata <= tbl_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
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
      end else if (issue) begin
        request_pending <= 1'b0;
      end
      issued <= issue;
      read_issued <= issue && !request_write;
      issued_late <= issued;
      read_late <= read_issued;
      answer_ready <= issued_late;
      read_ready <= read_late;
      tbl_ack <= answer_ready;
    end
  end

  // table access
  assign fetch_first = step_edge && take_start;
  assign fetch_ahead = (frame_phase == FETCH_PHASE) && (running || fetching);
  assign sram_en = fetch_first || fetch_ahead || issue;
  assign sram_we = issue && request_write;
  assign sram_wmask = request_addr[0] ? 2'b10 : 2'b01;

  always_comb begin
    if (fetch_first) begin
      sram_addr = 9'd0;
    end else if (fetch_ahead) begin
      sram_addr = fetching ? 9'd1 : entry + 9'd2;
    end else begin
      sram_addr = request_addr[9:1];
    end
  end

  sram_512x64 u_table (
    .clk(clk),
    .rst_n(rst_n),
    .en(sram_en),
    .we(sram_we),
    .addr(sram_addr),
    .wdata({request_wdata, request_wdata}),
    .wmask(sram_wmask),
    .rdata(sram_rdata)
  );

  // The read stage loads at every edge and holds 0 outside a read answer,
  // so it needs no reset.
  always_ff @(posedge clk) begin
    tbl_rdata <= !read_ready ? 32'd0 : (request_addr[0] ? sram_rdata[63:32] : sram_rdata[31:0]);
  end

endmodule

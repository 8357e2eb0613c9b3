// Complex gain of the frequency bin applied to the decimated voltage. The
// table word of bin b_k is held in the factor registers from T_k + 1, the
// products are taken at T_k + 2 and T_k + 3, and both saturated results load
// at T_k + 5. At R = 8 the image canceller's multipliers take the products and
// keep the sums, at other ratios two multipliers of our own. Register
// accesses wait in a request register for any cycle but the read slot.
module calibration
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [FRAME_BITS-1:0] frame_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [DECIM_BITS-1:0] v_i,
  input  logic signed [DECIM_BITS-1:0] v_q,
  input  logic signed [DECIM_BITS+16:0] shared_sum_real,
  input  logic signed [DECIM_BITS+16:0] shared_sum_imag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] bin,
  input  logic tbl_req,
  input  logic tbl_we,
  input  logic [7:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic signed [15:0] factor_a,
  output logic signed [15:0] factor_b,
  output logic signed [15:0] cal_i,
  output logic signed [15:0] cal_q
);

  localparam int PRODUCT_BITS = DECIM_BITS + 16;

  logic read_slot;
  logic gain_load;
  logic swap_load;
  logic result_load;
  logic request_clk;
  logic gain_clk;
  logic result_clk;
  logic pending;
  logic pending_we;
  logic [7:0] pending_addr;
  logic [31:0] pending_wdata;
  logic issue;
  logic access_d1;
  logic access_d2;
  logic table_en;
  logic table_we;
  logic [7:0] table_addr;
  logic [31:0] table_rdata;
  logic signed [PRODUCT_BITS:0] sum_real;
  logic signed [PRODUCT_BITS:0] sum_imag;
  logic signed [15:0] saturated_real;
  logic signed [15:0] saturated_imag;

  // frame slots
  assign read_slot = frame_phase == FRAME_BITS'(LOOP_RATIO - 3);
  assign gain_load = frame_phase == FRAME_BITS'(0);
  assign swap_load = frame_phase == FRAME_BITS'(1);
  assign result_load = frame_phase == FRAME_BITS'(4 % LOOP_RATIO);

  // register request
  clock_gate u_request_gate (
    .clk(clk),
    .enable(tbl_req),
    .test_enable(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_we <= 1'b0;
      pending_addr <= '0;
      pending_wdata <= '0;
    end else begin
      pending_we <= tbl_we;
      pending_addr <= tbl_addr;
      pending_wdata <= tbl_wdata;
    end
  end

  assign issue = pending & ~read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      access_d1 <= 1'b0;
      access_d2 <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      pending <= tbl_req | (pending & read_slot);
      access_d1 <= issue;
      access_d2 <= access_d1;
      tbl_ack <= access_d2;
    end
  end

  // table
  assign table_en = read_slot | pending;
  assign table_we = issue & pending_we;
  assign table_addr = read_slot ? bin : pending_addr;

  sram_256x32 u_table (
    .clk(clk),
    .rst_n(rst_n),
    .en(table_en),
    .we(table_we),
    .addr(table_addr),
    .wdata(pending_wdata),
    .rdata(table_rdata)
  );

  assign tbl_rdata = table_rdata;

  // Gain at T_k + 1, swapped at T_k + 2. The swap gives the second pair of
  // products its factors without a multiplexer in front of the multipliers.
  clock_gate u_gain_gate (
    .clk(clk),
    .enable(gain_load | swap_load),
    .test_enable(scan_en),
    .gclk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
    end else if (gain_load) begin
      factor_a <= table_rdata[15:0];
      factor_b <= table_rdata[31:16];
    end else begin
      factor_a <= factor_b;
      factor_b <= factor_a;
    end
  end

  if (LOOP_RATIO == 8) begin : g_shared
    assign sum_real = shared_sum_real;
    assign sum_imag = shared_sum_imag;
  end else begin : g_own
    localparam int PART_BITS = DECIM_BITS + 9;

    logic product_load;
    logic real_load;
    logic imag_load;
    logic product_clk;
    logic real_clk;
    logic imag_clk;
    logic signed [PART_BITS-1:0] low_a;
    logic signed [PART_BITS-2:0] high_a;
    logic signed [PART_BITS-1:0] low_b;
    logic signed [PART_BITS-2:0] high_b;
    logic signed [PRODUCT_BITS-1:0] product_a;
    logic signed [PRODUCT_BITS-1:0] product_b;
    logic signed [PRODUCT_BITS-1:0] addend;
    logic signed [PRODUCT_BITS:0] sum_next;

    assign real_load = frame_phase == FRAME_BITS'(2);
    assign imag_load = frame_phase == FRAME_BITS'(3);
    assign product_load = swap_load | real_load;

    // partial products at T_k + 2 and T_k + 3
    clock_gate u_product_gate (
      .clk(clk),
      .enable(product_load),
      .test_enable(scan_en),
      .gclk(product_clk)
    );

    partial_product #(
      .A_BITS(DECIM_BITS),
      .B_BITS(16),
      .LOW_BITS(8)
    ) u_product_a (
      .clk(product_clk),
      .rst_n(rst_n),
      .a(v_i),
      .b(factor_a),
      .low(low_a),
      .high(high_a)
    );

    partial_product #(
      .A_BITS(DECIM_BITS),
      .B_BITS(16),
      .LOW_BITS(8)
    ) u_product_b (
      .clk(product_clk),
      .rst_n(rst_n),
      .a(v_q),
      .b(factor_b),
      .low(low_b),
      .high(high_b)
    );

    assign product_a = (PRODUCT_BITS'(high_a) <<< 8) + PRODUCT_BITS'(low_a);
    assign product_b = (PRODUCT_BITS'(high_b) <<< 8) + PRODUCT_BITS'(low_b);

    // Products summed at T_k + 3 and T_k + 4. One adder serves both sums and
    // subtracts in the first of the two cycles.
    assign addend = real_load ? ~product_b : product_b;
    assign sum_next = (PRODUCT_BITS + 1)'(product_a) + (PRODUCT_BITS + 1)'(addend) + (PRODUCT_BITS + 1)'(real_load);

    clock_gate u_real_gate (
      .clk(clk),
      .enable(real_load),
      .test_enable(scan_en),
      .gclk(real_clk)
    );

    always_ff @(posedge real_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_real <= '0;
      end else begin
        sum_real <= sum_next;
      end
    end

    clock_gate u_imag_gate (
      .clk(clk),
      .enable(imag_load),
      .test_enable(scan_en),
      .gclk(imag_clk)
    );

    always_ff @(posedge imag_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_imag <= '0;
      end else begin
        sum_imag <= sum_next;
      end
    end
  end

  // shift by 16 and saturate at T_k + 5
  function automatic logic signed [15:0] saturate(logic signed [PRODUCT_BITS:0] sum);
    logic [PRODUCT_BITS-31:0] top_bits;
    top_bits = sum[PRODUCT_BITS:31];
    if (top_bits == '0 || top_bits == '1) begin
      return sum[31:16];
    end else if (sum[PRODUCT_BITS]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7FFF;
    end
  endfunction

  assign saturated_real = saturate(sum_real);
  assign saturated_imag = saturate(sum_imag);

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_i <= '0;
      cal_q <= '0;
    end else begin
      cal_i <= saturated_real;
      cal_q <= saturated_imag;
    end
  end

endmodule

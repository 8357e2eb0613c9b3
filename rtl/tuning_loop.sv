// Tuning loop of one cavity. Once per frame two CORDIC engines take the
// angles of the calibrated voltage and of the drive setpoint, the bias table
// word of the frame's bin gives the target phase and the feed-forward bias,
// and a PI on the phase error makes the bias setpoint. The frame's work runs
// from T_k + 7 to T_k + R + 8, so the engines, the products and the output
// stage of two neighbouring frames overlap, each on its own phase of the frame.
module tuning_loop
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [FRAME_BITS-1:0] frame_phase,
  input  logic [15:0] volt_i,
  input  logic [15:0] volt_q,
  input  logic volt_valid,
  input  logic [15:0] sp_i,
  input  logic [15:0] sp_q,
  input  logic [7:0] bin,
  input  logic run,
  input  logic tune_en,
  input  logic [15:0] tune_kp,
  input  logic [15:0] tune_ki,
  output logic [15:0] tune,
  output logic tune_valid,
  input  logic tbl_req,
  input  logic tbl_we,
  input  logic [7:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic tbl_ack,
  output logic [31:0] tbl_rdata
);

  localparam int R = LOOP_RATIO;
  localparam logic [FRAME_BITS-1:0] READ_PHASE = '0;
  localparam logic [FRAME_BITS-1:0] WORD_PHASE = FRAME_BITS'(3 % R);
  localparam logic [FRAME_BITS-1:0] MULTIPLY_PHASE = FRAME_BITS'(5 % R);
  localparam logic [FRAME_BITS-1:0] LOAD_PHASE = FRAME_BITS'(6 % R);
  localparam logic [FRAME_BITS-1:0] OUTPUT_PHASE = FRAME_BITS'(7 % R);
  localparam logic [4:0] FIRST_OUTPUT = 5'(R + 10);

  // Frames are timed from frame_phase alone. volt_valid marks the load edge
  // as well and is not needed.
  logic unused_valid;
  assign unused_valid = volt_valid;

  // frame edges
  logic read_slot;
  logic word_edge;
  logic multiply_edge;
  logic load_edge;
  logic output_edge;

  assign read_slot = frame_phase == READ_PHASE;
  assign word_edge = frame_phase == WORD_PHASE;
  assign multiply_edge = frame_phase == MULTIPLY_PHASE;
  assign load_edge = frame_phase == LOAD_PHASE;
  assign output_edge = frame_phase == OUTPUT_PHASE;

  // The frame before frame 0 is already half way through the pipeline when
  // reset ends. Its output at edge 10 is suppressed by counting edges up to
  // the first output of frame 0 at T_0 + R + 8.
  logic [4:0] settle;
  logic settled;

  assign settled = settle == FIRST_OUTPUT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  // bias table access
  logic pending;
  logic pending_we;
  logic [7:0] pending_addr;
  logic [31:0] pending_wdata;
  logic serve;
  logic table_en;
  logic table_we;
  logic [7:0] table_addr;
  logic [31:0] table_rdata;
  logic [1:0] serve_delay;

  assign serve = pending && !read_slot;
  assign table_en = read_slot || serve;
  assign table_we = serve && pending_we;
  assign table_addr = serve ? pending_addr : bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_we <= 1'b0;
      pending_addr <= '0;
      pending_wdata <= '0;
    end else if (tbl_req) begin
      pending <= 1'b1;
      pending_we <= tbl_we;
      pending_addr <= tbl_addr;
      pending_wdata <= tbl_wdata;
    end else if (serve) begin
      pending <= 1'b0;
    end
  end

  sram_256x32 u_bias_table (
    .clk(clk),
    .rst_n(rst_n),
    .en(table_en),
    .we(table_we),
    .addr(table_addr),
    .wdata(pending_wdata),
    .rdata(table_rdata)
  );

  // acknowledge with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_delay <= '0;
      tbl_ack <= 1'b0;
    end else begin
      serve_delay <= {serve_delay[0], serve};
      tbl_ack <= serve_delay[1];
    end
  end

  assign tbl_rdata = table_rdata;

  // bias word of the frame, read at T_k + 1
  logic word_clk;
  logic [31:0] word;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_edge),
    .test_enable(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= table_rdata;
    end
  end

  // frame settings at T_k + 7, held again at T_k + R + 7 for the output
  logic frame_clk;
  logic signed [15:0] kp_frame;
  logic signed [15:0] ki_frame;
  logic signed [15:0] ff_frame;
  logic pi_frame;
  logic signed [15:0] ff_hold;
  logic pi_hold;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(load_edge),
    .test_enable(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_frame <= '0;
      ki_frame <= '0;
      ff_frame <= '0;
      pi_frame <= 1'b0;
      ff_hold <= '0;
      pi_hold <= 1'b0;
    end else begin
      kp_frame <= tune_kp;
      ki_frame <= tune_ki;
      ff_frame <= word[15:0];
      pi_frame <= run && tune_en;
      ff_hold <= ff_frame;
      pi_hold <= pi_frame;
    end
  end

  // Angles of voltage and setpoint. The voltage engine starts from minus
  // the target phase, so its angle already has the target taken off.
  logic [15:0] target_start;
  logic [15:0] volt_angle;
  logic [15:0] setpoint_angle;

  assign target_start = -word[31:16];

  cordic_vector u_volt_angle (
    .clk(clk),
    .rst_n(rst_n),
    .start(load_edge),
    .x_in(volt_i),
    .y_in(volt_q),
    .z_in(target_start),
    .angle(volt_angle)
  );

  cordic_vector u_setpoint_angle (
    .clk(clk),
    .rst_n(rst_n),
    .start(load_edge),
    .x_in(sp_i),
    .y_in(sp_q),
    .z_in(16'h0000),
    .angle(setpoint_angle)
  );

  // Phase error and the gain products on one multiplier, KI at T_k + R + 6
  // and KP at T_k + R + 7. The KI product is completed at T_k + R + 7, while
  // the KP parts go straight into the bias sum.
  logic product_clk;
  logic signed [15:0] error;
  logic signed [15:0] gain_operand;
  logic signed [23:0] kp_upper;
  logic signed [23:0] kp_lower;
  logic signed [31:0] ki_product;

  assign error = volt_angle - setpoint_angle;
  assign gain_operand = multiply_edge ? ki_frame : kp_frame;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(multiply_edge || load_edge),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  pipelined_product u_product (
    .clk(product_clk),
    .product_clk(frame_clk),
    .rst_n(rst_n),
    .a(gain_operand),
    .b(error),
    .upper(kp_upper),
    .lower(kp_lower),
    .product(ki_product)
  );

  // PI and bias
  logic signed [31:0] tacc;
  logic signed [32:0] tacc_sum;
  logic signed [31:0] tacc_next;
  logic signed [32:0] bias_wide;
  logic signed [20:0] bias_sum;
  logic signed [15:0] bias;

  assign tacc_sum = 33'(tacc) + 33'(ki_product);

  always_comb begin
    if (tacc_sum > 33'sh0_7FFF_FFFF) begin
      tacc_next = 32'sh7FFF_FFFF;
    end else if (tacc_sum < -33'sh0_8000_0000) begin
      tacc_next = 32'sh8000_0000;
    end else begin
      tacc_next = tacc_sum[31:0];
    end
  end

  // The KP product is summed with ff and the integral at their weight 2^12,
  // and the shift comes after the whole sum, so its fraction still carries.
  assign bias_wide = (33'(ff_hold) <<< 12) + (33'(tacc_next >>> 16) <<< 12) + (33'(kp_upper) <<< 8) + 33'(kp_lower);
  assign bias_sum = bias_wide[32:12];

  always_comb begin
    if (bias_sum > 21'sh0_7FFF) begin
      bias = 16'sh7FFF;
    end else if (bias_sum < -21'sh0_8000) begin
      bias = 16'sh8000;
    end else begin
      bias = bias_sum[15:0];
    end
  end

  // output at T_k + R + 8
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_edge && settled),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tacc <= '0;
      tune <= '0;
    end else if (pi_hold) begin
      tacc <= tacc_next;
      tune <= bias;
    end else begin
      tacc <= '0;
      tune <= ff_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_valid <= 1'b0;
    end else begin
      tune_valid <= output_edge && settled;
    end
  end

endmodule

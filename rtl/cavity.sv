// Cavity partition. Every input is registered at the boundary and every
// output leaves from a register. The frame strobe from the top sets the frame
// phase, which is 0 just after each decimation edge T_k and gives every unit
// its slots within the frame.
module cavity
  import anhinga_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0] sample,
  output logic [DRIVE_BITS-1:0] drive,
  output logic [TUNE_BITS-1:0] tune,
  output logic tune_valid,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic frame,
  input  logic [FREQ_BITS-1:0] freq_word,
  input  logic [SETPOINT_BITS-1:0] setpoint_i,
  input  logic [SETPOINT_BITS-1:0] setpoint_q,
  output logic [VOLT_BITS-1:0] volt_i,
  output logic [VOLT_BITS-1:0] volt_q,
  output logic volt_valid,
  input  logic rb_req,
  input  logic rb_we,
  input  logic [RB_ADDR_BITS-1:0] rb_addr,
  input  logic [DATA_BITS-1:0] rb_wdata,
  output logic rb_ack,
  output logic [DATA_BITS-1:0] rb_rdata,
  input  logic capture_trigger,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [CAVITY_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CAVITY_CHAINS-1:0] scan_out
);

  logic clk;
  logic rst_n;

  // input registers
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic [FREQ_BITS-1:0] fw;
  logic signed [SETPOINT_BITS-1:0] sp_i;
  logic signed [SETPOINT_BITS-1:0] sp_q;
  logic frame_q;
  logic rb_req_q;
  logic rb_we_q;
  logic [RB_ADDR_BITS-1:0] rb_addr_q;
  logic [DATA_BITS-1:0] rb_wdata_q;
  logic capture_trigger_q;

  // frame timing
  logic [FRAME_BITS-1:0] frame_phase;
  logic volt_load;
  logic volt_clk;
  logic [3:0] startup;

  // register fields
  logic run;
  logic tune_en;
  logic [15:0] phase_offset;
  logic [31:0] bin_base;
  logic [4:0] bin_shift;
  logic [15:0] tune_kp;
  logic [15:0] tune_ki;
  logic [7:0] capture_post;
  logic capture_trigger_cmd;
  logic capture_rearm_cmd;

  // datapath
  logic signed [SAMPLE_BITS-1:0] x;
  logic signed [TRIG_BITS-1:0] cos;
  logic signed [TRIG_BITS-1:0] sin;
  logic signed [DEMOD_BITS-1:0] d_i;
  logic signed [DEMOD_BITS-1:0] d_q;
  logic signed [DECIM_BITS-1:0] v_i;
  logic signed [DECIM_BITS-1:0] v_q;
  logic signed [DECIM_BITS-1:0] u_i;
  logic signed [DECIM_BITS-1:0] u_q;
  logic [7:0] bin;
  logic signed [VOLT_BITS-1:0] cal_i;
  logic signed [VOLT_BITS-1:0] cal_q;
  logic signed [15:0] cal_factor_a;
  logic signed [15:0] cal_factor_b;
  logic signed [DECIM_BITS+16:0] cal_sum_real;
  logic signed [DECIM_BITS+16:0] cal_sum_imag;

  // capture
  logic capture_trigger_any;
  logic capture_frozen;
  logic [7:0] capture_pointer;
  logic drive_clamped;

  // table ports
  logic nco_tbl_req;
  logic nco_tbl_we;
  logic [7:0] nco_tbl_addr;
  logic [31:0] nco_tbl_wdata;
  logic nco_tbl_ack;
  logic [31:0] nco_tbl_rdata;
  logic nco_tbl_refused;
  logic cal_tbl_req;
  logic cal_tbl_we;
  logic [7:0] cal_tbl_addr;
  logic [31:0] cal_tbl_wdata;
  logic cal_tbl_ack;
  logic [31:0] cal_tbl_rdata;
  logic bias_tbl_req;
  logic bias_tbl_we;
  logic [7:0] bias_tbl_addr;
  logic [31:0] bias_tbl_wdata;
  logic bias_tbl_ack;
  logic [31:0] bias_tbl_rdata;
  logic capture_tbl_req;
  logic capture_tbl_we;
  logic [8:0] capture_tbl_addr;
  logic [31:0] capture_tbl_wdata;
  logic capture_tbl_ack;
  logic [31:0] capture_tbl_rdata;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      fw <= '0;
      sp_i <= '0;
      sp_q <= '0;
      frame_q <= 1'b0;
      rb_req_q <= 1'b0;
      rb_we_q <= 1'b0;
      rb_addr_q <= '0;
      rb_wdata_q <= '0;
      capture_trigger_q <= 1'b0;
    end else begin
      sample_q <= sample;
      fw <= freq_word;
      sp_i <= setpoint_i;
      sp_q <= setpoint_q;
      frame_q <= frame;
      rb_req_q <= rb_req;
      rb_we_q <= rb_we;
      rb_addr_q <= rb_addr;
      rb_wdata_q <= rb_wdata;
      capture_trigger_q <= capture_trigger;
    end
  end

  // The reset value puts phase 0 just after T_0 = 2, in step with the top's
  // frame counter, before the first strobe arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= FRAME_BITS'(LOOP_RATIO - 3);
    end else if (frame_q || frame_phase == FRAME_BITS'(LOOP_RATIO - 1)) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + 1'b1;
    end
  end

  // register slave
  cavity_registers u_registers (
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
    .drive_clamped(drive_clamped),
    .nco_tbl_req(nco_tbl_req),
    .nco_tbl_we(nco_tbl_we),
    .nco_tbl_addr(nco_tbl_addr),
    .nco_tbl_wdata(nco_tbl_wdata),
    .nco_tbl_ack(nco_tbl_ack),
    .nco_tbl_rdata(nco_tbl_rdata),
    .nco_tbl_refused(nco_tbl_refused),
    .cal_tbl_req(cal_tbl_req),
    .cal_tbl_we(cal_tbl_we),
    .cal_tbl_addr(cal_tbl_addr),
    .cal_tbl_wdata(cal_tbl_wdata),
    .cal_tbl_ack(cal_tbl_ack),
    .cal_tbl_rdata(cal_tbl_rdata),
    .bias_tbl_req(bias_tbl_req),
    .bias_tbl_we(bias_tbl_we),
    .bias_tbl_addr(bias_tbl_addr),
    .bias_tbl_wdata(bias_tbl_wdata),
    .bias_tbl_ack(bias_tbl_ack),
    .bias_tbl_rdata(bias_tbl_rdata),
    .capture_tbl_req(capture_tbl_req),
    .capture_tbl_we(capture_tbl_we),
    .capture_tbl_addr(capture_tbl_addr),
    .capture_tbl_wdata(capture_tbl_wdata),
    .capture_tbl_ack(capture_tbl_ack),
    .capture_tbl_rdata(capture_tbl_rdata)
  );

  // oscillator
  nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .freq_word(fw),
    .phase_offset(phase_offset),
    .run(run),
    .tbl_req(nco_tbl_req),
    .tbl_we(nco_tbl_we),
    .tbl_addr(nco_tbl_addr),
    .tbl_wdata(nco_tbl_wdata),
    .tbl_ack(nco_tbl_ack),
    .tbl_rdata(nco_tbl_rdata),
    .tbl_refused(nco_tbl_refused),
    .cos(cos),
    .sin(sin)
  );

  // receive path
  offset_remover u_offset (
    .clk(clk),
    .rst_n(rst_n),
    .sample(sample_q),
    .x(x)
  );

  demodulator u_demodulator (
    .clk(clk),
    .rst_n(rst_n),
    .sample(x),
    .cos(cos),
    .sin(sin),
    .d_i(d_i),
    .d_q(d_q)
  );

  cic_decimator u_cic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .d_i(d_i),
    .d_q(d_q),
    .v_i(v_i),
    .v_q(v_q)
  );

  image_canceller u_canceller (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .cos(cos),
    .sin(sin),
    .freq_word(fw),
    .cal_factor_a(cal_factor_a),
    .cal_factor_b(cal_factor_b),
    .v_i(v_i),
    .v_q(v_q),
    .u_i(u_i),
    .u_q(u_q),
    .cal_sum_real(cal_sum_real),
    .cal_sum_imag(cal_sum_imag)
  );

  frequency_bin u_bin (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .freq_word(fw),
    .bin_base(bin_base),
    .bin_shift(bin_shift),
    .bin(bin)
  );

  calibration u_calibration (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .v_i(u_i),
    .v_q(u_q),
    .shared_sum_real(cal_sum_real),
    .shared_sum_imag(cal_sum_imag),
    .bin(bin),
    .tbl_req(cal_tbl_req),
    .tbl_we(cal_tbl_we),
    .tbl_addr(cal_tbl_addr),
    .tbl_wdata(cal_tbl_wdata),
    .tbl_ack(cal_tbl_ack),
    .tbl_rdata(cal_tbl_rdata),
    .factor_a(cal_factor_a),
    .factor_b(cal_factor_b),
    .cal_i(cal_i),
    .cal_q(cal_q)
  );

  // voltage output registers at T_k + 6
  assign volt_load = frame_phase == FRAME_BITS'(5 % LOOP_RATIO);

  clock_gate u_volt_gate (
    .clk(clk),
    .enable(volt_load),
    .test_enable(scan_en),
    .gclk(volt_clk)
  );

  always_ff @(posedge volt_clk or negedge rst_n) begin
    if (!rst_n) begin
      volt_i <= '0;
      volt_q <= '0;
    end else begin
      volt_i <= cal_i;
      volt_q <= cal_q;
    end
  end

  // Frame 0 is the first frame, so the first voltage is valid at edge
  // T_0 + 6 = 8. The counter keeps volt_valid low at the earlier edges where
  // the frame phase already matches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
    end else if (startup != 4'd8) begin
      startup <= startup + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volt_valid <= 1'b0;
    end else begin
      volt_valid <= volt_load && startup == 4'd8;
    end
  end

  // tuning loop
  tuning_loop u_tuning (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .volt_i(volt_i),
    .volt_q(volt_q),
    .volt_valid(volt_valid),
    .sp_i(sp_i),
    .sp_q(sp_q),
    .bin(bin),
    .run(run),
    .tune_en(tune_en),
    .tune_kp(tune_kp),
    .tune_ki(tune_ki),
    .tune(tune),
    .tune_valid(tune_valid),
    .tbl_req(bias_tbl_req),
    .tbl_we(bias_tbl_we),
    .tbl_addr(bias_tbl_addr),
    .tbl_wdata(bias_tbl_wdata),
    .tbl_ack(bias_tbl_ack),
    .tbl_rdata(bias_tbl_rdata)
  );

  // capture buffer
  assign capture_trigger_any = capture_trigger_q | capture_trigger_cmd;

  capture_buffer u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .frame_phase(frame_phase),
    .volt_i(volt_i),
    .volt_q(volt_q),
    .volt_valid(volt_valid),
    .sp_i(sp_i),
    .sp_q(sp_q),
    .trigger(capture_trigger_any),
    .rearm(capture_rearm_cmd),
    .post(capture_post),
    .frozen(capture_frozen),
    .pointer(capture_pointer),
    .tbl_req(capture_tbl_req),
    .tbl_we(capture_tbl_we),
    .tbl_addr(capture_tbl_addr),
    .tbl_wdata(capture_tbl_wdata),
    .tbl_ack(capture_tbl_ack),
    .tbl_rdata(capture_tbl_rdata)
  );

  // transmit path
  upconverter u_upconverter (
    .clk(clk),
    .rst_n(rst_n),
    .sp_i(sp_i),
    .sp_q(sp_q),
    .cos(cos),
    .sin(sin),
    .drive(drive),
    .clamped(drive_clamped)
  );

endmodule

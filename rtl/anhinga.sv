// Anhinga-LLRF top level
//
// Four cavity partitions sit on the south edge. The top runs the program
// sequencer, the sum loop and the counterphasing split once per frame of
// LOOP_RATIO core cycles, keeps the frame counter that times both levels, and
// serves the register port and the timing events.
module anhinga
  import anhinga_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0] cav0_sample,
  output logic [DRIVE_BITS-1:0] cav0_drive,
  output logic [TUNE_BITS-1:0] cav0_tune,
  output logic cav0_tune_valid,
  input  logic [SAMPLE_BITS-1:0] cav1_sample,
  output logic [DRIVE_BITS-1:0] cav1_drive,
  output logic [TUNE_BITS-1:0] cav1_tune,
  output logic cav1_tune_valid,
  input  logic [SAMPLE_BITS-1:0] cav2_sample,
  output logic [DRIVE_BITS-1:0] cav2_drive,
  output logic [TUNE_BITS-1:0] cav2_tune,
  output logic cav2_tune_valid,
  input  logic [SAMPLE_BITS-1:0] cav3_sample,
  output logic [DRIVE_BITS-1:0] cav3_drive,
  output logic [TUNE_BITS-1:0] cav3_tune,
  output logic cav3_tune_valid,
  input  logic core_clk,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic core_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [DATA_BITS-1:0] reg_wdata,
  output logic reg_ack,
  output logic [DATA_BITS-1:0] reg_rdata,
  input  logic [7:0] evt_code,
  input  logic evt_strobe,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // output register edges after T_k
  localparam int FREQ_EDGE = 1;
  localparam int SETPOINT_EDGE = 14;
  localparam logic [FRAME_BITS-1:0] FREQ_PHASE = FRAME_BITS'((FREQ_EDGE - 1) % LOOP_RATIO);
  localparam logic [FRAME_BITS-1:0] SETPOINT_PHASE = FRAME_BITS'((SETPOINT_EDGE - 1) % LOOP_RATIO);

  // resets
  logic core_reset_n;
  logic reg_reset_n;

  // frame timing
  logic [FRAME_BITS-1:0] frame_count;
  logic [FRAME_BITS-1:0] frame_phase;
  logic frame;

  // register access
  logic acc_req;
  logic acc_we;
  logic [REG_ADDR_BITS-1:0] acc_addr;
  logic [DATA_BITS-1:0] acc_wdata;
  logic acc_ack;
  logic [DATA_BITS-1:0] acc_rdata;

  // register fields and commands
  logic loop_en;
  logic seq_wait;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic [15:0] amin;
  logic [15:0] drive_gain_i;
  logic [15:0] drive_gain_q;
  logic [8:0] seq_last;
  logic [3:0] seq_shift;
  logic [7:0] code_start;
  logic [7:0] code_stop;
  logic [7:0] code_advance;
  logic [7:0] code_freeze;
  logic [7:0] code_capture;
  logic [8:0] pm_post;
  logic command_start;
  logic command_stop;
  logic command_advance;
  logic command_freeze;
  logic command_rearm;

  // events
  logic event_start;
  logic event_stop;
  logic event_advance;
  logic event_freeze;
  logic capture_trigger;
  logic [15:0] evt_count;

  // program sequencer
  logic prog_tbl_req;
  logic prog_tbl_we;
  logic [9:0] prog_tbl_addr;
  logic [31:0] prog_tbl_wdata;
  logic prog_tbl_ack;
  logic [31:0] prog_tbl_rdata;
  logic [FREQ_BITS-1:0] freq;
  logic [15:0] amplitude;
  logic [15:0] phase;
  logic running;
  logic waiting;
  logic [8:0] entry;

  // loop datapath
  logic [SUM_BITS-1:0] setpoint_i;
  logic [SUM_BITS-1:0] setpoint_q;
  logic [15:0] quad_i;
  logic [15:0] quad_q;
  logic [SUM_BITS-1:0] sum_i;
  logic [SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0] drive_i;
  logic [SUM_BITS-1:0] drive_q;
  logic loop_saturating;
  logic [SETPOINT_BITS-1:0] plus_i;
  logic [SETPOINT_BITS-1:0] plus_q;
  logic [SETPOINT_BITS-1:0] minus_i;
  logic [SETPOINT_BITS-1:0] minus_q;

  // post-mortem buffer
  logic pm_tbl_req;
  logic [9:0] pm_tbl_addr;
  logic pm_tbl_ack;
  logic [31:0] pm_tbl_rdata;
  logic frozen;
  logic [8:0] pointer;

  // partition output registers
  logic freq_load;
  logic setpoint_load;
  logic freq_clk;

  // partition ports
  logic [FREQ_BITS-1:0] freq_word;
  logic [SETPOINT_BITS-1:0] cavity_setpoint_i [4];
  logic [SETPOINT_BITS-1:0] cavity_setpoint_q [4];
  logic [VOLT_BITS-1:0] volt_i [4];
  logic [VOLT_BITS-1:0] volt_q [4];
  logic [3:0] volt_valid;
  logic [3:0] rb_req;
  logic rb_we;
  logic [RB_ADDR_BITS-1:0] rb_addr;
  logic [DATA_BITS-1:0] rb_wdata;
  logic [3:0] rb_ack;
  logic [3:0][DATA_BITS-1:0] rb_rdata;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(reg_reset_n)
  );

  // frame counter and strobe
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_count <= '0;
      frame <= 1'b0;
    end else begin
      frame_count <= (frame_count == FRAME_BITS'(LOOP_RATIO - 1)) ? '0 : frame_count + 1'b1;
      frame <= frame_count == '0;
    end
  end

  // Phase 0 follows each decimation edge T_k = kR + 2, so the reset value
  // makes phase 0 come just after edge 2.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_phase <= FRAME_BITS'(LOOP_RATIO - 3);
    end else begin
      frame_phase <= (frame_phase == FRAME_BITS'(LOOP_RATIO - 1)) ? '0 : frame_phase + 1'b1;
    end
  end

  // register port
  register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

  top_registers u_top_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .acc_req(acc_req),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata),
    .loop_en(loop_en),
    .seq_wait(seq_wait),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .amin(amin),
    .drive_gain_i(drive_gain_i),
    .drive_gain_q(drive_gain_q),
    .seq_last(seq_last),
    .seq_shift(seq_shift),
    .code_start(code_start),
    .code_stop(code_stop),
    .code_advance(code_advance),
    .code_freeze(code_freeze),
    .code_capture(code_capture),
    .pm_post(pm_post),
    .seq_start(command_start),
    .seq_stop(command_stop),
    .seq_advance(command_advance),
    .pm_freeze(command_freeze),
    .pm_rearm(command_rearm),
    .seq_running(running),
    .seq_waiting(waiting),
    .seq_entry(entry),
    .pm_frozen(frozen),
    .pm_pointer(pointer),
    .loop_saturating(loop_saturating),
    .evt_count(evt_count),
    .program_freq(freq),
    .program_amplitude(amplitude),
    .program_phase(phase),
    .prog_tbl_req(prog_tbl_req),
    .prog_tbl_we(prog_tbl_we),
    .prog_tbl_addr(prog_tbl_addr),
    .prog_tbl_wdata(prog_tbl_wdata),
    .prog_tbl_ack(prog_tbl_ack),
    .prog_tbl_rdata(prog_tbl_rdata),
    .pm_tbl_req(pm_tbl_req),
    .pm_tbl_addr(pm_tbl_addr),
    .pm_tbl_ack(pm_tbl_ack),
    .pm_tbl_rdata(pm_tbl_rdata),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata)
  );

  // timing events
  event_decode u_event_decode (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .evt_strobe(evt_strobe),
    .evt_code(evt_code),
    .code_start(code_start),
    .code_stop(code_stop),
    .code_advance(code_advance),
    .code_freeze(code_freeze),
    .code_capture(code_capture),
    .start(event_start),
    .stop(event_stop),
    .advance(event_advance),
    .pm_freeze(event_freeze),
    .capture_trigger(capture_trigger),
    .evt_count(evt_count)
  );

  // program and loop datapath
  program_sequencer u_program_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .start(event_start | command_start),
    .stop(event_stop | command_stop),
    .advance(event_advance | command_advance),
    .seq_last(seq_last),
    .seq_shift(seq_shift),
    .seq_wait(seq_wait),
    .tbl_req(prog_tbl_req),
    .tbl_we(prog_tbl_we),
    .tbl_addr(prog_tbl_addr),
    .tbl_wdata(prog_tbl_wdata),
    .tbl_ack(prog_tbl_ack),
    .tbl_rdata(prog_tbl_rdata),
    .freq(freq),
    .amplitude(amplitude),
    .phase(phase),
    .running(running),
    .waiting(waiting),
    .entry(entry)
  );

  program_setpoint u_program_setpoint (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .amplitude(amplitude),
    .phase(phase),
    .amin(amin),
    .drive_gain_i(drive_gain_i),
    .drive_gain_q(drive_gain_q),
    .setpoint_i(setpoint_i),
    .setpoint_q(setpoint_q),
    .quad_i(quad_i),
    .quad_q(quad_q)
  );

  sum_loop u_sum_loop (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .volt0_i(volt_i[0]),
    .volt1_i(volt_i[1]),
    .volt2_i(volt_i[2]),
    .volt3_i(volt_i[3]),
    .volt0_q(volt_q[0]),
    .volt1_q(volt_q[1]),
    .volt2_q(volt_q[2]),
    .volt3_q(volt_q[3]),
    .volt_valid(volt_valid),
    .setpoint_i(setpoint_i),
    .setpoint_q(setpoint_q),
    .loop_en(loop_en),
    .loop_kp(loop_kp),
    .loop_ki(loop_ki),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .drive_i(drive_i),
    .drive_q(drive_q),
    .saturating(loop_saturating)
  );

  counterphase_split u_counterphase_split (
    .drive_i(drive_i),
    .drive_q(drive_q),
    .quad_i(quad_i),
    .quad_q(quad_q),
    .plus_i(plus_i),
    .plus_q(plus_q),
    .minus_i(minus_i),
    .minus_q(minus_q)
  );

  // Writes to the post-mortem buffer are answered in top_registers and never
  // reach the table port.
  post_mortem u_post_mortem (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .frame_phase(frame_phase),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .drive_i(drive_i),
    .drive_q(drive_q),
    .freeze(event_freeze | command_freeze),
    .rearm(command_rearm),
    .post(pm_post),
    .frozen(frozen),
    .pointer(pointer),
    .tbl_req(pm_tbl_req),
    .tbl_we(1'b0),
    .tbl_addr(pm_tbl_addr),
    .tbl_wdata('0),
    .tbl_ack(pm_tbl_ack),
    .tbl_rdata(pm_tbl_rdata)
  );

  // partition output registers
  assign freq_load = frame_phase == FREQ_PHASE;
  assign setpoint_load = frame_phase == SETPOINT_PHASE;

  clock_gate u_freq_gate (
    .clk(core_clk),
    .enable(freq_load),
    .test_enable(scan_en),
    .gclk(freq_clk)
  );

  always_ff @(posedge freq_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      freq_word <= '0;
    end else begin
      freq_word <= freq;
    end
  end

  // One gate per cavity keeps each gated clock local to its bank.
  // Cavities 0 and 2 run at plus, 1 and 3 at minus.
  for (genvar c = 0; c < 4; c++) begin : g_setpoint
    logic setpoint_clk;
    logic [SETPOINT_BITS-1:0] held_i;
    logic [SETPOINT_BITS-1:0] held_q;

    clock_gate u_setpoint_gate (
      .clk(core_clk),
      .enable(setpoint_load),
      .test_enable(scan_en),
      .gclk(setpoint_clk)
    );

    always_ff @(posedge setpoint_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        held_i <= '0;
        held_q <= '0;
      end else if (c % 2 == 0) begin
        held_i <= plus_i;
        held_q <= plus_q;
      end else begin
        held_i <= minus_i;
        held_q <= minus_q;
      end
    end

    assign cavity_setpoint_i[c] = held_i;
    assign cavity_setpoint_q[c] = held_q;
  end

  // cavity partitions
  cavity u_cavity0 (
    .sample(cav0_sample),
    .drive(cav0_drive),
    .tune(cav0_tune),
    .tune_valid(cav0_tune_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .frame(frame),
    .freq_word(freq_word),
    .setpoint_i(cavity_setpoint_i[0]),
    .setpoint_q(cavity_setpoint_q[0]),
    .volt_i(volt_i[0]),
    .volt_q(volt_q[0]),
    .volt_valid(volt_valid[0]),
    .rb_req(rb_req[0]),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack[0]),
    .rb_rdata(rb_rdata[0]),
    .capture_trigger(capture_trigger),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  cavity u_cavity1 (
    .sample(cav1_sample),
    .drive(cav1_drive),
    .tune(cav1_tune),
    .tune_valid(cav1_tune_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .frame(frame),
    .freq_word(freq_word),
    .setpoint_i(cavity_setpoint_i[1]),
    .setpoint_q(cavity_setpoint_q[1]),
    .volt_i(volt_i[1]),
    .volt_q(volt_q[1]),
    .volt_valid(volt_valid[1]),
    .rb_req(rb_req[1]),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack[1]),
    .rb_rdata(rb_rdata[1]),
    .capture_trigger(capture_trigger),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  cavity u_cavity2 (
    .sample(cav2_sample),
    .drive(cav2_drive),
    .tune(cav2_tune),
    .tune_valid(cav2_tune_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .frame(frame),
    .freq_word(freq_word),
    .setpoint_i(cavity_setpoint_i[2]),
    .setpoint_q(cavity_setpoint_q[2]),
    .volt_i(volt_i[2]),
    .volt_q(volt_q[2]),
    .volt_valid(volt_valid[2]),
    .rb_req(rb_req[2]),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack[2]),
    .rb_rdata(rb_rdata[2]),
    .capture_trigger(capture_trigger),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  cavity u_cavity3 (
    .sample(cav3_sample),
    .drive(cav3_drive),
    .tune(cav3_tune),
    .tune_valid(cav3_tune_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .frame(frame),
    .freq_word(freq_word),
    .setpoint_i(cavity_setpoint_i[3]),
    .setpoint_q(cavity_setpoint_q[3]),
    .volt_i(volt_i[3]),
    .volt_q(volt_q[3]),
    .volt_valid(volt_valid[3]),
    .rb_req(rb_req[3]),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack[3]),
    .rb_rdata(rb_rdata[3]),
    .capture_trigger(capture_trigger),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[10:8] = '0;

endmodule

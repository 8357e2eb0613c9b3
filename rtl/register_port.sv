// Register port: reg_clk front end and four-phase crossing to core_clk
//
// The front end loads an access from the pins into held registers and raises
// the request level. The core side synchronizes it, issues one acc_req pulse,
// holds the read data and raises the acknowledge level until the request falls.
// We start an access only while the core's busy level is seen low, so after a
// reset of either side an old acknowledge can never answer a new request.
module register_port (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic acc_req,
  output logic acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic acc_ack,
  input  logic [31:0] acc_rdata
);

  // reg_clk side
  logic request;
  logic held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic acknowledge_seen;
  logic busy_seen;
  logic core_ready;
  logic start;
  logic complete;

  // core_clk side
  logic request_seen;
  logic active;
  logic acknowledge;
  logic busy;
  logic issue;
  logic finish;
  logic [31:0] held_rdata;
  logic access_clk;
  logic rdata_clk;

  // levels into reg_clk
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // Reset to busy, so that after a reg reset nothing starts before the core
  // side has been seen idle.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(busy),
    .q(busy_seen)
  );

  // Reset to "core in reset", which only holds a request a little longer.
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  // front end
  assign start = reg_req & ~request & ~reg_ack & ~busy_seen;

  // An acknowledge seen while the core is in reset is ignored and the request
  // stays up, so the core performs the access once it leaves reset.
  assign complete = request & acknowledge_seen & core_ready;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= start | (request & ~complete);
      reg_ack <= complete;
      if (complete) begin
        reg_rdata <= held_we ? '0 : held_rdata;
      end
    end
  end

  // held access, no reset
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // request into core_clk
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  // core side
  assign issue = request_seen & ~active & ~acknowledge;
  assign finish = active & acc_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_req <= 1'b0;
      active <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
    end else begin
      acc_req <= issue;
      active <= issue | (active & ~acc_ack);
      acknowledge <= finish | (acknowledge & request_seen);
      busy <= request_seen | active | acknowledge;
    end
  end

  // access into core_clk
  clock_gate u_access_gate (
    .clk(core_clk),
    .enable(issue),
    .test_enable(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_we <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  // held read data, no reset
  clock_gate u_rdata_gate (
    .clk(core_clk),
    .enable(finish),
    .test_enable(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    held_rdata <= acc_rdata;
  end

endmodule

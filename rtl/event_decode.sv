// Timing event input: strobe synchronizer and code decode
module event_decode (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic evt_strobe,
  input  logic [7:0] evt_code,
  input  logic [7:0] code_start,
  input  logic [7:0] code_stop,
  input  logic [7:0] code_advance,
  input  logic [7:0] code_freeze,
  input  logic [7:0] code_capture,
  output logic start,
  output logic stop,
  output logic advance,
  output logic pm_freeze,
  output logic capture_trigger,
  output logic [15:0] evt_count
);

  logic strobe_sync;
  logic strobe_last;
  logic strobe_rise;
  logic count_clk;

  // The synchronizer and the edge register reset to 1, so a strobe that is
  // already high when the core leaves reset is not taken as an event.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_strobe_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(evt_strobe),
    .q(strobe_sync)
  );

  assign strobe_rise = strobe_sync & ~strobe_last;

  // The decode registers take their result at e + 2. evt_code is held while
  // the strobe is high, so the pins are compared without a synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= 1'b1;
      start <= 1'b0;
      stop <= 1'b0;
      advance <= 1'b0;
      pm_freeze <= 1'b0;
      capture_trigger <= 1'b0;
    end else begin
      strobe_last <= strobe_sync;
      start <= strobe_rise & (evt_code == code_start);
      stop <= strobe_rise & (evt_code == code_stop);
      advance <= strobe_rise & (evt_code == code_advance);
      pm_freeze <= strobe_rise & (evt_code == code_freeze);
      capture_trigger <= strobe_rise & (evt_code == code_capture);
    end
  end

  // event counter
  clock_gate u_count_gate (
    .clk(clk),
    .enable(strobe_rise),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_count <= '0;
    end else begin
      evt_count <= evt_count + 16'd1;
    end
  end

endmodule

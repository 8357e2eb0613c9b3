// Reset synchronizer with clocked assertion and release. The registers have
// no asynchronous reset, so the domain reset moves only on clock edges and
// the logic in front of the SRAM wrappers clears within one cycle.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic stable;
  logic rst_q;

  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    stable <= meta;
    rst_q <= stable;
  end

  // test mode drives the domain reset from the pin
  assign rst_n = test_mode ? rst_pin_n : rst_q;

endmodule

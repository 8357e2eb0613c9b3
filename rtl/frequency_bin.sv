// Frequency bin of the next frame, loaded at T_k - 3
module frequency_bin
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [FRAME_BITS-1:0] frame_phase,
  input  logic [31:0] freq_word,
  input  logic [31:0] bin_base,
  input  logic [4:0] bin_shift,
  output logic [7:0] bin
);

  logic bin_load;
  logic bin_clk;
  logic [32:0] difference;
  logic [31:0] shifted;
  logic [7:0] bin_next;

  // offset, scale and clamp to 0..255
  assign difference = {1'b0, freq_word} - {1'b0, bin_base};
  assign shifted = difference[31:0] >> bin_shift;

  always_comb begin
    if (difference[32]) begin
      bin_next = '0;
    end else if (shifted[31:8] != '0) begin
      bin_next = '1;
    end else begin
      bin_next = shifted[7:0];
    end
  end

  // load slot
  assign bin_load = frame_phase == FRAME_BITS'(LOOP_RATIO - 4);

  clock_gate u_bin_gate (
    .clk(clk),
    .enable(bin_load),
    .test_enable(scan_en),
    .gclk(bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else begin
      bin <= bin_next;
    end
  end

endmodule

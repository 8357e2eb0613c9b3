// Numerically controlled oscillator on the swept frequency word. The phase
// accumulator runs from reset whether or not the cavity runs, so the four
// partitions stay coherent. While run is set the quarter-wave table is read
// every cycle and the word is folded into the quadrant four edges after its
// angle was formed. A table access from the register bus uses the SRAM only
// while run is clear and is refused otherwise.
module nco (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] freq_word,
  input  logic [15:0] phase_offset,
  input  logic run,
  input  logic tbl_req,
  input  logic tbl_we,
  input  logic [7:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic tbl_refused,
  output logic signed [16:0] cos,
  output logic signed [16:0] sin
);

  logic [31:0] phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] angle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic table_en;
  logic table_we;
  logic [7:0] table_addr;
  logic [31:0] table_rdata;
  logic [1:0] quadrant_d1;
  logic [1:0] quadrant_d2;
  logic [1:0] quadrant_d3;
  logic valid_d1;
  logic valid_d2;
  logic valid_d3;
  logic access_d1;
  logic access_d2;
  logic refused_d1;
  logic refused_d2;
  logic signed [16:0] table_cos;
  logic signed [16:0] table_sin;
  logic signed [16:0] pick_cos;
  logic signed [16:0] pick_sin;
  logic signed [16:0] fold_cos;
  logic signed [16:0] fold_sin;

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + freq_word;
    end
  end

  // Only bits 31:22 of the offset phase are used, so the offset is added to
  // the upper half of the accumulator alone.
  assign angle = phase[31:16] + phase_offset;

  // table slot
  assign table_en = run | tbl_req;
  assign table_we = tbl_req & tbl_we & ~run;
  assign table_addr = run ? angle[13:6] : tbl_addr;

  sram_256x32 u_table (
    .clk(clk),
    .rst_n(rst_n),
    .en(table_en),
    .we(table_we),
    .addr(table_addr),
    .wdata(tbl_wdata),
    .rdata(table_rdata)
  );

  // quadrant and valid follow the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_d1 <= '0;
      quadrant_d2 <= '0;
      quadrant_d3 <= '0;
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      valid_d3 <= 1'b0;
    end else begin
      quadrant_d1 <= angle[15:14];
      quadrant_d2 <= quadrant_d1;
      quadrant_d3 <= quadrant_d2;
      valid_d1 <= run;
      valid_d2 <= valid_d1;
      valid_d3 <= valid_d2;
    end
  end

  // quadrant fold
  assign table_cos = 17'(signed'(table_rdata[15:0]));
  assign table_sin = 17'(signed'(table_rdata[31:16]));
  assign pick_cos = quadrant_d3[0] ? table_sin : table_cos;
  assign pick_sin = quadrant_d3[0] ? table_cos : table_sin;
  assign fold_cos = (quadrant_d3[0] ^ quadrant_d3[1]) ? -pick_cos : pick_cos;
  assign fold_sin = quadrant_d3[1] ? -pick_sin : pick_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos <= '0;
      sin <= '0;
    end else if (valid_d3) begin
      cos <= fold_cos;
      sin <= fold_sin;
    end else begin
      cos <= '0;
      sin <= '0;
    end
  end

  // Register access. The refusal is decided in the request cycle by the same
  // run level that owns the SRAM slot at the next edge, so the two never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_d1 <= 1'b0;
      access_d2 <= 1'b0;
      tbl_ack <= 1'b0;
      refused_d1 <= 1'b0;
      refused_d2 <= 1'b0;
      tbl_refused <= 1'b0;
    end else begin
      access_d1 <= tbl_req;
      access_d2 <= access_d1;
      tbl_ack <= access_d2;
      refused_d1 <= tbl_req & run;
      refused_d2 <= refused_d1;
      tbl_refused <= refused_d2;
    end
  end

  assign tbl_rdata = table_rdata;

endmodule

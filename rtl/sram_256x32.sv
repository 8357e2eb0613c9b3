// 256x32 single-port table behind registers
module sram_256x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic en_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] dout;

  // No asynchronous reset here: the enable is cleared on clock edges only,
  // so a core reset never moves a macro pin between edges.
  always_ff @(posedge clk) begin
    en_q <= en & rst_n;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en_q),
    .A_WEN(en_q & we_q),
    .A_REN(en_q & ~we_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // read register beside the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule

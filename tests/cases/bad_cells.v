// Netlist with cells that the approved list and the clock-tree rule refuse
module bad_cells(clk, enable, a, b, c, d, q);
  input clk;
  input enable;
  input a;
  input b;
  input c;
  input d;
  output [1:0] q;
  wire late;
  wire wide;
  wire clk_weak;
  wire clk_gated;
  wire clk_branch;

  // delay cell and a four-input gate
  sg13g2_dlygate4sd3_1 u_delay (
    .A(a),
    .X(late)
  );
  sg13g2_and4_1 u_wide (
    .A(late),
    .B(b),
    .C(c),
    .D(d),
    .X(wide)
  );

  // clock through a drive-1 buffer
  sg13g2_buf_1 u_clock_buffer (
    .A(clk),
    .X(clk_weak)
  );
  sg13g2_dfrbpq_1 \q_reg[0]  (
    .CLK(clk_weak),
    .D(wide),
    .RESET_B(1'b1),
    .Q(q[0])
  );

  // gated branch with a drive-2 inverter behind the gate
  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(1'b0),
    .GCLK(clk_gated)
  );
  sg13g2_inv_2 u_clock_inverter (
    .A(clk_gated),
    .Y(clk_branch)
  );
  sg13g2_dfrbpq_1 \q_reg[1]  (
    .CLK(clk_branch),
    .D(a),
    .RESET_B(1'b1),
    .Q(q[1])
  );
endmodule

// Netlist with cells that drive no load, beside cells that are meant to leave an output unused
module unloaded_cells(clk, a, b, q, y, z);
  input clk;
  input a;
  input b;
  output q;
  output y;
  output z;
  wire high;
  wire spare_low;
  wire dangling;
  wire unused_complement;
  wire unused_true;
  wire inverted;
  wire late;
  wire lost_true;
  wire lost_complement;
  wire revision_high;
  wire revision_low;
  wire revision_lost;

  // no load, one of them named as a revision cell but no tie
  sg13g2_buf_2 u_dangling_buffer (
    .A(a),
    .X(dangling)
  );
  sg13g2_inv_1 u_open_inverter (
    .A(b),
    .Y()
  );
  sg13g2_tielo u_spare_tie (
    .L_LO(spare_low)
  );
  sg13g2_dfrbp_1 u_lost_flop (
    .CLK(clk),
    .D(b),
    .RESET_B(high),
    .Q(lost_true),
    .Q_N(lost_complement)
  );
  sg13g2_buf_2 \u_registers.g_revision[1].u_revision.u_high  (
    .A(a),
    .X(revision_lost)
  );

  // meant: one flop output of two, a used tie, a buffer on a port, the
  // unused tie of a revision cell, and cells without outputs
  sg13g2_tiehi u_tie (
    .L_HI(high)
  );
  sg13g2_dfrbp_1 u_true_flop (
    .CLK(clk),
    .D(a),
    .RESET_B(high),
    .Q(late),
    .Q_N(unused_complement)
  );
  sg13g2_dfrbp_1 u_complement_flop (
    .CLK(clk),
    .D(late),
    .RESET_B(high),
    .Q(unused_true),
    .Q_N(inverted)
  );
  sg13g2_and2_1 u_gate (
    .A(inverted),
    .B(a),
    .X(q)
  );
  sg13g2_buf_2 u_port_buffer (
    .A(late),
    .X(y)
  );
  sg13g2_tiehi \u_registers.g_revision[0].u_revision.u_high  (
    .L_HI(revision_high)
  );
  sg13g2_tielo \u_registers.g_revision[0].u_revision.u_low  (
    .L_LO(revision_low)
  );
  sg13g2_and2_1 u_revision_read (
    .A(revision_low),
    .B(b),
    .X(z)
  );
  sg13g2_antennanp u_diode (
    .A(a)
  );
  sg13g2_decap_4 u_decap ();
  sg13g2_fill_1 u_fill ();
endmodule

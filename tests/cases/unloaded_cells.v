// Netlist with cells that drive no load, beside cells that are meant to leave an output unused
module unloaded_cells(clk, a, b, q, y, y2);
  input clk;
  input a;
  input b;
  output q;
  output y;
  output y2;
  wire high;
  wire spare_low;
  wire dangling;
  wire unused_complement;
  wire unused_true;
  wire inverted;
  wire late;
  wire lost_true;
  wire lost_complement;
  wire spare_tie;
  wire revision_bit;

  // no load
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
  // a spare's name on a cell of another kind
  sg13g2_buf_2 spare_c01_nand2_0 (
    .A(spare_tie),
    .X()
  );

  // meant: one flop output of two, a used tie, a buffer on a port, and
  // cells without outputs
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
  sg13g2_xor2_1 u_revision_reader (
    .A(revision_bit),
    .B(late),
    .X(y2)
  );

  // meant: spare cells with open outputs, and the unused tie cell of a
  // revision cell
  sg13g2_tielo spare_c00_tielo_0 (
    .L_LO(spare_tie)
  );
  sg13g2_nand2_1 spare_c00_nand2_0 (
    .A(spare_tie),
    .B(spare_tie),
    .Y()
  );
  sg13g2_dfrbpq_1 spare_c00_dfrbpq_0 (
    .CLK(spare_tie),
    .D(spare_tie),
    .RESET_B(spare_tie),
    .Q()
  );
  sg13g2_tiehi u_revision_bit_0_high (
    .L_HI(revision_bit)
  );
  sg13g2_tielo u_revision_bit_0_low (
    .L_LO()
  );

  sg13g2_antennanp u_diode (
    .A(a)
  );
  sg13g2_decap_4 u_decap ();
  sg13g2_fill_1 u_fill ();
endmodule

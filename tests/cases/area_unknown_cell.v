// Partition netlist by unit with a cell that no Liberty of the kit defines
module nco(phase, sine);
  input [1:0] phase;
  output sine;
  wire both;

  sg13g2_and2_1 u_both (
    .A(phase[0]),
    .B(phase[1]),
    .X(both)
  );

  // five-input gate, not in the kit
  sg13g2_and5_1 u_wide (
    .A(both),
    .B(phase[0]),
    .C(phase[1]),
    .D(both),
    .E(phase[0]),
    .X(sine)
  );
endmodule

module cavity(phase, sine);
  input [1:0] phase;
  output sine;

  nco u_nco (
    .phase(phase),
    .sine(sine)
  );
endmodule

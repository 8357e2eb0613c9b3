// One bit of REVISION, taken from a tie-high or a tie-low cell of its own
module revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic level
);

  logic high;
  logic low;

  // Both cells stay in every build, so that a metal-only change can move
  // the bit's net from one to the other without adding a cell.
  sg13g2_tiehi u_high (
    .L_HI(high)
  );

  sg13g2_tielo u_low (
    .L_LO(low)
  );

  assign level = VALUE ? high : low;

endmodule

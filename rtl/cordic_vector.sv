// Iterative CORDIC vectoring engine for the tuning phase detector. A start
// pulse takes a 16-bit vector and a start angle, folds the left half-plane
// onto the right one and runs the twelve iterations, ceil(12 / (R - 1)) per
// cycle, so that the angle is ready R - 2 cycles after the start edge. Where
// the iterations leave a cycle spare, the start edge only folds the vector.
module cordic_vector
  import anhinga_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic [15:0] z_in,
  output logic [15:0] angle
);

  localparam int PER_CYCLE = (VECTOR_STEPS + LOOP_RATIO - 3) / (LOOP_RATIO - 1);
  localparam int PASSES = VECTOR_STEPS / PER_CYCLE;
  localparam bit FOLD_ALONE = PASSES < LOOP_RATIO - 1;
  localparam logic [3:0] LAST_BASE = FOLD_ALONE ? 4'(VECTOR_STEPS - PER_CYCLE) : 4'(VECTOR_STEPS - 1 - PER_CYCLE);

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0] z;
  logic [3:0] base;
  logic busy;

  // angle of one iteration
  function automatic logic [15:0] step_angle(input logic [3:0] index);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < VECTOR_STEPS; i++) begin
      if (index == 4'(i)) begin
        value = CORDIC_ANGLE[i];
      end
    end
    return value;
  endfunction

  // fold onto the right half-plane
  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;
  logic signed [17:0] x_fold;
  logic signed [17:0] y_fold;
  logic [15:0] z_fold;

  assign x_wide = 18'(x_in);
  assign y_wide = 18'(y_in);

  always_comb begin
    if (x_in[15]) begin
      x_fold = -x_wide;
      y_fold = -y_wide;
      z_fold = z_in + 16'h8000;
    end else begin
      x_fold = x_wide;
      y_fold = y_wide;
      z_fold = z_in;
    end
  end

  // Iterations of one cycle. When the fold shares the start cycle, it
  // enters after the first iteration slot, so that cycle runs one iteration
  // fewer and the last cycle makes it up with the final iteration, which
  // only turns z.
  logic fold_now;
  logic signed [17:0] x_step;
  logic signed [17:0] y_step;
  logic [15:0] z_step;
  logic signed [17:0] x_shift;
  logic signed [17:0] y_shift;
  logic [3:0] index;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic [15:0] z_next;

  assign fold_now = start && !FOLD_ALONE;

  always_comb begin
    x_step = x;
    y_step = y;
    z_step = z;

    for (int s = 0; s < PER_CYCLE; s++) begin
      if (s == 1 && fold_now) begin
        x_step = x_fold;
        y_step = y_fold;
        z_step = z_fold;
      end
      if (s != 0 && fold_now) begin
        index = 4'(s - 1);
      end else begin
        index = base + 4'(s);
      end
      x_shift = x_step >>> index;
      y_shift = y_step >>> index;
      if (!y_step[17]) begin
        x_step = x_step + y_shift;
        y_step = y_step - x_shift;
        z_step = z_step + step_angle(index);
      end else begin
        x_step = x_step - y_shift;
        y_step = y_step + x_shift;
        z_step = z_step - step_angle(index);
      end
    end

    x_next = x_step;
    y_next = y_step;
    z_next = z_step;
    if (!FOLD_ALONE && !start && base == LAST_BASE) begin
      if (!y_step[17]) begin
        z_next = z_step + CORDIC_ANGLE[VECTOR_STEPS-1];
      end else begin
        z_next = z_step - CORDIC_ANGLE[VECTOR_STEPS-1];
      end
    end
  end

  // engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      base <= '0;
      busy <= 1'b0;
    end else if (start && FOLD_ALONE) begin
      x <= x_fold;
      y <= y_fold;
      z <= z_fold;
      base <= '0;
      busy <= 1'b1;
    end else if (start) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      base <= 4'(PER_CYCLE - 1);
      busy <= 1'b1;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      base <= base + 4'(PER_CYCLE);
      busy <= base != LAST_BASE;
    end
  end

  assign angle = z;

endmodule

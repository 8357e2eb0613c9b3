// Iterative CORDIC rotation of (CORDIC_START, 0) by a first-quadrant angle.
// The 14 iterations are spread over the R steps of a frame, so each step
// runs ceil(14 / R) of them and the last step passes the spare ones through.
// Step 0 starts from the angle input and the result stays in x and y until
// the next step 0.
module cordic_rotate (
  input  logic clk,
  input  logic rst_n,
  input  logic [anhinga_pkg::FRAME_BITS-1:0] step,
  input  logic [13:0] angle,
  output logic signed [17:0] x,
  output logic signed [17:0] y
);

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int SLICES = (CORDIC_STEPS + R - 1) / R;

  logic signed [17:0] z;
  logic signed [17:0] slice_x [SLICES+1];
  logic signed [17:0] slice_y [SLICES+1];
  logic signed [17:0] slice_z [SLICES+1];
  logic signed [17:0] shifted_x [SLICES];
  logic signed [17:0] shifted_y [SLICES];
  logic signed [17:0] rotation [SLICES];
  logic active [SLICES];

  // The shift and angle of each slice depend on the step only, so they are
  // chosen by a mux of constants and fixed shifts.
  always_comb begin
    if (step == '0) begin
      slice_x[0] = 18'(CORDIC_START);
      slice_y[0] = '0;
      slice_z[0] = 18'(angle);
    end else begin
      slice_x[0] = x;
      slice_y[0] = y;
      slice_z[0] = z;
    end

    for (int s = 0; s < SLICES; s++) begin
      active[s] = 1'b0;
      shifted_x[s] = '0;
      shifted_y[s] = '0;
      rotation[s] = '0;

      for (int c = 0; c < R; c++) begin
        if ((step == FRAME_BITS'(c)) && (c * SLICES + s < CORDIC_STEPS)) begin
          active[s] = 1'b1;
          shifted_x[s] = slice_x[s] >>> (c * SLICES + s);
          shifted_y[s] = slice_y[s] >>> (c * SLICES + s);
          rotation[s] = 18'(angle_of(c * SLICES + s));
        end
      end

      if (!active[s]) begin
        slice_x[s+1] = slice_x[s];
        slice_y[s+1] = slice_y[s];
        slice_z[s+1] = slice_z[s];
      end else if (slice_z[s] >= 0) begin
        slice_x[s+1] = slice_x[s] - shifted_y[s];
        slice_y[s+1] = slice_y[s] + shifted_x[s];
        slice_z[s+1] = slice_z[s] - rotation[s];
      end else begin
        slice_x[s+1] = slice_x[s] + shifted_y[s];
        slice_y[s+1] = slice_y[s] - shifted_x[s];
        slice_z[s+1] = slice_z[s] + rotation[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else begin
      x <= slice_x[SLICES];
      y <= slice_y[SLICES];
      z <= slice_z[SLICES];
    end
  end

  function automatic logic [15:0] angle_of(input int index);
    if (index < CORDIC_STEPS) begin
      return CORDIC_ANGLE[index];
    end
    return 16'd0;
  endfunction

endmodule

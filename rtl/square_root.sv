// Iterative integer square root, two radicand bits per iteration.
// The 16 iterations are spread over the R steps of a frame, ceil(16 / R)
// per step. The radicand must stay stable through all R steps, and the root
// is registered at the last step.
module square_root (
  input  logic clk,
  input  logic rst_n,
  input  logic [anhinga_pkg::FRAME_BITS-1:0] step,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int ITERATIONS = 16;
  localparam int SLICES = (ITERATIONS + R - 1) / R;

  logic [17:0] remainder;
  logic [15:0] partial_root;
  logic [17:0] slice_remainder [SLICES+1];
  logic [15:0] slice_root [SLICES+1];
  logic [1:0] pair [SLICES];
  logic active [SLICES];
  logic [19:0] widened [SLICES];
  logic [19:0] trial [SLICES];

  always_comb begin
    if (step == '0) begin
      slice_remainder[0] = '0;
      slice_root[0] = '0;
    end else begin
      slice_remainder[0] = remainder;
      slice_root[0] = partial_root;
    end

    for (int s = 0; s < SLICES; s++) begin
      active[s] = 1'b0;
      pair[s] = '0;

      for (int c = 0; c < R; c++) begin
        if ((step == FRAME_BITS'(c)) && (c * SLICES + s < ITERATIONS)) begin
          active[s] = 1'b1;
          pair[s] = radicand[2 * (ITERATIONS - 1 - (c * SLICES + s)) +: 2];
        end
      end

      widened[s] = {slice_remainder[s], pair[s]};
      trial[s] = {2'b00, slice_root[s], 2'b01};

      if (!active[s]) begin
        slice_remainder[s+1] = slice_remainder[s];
        slice_root[s+1] = slice_root[s];
      end else if (widened[s] >= trial[s]) begin
        slice_remainder[s+1] = 18'(widened[s] - trial[s]);
        slice_root[s+1] = {slice_root[s][14:0], 1'b1};
      end else begin
        slice_remainder[s+1] = widened[s][17:0];
        slice_root[s+1] = {slice_root[s][14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      partial_root <= '0;
      root <= '0;
    end else begin
      remainder <= slice_remainder[SLICES];
      partial_root <= slice_root[SLICES];
      if (step == FRAME_BITS'(R - 1)) begin
        root <= slice_root[SLICES];
      end
    end
  end

endmodule

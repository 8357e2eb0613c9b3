// Vector sum of the four calibrated voltages and the I/Q PI loop on the sum.
// The sum is registered at T_k+7, when all four partitions mark their
// voltages valid, and the error and gains are captured at
// T_k+8. Two multipliers, one for I and one for Q, take the integral gain in
// the first issue cycle and the proportional gain in the second, so the
// integrator updates at T_k+11 and the drive D at T_k+12.
module sum_loop (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [anhinga_pkg::FRAME_BITS-1:0] frame_phase,
  input  logic [15:0] volt0_i,
  input  logic [15:0] volt1_i,
  input  logic [15:0] volt2_i,
  input  logic [15:0] volt3_i,
  input  logic [15:0] volt0_q,
  input  logic [15:0] volt1_q,
  input  logic [15:0] volt2_q,
  input  logic [15:0] volt3_q,
  input  logic [3:0] volt_valid,
  input  logic [17:0] setpoint_i,
  input  logic [17:0] setpoint_q,
  input  logic loop_en,
  input  logic [15:0] loop_kp,
  input  logic [15:0] loop_ki,
  output logic [17:0] sum_i,
  output logic [17:0] sum_q,
  output logic [17:0] drive_i,
  output logic [17:0] drive_q,
  output logic saturating
);

  import anhinga_pkg::*;

  localparam int R = LOOP_RATIO;
  localparam int FB = FRAME_BITS;

  // cycle phase ahead of each update edge T_k+d is (d-1) mod R
  localparam logic [FB-1:0] ERROR_PHASE = FB'(7 % R);
  localparam logic [FB-1:0] INTEGRAL_ISSUE = FB'(8 % R);
  localparam logic [FB-1:0] PROPORTIONAL_ISSUE = FB'(9 % R);
  localparam logic [FB-1:0] INTEGRATOR_PHASE = FB'(10 % R);
  localparam logic [FB-1:0] DRIVE_PHASE = FB'(11 % R);

  logic signed [17:0] sum_next_i;
  logic signed [17:0] sum_next_q;
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [17:0] error_i;
  logic signed [17:0] error_q;
  logic signed [17:0] setpoint_held_i;
  logic signed [17:0] setpoint_held_q;
  logic signed [15:0] gain_kp;
  logic signed [15:0] gain_ki;
  logic enabled;
  logic issue;
  logic signed [15:0] gain;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;
  logic signed [32:0] integral_sum_i;
  logic signed [32:0] integral_sum_q;
  logic signed [31:0] integral_i;
  logic signed [31:0] integral_q;
  logic signed [22:0] drive_sum_i;
  logic signed [22:0] drive_sum_q;
  logic sum_clk;
  logic error_clk;
  logic integrator_clk;
  logic drive_clk;

  // vector sum
  assign sum_next_i = 18'(signed'(volt0_i)) + 18'(signed'(volt1_i)) + 18'(signed'(volt2_i)) + 18'(signed'(volt3_i));
  assign sum_next_q = 18'(signed'(volt0_q)) + 18'(signed'(volt1_q)) + 18'(signed'(volt2_q)) + 18'(signed'(volt3_q));

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(&volt_valid),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_next_i;
      sum_q <= sum_next_q;
    end
  end

  // error and loop settings
  assign difference_i = signed'(setpoint_i) - 19'(signed'(sum_i));
  assign difference_q = signed'(setpoint_q) - 19'(signed'(sum_q));

  clock_gate u_error_gate (
    .clk(clk),
    .enable(frame_phase == ERROR_PHASE),
    .test_enable(scan_en),
    .gclk(error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
      setpoint_held_i <= '0;
      setpoint_held_q <= '0;
      gain_kp <= '0;
      gain_ki <= '0;
      enabled <= 1'b0;
    end else begin
      error_i <= saturate18(23'(difference_i));
      error_q <= saturate18(23'(difference_q));
      setpoint_held_i <= setpoint_i;
      setpoint_held_q <= setpoint_q;
      gain_kp <= loop_kp;
      gain_ki <= loop_ki;
      enabled <= loop_en;
    end
  end

  // Shared gain multipliers. The second stage keeps product bits 33:4, which
  // serve both the integrator (>>> 4) and the proportional term (>>> 12).
  assign issue = (frame_phase == INTEGRAL_ISSUE) || (frame_phase == PROPORTIONAL_ISSUE);
  assign gain = (frame_phase == INTEGRAL_ISSUE) ? gain_ki : gain_kp;

  top_multiplier #(
    .A_BITS(18),
    .B_BITS(16),
    .OUT_SHIFT(4)
  ) u_multiplier_i (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .a(error_i),
    .b(gain),
    .product(product_i)
  );

  top_multiplier #(
    .A_BITS(18),
    .B_BITS(16),
    .OUT_SHIFT(4)
  ) u_multiplier_q (
    .clk(clk),
    .rst_n(rst_n),
    .issue(issue),
    .a(error_q),
    .b(gain),
    .product(product_q)
  );

  // integrator
  assign integral_sum_i = 33'(integral_i) + 33'(product_i);
  assign integral_sum_q = 33'(integral_q) + 33'(product_q);

  clock_gate u_integrator_gate (
    .clk(clk),
    .enable(frame_phase == INTEGRATOR_PHASE),
    .test_enable(scan_en),
    .gclk(integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_i <= '0;
      integral_q <= '0;
    end else if (enabled) begin
      integral_i <= saturate32(integral_sum_i);
      integral_q <= saturate32(integral_sum_q);
    end else begin
      integral_i <= '0;
      integral_q <= '0;
    end
  end

  // A loop update saturates where the integrator's 33-bit sum leaves 32 bits
  // or the drive's 23-bit sum leaves 18 bits, for I or Q. The sums settle
  // late in the cycle, and the I and Q datapaths lie apart, so each sum's
  // saturation is registered beside its own clamp and reaches the flag one
  // edge after the update.
  logic [1:0] integrator_saturated;
  logic [1:0] drive_saturated;
  logic integrator_update;
  logic drive_update;

  assign integrator_update = enabled & (frame_phase == INTEGRATOR_PHASE);
  assign drive_update = enabled & (frame_phase == DRIVE_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_saturated <= '0;
      drive_saturated <= '0;
    end else begin
      integrator_saturated <= {integrator_update & overflow32(integral_sum_q), integrator_update & overflow32(integral_sum_i)};
      drive_saturated <= {drive_update & overflow18(drive_sum_q), drive_update & overflow18(drive_sum_i)};
    end
  end

  assign saturating = |integrator_saturated | |drive_saturated;

  // drive
  assign drive_sum_i = 23'(product_i >>> 8) + 23'(integral_i >>> 12);
  assign drive_sum_q = 23'(product_q >>> 8) + 23'(integral_q >>> 12);

  clock_gate u_drive_gate (
    .clk(clk),
    .enable(frame_phase == DRIVE_PHASE),
    .test_enable(scan_en),
    .gclk(drive_clk)
  );

  always_ff @(posedge drive_clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_i <= '0;
      drive_q <= '0;
    end else if (enabled) begin
      drive_i <= saturate18(drive_sum_i);
      drive_q <= saturate18(drive_sum_q);
    end else begin
      drive_i <= setpoint_held_i;
      drive_q <= setpoint_held_q;
    end
  end

  function automatic logic [17:0] saturate18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'h1FFFF;
    end
    if (value < -23'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // the clamps' own comparisons, which the saturation stages share
  function automatic logic overflow18(input logic signed [22:0] value);
    return value > 23'sd131071 || value < -23'sd131072;
  endfunction

  function automatic logic overflow32(input logic signed [32:0] value);
    return value > 33'sh0_7FFF_FFFF || value < -33'sh0_8000_0000;
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value > 33'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end
    if (value < -33'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

endmodule

// Counterphasing split of the drive into the plus and minus cavity pairs,
// registered by the top's setpoint output registers
module counterphase_split (
  input  logic [17:0] drive_i,
  input  logic [17:0] drive_q,
  input  logic [15:0] quad_i,
  input  logic [15:0] quad_q,
  output logic [15:0] plus_i,
  output logic [15:0] plus_q,
  output logic [15:0] minus_i,
  output logic [15:0] minus_q
);

  logic signed [15:0] share_i;
  logic signed [15:0] share_q;
  logic signed [16:0] plus_sum_i;
  logic signed [16:0] plus_sum_q;
  logic signed [16:0] minus_sum_i;
  logic signed [16:0] minus_sum_q;
  logic unused_fraction;

  assign share_i = drive_i[17:2];
  assign share_q = drive_q[17:2];
  assign unused_fraction = ^{drive_i[1:0], drive_q[1:0]};

  assign plus_sum_i = 17'(share_i) + 17'(signed'(quad_i));
  assign plus_sum_q = 17'(share_q) + 17'(signed'(quad_q));
  assign minus_sum_i = 17'(share_i) - 17'(signed'(quad_i));
  assign minus_sum_q = 17'(share_q) - 17'(signed'(quad_q));

  assign plus_i = saturate16(plus_sum_i);
  assign plus_q = saturate16(plus_sum_q);
  assign minus_i = saturate16(minus_sum_i);
  assign minus_q = saturate16(minus_sum_q);

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule

package anhinga_pkg;

  // loop decimation ratio, 4 to 8
  localparam int LOOP_RATIO = 8;

  // frame counter
  localparam int FRAME_BITS = $clog2(LOOP_RATIO);

  // pin widths
  localparam int SAMPLE_BITS = 14;
  localparam int DRIVE_BITS = 16;
  localparam int TUNE_BITS = 16;
  localparam int VOLT_BITS = 16;
  localparam int SETPOINT_BITS = 16;
  localparam int FREQ_BITS = 32;
  localparam int SUM_BITS = 18;

  // NCO and demodulator
  localparam int TRIG_BITS = 17;
  localparam int DEMOD_BITS = 18;
  localparam int DEMOD_SHIFT = 12;

  // CIC word and output scaling
  localparam int CIC_GROWTH = $clog2(LOOP_RATIO * LOOP_RATIO * LOOP_RATIO);
  localparam int CIC_BITS = DEMOD_BITS + CIC_GROWTH;
  localparam int CIC_SHIFT = $clog2(LOOP_RATIO * LOOP_RATIO * LOOP_RATIO + 1) - 1;
  localparam int DECIM_BITS = 18;

  // register buses
  localparam int REG_ADDR_BITS = 16;
  localparam int RB_ADDR_BITS = 12;
  localparam int DATA_BITS = 32;

  // scan chains
  localparam int CAVITY_CHAINS = 2;
  localparam int TOP_CHAINS = 4 * CAVITY_CHAINS + 3;

  // identifiers
  localparam logic [31:0] TOP_ID = 32'h414E_0100;
  localparam logic [31:0] CAVITY_ID = 32'h4341_0100;

  // The metal revision of each level is a build setting, 0 unless the build
  // of a metal-only change defines it.
`ifndef ANHINGA_METAL_REVISION
`define ANHINGA_METAL_REVISION 0
`endif
`ifndef CAVITY_METAL_REVISION
`define CAVITY_METAL_REVISION 0
`endif

  // release and metal revision
  localparam logic [7:0] RELEASE_MAJOR = 8'd1;
  localparam logic [7:0] RELEASE_MINOR = 8'd3;
  localparam logic [7:0] TOP_METAL = 8'(`ANHINGA_METAL_REVISION);
  localparam logic [7:0] CAVITY_METAL = 8'(`CAVITY_METAL_REVISION);
  localparam logic [23:0] TOP_REVISION = {RELEASE_MAJOR, RELEASE_MINOR, TOP_METAL};
  localparam logic [23:0] CAVITY_REVISION = {RELEASE_MAJOR, RELEASE_MINOR, CAVITY_METAL};

  // CORDIC angles atan(2^-i) in 16-bit turns
  localparam int CORDIC_STEPS = 14;
  localparam int VECTOR_STEPS = 12;
  localparam logic [15:0] CORDIC_ANGLE [CORDIC_STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };
  localparam int CORDIC_START = 19898;

endpackage

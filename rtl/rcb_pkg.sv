package rcb_pkg;

  // filter size
  localparam int TAPS = 8;
  localparam int LANES = 8;

  // sample and coefficient widths
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 16;
  localparam int OUT_W = 16;
  localparam int ROUND_SHIFT = 11;

  // delay lines
  localparam int DELAY_W = 8;
  localparam int DELAY_MAX = 248;
  localparam int DELAY_REG_PATH = 8;

  // hop tracking
  localparam int LOOP_W = 6;
  localparam int STAMP_W = 16;
  localparam int HOP_QUEUE_DEPTH = 48;
  localparam int CORR_W = 7;
  localparam int DWELL_MIN = 8;
  localparam int POINTER_OFFSET = 4;      // input register and delay line stages ahead of the sign stage

  // fixed latency from input port to output port
  localparam int FIXED_LATENCY = 13;

endpackage

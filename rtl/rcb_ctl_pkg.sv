package rcb_ctl_pkg;

  // configuration handed to the core at every load
  typedef struct packed {
    logic [7:0] seq_last;
    logic       det_enable;
    logic       seq_enable;
    logic [5:0] loop_latency;
    logic [7:0] step;
    logic [7:0] delay_hi;
    logic [7:0] delay_lo;
    logic [5:0] corr_max;
    logic [7:0] det_threshold;
    logic [1:0] det_window;
  } config_t;

  localparam int CONFIG_W = $bits(config_t);

  // commands to the core memory engine
  typedef enum logic [2:0] {
    OP_COEF_WRITE = 3'd0,
    OP_COEF_READ  = 3'd1,
    OP_SEQ_WRITE  = 3'd2,
    OP_SEQ_READ   = 3'd3,
    OP_SWAP       = 3'd4,
    OP_STATUS     = 3'd5
  } op_t;

  typedef struct packed {
    op_t          op;
    logic [1:0]   select;
    logic [7:0]   entry;
    logic [1:0]   word;
    logic [127:0] data;
  } command_t;

  localparam int COMMAND_W = $bits(command_t);

  // core events, in the order of the handshake word
  localparam int EVENT_W = 5;
  localparam int EV_SWAP_DONE = 0;
  localparam int EV_MISSED_BOUNDARY = 1;
  localparam int EV_WRAP_NO_SWAP = 2;
  localparam int EV_QUEUE_OVERFLOW = 3;
  localparam int EV_SEQ_WRITE_DROPPED = 4;

  // rate switch state as RATE.STATE reads it
  localparam logic [2:0] RATE_RUN = 3'd0;
  localparam logic [2:0] RATE_DRAIN = 3'd1;
  localparam logic [2:0] RATE_STOP = 3'd2;
  localparam logic [2:0] RATE_SWITCH = 3'd3;
  localparam logic [2:0] RATE_RESTART = 3'd4;

endpackage

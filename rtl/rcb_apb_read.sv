module rcb_apb_read (
  input  logic        psel,
  input  logic        decode_open,
  input  logic        pwrite,
  input  logic [15:0] paddr,

  // register contents
  input  logic [31:0] ctrl_word,
  input  logic [31:0] cfg_hs_word,
  input  logic [31:0] cfg_ls_word,
  input  logic [31:0] det_cfg_word,
  input  logic [31:0] rate_word,
  input  logic [31:0] timeout_word,
  input  logic [31:0] seq_ctrl_word,
  input  logic [31:0] irq_status_word,
  input  logic [31:0] irq_enable_word,

  output logic        read_setup,
  output logic [31:0] read_data,
  output logic        read_core_status,
  output logic        read_seq,
  output logic        read_coef,
  output logic        read_bad_address
);

  localparam logic [31:0] BLOCK_ID = 32'h5243_0100;

  logic register_page;

  assign read_setup = psel && decode_open && !pwrite;
  assign register_page = (paddr[15:6] == 10'd0) && (paddr[5:2] < 4'd12);

  // register read mux
  always_comb begin
    case (paddr[5:2])
      4'd0: read_data = BLOCK_ID;
      4'd1: read_data = ctrl_word;
      4'd2: read_data = cfg_hs_word;
      4'd3: read_data = cfg_ls_word;
      4'd4: read_data = det_cfg_word;
      4'd6: read_data = rate_word;
      4'd7: read_data = timeout_word;
      4'd8: read_data = seq_ctrl_word;
      4'd9: read_data = irq_status_word;
      4'd10: read_data = irq_enable_word;
      default: read_data = 32'd0;
    endcase
  end

  // core resources
  assign read_core_status = read_setup && register_page && (paddr[5:2] == 4'd11);
  assign read_seq = read_setup && (paddr[15:12] == 4'h2);
  assign read_coef = read_setup && (paddr[15:14] == 2'b01);
  assign read_bad_address = read_setup && !register_page && (paddr[15:12] != 4'h2) && (paddr[15:14] != 2'b01);

endmodule

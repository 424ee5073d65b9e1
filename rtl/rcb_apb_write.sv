module rcb_apb_write (
  input  logic        psel,
  input  logic        decode_open,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [3:0]  pstrb,

  output logic        write_setup,
  output logic [11:0] write_select,
  output logic        write_seq,
  output logic        write_coef,
  output logic        write_bad_address,
  output logic        write_full,
  output logic [31:0] write_mask
);

  logic register_page;

  assign write_setup = psel && decode_open && pwrite;

  // registers at 0x000 to 0x02C
  assign register_page = (paddr[15:6] == 10'd0) && (paddr[5:2] < 4'd12);

  always_comb begin
    write_select = 12'd0;
    if (write_setup && register_page)
      write_select[paddr[5:2]] = 1'b1;
  end

  // windows
  assign write_seq = write_setup && (paddr[15:12] == 4'h2);
  assign write_coef = write_setup && (paddr[15:14] == 2'b01);
  assign write_bad_address = write_setup && !register_page && (paddr[15:12] != 4'h2) && (paddr[15:14] != 2'b01);

  // byte strobes
  assign write_full = (pstrb == 4'hF);
  assign write_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};

endmodule

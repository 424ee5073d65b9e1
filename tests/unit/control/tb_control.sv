`timescale 1ps/1ps

module tb_control;

  localparam int PCLK_HALF = 5000;

  logic        clk_hs = 1'b0;
  logic        clk_ls = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] adc_lo_data = 12'd0;
  logic [11:0] adc_hi_data = 12'd0;
  logic        adc_sync = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        lo_hop;
  logic        lo_phase;
  logic [15:0] paddr = 16'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0]  pstrb = 4'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  bit          hs_run = 1'b1;
  bit          ls_run = 1'b1;
  bit          ls_stuck_value = 1'b0;
  int          failures = 0;

  cymbal_rcb dut (.*);

  // clocks, with an odd start phase for clk_ls
  always #500 if (hs_run) clk_hs = !clk_hs;
  initial begin
    #137;
    forever #625 clk_ls = ls_run ? !clk_ls : ls_stuck_value;
  end
  always #PCLK_HALF pclk = !pclk;

  always @(posedge dut.clk_core) begin
    adc_lo_data <= adc_lo_data + 12'd1;
    adc_hi_data <= adc_hi_data - 12'd3;
  end

  task automatic fail(input string what);
    failures++;
    $error("%0t %s", $time, what);
  endtask

  // root phase monitor
  realtime last_edge = 0;
  int      root_edges = 0;
  always @(dut.clk_core) begin
    if (root_edges > 0 && ($realtime - last_edge) < 500 && !scan_mode)
      fail($sformatf("root phase of %0t ps", $realtime - last_edge));
    last_edge = $realtime;
    root_edges++;
  end

  // apb
  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                     output logic [31:0] rdata, output bit err);
    int waits;
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = write ? strb : 4'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 5000) begin
        fail($sformatf("apb hang at %h", addr));
        break;
      end
    end while (pready !== 1'b1);
    rdata = prdata;
    err = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input bit expect_err = 1'b0, input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit err;
    apb(1'b1, addr, data, strb, rdata, err);
    if (err !== expect_err)
      fail($sformatf("write %h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    apb(1'b0, addr, 32'd0, 4'd0, data, err);
    if (err !== expect_err)
      fail($sformatf("read %h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h", addr, data, expected));
  endtask

  task automatic wait_ready(input int limit = 4000);
    logic [31:0] data;
    int n;
    n = 0;
    do begin
      rd(16'h018, data);
      n++;
      if (n > limit) begin
        fail("core never became ready");
        break;
      end
    end while (data[8] !== 1'b1 || data[6:4] !== 3'd0);
  endtask

  // memory windows
  logic [63:0] seq_model [2][256];

  task automatic seq_write(input int buffer, input int entry, input logic [63:0] value, input bit expect_err = 1'b0);
    wr(16'h2000 + 16'(buffer * 16'h800) + 16'(entry * 8), value[31:0], 1'b0);
    wr(16'h2004 + 16'(buffer * 16'h800) + 16'(entry * 8), value[63:32], expect_err);
    if (!expect_err)
      seq_model[buffer][entry] = value;
  endtask

  task automatic coef_write(input int table_index, input int entry, input logic [127:0] value, input bit expect_err = 1'b0);
    for (int j = 0; j < 4; j++)
      wr(16'h4000 + 16'(table_index * 16'h1000) + 16'(entry * 16) + 16'(j * 4), value[32*j +: 32], (j == 3) && expect_err);
  endtask

  // dwell checker
  int          core_cycle = 0;
  int          last_hop_cycle = -1;
  int          expected_length = 0;
  int          hops_seen = 0;
  int          check_buffer = 0;
  int          check_word = 0;
  int          check_desc = 0;
  bit          checker_on = 1'b0;
  int          seq_last_model = 0;
  bit          wrap_next = 1'b0;

  function automatic logic [15:0] descriptor(int buffer, int word, int index);
    return seq_model[buffer][word][16*index +: 16];
  endfunction

  always @(posedge dut.clk_core) begin
    logic [15:0] desc;
    core_cycle++;
    if (dut.u_core.start && dut.u_core.seq_enable !== 1'bx) begin
      check_buffer = dut.u_core.running;
      check_word = 0;
      check_desc = 0;
      wrap_next = 1'b0;
      last_hop_cycle = -1;
      checker_on = dut.u_core.u_sequencer.active || dut.u_core.config_new.seq_enable;
      if (checker_on && lo_hop !== 1'b1)
        fail("first hop not in the start cycle");
    end
    if (checker_on && lo_hop === 1'b1) begin
      // the running bit has turned in the cycle of the first hop after a swap
      if (wrap_next)
        check_buffer = dut.u_core.running;
      wrap_next = 1'b0;
      desc = descriptor(check_buffer, check_word, check_desc);
      if (lo_phase !== desc[15])
        fail($sformatf("hop %0d phase %b, expected %b", hops_seen, lo_phase, desc[15]));
      if (last_hop_cycle >= 0 && core_cycle - last_hop_cycle != expected_length)
        fail($sformatf("dwell of %0d cycles, expected %0d", core_cycle - last_hop_cycle, expected_length));
      last_hop_cycle = core_cycle;
      expected_length = (desc[11:0] < 8) ? 8 : int'(desc[11:0]);
      hops_seen++;
      check_desc++;
      if (check_desc == 4) begin
        check_desc = 0;
        if (check_word == seq_last_model) begin
          check_word = 0;
          wrap_next = 1'b1;
        end else begin
          check_word++;
        end
      end
    end
    if (!rst_n || dut.u_core.rst || dut.u_core.halted)
      checker_on = 1'b0;
  end

  // tests
  logic [31:0] data;
  logic [127:0] wide;
  realtime t0;
  realtime t1;
  bit err;

  initial begin : watchdog
    #200ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    // power-up: both resets for 4 pclk cycles
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge pclk);
    wait_ready();

    // register map
    check(16'h000, 32'h5243_0100);
    check(16'h004, 32'h0);
    check(16'h008, 32'h0);
    check(16'h010, 32'h0000_0101);
    check(16'h018, 32'h0000_0100);
    check(16'h01C, 32'd200);
    check(16'h020, 32'h0000_00FF);
    check(16'h024, 32'h0);
    check(16'h028, 32'h0);
    check(16'h02C, 32'h0);
    wr(16'h008, 32'hFFFF_FFFF, 1'b1);
    check(16'h008, 32'h0);
    wr(16'h008, 32'h2A05_30F8);
    check(16'h008, 32'h2A05_30F8);
    wr(16'h008, 32'h0000_F900, 1'b1);
    wr(16'h008, 32'h1111_1111, 1'b0, 4'b0101);
    check(16'h008, 32'h2A11_3011);
    wr(16'h00C, 32'h0102_0304);
    check(16'h00C, 32'h0102_0304);
    wr(16'h010, 32'h0023_0F53);
    check(16'h010, 32'h0023_0F53);
    wr(16'h004, 32'hFFFF_FFFF);
    check(16'h004, 32'h3);
    wr(16'h004, 32'h0);
    wr(16'h030, 32'h0, 1'b1);
    rd(16'h030, data, 1'b1);
    rd(16'h1FFC, data, 1'b1);
    rd(16'h3000, data, 1'b1);
    wr(16'h8000, 32'h0, 1'b1);
    rd(16'hFFFC, data, 1'b1);
    wr(16'h028, 32'h7F);
    check(16'h028, 32'h7F);
    $display("register map done");

    // coefficient window
    for (int t = 0; t < 4; t++)
      coef_write(t, 7, {32'h7000_0003 + t, 32'h7000_0002, 32'h7000_0001, 32'h7000_0000});
    coef_write(2, 5, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    check(16'h6050, 32'h7654_3210);
    check(16'h6054, 32'hFEDC_BA98);
    check(16'h6058, 32'h89AB_CDEF);
    check(16'h605C, 32'h0123_4567);
    check(16'h707C, 32'h7000_0006);
    wr(16'h6060, 32'hDEAD_0000);
    wr(16'h6064, 32'hDEAD_0001);
    wr(16'h6068, 32'hDEAD_0002);
    wr(16'h607C, 32'hDEAD_0003, 1'b1);
    check(16'h607C, 32'h7000_0005);
    wr(16'h6070, 32'hBEEF_0000);
    wr(16'h6074, 32'hBEEF_0001);
    wr(16'h2000, 32'h1);
    wr(16'h6078, 32'hBEEF_0002);
    wr(16'h607C, 32'hBEEF_0003, 1'b1);
    wr(16'h6070, 32'hBEEF_0000, 1'b1, 4'b0111);
    wr(16'h607C, 32'hBEEF_0003, 1'b1);
    $display("coefficient window done");

    // sequence window, SEQ_EN low
    for (int e = 0; e < 4; e++) begin
      seq_write(0, e, {1'b0, 3'd0, 12'(109 + e), 1'b1, 3'd0, 12'(98 + e), 1'b0, 3'd0, 12'(3), 1'b1, 3'd0, 12'(110 + 2 * e)});
      seq_write(1, e, {1'b1, 3'd0, 12'(112 + e), 1'b0, 3'd0, 12'(9), 1'b1, 3'd0, 12'(120), 1'b0, 3'd0, 12'(108 + e)});
    end
    check(16'h2008, seq_model[0][1][31:0]);
    check(16'h280C, seq_model[1][1][63:32]);
    wr(16'h2010, 32'h1);
    wr(16'h201C, 32'h2, 1'b1);
    check(16'h201C, seq_model[0][3][63:32]);

    // sequence on buffer A, two words
    seq_last_model = 1;
    wr(16'h020, 32'h1);
    wr(16'h004, 32'h1);
    wr(16'h014, 32'h0);
    repeat (250) @(posedge pclk);
    if (hops_seen < 8)
      fail($sformatf("only %0d hops", hops_seen));
    rd(16'h024, data);
    if (!data[4])
      fail("no WRAP_NO_SWAP");
    wr(16'h024, 32'h10);
    seq_write(0, 1, 64'h1, 1'b1);
    seq_write(1, 1, {1'b0, 3'd0, 12'(115), 1'b1, 3'd0, 12'(9), 1'b1, 3'd0, 12'(120), 1'b0, 3'd0, 12'(2)});
    wr(16'h020, 32'h0001_0001);
    check(16'h020, 32'h0000_0201);
    wr(16'h020, 32'h0001_0001, 1'b1);
    seq_write(1, 2, 64'h5, 1'b1);
    repeat (250) @(posedge pclk);
    check(16'h020, 32'h0000_0101);
    rd(16'h024, data);
    if (!data[0])
      fail("no SWAP_DONE");
    if (!irq)
      fail("irq low with SWAP_DONE enabled");
    wr(16'h024, 32'h7F);
    check(16'h024, 32'h0, 32'h0000_0001);
    $display("sequencer done, %0d hops checked", hops_seen);

    // posted reload of buffer A while B runs long dwells
    t0 = $realtime;
    for (int e = 0; e < 256; e++)
      seq_write(0, e, {4'h8, 12'(24), 4'h0, 12'(24 + e[3:0]), 4'h8, 12'(30), 4'h0, 12'(18)});
    t1 = $realtime;
    wr(16'h020, 32'h0001_0000);
    $display("reload of 256 entries: %0.1f ns, %0.1f ns per entry, wrap at 24 samples and 1 ns: 24576 ns", (t1 - t0) / 1000.0, (t1 - t0) / 256000.0);
    $display("FIGURE reload_ns %0d", int'((t1 - t0) / 1000.0));
    if (t1 - t0 > 24576000)
      fail("reload slower than the wrap");
    check(16'h2000 + 16'(200 * 8), seq_model[0][200][31:0]);
    check(16'h2004 + 16'(255 * 8), seq_model[0][255][63:32]);

    // rate switch to clk_ls and back
    wr(16'h004, 32'h0);
    wr(16'h014, 32'h0);
    wr(16'h018, 32'h1);
    wait_ready();
    check(16'h018, 32'h0000_0103);
    rd(16'h024, data);
    if (!data[1])
      fail("no SWITCH_DONE");
    if (!dut.en_ls || dut.en_hs)
      fail("clk_ls not selected");
    wr(16'h024, 32'h7F);
    $display("switch to clk_ls done");

    // presetn alone on clk_ls
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge pclk);
    check(16'h018, 32'h0000_0103);
    check(16'h008, 32'h0);
    if (!dut.en_ls || dut.en_hs)
      fail("presetn moved the clock");
    if (dut.u_core.halted || dut.u_core.rst)
      fail("presetn stopped the core");
    wr(16'h008, 32'h2A11_3011);
    $display("presetn alone done");

    wr(16'h018, 32'h0);
    wait_ready();
    check(16'h018, 32'h0000_0100);
    rd(16'h024, data);
    if (!data[1])
      fail("no SWITCH_DONE");
    wr(16'h024, 32'h7F);
    $display("switch to clk_hs done");

    // switch to a stopped clk_ls
    ls_stuck_value = 1'b0;
    ls_run = 1'b0;
    wr(16'h01C, 32'd50);
    wr(16'h018, 32'h1);
    wait_ready();
    check(16'h018, 32'h0000_0100);
    rd(16'h024, data);
    if (!data[2] || data[1])
      fail("no SWITCH_FAIL");
    wr(16'h024, 32'h7F);
    ls_stuck_value = 1'b1;
    wr(16'h018, 32'h1);
    wait_ready();
    check(16'h018, 32'h0000_0100);
    ls_run = 1'b1;
    wr(16'h024, 32'h7F);
    $display("switch timeout done");

    // rst_n alone with an access waiting
    fork
      begin
        rd(16'h4000, data, 1'b1);
      end
      begin
        repeat (3) @(posedge dut.clk_core);
        #1;
        rst_n = 1'b0;
        repeat (2) @(posedge dut.clk_core);
        if (m_axis_tvalid !== 1'b0 || lo_hop !== 1'b0)
          fail("outputs not cleared by rst_n");
        repeat (4) @(posedge pclk);
        #1;
        rst_n = 1'b1;
      end
    join
    rd(16'h4000, data, 1'b1);
    wait_ready();
    if (dut.u_core.delay_lo !== 8'h11)
      fail("configuration not reloaded after rst_n");
    check(16'h6050, 32'h7654_3210);
    $display("rst_n alone done");

    // both resets
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
    check(16'h018, 32'h0000_0100);
    $display("both resets done");

    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d", failures);
    $finish;
  end

endmodule

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SCAN_HALF = 5000;
  localparam int PATTERN = 128;
  localparam int MAX_LENGTH = 4096;

  logic        clk_hs = 1'b0;
  logic        clk_ls = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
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
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  cymbal_rcb dut (.*);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int failures = 0;
  int unsigned rng_state = 32'h2545f491;

  function automatic bit draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state[7];
  endfunction

  // chain lengths and output polarity, one line a chain: index, flops, inversions mod 2
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int odd;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, odd) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL bad line in %s: %0d %0d %0d", path, chain, flops, odd);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = odd[0];
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $display("SCAN SHIFT FAIL %s lists %0d chains, %0d expected", path, seen, CHAINS);
      $finish;
    end
  endtask

  always #SCAN_HALF scan_clk = ~scan_clk;

  // bit n goes in before rising edge n and must be at scan_out before edge n + length
  initial begin
    int longest;
    int first_known [CHAINS];
    int early_known [CHAINS];
    int errors [CHAINS];
    logic expected;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      early_known[chain] = 0;
      errors[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN; bit_index++) pattern[chain][bit_index] = draw();

    for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) first_known[chain] = edge_index;
        if (edge_index < length[chain]) begin
          if (!$isunknown(scan_out[chain])) early_known[chain]++;
        end else if (edge_index < length[chain] + PATTERN) begin
          expected = pattern[chain][edge_index - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("ERROR: chain %0d: scan_out[%0d] is %b after %0d shifts of bit %0d, %b expected",
                       chain, chain, scan_out[chain], length[chain], edge_index - length[chain], expected);
          end
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    $display("%6s %8s %12s %14s %8s", "chain", "flops", "first known", "known early", "errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%6d %8d %12d %14d %8d", chain, length[chain], first_known[chain], early_known[chain],
               errors[chain]);
      if (errors[chain] != 0) begin
        failures++;
        $display("ERROR: chain %0d: %0d of %0d bits wrong after %0d shifts", chain, errors[chain], PATTERN,
                 length[chain]);
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_bits_checked %0d", CHAINS * PATTERN);
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL %0d chains", failures);
    $finish;
  end

endmodule

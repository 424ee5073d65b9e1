`timescale 1ps/1ps

module capture_netlist_tb;

  // tester timing: inputs 4 ns after an edge, scan_clk low 5 ns after it, outputs strobed 4 ns before the next
  localparam int PERIOD = 10000;
  localparam int WINDOW = 4000;
  localparam int FALL = 1000;
  localparam int STROBE = 1000;

  // edges beyond the longest chain, so that both stages of every synchronizer take loaded data
  localparam int PAD = 4;
  localparam int OUTPUTS = 72;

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
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  cymbal_rcb dut (.*);

  `include "netlist_access.svh"

  // the converter clocks and pclk run through test, as the interface allows
  always #500 clk_hs = ~clk_hs;
  always #625 clk_ls = ~clk_ls;
  always #5000 pclk = ~pclk;

  localparam int EDGES = LONGEST + PAD;

  int unsigned rng_state;
  string out_dir;

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic string bits_text(input bit values [EDGES]);
    string text = "";
    for (int index = 0; index < EDGES; index++) text = {text, values[index] ? "1" : "0"};
    return text;
  endfunction

  function automatic logic [OUTPUTS-1:0] outputs();
    return {m_axis_tdata, m_axis_tuser, m_axis_tvalid, lo_hop, lo_phase, prdata, pready, pslverr, irq};
  endfunction

  // one scan_clk period from the input window after an edge to the window after the next edge
  task automatic clock_cycle(output logic [CHAINS-1:0] strobe);
    #FALL scan_clk = 1'b0;
    #STROBE strobe = scan_out[CHAINS-1:0];
    #(PERIOD - WINDOW - FALL - STROBE) scan_clk = 1'b1;
    #WINDOW;
  endtask

  // shift: bit e of each chain goes in before edge e, and scan_out is strobed before every edge
  task automatic shift(input bit load [CHAINS][EDGES], output logic [CHAINS-1:0] unload [EDGES]);
    scan_en = 1'b1;
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = load[chain][edge_index];
      clock_cycle(unload[edge_index]);
    end
  endtask

  task automatic write_unload(input int file, input logic [CHAINS-1:0] unload [EDGES]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "scan_out %0d ", chain);
      for (int edge_index = 0; edge_index < EDGES; edge_index++) $fwrite(file, "%b", unload[edge_index][chain]);
      $fwrite(file, "\n");
    end
    $fdisplay(file, "end");
    $fclose(file);
  endtask

  // the value that a register holds after the last shift edge, or after an earlier one
  task automatic set_loaded(inout bit load [CHAINS][EDGES], input int chain, input int position, input bit inverted,
                            input bit value, input int edges_before = 0);
    load[chain][EDGES - 1 - position - edges_before] = value ^ inverted;
  endtask

  initial begin
    int seed;
    int random_patterns;
    int patterns;
    int shift_file;
    int state_file;
    int previous_file;
    string kind;
    bit load [CHAINS][EDGES];
    logic [CHAINS-1:0] unload [EDGES];
    logic [REGISTERS-1:0] state;
    logic [OUTPUTS-1:0] strobed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random_patterns=%d", random_patterns)) random_patterns = 8;
    if (!$value$plusargs("out=%s", out_dir)) begin
      $display("CAPTURE FAIL no +out folder");
      $finish;
    end
    patterns = random_patterns + 2;
    previous_file = 0;

    // entry with scan_clk low, then the input window of a first edge
    #1000 scan_mode = 1'b1;
    #(WINDOW - 1000);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      rng_state = 32'h9e3779b9 * (seed + pattern) ^ 32'h2545f491;
      if (rng_state == 0) rng_state = 1;
      kind = pattern < random_patterns ? "random" : pattern == random_patterns ? "busy_seen" : "busy_unseen";
      for (int chain = 0; chain < CHAINS; chain++)
        for (int edge_index = 0; edge_index < EDGES; edge_index++) load[chain][edge_index] = draw() >> 11;

      // the source request at 1 with the destination armed, idle and its engine free
      if (kind != "random") begin
        set_loaded(load, REQUEST_CHAIN, REQUEST_POSITION, REQUEST_INVERTED, 1'b1);
        set_loaded(load, REQUEST_CHAIN, REQUEST_POSITION, REQUEST_INVERTED, kind == "busy_seen", 1);
        set_loaded(load, REQUEST_CHAIN, REQUEST_POSITION, REQUEST_INVERTED, kind == "busy_seen", 2);
        set_loaded(load, ARMED_CHAIN, ARMED_POSITION, ARMED_INVERTED, 1'b1);
        set_loaded(load, ACKNOWLEDGE_CHAIN, ACKNOWLEDGE_POSITION, ACKNOWLEDGE_INVERTED, 1'b0);
        set_loaded(load, BUSY_CHAIN, BUSY_POSITION, BUSY_INVERTED, 1'b0);
        set_loaded(load, ISSUE_CHAIN, ISSUE_POSITION, ISSUE_INVERTED, 1'b0);
        set_loaded(load, WAIT_LOW_CHAIN, WAIT_LOW_POSITION, WAIT_LOW_INVERTED, 1'b0);
        set_loaded(load, WAIT_HIGH_CHAIN, WAIT_HIGH_POSITION, WAIT_HIGH_INVERTED, 1'b0);
      end

      shift_file = $fopen($sformatf("%s/shift_%0d.txt", out_dir, pattern), "w");
      state_file = $fopen($sformatf("%s/state_%0d.txt", out_dir, pattern), "w");
      if (shift_file == 0 || state_file == 0) begin
        $display("CAPTURE FAIL cannot write into %s", out_dir);
        $finish;
      end
      $fdisplay(shift_file, "pattern %0d %0d %s", pattern, seed + pattern, kind);
      for (int chain = 0; chain < CHAINS; chain++)
        $fdisplay(shift_file, "scan_in %0d %s", chain, bits_text(load[chain]));

      shift(load, unload);
      if (previous_file != 0) write_unload(previous_file, unload);

      // capture: functional inputs in the window after the last shift edge, one pulse with scan_en low
      scan_en = 1'b0;
      adc_lo_data = draw();
      adc_hi_data = draw();
      adc_sync = draw() >> 9;
      paddr = draw();
      psel = draw() >> 9;
      penable = draw() >> 9;
      pwrite = draw() >> 9;
      pwdata = draw();
      pstrb = draw();
      rst_n = kind != "random" || draw() % 4 != 0;
      presetn = kind != "random" || draw() % 4 != 0;
      #FALL scan_clk = 1'b0;
      #STROBE strobed = outputs();
      peek_registers(state);
      $fdisplay(state_file, "inputs %b %b %b %b %b %b %b %b %b %b %b", rst_n, presetn, adc_lo_data, adc_hi_data,
                adc_sync, paddr, psel, penable, pwrite, pwdata, pstrb);
      $fdisplay(state_file, "registers %b", state);
      write_memories(state_file);
      $fdisplay(state_file, "end");
      $fclose(state_file);
      $fdisplay(shift_file, "loaded %b", state);
      $fdisplay(shift_file, "outputs %b", strobed);
      #(PERIOD - WINDOW - FALL - STROBE) scan_clk = 1'b1;
      #WINDOW;
      peek_registers(state);
      $fdisplay(shift_file, "captured %b", state);

      // shift values of the functional inputs
      rst_n = 1'b1;
      presetn = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      previous_file = shift_file;
    end

    // the last unload
    for (int chain = 0; chain < CHAINS; chain++)
      for (int edge_index = 0; edge_index < EDGES; edge_index++) load[chain][edge_index] = draw() >> 11;
    shift(load, unload);
    write_unload(previous_file, unload);

    $display("FIGURE capture_edges_per_pattern %0d", EDGES + 1);
    $display("CAPTURE NETLIST DONE %0d patterns", patterns);
    $finish;
  end

endmodule

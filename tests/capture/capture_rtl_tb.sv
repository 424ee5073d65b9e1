`timescale 1ps/1ps

module capture_rtl_tb;

  localparam int OUTPUTS = 72;
  localparam int SETTLE = 1000;
  localparam int MAX_WORDS = 256;

  // unknown bits stay unknown, or take 0, 1 or a random value
  typedef enum int {KEEP, ZERO, ONE, RANDOM} fill_t;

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
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  cymbal_rcb dut (.*);

  `include "rtl_access.svh"

  // groups of unknown bits: the registers, then the words of each memory, then its output register
  localparam int GROUPS = 1 + 2 * MEMORIES;

  logic [REGISTERS-1:0] loaded;
  // each memory's output register, then its words
  logic [127:0] words [MEMORIES][MAX_WORDS + 1];
  bit group_unknown [GROUPS];
  int unsigned rng_state;

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic fill_bit(input logic value, input fill_t fill);
    if (!$isunknown(value) || fill == KEEP) return value;
    if (fill == RANDOM) return draw() >> 13;
    return fill == ONE;
  endfunction

  function automatic logic [127:0] fill_word(input logic [127:0] value, input fill_t fill);
    logic [127:0] filled;
    for (int index = 0; index < 128; index++) filled[index] = fill_bit(value[index], fill);
    return filled;
  endfunction

  function automatic logic [OUTPUTS-1:0] outputs();
    return {m_axis_tdata, m_axis_tuser, m_axis_tvalid, lo_hop, lo_phase, prdata, pready, pslverr, irq};
  endfunction

  function automatic bit read_state(input string path);
    int file;
    int words_read;
    string name;
    string token;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %s", path);
      return 0;
    end
    if ($fscanf(file, "inputs %b %b %b %b %b %b %b %b %b %b %b\n", rst_n, presetn, adc_lo_data, adc_hi_data,
                adc_sync, paddr, psel, penable, pwrite, pwdata, pstrb) != 11 ||
        $fscanf(file, "registers %b\n", loaded) != 1) begin
      $display("ERROR: %s: no inputs or registers line", path);
      return 0;
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if ($fscanf(file, "memory %s %d\n", name, words_read) != 2 || name != MEMORY_NAMES[memory] ||
          words_read != WORDS[memory]) begin
        $display("ERROR: %s: memory %0d is not %s of %0d words", path, memory, MEMORY_NAMES[memory], WORDS[memory]);
        return 0;
      end
      for (int word = 0; word <= WORDS[memory]; word++)
        if ($fscanf(file, "%b\n", words[memory][word]) != 1) begin
          $display("ERROR: %s: %s word %0d unreadable", path, name, word - 1);
          return 0;
        end
    end
    if ($fscanf(file, "%s", token) != 1 || token != "end") begin
      $display("ERROR: %s does not end after the memories", path);
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  // a group variant fills every unknown bit with 0, and those of the group with 1
  function automatic fill_t group_fill(input fill_t fill, input int group, input int member);
    if (group < 0) return fill;
    return member == group ? ONE : ZERO;
  endfunction

  task automatic run_variant(input int file, input string name, input fill_t fill, input int group);
    logic [REGISTERS-1:0] state;
    logic [REGISTERS-1:0] sampled;
    fill_t member_fill;

    member_fill = group_fill(fill, group, 0);
    for (int index = 0; index < REGISTERS; index++) state[index] = fill_bit(loaded[index], member_fill);
    deposit_registers(state);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      member_fill = group_fill(fill, group, 1 + memory);
      for (int word = 1; word <= WORDS[memory]; word++)
        deposit_word(memory, word - 1, fill_word(words[memory][word], member_fill));
      deposit_word(memory, -1, fill_word(words[memory][0], group_fill(fill, group, 1 + MEMORIES + memory)));
    end
    #SETTLE;
    sample_registers(sampled);
    $fdisplay(file, "variant %s", name);
    if (fill == KEEP) write_memories(file);
    $fdisplay(file, "held %b", sampled);
    $fdisplay(file, "outputs %b", outputs());
    scan_clk = 1'b1;
    #SETTLE;
    sample_registers(sampled);
    $fdisplay(file, "next %b", sampled);
    scan_clk = 1'b0;
    #SETTLE;
  endtask

  initial begin
    int patterns;
    int file;
    string state_dir;
    string out_dir;
    bit failed;

    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("state=%s", state_dir) ||
        !$value$plusargs("out=%s", out_dir)) begin
      $display("CAPTURE FAIL needs +patterns, +state and +out");
      $finish;
    end
    // a random load breaks the design's own invariants, so its assertions are off
    $assertoff(0, dut);
    if (check_widths() != 0) begin
      $display("CAPTURE FAIL the netlist's registers do not fit the RTL");
      $finish;
    end
    #SETTLE;

    failed = 0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (!read_state($sformatf("%s/state_%0d.txt", state_dir, pattern))) begin
        failed = 1;
        break;
      end
      file = $fopen($sformatf("%s/next_%0d.txt", out_dir, pattern), "w");
      if (file == 0) begin
        $display("ERROR: cannot write into %s", out_dir);
        failed = 1;
        break;
      end

      group_unknown[0] = $isunknown(loaded);
      for (int memory = 0; memory < MEMORIES; memory++) begin
        group_unknown[1 + memory] = 0;
        for (int word = 1; word <= WORDS[memory]; word++)
          if ($isunknown(words[memory][word])) group_unknown[1 + memory] = 1;
        group_unknown[1 + MEMORIES + memory] = $isunknown(words[memory][0]);
      end
      for (int group = 0; group < GROUPS; group++)
        if (group_unknown[group])
          $fdisplay(file, "group %0d %s", group, group == 0 ? "unknown registers" : group <= MEMORIES ?
                    {"unknown words of ", MEMORY_NAMES[group - 1]} :
                    {"unknown read register of ", MEMORY_NAMES[group - 1 - MEMORIES]});

      // the unknown bits filled in several ways, to find what each X depends on and any X-optimism
      rng_state = 32'h9e3779b9 * (pattern + 1) ^ 32'h6b43a9b5;
      run_variant(file, "loaded", KEEP, -1);
      run_variant(file, "zero", ZERO, -1);
      run_variant(file, "one", ONE, -1);
      run_variant(file, "random_1", RANDOM, -1);
      run_variant(file, "random_2", RANDOM, -1);
      for (int group = 0; group < GROUPS; group++)
        if (group_unknown[group]) run_variant(file, $sformatf("group_%0d", group), ZERO, group);
      $fdisplay(file, "end");
      $fclose(file);
    end

    if (failed) $display("CAPTURE FAIL the RTL run stopped");
    else $display("CAPTURE RTL DONE %0d patterns", patterns);
    $finish;
  end

endmodule

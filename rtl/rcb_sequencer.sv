module rcb_sequencer
  import rcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        out_clear_n,

  // start of a flushed window: word 0 of both buffers stands at the macro outputs
  input  logic        load,
  input  logic        seq_enable,
  input  logic [7:0]  load_seq_last,
  input  logic        halted,

  // buffer macros
  input  logic [63:0] rdata_a,
  input  logic [63:0] rdata_b,
  input  logic        fetch_block,
  output logic        fetch,
  output logic [7:0]  fetch_addr,

  // engine writes to entry 0
  input  logic        copy_write,
  input  logic        copy_buffer,
  input  logic [63:0] copy_data,

  // swap
  input  logic        swap_set,
  input  logic [7:0]  swap_seq_last,
  output logic        running,
  output logic        swap_pending,

  // lo control
  output logic        lo_hop,
  output logic        lo_phase,

  // events
  output logic        swap_done,
  output logic        wrap_no_swap
);

  logic        active;
  logic [11:0] count;
  logic [1:0]  desc_sel;
  logic [7:0]  word_index;
  logic [7:0]  seq_last;
  logic [7:0]  next_seq_last;
  logic [63:0] cur_word;
  logic [63:0] next_word;
  logic        next_valid;
  logic [63:0] copy_a;
  logic [63:0] copy_b;
  logic [1:0]  fetch_stage;
  logic [15:0] next_desc;
  logic        at_wrap;

  logic        due;
  logic        take_swap;
  logic        new_running;
  logic [63:0] wrap_word;
  logic [63:0] first_word;
  logic [15:0] hop_desc;
  logic [11:0] hop_length;
  logic [11:0] first_length;
  logic        hop;

  // dwell end and the descriptor that follows
  assign due = active && !halted && (count == 12'd1);
  assign take_swap = swap_pending || swap_set;
  assign new_running = running ^ take_swap;
  assign wrap_word = new_running ? copy_b : copy_a;
  assign hop_desc = at_wrap ? wrap_word[15:0] : next_desc;
  assign hop = due && !load;

  // lengths below eight count as eight
  assign hop_length = (hop_desc[11:3] == 9'd0) ? 12'd8 : hop_desc[11:0];
  assign first_word = running ? rdata_b : rdata_a;
  assign first_length = (first_word[11:3] == 9'd0) ? 12'd8 : first_word[11:0];

  // prefetch of the next word of the running buffer
  assign fetch = active && !halted && !load && !fetch_block && !next_valid && (fetch_stage == 2'd0) && (word_index != seq_last);
  assign fetch_addr = word_index + 8'd1;

  // lookahead, settled long before the dwell ends
  always_ff @(posedge clk) begin
    case (desc_sel)
      2'd0: next_desc <= cur_word[31:16];
      2'd1: next_desc <= cur_word[47:32];
      2'd2: next_desc <= cur_word[63:48];
      default: next_desc <= next_word[15:0];
    endcase
    at_wrap <= (desc_sel == 2'd3) && (word_index == seq_last);
  end

  // dwell sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      fetch_stage <= 2'd0;
      next_valid <= 1'b0;
    end else if (load) begin
      active <= seq_enable;
      count <= first_length;
      desc_sel <= 2'd0;
      word_index <= 8'd0;
      seq_last <= load_seq_last;
      cur_word <= first_word;
      fetch_stage <= 2'd0;
      next_valid <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[0], fetch};
      if (fetch_stage[1]) begin
        next_word <= running ? rdata_b : rdata_a;
        next_valid <= 1'b1;
      end

      if (hop) begin
        count <= hop_length;
        if (desc_sel != 2'd3) begin
          desc_sel <= desc_sel + 2'd1;
        end else begin
          desc_sel <= 2'd0;
          next_valid <= 1'b0;
          if (at_wrap) begin
            cur_word <= wrap_word;
            word_index <= 8'd0;
            if (take_swap)
              seq_last <= swap_set ? swap_seq_last : next_seq_last;
          end else begin
            cur_word <= next_word;
            word_index <= word_index + 8'd1;
          end
        end
      end else if (active && !halted) begin
        count <= count - 12'd1;
      end
    end
  end

  // buffers and swap
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
      wrap_no_swap <= 1'b0;
    end else begin
      swap_done <= hop && at_wrap && desc_sel == 2'd3 && take_swap;
      wrap_no_swap <= hop && at_wrap && desc_sel == 2'd3 && !take_swap;
      if (hop && at_wrap && desc_sel == 2'd3 && take_swap) begin
        running <= !running;
        swap_pending <= 1'b0;
      end else if (swap_set) begin
        swap_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (swap_set)
      next_seq_last <= swap_seq_last;

  // copies of entry 0 for the wrap
  always_ff @(posedge clk) begin
    if (copy_write && !copy_buffer)
      copy_a <= copy_data;
    else if (load)
      copy_a <= rdata_a;
    if (copy_write && copy_buffer)
      copy_b <= copy_data;
    else if (load)
      copy_b <= rdata_b;
  end

  // lo outputs
  always_ff @(posedge clk or negedge out_clear_n) begin
    if (!out_clear_n)
      lo_hop <= 1'b0;
    else if (rst)
      lo_hop <= 1'b0;
    else if (load)
      lo_hop <= seq_enable;
    else
      lo_hop <= hop;
  end

  always_ff @(posedge clk) begin
    if (rst)
      lo_phase <= 1'b0;
    else if (load && seq_enable)
      lo_phase <= first_word[15];
    else if (hop)
      lo_phase <= hop_desc[15];
  end

endmodule

// Apply decision, correction messages, own syndrome update and decode counters.
module correction_unit
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [2:0]  part_id,
  input  logic [9:0]  grid_cycle,
  input  logic [5:0]  grid_block,
  input  logic        syn_valid,
  input  logic [63:0] syn_data,
  input  logic        in_valid,
  input  logic [15:0] in_tag,
  input  logic [2:0]  in_degree,
  input  logic [2:0]  in_roots,
  input  logic [31:0] in_positions,
  input  logic [31:0] in_values,
  input  logic [5:0]  tx_free,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic        tx_local,
  output logic [5:0]  tx_block,
  output logic [3:0]  tx_src_index,
  output logic        own_valid,
  output logic [6:0]  own_addr,
  output logic [63:0] own_delta,
  input  logic        own_grant,
  output logic        cw_done,
  output logic        stat_corrected,
  output logic        stat_failed,
  output logic [2:0]  stat_symbols
);

  typedef struct packed {
    logic       marker;
    logic       zero;
    logic       final_pass;
    logic [1:0] pass;
    logic [5:0] block;
    logic       end_of_pass;
    logic [3:0] index;
  } token_tag_t;

  typedef struct packed {
    logic       row_part;     // position 96 to 191, in the source's own row
    logic [2:0] dest;
    logic [3:0] index;
    logic [7:0] value;
  } correction_t;

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_WRITE_BACK = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam int SYNDROME_DEPTH = 4;
  localparam int OWN_DEPTH = 4;

  // block + 1 mod 40
  function automatic logic [5:0] block_after(input logic [5:0] block);
    if (block[2:0] != 3'd7)
      block_after = {block[5:3], block[2:0] + 3'd1};
    else
      block_after = {(block[5:3] == 3'd4) ? 3'd0 : block[5:3] + 3'd1, 3'd0};
  endfunction

  // position k: partition k mod 6, index (k div 6) mod 16
  function automatic correction_t split_position(input logic [7:0] position, input logic [7:0] value);
    correction_t result;
    logic [7:0]  quotient;
    quotient = position / 8'd6;
    result.row_part = quotient[4];
    result.index = quotient[3:0];
    result.dest = 3'(position - quotient * 8'd6);
    result.value = value;
    return result;
  endfunction

  token_tag_t in_token;

  assign in_token = in_tag;

  // DECISION
  // Passes 2 and 4, the two decodes of the leaving pair, reject a decode that
  // locates more than three errors. They are the passes whose number has its
  // low bit set, so the term reads one bit of the tag and leaves the rest of
  // release 1.1's decision as it was. The final-pass bit agrees with pass 4 on
  // every token (checked below).
  logic          decide_q;
  logic          busy_q;
  token_tag_t    token_q;
  logic          apply_q;
  logic          final_q;
  logic [2:0]    count_q;
  correction_t   correction_q [4];
  logic [7:0]    position_q [4];
  logic [7:0]    column_exponent_q;  // 95 - r
  logic [7:0]    row_exponent_q;     // 191 - r
  logic [2:0]    entry_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      token_q <= in_token;
      apply_q <= ~in_token.marker & ~in_token.zero & (in_degree != 3'd0) & (in_roots == in_degree)
                 & ~(in_token.pass[0] & (in_degree > 3'd3));
      final_q <= in_token.final_pass;
      count_q <= in_degree;
      for (int entry = 0; entry < 4; entry++) begin
        correction_q[entry] <= split_position(in_positions[8*entry +: 8], in_values[8*entry +: 8]);
        position_q[entry] <= in_positions[8*entry +: 8];
      end
    end
  end

  logic [6:0] source_row;

  assign source_row = 7'({in_token.index, 2'b00}) + 7'({in_token.index, 1'b0}) + 7'(part_id);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      column_exponent_q <= 8'd95 - 8'(source_row);
      row_exponent_q <= 8'd191 - 8'(source_row);
    end
  end

  // ENTRY SEQUENCE
  // Corrections go first, one a cycle, then the marker of a marker token or
  // of the last codeword of a pass.
  logic [2:0]  message_count;
  logic        marker_entry;
  logic [2:0]  entry_count;
  logic        entry_last;
  correction_t correction;
  logic [2:0]  own_slot;

  assign message_count = apply_q ? count_q : 3'd0;
  assign marker_entry = token_q.marker | token_q.end_of_pass;
  assign entry_count = message_count + 3'(marker_entry);
  assign entry_last = (entry_count == 3'd0) | (entry_q == entry_count - 3'd1);
  assign correction = correction_q[entry_q[1:0]];
  assign own_slot = token_q.block[2:0];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      decide_q <= 1'b0;
      busy_q <= 1'b0;
      entry_q <= '0;
    end else begin
      decide_q <= in_valid;
      if (in_valid) begin
        busy_q <= 1'b1;
        entry_q <= '0;
      end else if (busy_q && entry_last) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        entry_q <= entry_q + 3'd1;
      end
    end
  end

  always_comb begin
    tx_valid = busy_q & (entry_count != 3'd0);
    tx_data = '0;
    tx_local = 1'b0;
    if (entry_q < message_count) begin
      tx_data[31:30] = correction.row_part ? KIND_UPDATE : KIND_WRITE_BACK;
      tx_data[29:27] = correction.row_part ? own_slot + 3'd1 : own_slot - 3'd1;
      tx_data[26:23] = correction.index;
      tx_data[22:15] = correction.row_part ? row_exponent_q : column_exponent_q;
      tx_data[14:7] = correction.value;
      tx_data[6:4] = correction.dest;
      tx_local = correction.row_part;
    end else begin
      tx_data[31:30] = KIND_MARKER;
      tx_data[3:2] = token_q.pass;
    end
  end

  assign tx_block = block_after(token_q.block);
  assign tx_src_index = token_q.index;
  assign cw_done = busy_q & entry_last;

  // SYNDROMES OF THE PASS READS
  // Four entries are enough: a read's syndromes arrive two cycles after it
  // and leave 26 cycles after it, and reads are at least eight cycles apart,
  // so at most three are held when another arrives (checked below).
  logic [1:0]  syndrome_write;
  logic [1:0]  syndrome_read;
  logic [2:0]  syndrome_count;
  logic        syndrome_pop;
  logic [SYNDROME_DEPTH-1:0][63:0] syndrome_entry;

  assign syndrome_pop = decide_q & ~token_q.marker;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      syndrome_write <= '0;
      syndrome_read <= '0;
      syndrome_count <= '0;
    end else begin
      syndrome_write <= syndrome_write + 2'(syn_valid);
      syndrome_read <= syndrome_read + 2'(syndrome_pop);
      syndrome_count <= syndrome_count + 3'(syn_valid) - 3'(syndrome_pop);
    end
  end

  for (genvar slot = 0; slot < SYNDROME_DEPTH; slot++) begin : g_syndrome
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (syn_valid & (syndrome_write == 2'(slot))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= syn_data;
    end

    assign syndrome_entry[slot] = entry;
  end

  // OWN SYNDROME CHANGE
  // An applied decode changes its own entry by the sum of its corrections'
  // syndrome changes. The own update leaves at the decision with the
  // syndromes that the pass read, which is that sum whenever the corrections
  // reach a codeword. The sum itself is formed as the messages are sent, and
  // two cycles after the last one the residual, read syndromes plus sum,
  // follows as a second update into the same entry when it is not zero.
  function automatic logic [255:0][7:0] build_position_table();
    logic [255:0][7:0] table_value;
    logic [7:0]        value;
    value = gf_pow_const(64);
    for (int position = 0; position < 256; position++) begin
      table_value[position] = value;
      value = gf_xtime(value);
    end
    return table_value;
  endfunction

  // alpha^-(191 - k) for position k, whose powers give the eight syndromes
  localparam logic [255:0][7:0] POSITION_BASE = build_position_table();

  // v * c^j for j = 8 down to 1, one byte each, from eight products
  function automatic logic [63:0] scaled_powers(input logic [7:0] power_1, input logic [7:0] value);
    logic [7:0] power_2;
    logic [7:0] power_4;
    logic [7:0] power_8;
    logic [7:0] scaled_1;
    logic [7:0] scaled_2;
    logic [7:0] scaled_3;
    logic [7:0] scaled_4;
    power_2 = gf_square(power_1);
    power_4 = gf_square(power_2);
    power_8 = gf_square(power_4);
    scaled_1 = gf_mul_unrolled(value, power_1);
    scaled_2 = gf_mul_unrolled(value, power_2);
    scaled_3 = gf_mul_unrolled(scaled_1, power_2);
    scaled_4 = gf_mul_unrolled(value, power_4);
    return {scaled_1, scaled_2, scaled_3, scaled_4, gf_mul_unrolled(scaled_1, power_4),
            gf_mul_unrolled(scaled_2, power_4), gf_mul_unrolled(scaled_3, power_4),
            gf_mul_unrolled(value, power_8)};
  endfunction

  logic        change_entry;
  logic        base_valid;
  logic        base_first;
  logic        base_last;
  logic [7:0]  base_q;
  logic [7:0]  base_value_q;
  logic [6:0]  base_addr_q;
  logic [63:0] change_product;
  logic [63:0] change_total;
  logic [63:0] change_sum_q;
  logic [63:0] change_read_q;
  logic        own_decide;
  logic        change_done;
  logic        own_residual;

  assign change_entry = busy_q & (entry_q < message_count);

  always_ff @(posedge clk) begin
    if (rst || flush)
      base_valid <= 1'b0;
    else
      base_valid <= change_entry;
  end

  always_ff @(posedge clk) begin
    if (change_entry) begin
      base_first <= entry_q == 3'd0;
      base_last <= entry_q == message_count - 3'd1;
      base_q <= POSITION_BASE[position_q[entry_q[1:0]]];
      base_value_q <= correction.value;
      base_addr_q <= {own_slot, token_q.index};
    end
  end

  assign change_product = scaled_powers(base_q, base_value_q);

  assign own_decide = decide_q & apply_q;
  assign change_total = (base_first ? change_read_q : change_sum_q) ^ change_product;
  assign own_residual = change_done & (change_sum_q != 64'd0);

  always_ff @(posedge clk) begin
    if (own_decide)
      change_read_q <= syndrome_entry[syndrome_read];
  end

  always_ff @(posedge clk) begin
    if (base_valid)
      change_sum_q <= change_total;
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      change_done <= 1'b0;
    else
      change_done <= base_valid & base_last;
  end

  // OWN UPDATE QUEUE
  // A residual joins its decode's update while that still waits, so a decode
  // takes one entry unless its first update has already been granted.
  logic                       own_push;
  logic                       own_fold;
  logic [1:0]                 own_tail;
  logic [1:0]                 own_write;
  logic [1:0]                 own_read;
  logic [2:0]                 own_count;
  logic [OWN_DEPTH-1:0][6:0]  own_addr_entry;
  logic [OWN_DEPTH-1:0][63:0] own_delta_entry;

  assign own_tail = own_write - 2'd1;
  assign own_fold = own_residual & (own_count != 3'd0) & ~(own_count == 3'd1 & own_grant);
  assign own_push = own_decide | (own_residual & ~own_fold);
  assign own_valid = own_count != 3'd0;
  assign own_addr = own_addr_entry[own_read];
  assign own_delta = own_delta_entry[own_read];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      own_write <= '0;
      own_read <= '0;
      own_count <= '0;
    end else begin
      own_write <= own_write + 2'(own_push);
      own_read <= own_read + 2'(own_valid & own_grant);
      own_count <= own_count + 3'(own_push) - 3'(own_valid & own_grant);
    end
  end

  logic [6:0]  own_addr_in;
  logic [63:0] own_delta_in;

  assign own_addr_in = own_decide ? {own_slot, token_q.index} : base_addr_q;
  assign own_delta_in = own_decide ? syndrome_entry[syndrome_read]
                      : own_fold ? own_delta_entry[own_tail] ^ change_sum_q : change_sum_q;

  for (genvar slot = 0; slot < OWN_DEPTH; slot++) begin : g_own
    logic        entry_clk;
    logic [6:0]  addr;
    logic [63:0] delta;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((own_push & (own_write == 2'(slot))) | (own_fold & (own_tail == 2'(slot)))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= own_addr_in;
      delta <= own_delta_in;
    end

    assign own_addr_entry[slot] = addr;
    assign own_delta_entry[slot] = delta;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stat_corrected <= 1'b0;
      stat_failed <= 1'b0;
      stat_symbols <= '0;
    end else begin
      stat_corrected <= decide_q & apply_q;
      stat_failed <= decide_q & ~token_q.marker & ~token_q.zero & ~apply_q;
      stat_symbols <= (decide_q & apply_q) ? count_q : 3'd0;
    end
  end

`ifndef SYNTHESIS
  // The checks start once the reset has been seen after the first eight
  // cycles, in which the reset pipeline still holds its power-up state.
  int unsigned check_settle;
  logic check_armed;

  initial check_settle = 0;
  initial check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_settle < 8)
      check_settle <= check_settle + 1;
    else if (rst)
      check_armed <= 1'b1;
  end
  // MESSAGES SENT
  longint unsigned check_cycle;

  initial check_cycle = 0;

  always_ff @(posedge clk) begin
    check_cycle <= check_cycle + 1;
    if (check_armed && !rst && !flush) begin
      if (tx_valid)
        message_delivery_pkg::send(check_cycle, int'(part_id), tx_data, tx_free != 6'd32);
      if (own_decide)
        message_delivery_pkg::own_opened(int'(part_id), int'({own_slot, token_q.index}), 2);
      if (change_done)
        message_delivery_pkg::own_opened(int'(part_id), int'(base_addr_q), (own_residual && !own_fold) ? 0 : -1);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      assert (!(in_valid && busy_q && !entry_last))
        else $error("token arrived while the previous one was still being sent");
      assert (!(tx_valid && tx_free == 6'd0))
        else $error("transmit queue full");
      assert (!(syndrome_pop && syndrome_count == 3'd0))
        else $error("codeword decided without its syndromes");
      assert (!(syn_valid && syndrome_count > 3'd3))
        else $error("syndrome queue holds %0d entries as another arrives, above the pipeline's bound of three",
                    syndrome_count);
      assert (!(own_decide && own_residual))
        else $error("residual of a decode still formed at the next decision");
      assert (!(own_push && own_count == 3'(OWN_DEPTH) && !own_grant))
        else $error("own update queue overflow");
      assert (!in_valid || in_token.final_pass == (in_token.pass == 2'd3))
        else $error("final-pass flag and pass number disagree");
    end
  end
`endif

endmodule

// Pass start, barrier flags, read issue and gating, skips and end-of-pass markers.
module pass_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic [2:0]  part_id,
  input  logic [9:0]  grid_cycle,
  input  logic [5:0]  grid_block,
  input  logic        seq_pass_start,
  input  logic [1:0]  seq_pass_id,
  input  logic [2:0]  seq_pair_slot,
  input  logic        seq_pair_valid,
  input  logic        marker_valid,
  input  logic [1:0]  marker_pass,
  input  logic [5:0]  tx_free,
  input  logic        cw_done,
  output logic        rd_valid,
  output logic [6:0]  rd_addr,       // {pair slot, m}
  output logic        tok_valid,
  output logic [15:0] tok_tag,
  output logic        stat_read,
  output logic        stat_stall,
  output logic        stat_late,
  output logic [4:0]  stat_skip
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
    logic [1:0] id;
    logic [2:0] slot;
    logic       pair_valid;
    logic [5:0] block;
  } pass_command_t;

  localparam logic [1:0] PASS_1 = 2'd0;
  localparam logic [1:0] PASS_2 = 2'd1;
  localparam logic [1:0] PASS_3 = 2'd2;
  localparam logic [1:0] PASS_4 = 2'd3;
  localparam logic [9:0] FINAL_READ_LIMIT = 10'd496;

  // block - offset mod 40, offset at most 7
  function automatic logic [5:0] block_before(input logic [5:0] block, input logic [2:0] offset);
    logic [2:0] octet;
    logic [2:0] low;
    octet = block[5:3];
    low = block[2:0] - offset;
    if (block[2:0] < offset)
      octet = (octet == 3'd0) ? 3'd4 : octet - 3'd1;
    block_before = {octet, low};
  endfunction

  function automatic logic [2:0] pair_offset(input logic [1:0] id);
    case (id)
      PASS_1:  pair_offset = 3'd1;
      PASS_3:  pair_offset = 3'd3;
      default: pair_offset = 3'd4;
    endcase
  endfunction

  function automatic logic [1:0] predecessor(input logic [1:0] id);
    predecessor = (id == PASS_2) ? PASS_4 : id - 2'd1;
  endfunction

  // Pass 1 has no predecessor flag: index 0 reads a constant zero.
  function automatic logic barrier_met(input logic [1:0] id, input logic [3:1] flags);
    logic [3:0] all_flags;
    all_flags = {flags, 1'b0};
    barrier_met = (id == PASS_1) | all_flags[predecessor(id)];
  endfunction

  function automatic logic [1:0] next_marker_pass(input logic [1:0] id);
    next_marker_pass = (id == PASS_4) ? PASS_2 : id + 2'd1;
  endfunction

  // STATE
  logic          active_valid;
  logic          active_started;
  pass_command_t active;
  logic [4:0]    active_index;         // next codeword, 16 when all read
  logic          active_cutoff;
  logic          pending_valid;
  pass_command_t pending;
  logic          pending_cutoff;
  logic [2:0]    owed_count;           // markers of ended passes not yet issued
  logic [1:0]    owed_pass;
  logic [3:1]    flag;
  logic [3:0]    inflight;
  logic          read_room;
  logic          marker_room;

  // CYCLE DECODE
  logic slot_zero;
  logic past_cutoff;
  logic at_cutoff;

  assign slot_zero = grid_cycle[2:0] == 3'd0;
  assign past_cutoff = grid_cycle > FINAL_READ_LIMIT;
  assign at_cutoff = grid_cycle == FINAL_READ_LIMIT;

  // CANDIDATE PASS
  pass_command_t command;
  pass_command_t candidate;
  logic          from_command;
  logic          overflow;
  logic          active_cut;
  logic          markers_clear;
  logic          start;
  logic          running;

  always_comb begin
    command.id = seq_pass_id;
    command.slot = seq_pair_slot;
    command.pair_valid = seq_pair_valid;
    command.block = block_before(grid_block, pair_offset(seq_pass_id));
  end

  assign from_command = seq_pass_start & ~active_valid;
  assign candidate = active_valid ? active : command;
  assign markers_clear = owed_count == 3'd0;

  // A third command while one pass runs and one waits ends the running pass.
  assign overflow = seq_pass_start & active_valid & pending_valid;
  assign active_cut = active_valid
                      & (overflow | ((active.id == PASS_4) & (active_cutoff | past_cutoff)));

  assign start = slot_zero & markers_clear & barrier_met(candidate.id, flag)
                 & (from_command ? ~((command.id == PASS_4) & past_cutoff)
                                 : (active_valid & ~active_started & ~active_cut));
  assign running = active_valid & active_started & ~active_cut & markers_clear;

  // READ ISSUE
  logic       read_due;
  logic       read_go;
  logic [3:0] read_index;
  logic       read_last;

  assign read_due = slot_zero & ((start & candidate.pair_valid)
                                 | (running & active.pair_valid & ~active_index[4]));
  assign read_go = read_due & read_room;
  assign read_index = start ? 4'd0 : active_index[3:0];

  // A final-pass read at the cut-off is its last one and carries the marker.
  assign read_last = (read_index == 4'd15) | ((candidate.id == PASS_4) & at_cutoff);

  // MARKER ISSUE
  logic       marker_at_start;
  logic       marker_due;
  logic       marker_go;
  logic [1:0] marker_id;

  assign marker_at_start = start & ~candidate.pair_valid & (candidate.id != PASS_1);
  assign marker_due = slot_zero & (~markers_clear | marker_at_start);
  assign marker_go = marker_due & marker_room;
  assign marker_id = markers_clear ? candidate.id : owed_pass;

  // TOKEN
  token_tag_t read_tag;
  token_tag_t marker_tag;

  always_comb begin
    read_tag.marker = 1'b0;
    read_tag.zero = 1'b0;
    read_tag.final_pass = candidate.id == PASS_4;
    read_tag.pass = candidate.id;
    read_tag.block = candidate.block;
    read_tag.end_of_pass = read_last & (candidate.id != PASS_1);
    read_tag.index = read_index;

    marker_tag = '0;
    marker_tag.marker = 1'b1;
    marker_tag.final_pass = marker_id == PASS_4;
    marker_tag.pass = marker_id;
  end

  assign rd_valid = read_go;
  assign rd_addr = {candidate.slot, read_index};
  assign tok_valid = read_go | marker_go;
  assign tok_tag = marker_go ? marker_tag : read_tag;

  // PASS END AND OWED MARKERS
  logic       candidate_done;
  logic       owe_add;
  logic       owe_take;
  logic [2:0] owed_left;
  logic       begin_pass;

  assign candidate_done = (start & ~candidate.pair_valid) | (read_go & read_last);
  assign owe_add = (marker_at_start & ~marker_go) | (active_cut & (active.id != PASS_1));
  assign owe_take = marker_go & ~markers_clear;
  assign owed_left = owed_count - 3'(owe_take);

  // A pass cut before it started still counts as begun for the flags.
  assign begin_pass = start | (active_cut & ~active_started);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      owed_count <= '0;
      owed_pass <= PASS_2;
    end else begin
      owed_count <= owed_left + 3'(owe_add);
      if (owe_add && owed_left == 3'd0)
        owed_pass <= candidate.id;
      else if (owe_take)
        owed_pass <= next_marker_pass(owed_pass);
    end
  end

  // BARRIER FLAGS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      flag <= 3'b111;
    end else begin
      for (int id = 1; id < 4; id++) begin
        if (marker_valid && marker_pass == 2'(id))
          flag[id] <= 1'b1;
        else if (begin_pass && candidate.id != PASS_1
                 && (candidate.id == 2'(id) || predecessor(candidate.id) == 2'(id)))
          flag[id] <= 1'b0;
      end
    end
  end

  // PASS RECORDS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active_valid <= 1'b0;
      active_started <= 1'b0;
      pending_valid <= 1'b0;
    end else if (active_valid && !active_cut && !candidate_done) begin
      active_started <= active_started | start;
      if (seq_pass_start)
        pending_valid <= 1'b1;
    end else if (active_valid) begin
      active_started <= 1'b0;
      if (pending_valid)
        pending_valid <= seq_pass_start;
      else
        active_valid <= seq_pass_start;
    end else begin
      active_valid <= seq_pass_start & ~candidate_done;
      active_started <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (active_valid && !active_cut && !candidate_done) begin
      active_index <= active_index + 5'(read_go);
      if (seq_pass_start) begin
        pending <= command;
        pending_cutoff <= 1'b0;
      end else begin
        pending_cutoff <= pending_cutoff | ((pending.id == PASS_4) & past_cutoff);
      end
    end else if (active_valid) begin
      active_index <= '0;
      if (pending_valid) begin
        active <= pending;
        active_cutoff <= pending_cutoff | ((pending.id == PASS_4) & past_cutoff);
        pending <= command;
        pending_cutoff <= 1'b0;
      end else begin
        active <= command;
        active_cutoff <= 1'b0;
      end
    end else begin
      active <= command;
      active_index <= 5'(read_go);
      active_cutoff <= 1'b0;
    end
  end

  // TOKENS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      inflight <= '0;
    end else if (tok_valid && !cw_done) begin
      inflight <= inflight + 4'd1;
    end else if (!tok_valid && cw_done && inflight != 4'd0) begin
      inflight <= inflight - 4'd1;
    end
  end

  // Room is judged one cycle ahead of the slot. Tokens only issue in slot 0,
  // and entries written in between only lower the need, so this is safe.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_room <= 1'b0;
      marker_room <= 1'b0;
    end else begin
      read_room <= {1'b0, tx_free} >= {1'b0, inflight, 2'b00} + 7'd5;
      marker_room <= {1'b0, tx_free} >= {1'b0, inflight, 2'b00} + 7'd1;
    end
  end

  // COUNTERS
  logic [4:0] skip_count;

  always_comb begin
    skip_count = '0;
    if (active_cut && active.pair_valid)
      skip_count = 5'd16 - active_index;
    else if (read_go && candidate.id == PASS_4 && at_cutoff)
      skip_count = 5'd15 - 5'(read_index);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stat_read <= 1'b0;
      stat_stall <= 1'b0;
      stat_late <= 1'b0;
      stat_skip <= '0;
    end else begin
      stat_read <= read_go;
      stat_stall <= read_due & ~read_room;
      stat_late <= start & ~from_command;
      stat_skip <= skip_count;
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
  // CHECKS
  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      if (seq_pass_start)
        assert (seq_pair_slot == command.block[2:0])
          else $error("pass %0d names pair slot %0d for block %0d",
                      seq_pass_id, seq_pair_slot, command.block);
      if (cw_done && !tok_valid)
        assert (inflight != 4'd0)
          else $error("token finished with none in flight");
      assert (!(owe_add && owed_left == 3'd7))
        else $error("owed marker count overflow");
      if (owe_add && owed_left == 3'd1 && !owe_take)
        assert (candidate.id == next_marker_pass(owed_pass))
          else $error("owed markers out of pass order");
    end
  end
`endif

endmodule

// Row store of five blocks with the write-back queue and its read-modify-write engine.
module row_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_mode,
  input  logic [2:0]   part_id,
  input  logic [9:0]   grid_cycle,
  input  logic [5:0]   grid_block,
  input  logic         ing_valid,
  input  logic         ing_own,
  input  logic [3:0]   ing_index,
  input  logic [2:0]   ing_beat,
  input  logic [127:0] ing_data,
  output logic         egr_valid,
  output logic [127:0] egr_data,
  input  logic         rwb_valid,
  input  logic [5:0]   rwb_block,
  input  logic [3:0]   rwb_index,
  input  logic [6:0]   rwb_column,
  input  logic [7:0]   rwb_value,
  output logic         rwb_ready,
  input  logic         lwb_valid,
  input  logic [5:0]   lwb_block,
  input  logic [3:0]   lwb_index,
  input  logic [6:0]   lwb_column,
  input  logic [7:0]   lwb_value,
  output logic         lwb_ready,
  output logic [5:0]   wbq_level,
  output logic         drop
);

  localparam int REMOTE_DEPTH = 24;
  localparam int LOCAL_DEPTH = 8;
  localparam int LAST_PHASE = 35;
  localparam logic [9:0] DROP_CYCLE = 10'd572;

  typedef struct packed {
    logic [5:0] block;
    logic [3:0] index;
    logic [6:0] column;
    logic [7:0] value;
  } writeback_t;

  // slot*48 + index*3 + beat/2
  function automatic logic [7:0] word_address(input logic [5:0] block, input logic [3:0] index, input logic [1:0] half);
    logic [2:0] slot;
    slot = 3'(block % 6'd5);
    return 8'(slot) * 8'd48 + 8'(index) * 8'd3 + 8'(half);
  endfunction

  // INGEST AND EGRESS

  logic [7:0]   beat_address;
  logic         ingest_write;
  logic         ingest_odd;
  logic [7:0]   ingest_address;
  logic [127:0] ingest_data;
  logic         ingest_clk;
  logic         egress_read;
  logic         egress_odd;
  logic [63:0]  bank_read_data [4];

  assign beat_address = word_address(grid_block, ing_index, ing_beat[2:1]);

  always_ff @(posedge clk) begin
    if (rst)
      ingest_write <= 1'b0;
    else
      ingest_write <= ing_own & ing_valid;
  end

  always_ff @(posedge clk) begin
    ingest_odd <= ing_beat[0];
    ingest_address <= beat_address;
  end

  clock_gate u_ingest_gate (
    .clk       (clk),
    .enable    (ing_own & ing_valid),
    .test_mode (test_mode),
    .gated_clk (ingest_clk)
  );

  always_ff @(posedge ingest_clk) begin
    ingest_data <= ing_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      egress_read <= 1'b0;
    else
      egress_read <= ing_own;
  end

  always_ff @(posedge clk) begin
    egress_odd <= ing_beat[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      egr_valid <= 1'b0;
    else
      egr_valid <= egress_read;
  end

  always_ff @(posedge clk) begin
    if (!egress_read)
      egr_data <= '0;
    else if (egress_odd)
      egr_data <= {bank_read_data[3], bank_read_data[2]};
    else
      egr_data <= {bank_read_data[1], bank_read_data[0]};
  end

  // ROW PHASE

  // The phase restarts on the own row's first beat instead of being derived
  // from grid_cycle, so the engine window always follows the beats that
  // ingest and egress actually move.
  logic       row_start;
  logic [5:0] phase;
  logic [5:0] phase_count;
  logic       window_open;         // phase_count in 7 to 30
  logic       issue_window;

  assign row_start = ing_own & (ing_beat == 3'd0);
  assign phase = row_start ? 6'd0 : phase_count;
  assign issue_window = window_open & ~row_start;   // read at 8 to 31, write at 10 to 33

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= 6'd0;
      window_open <= 1'b0;
    end else begin
      phase_count <= (phase == 6'(LAST_PHASE)) ? 6'd0 : phase + 6'd1;
      window_open <= (phase >= 6'd6) & (phase <= 6'd29);
    end
  end

  // WRITE-BACK QUEUES

  writeback_t remote_entry [REMOTE_DEPTH];
  writeback_t local_entry [LOCAL_DEPTH];
  writeback_t remote_in;
  writeback_t local_in;
  logic [4:0] remote_write_pointer;
  logic [4:0] remote_read_pointer;
  logic [4:0] remote_stored;       // entries in storage
  logic [4:0] remote_count;        // entries including the candidate
  logic [2:0] local_write_pointer;
  logic [2:0] local_read_pointer;
  logic [3:0] local_stored;
  logic [3:0] local_count;
  logic       remote_push;
  logic       local_push;
  logic       remote_load;
  logic       local_load;
  logic       remote_take;
  logic       local_take;

  assign remote_in = '{block: rwb_block, index: rwb_index, column: rwb_column, value: rwb_value};
  assign local_in = '{block: lwb_block, index: lwb_index, column: lwb_column, value: lwb_value};
  assign rwb_ready = ~flush & (remote_count != 5'(REMOTE_DEPTH));
  assign lwb_ready = ~flush & (local_count != 4'(LOCAL_DEPTH));
  assign remote_push = rwb_valid & rwb_ready;
  assign local_push = lwb_valid & lwb_ready;

  for (genvar entry = 0; entry < REMOTE_DEPTH; entry++) begin : g_remote
    logic       entry_clk;
    writeback_t entry_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (remote_push & (remote_write_pointer == 5'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= remote_in;
    end

    assign remote_entry[entry] = entry_data;
  end

  for (genvar entry = 0; entry < LOCAL_DEPTH; entry++) begin : g_local
    logic       entry_clk;
    writeback_t entry_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (local_push & (local_write_pointer == 3'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= local_in;
    end

    assign local_entry[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      remote_write_pointer <= 5'd0;
      remote_read_pointer <= 5'd0;
      remote_stored <= 5'd0;
      remote_count <= 5'd0;
    end else begin
      if (remote_push)
        remote_write_pointer <= (remote_write_pointer == 5'(REMOTE_DEPTH - 1)) ? 5'd0 : remote_write_pointer + 5'd1;
      if (remote_load)
        remote_read_pointer <= (remote_read_pointer == 5'(REMOTE_DEPTH - 1)) ? 5'd0 : remote_read_pointer + 5'd1;
      remote_stored <= remote_stored + 5'(remote_push) - 5'(remote_load);
      remote_count <= remote_count + 5'(remote_push) - 5'(remote_take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      local_write_pointer <= 3'd0;
      local_read_pointer <= 3'd0;
      local_stored <= 4'd0;
      local_count <= 4'd0;
    end else begin
      if (local_push)
        local_write_pointer <= local_write_pointer + 3'd1;
      if (local_load)
        local_read_pointer <= local_read_pointer + 3'd1;
      local_stored <= local_stored + 4'(local_push) - 4'(local_load);
      local_count <= local_count + 4'(local_push) - 4'(local_take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wbq_level <= 6'd0;
    else
      wbq_level <= 6'(remote_count) + 6'(local_count);
  end

  // HEAD AND CANDIDATE

  // The queue head is moved into a head register and from there into the
  // candidate register, which is checked for issue. Both still count as
  // queue entries until the candidate is issued or dropped. The two stages
  // keep the queue read and the age arithmetic out of the issue path.
  writeback_t head;
  logic       head_valid;
  logic       head_remote;
  logic       head_free;
  logic       head_moves;
  writeback_t candidate;
  logic       candidate_valid;
  logic       candidate_remote;
  logic       candidate_stale;
  logic       candidate_free;
  logic       candidate_issue;
  logic       candidate_drop;
  logic       prefer_local;
  logic       bank_busy;

  assign remote_load = head_free & (remote_stored != 5'd0) & (~prefer_local | (local_stored == 4'd0));
  assign local_load = head_free & (local_stored != 4'd0) & ~remote_load;
  assign remote_take = (candidate_issue | candidate_drop) & candidate_remote;
  assign local_take = (candidate_issue | candidate_drop) & ~candidate_remote;

  assign candidate_drop = candidate_valid & candidate_stale & ~flush;
  assign candidate_issue = candidate_valid & ~candidate_stale & issue_window & ~bank_busy & ~flush;
  assign candidate_free = ~candidate_valid | candidate_issue | candidate_drop;
  assign head_moves = head_valid & candidate_free;
  assign head_free = ~head_valid | head_moves;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head_valid <= 1'b0;
      candidate_valid <= 1'b0;
      prefer_local <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= remote_load | local_load;
      if (candidate_free)
        candidate_valid <= head_valid;
      if (remote_load | local_load)
        prefer_local <= remote_load;
    end
  end

  always_ff @(posedge clk) begin
    if (remote_load) begin
      for (int entry = 0; entry < REMOTE_DEPTH; entry++)
        if (remote_read_pointer == 5'(entry))
          head <= remote_entry[entry];
      head_remote <= 1'b1;
    end else if (local_load) begin
      head <= local_entry[local_read_pointer];
      head_remote <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_moves) begin
      candidate <= head;
      candidate_remote <= head_remote;
    end
  end

  // DROP RULE

  // The stale flag is registered, so it is worked out from the grid
  // position of the cycle before its use and the late limit is one cycle
  // early. The age step at the period boundary needs no correction, since a
  // block of age 3 at cycle 575 is of age 4 and not yet late at cycle 0.
  logic [5:0] recent_block [5];    // P to P-4, mod 40
  logic       late;
  logic       head_fresh;
  logic       candidate_fresh;

  assign recent_block[0] = grid_block;

  for (genvar age = 1; age < 5; age++) begin : g_recent
    assign recent_block[age] = (grid_block < 6'(age)) ? grid_block + 6'(40 - age) : grid_block - 6'(age);
  end

  assign late = grid_cycle >= DROP_CYCLE - 10'd1;

  always_comb begin
    head_fresh = 1'b0;
    candidate_fresh = 1'b0;
    for (int age = 0; age < 5; age++) begin
      head_fresh |= (head.block == recent_block[age]) & ((age < 4) | ~late);
      candidate_fresh |= (candidate.block == recent_block[age]) & ((age < 4) | ~late);
    end
  end

  always_ff @(posedge clk) begin
    candidate_stale <= head_moves ? ~head_fresh : ~candidate_fresh;
  end

  always_ff @(posedge clk) begin
    if (rst)
      drop <= 1'b0;
    else
      drop <= candidate_drop;
  end

  // READ-MODIFY-WRITE PIPELINE

  // An issued write-back reads its bank in the read stage, registers the
  // word in the data stage and writes it back in the write stage, so up to
  // three are in flight. A candidate waits while the write-back two stages
  // ahead uses the same bank, because that write would fall into this read's
  // cycle. A candidate for the word of the write-back one stage ahead issues
  // at once and takes the word from that one's write in its data stage,
  // because the bank still holds the old word when it is read.
  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
    logic [2:0] lane;
    logic [7:0] value;
  } operation_t;

  operation_t  read_op;
  operation_t  data_op;
  operation_t  write_op;
  logic        same_word;          // candidate on the word of the previous candidate
  logic        read_valid;
  logic        data_valid;
  logic        write_valid;
  logic        read_forward;
  logic        data_forward;
  logic        engine_data_clk;
  logic [63:0] engine_read_data;
  logic [63:0] engine_write_data;
  logic        engine_write;

  assign bank_busy = data_valid & (data_op.bank == candidate.column[4:3]);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= candidate_issue;
      data_valid <= read_valid;
      write_valid <= data_valid;
    end
  end

  // The write-back in the read stage was the candidate of the cycle before,
  // and the head moved up behind it, so the word comparison is made a cycle
  // early between head and candidate.
  always_ff @(posedge clk) begin
    same_word <= {head.block, head.index, head.column[6:3]} == {candidate.block, candidate.index, candidate.column[6:3]};
  end

  always_ff @(posedge clk) begin
    read_forward <= candidate_issue & read_valid & same_word;
    data_forward <= read_forward;
  end

  always_ff @(posedge clk) begin
    read_op <= '{bank: candidate.column[4:3],
                 address: word_address(candidate.block, candidate.index, candidate.column[6:5]),
                 lane: candidate.column[2:0],
                 value: candidate.value};
    data_op <= read_op;
    write_op <= data_op;
  end

  clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (data_valid),
    .test_mode (test_mode),
    .gated_clk (engine_data_clk)
  );

  always_ff @(posedge engine_data_clk) begin
    if (data_forward)
      engine_read_data <= engine_write_data;
    else
      engine_read_data <= bank_read_data[data_op.bank];
  end

  assign engine_write_data = engine_read_data ^ (64'(write_op.value) << {write_op.lane, 3'b000});
  assign engine_write = write_valid & ~flush;

  // BANKS

  logic [3:0] ingest_use;
  logic [3:0] egress_use;
  logic [3:0] engine_read;
  logic [3:0] engine_update;
  logic [3:0] engine_use;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic ODD = 1'(bank / 2);
    localparam logic HIGH = 1'(bank % 2);
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign ingest_use[bank] = ingest_write & (ingest_odd == ODD);
    assign egress_use[bank] = ing_own & (ing_beat[0] == ODD);
    assign engine_read[bank] = read_valid & (read_op.bank == 2'(bank));
    assign engine_update[bank] = engine_write & (write_op.bank == 2'(bank));
    assign engine_use[bank] = engine_read[bank] | engine_update[bank];
    assign enable = ingest_use[bank] | egress_use[bank] | engine_use[bank];
    assign write = ingest_use[bank] | (~egress_use[bank] & engine_update[bank]);

    always_comb begin
      if (ingest_use[bank])
        address = ingest_address;
      else if (egress_use[bank])
        address = beat_address;
      else if (engine_read[bank])
        address = read_op.address;
      else
        address = write_op.address;
    end

    assign write_data = ingest_use[bank] ? ingest_data[64*HIGH +: 64] : engine_write_data;

    sram_256x64 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // CHECKS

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
  int own_offset;

  assign own_offset = (int'(grid_cycle) + 576 - 6 * int'(part_id)) % 36;

  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      assert ((engine_use & (ingest_use | egress_use)) == 4'b0000)
        else $error("row_store: write-back engine on a bank that ingest or egress uses (%b %b %b)", engine_use, ingest_use, egress_use);
      assert ((engine_read & engine_update) == 4'b0000)
        else $error("row_store: write-back read and write on bank %b in one cycle", engine_read & engine_update);
      assert (engine_use == 4'b0000 || (own_offset >= 8 && own_offset <= 33))
        else $error("row_store: write-back engine at row phase %0d, outside 8 to 33", own_offset);
      assert (!(read_valid && data_valid && read_op.bank == data_op.bank && read_op.address == data_op.address) || read_forward)
        else $error("row_store: write-back reads bank %0d word %0d before the update ahead of it is written", read_op.bank, read_op.address);
      assert (!read_forward || (read_valid && data_valid && read_op.bank == data_op.bank && read_op.address == data_op.address))
        else $error("row_store: write-back forwarded from another word");
      assert (!row_start || own_offset == 0)
        else $error("row_store: own row starts at grid cycle %0d, off the phase of partition %0d", grid_cycle, part_id);
    end
  end
`endif

endmodule

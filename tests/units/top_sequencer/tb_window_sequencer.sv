// Unit bench of the spine's ingest, sequencer and egress timing against a port-level model.
`timescale 1ns/1ps

module tb_window_sequencer;

  localparam int TAG_WIDTH = 38;
  localparam int PERIOD = 576;
  localparam int LATENCY = 5 * PERIOD + 9;
  localparam int MAX_CYCLES = 40000;
  localparam int MAX_BLOCKS = 200;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // SPINE UNDER TEST
  logic                      rst = 1'b1;
  logic                      in_valid = 1'b0;
  logic                      in_start = 1'b0;
  logic [127:0]              in_data = '0;
  logic                      beat_valid;
  logic                      beat_start;
  logic                      align_valid;
  logic [9:0]                align_cycle;
  logic [5:0]                align_block;
  logic [5:0]                align_owner;
  logic [3:0]                align_index;
  logic [2:0]                align_beat;
  logic                      pass_start;
  logic [1:0]                pass_id;
  logic [2:0]                pair_slot;
  logic                      pair_valid;
  logic                      flush;
  logic                      egress_valid;
  logic                      egress_start;
  logic                      aligned;
  logic                      block_received;
  logic                      alignment_lost;
  logic [TAG_WIDTH-1:0]      align_tag;
  logic [2:0][TAG_WIDTH-1:0] column_tag;
  logic [2:0][127:0]         column_data;
  logic [5:0][127:0]         egress_data;
  logic [5:0]                egress_own;
  logic                      out_valid;
  logic                      out_start;
  logic [127:0]              out_data;

  ingest_distributor #(.TAG_WIDTH(TAG_WIDTH)) u_ingest (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .align_tag   (align_tag),
    .column_tag  (column_tag),
    .column_data (column_data)
  );

  window_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .align_valid    (align_valid),
    .align_cycle    (align_cycle),
    .align_block    (align_block),
    .align_owner    (align_owner),
    .align_index    (align_index),
    .align_beat     (align_beat),
    .pass_start     (pass_start),
    .pass_id        (pass_id),
    .pair_slot      (pair_slot),
    .pair_valid     (pair_valid),
    .flush          (flush),
    .egress_valid   (egress_valid),
    .egress_start   (egress_start),
    .aligned        (aligned),
    .block_received (block_received),
    .alignment_lost (alignment_lost)
  );

  assign align_tag = {flush, pair_valid, pair_slot, pass_id, pass_start,
                      align_beat, align_index, align_owner, align_block, align_cycle, align_valid};

  output_collector u_output (
    .clk          (clk),
    .rst          (rst),
    .egress_data  (egress_data),
    .egress_own   (egress_own),
    .egress_valid (egress_valid),
    .egress_start (egress_start),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_data     (out_data)
  );

  // PARTITION PORTS
  // Each partition registers its column's bus and returns a signature of
  // the beat's tags two cycles later when it owns the row.
  logic [5:0][TAG_WIDTH-1:0] port_tag;
  logic [5:0][127:0]         port_data;
  logic [5:0][127:0]         egress_stage;
  logic [5:0]                own_stage;

  function automatic logic [127:0] signature(int partition, logic [TAG_WIDTH-1:0] tag);
    return {64'hE6E5_5000_0000_0000 | 64'(partition), 26'd0, tag};
  endfunction

  for (genvar p = 0; p < 6; p++) begin : g_partition
    always_ff @(posedge clk) begin
      port_tag[p] <= column_tag[p % 3];
      port_data[p] <= column_data[p % 3];
      own_stage[p] <= port_tag[p][17 + p];
      egress_stage[p] <= port_tag[p][17 + p] ? signature(p, port_tag[p]) : '0;
      egress_own[p] <= own_stage[p];
      egress_data[p] <= egress_stage[p];
    end
  end

  // PORT-LEVEL MODEL
  // Written from the interface notes: the grid, the loss rules and the
  // egress rule, evaluated once for every beat at the ports.
  int   cycle = 0;
  int   errors = 0;
  bit   model_running = 1'b0;
  int   model_cycle = 0;
  int   model_block = 0;
  bit   model_open = 1'b0;
  bit   model_history [5];
  int   model_flush = 0;
  int   model_losses = 0;
  int   model_blocks_full = 0;
  bit   checking = 1'b0;

  logic [TAG_WIDTH-1:0] expected_tag [MAX_CYCLES];
  logic [127:0]         beat_data [MAX_CYCLES];
  bit                   checked [MAX_CYCLES];
  int                   beat_block [MAX_CYCLES];   // block serial of a valid beat, else -1
  bit                   loss_at [MAX_CYCLES];
  int                   block_end [MAX_BLOCKS];
  bit                   block_full [MAX_BLOCKS];
  int                   block_serial = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors < 20)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [TAG_WIDTH-1:0] make_tag(bit valid, int grid_cycle, int block, bit start,
                                                    int id, int slot, bit pair_ok, bit flushing);
    int row;
    row = grid_cycle / 6;
    return {flushing, pair_ok, 3'(slot), 2'(id), start, 3'(grid_cycle % 6), 4'(row / 6),
            6'(1 << (row % 6)), 6'(block), 10'(grid_cycle), valid};
  endfunction

  task automatic model_reset();
    model_running = 1'b0;
    model_cycle = 0;
    model_block = 0;
    model_open = 1'b0;
    for (int index = 0; index < 5; index++)
      model_history[index] = 1'b0;
  endtask

  always @(posedge clk) begin
    bit period_start;
    bit loss;
    bit start;
    int id;
    int slot;
    bit pair_ok;

    start = 1'b0;
    id = 0;
    slot = 0;
    pair_ok = 1'b0;
    loss = 1'b0;
    beat_data[cycle] = in_data;
    checked[cycle] = checking;
    beat_block[cycle] = -1;
    loss_at[cycle] = 1'b0;
    if (!checking) begin
      model_reset();
      model_flush = 0;
    end else begin
      period_start = model_running && model_cycle == PERIOD - 1;
      if (model_running)
        loss = (in_start && in_valid && !period_start)
               || (model_open && !period_start && !in_valid)
               || (in_valid && !in_start && (period_start || !model_open));
      if (in_start && in_valid && (!model_running || loss)) begin
        for (int index = 0; index < 5; index++)
          model_history[index] = 1'b0;
        model_running = 1'b1;
        model_cycle = 0;
        model_block = 0;
        model_open = 1'b1;
      end else if (loss || !model_running) begin
        model_reset();
      end else if (period_start) begin
        for (int index = 4; index > 0; index--)
          model_history[index] = model_history[index - 1];
        model_history[0] = model_open;
        model_cycle = 0;
        model_block = (model_block + 1) % 40;
        model_open = in_start && in_valid;
      end else begin
        model_cycle++;
        if (model_running && !loss && model_cycle == 56) begin
          start = 1'b1; id = 1; slot = model_block - 4; pair_ok = model_history[3] && model_history[2];
        end
        if (model_running && !loss && model_cycle == 216) begin
          start = 1'b1; id = 2; slot = model_block - 3; pair_ok = model_history[2] && model_history[1];
        end
        if (model_running && !loss && model_cycle == 376) begin
          start = 1'b1; id = 3; slot = model_block - 4; pair_ok = model_history[3] && model_history[2];
        end
        if (model_running && !loss && model_cycle == 504) begin
          start = 1'b1; id = 0; slot = model_block - 1; pair_ok = model_history[0] && model_open;
        end
      end
      if (loss) begin
        model_losses++;
        model_flush = 4;
      end
      if (model_open) begin
        if (model_cycle == 0) begin
          block_serial++;
          block_full[block_serial] = 1'b0;
        end
        beat_block[cycle] = block_serial;
        if (model_cycle == PERIOD - 1) begin
          block_full[block_serial] = 1'b1;
          block_end[block_serial] = cycle;
          model_blocks_full++;
        end
      end
      loss_at[cycle] = loss;
      expected_tag[cycle] = make_tag(model_open, model_cycle, model_block, start, id, slot & 7,
                                     pair_ok, model_flush > 0);
      if (model_flush > 0)
        model_flush--;
    end
  end

  // CHECKS
  // Column c partitions hold beat x in their port register at x + 3 + c,
  // and the egress of beat x leaves the port at x + 9.
  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      int x;
      x = cycle - 3 - p % 3;
      if (x >= 0 && checked[x]) begin
        if (port_tag[p] != expected_tag[x])
          fail($sformatf("partition %0d, beat of cycle %0d: tag %h, expected %h", p, x, port_tag[p],
                         expected_tag[x]));
        if (port_data[p] != beat_data[x])
          fail($sformatf("partition %0d, beat of cycle %0d: wrong data", p, x));
      end
    end
  end

  always @(posedge clk) begin
    int  x;
    int  source;
    bit  valid;

    x = cycle - 9;
    source = cycle - LATENCY;
    valid = 1'b0;
    if (source >= 0 && checked[source] && checked[x] && beat_block[source] >= 0
        && block_full[beat_block[source]]) begin
      valid = 1'b1;
      for (int z = block_end[beat_block[source]]; z < cycle; z++)
        if ((z <= x && loss_at[z]) || !checked[z])
          valid = 1'b0;
    end
    if (x >= 0 && checked[x] && checked[cycle - 1]) begin
      if (out_valid != valid)
        fail($sformatf("out_valid %0d, expected %0d", out_valid, valid));
      if (out_start != (valid && expected_tag[x][10:1] == 10'd0))
        fail($sformatf("out_start %0d with out_valid %0d", out_start, out_valid));
      if (!valid && out_data != '0)
        fail("out_data not zero while out_valid is low");
      if (valid) begin
        int owner;
        owner = 0;
        for (int p = 0; p < 6; p++)
          if (expected_tag[x][17 + p])
            owner = p;
        if (out_data != signature(owner, expected_tag[x]))
          fail($sformatf("out_data %h for the beat of cycle %0d", out_data, x));
      end
    end
  end

  int   blocks_seen = 0;
  int   losses_seen = 0;
  int   flush_cycles = 0;
  int   valid_out_beats = 0;
  int   pass_commands = 0;
  int   cut_blocks = 0;
  logic out_valid_before = 1'b0;

  // a leaving block cut by a loss ends before its beat 575
  always @(posedge clk) begin
    if (out_valid_before && !out_valid && checked[cycle - 10]
        && expected_tag[cycle - 10][10:1] != 10'(PERIOD - 1))
      cut_blocks++;
    out_valid_before <= out_valid;
  end

  always @(posedge clk) begin
    if (!rst) begin
      blocks_seen += int'(block_received);
      losses_seen += int'(alignment_lost);
      flush_cycles += int'(flush);
      valid_out_beats += int'(out_valid);
      pass_commands += int'(pass_start && pair_valid);
    end
  end

  // STIMULUS
  // Inputs change on the falling edge.
  task automatic beat(bit valid, bit start);
    @(negedge clk);
    in_valid = valid;
    in_start = start;
    in_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic full_blocks(int count);
    repeat (count)
      for (int index = 0; index < PERIOD; index++)
        beat(1'b1, index == 0);
  endtask

  task automatic idle(int count);
    repeat (count)
      beat(1'b0, 1'b0);
  endtask

  task automatic noise(int count);
    repeat (count)
      beat(1'($urandom % 2), 1'b0);
  endtask

  task automatic core_reset();
    @(negedge clk);
    checking = 1'b0;
    rst = 1'b1;
    idle(8);
    rst = 1'b0;
    idle(4);
    checking = 1'b1;
  endtask

  initial begin
    int expected_losses;

    core_reset();

    // no grid yet: stray beats and a lone in_start are ignored
    noise(50);
    beat(1'b0, 1'b1);
    noise(30);
    if (aligned || losses_seen != 0)
      fail("stray beats before the first in_start had an effect");

    // blocks, an idle period, blocks
    full_blocks(7);
    idle(PERIOD);
    full_blocks(6);
    if (!aligned)
      fail("not aligned after full blocks");

    // a: in_start off the grid starts the new grid at once
    for (int index = 0; index < 300; index++)
      beat(1'b1, index == 0);
    full_blocks(7);

    // b: in_valid falls inside a block, the grid waits for in_start
    for (int index = 0; index < 100; index++)
      beat(1'b1, index == 0);
    idle(40);
    if (aligned)
      fail("still aligned after in_valid fell inside a block");
    noise(200);
    full_blocks(6);

    // c: in_valid inside an idle period
    idle(PERIOD - 200);
    beat(1'b1, 1'b0);
    idle(333);
    full_blocks(6);

    // d: in_valid without in_start at grid cycle 0
    beat(1'b1, 1'b0);
    idle(17);
    full_blocks(6);

    // e: a lone in_start is ignored in an idle period and at grid cycle 0,
    // but in_valid low with it inside a block is a loss
    for (int index = 0; index < PERIOD; index++)
      beat(1'b0, index == 0 || index == 300);
    full_blocks(6);
    if (losses_seen != 4)
      fail("a lone in_start counted as a loss");
    for (int index = 0; index < 17; index++)
      beat(1'b1, index == 0);
    beat(1'b0, 1'b1);
    noise(100);
    full_blocks(6);

    // a core reset discards everything
    full_blocks(3);
    for (int index = 0; index < 100; index++)
      beat(1'b1, index == 0);
    core_reset();
    full_blocks(6);
    idle(20);

    expected_losses = 5;
    if (model_losses != expected_losses || losses_seen != expected_losses)
      fail($sformatf("%0d losses seen, model %0d, expected %0d", losses_seen, model_losses, expected_losses));
    if (flush_cycles != 4 * expected_losses)
      fail($sformatf("flush high for %0d cycles", flush_cycles));
    if (blocks_seen != model_blocks_full)
      fail($sformatf("%0d blocks counted, model %0d", blocks_seen, model_blocks_full));
    if (valid_out_beats < 15 * PERIOD)
      fail($sformatf("only %0d valid output beats", valid_out_beats));
    if (cut_blocks == 0)
      fail("no leaving block was cut by a loss");
    if (pass_commands < 50)
      fail($sformatf("only %0d pass commands with a valid pair", pass_commands));

    $display("sequencer: %0d blocks, %0d losses, %0d leaving blocks cut, %0d valid output beats, %0d valid pass commands",
             blocks_seen, losses_seen, cut_blocks, valid_out_beats, pass_commands);
    if (errors != 0)
      $fatal(1, "FAIL tb_window_sequencer: %0d errors", errors);
    $display("PASS tb_window_sequencer");
    $finish;
  end

endmodule

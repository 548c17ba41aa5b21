`timescale 1ns/1ps

module mem_row_store_tb;

  localparam int PERIODS = 24;
  localparam int PERIOD = 576;
  localparam int SETTLE = 2 * PERIOD;
  localparam int BURST_LIMIT = 200;
  localparam int PAIRS = 8;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE

  logic         rst;
  logic         flush;
  logic         test_mode;
  logic [2:0]   part_id;
  logic [9:0]   grid_cycle;
  logic [5:0]   grid_block;
  logic         ing_valid;
  logic         ing_own;
  logic [3:0]   ing_index;
  logic [2:0]   ing_beat;
  logic [127:0] ing_data;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic         rwb_valid;
  logic [5:0]   rwb_block;
  logic [3:0]   rwb_index;
  logic [6:0]   rwb_column;
  logic [7:0]   rwb_value;
  logic         rwb_ready;
  logic         lwb_valid;
  logic [5:0]   lwb_block;
  logic [3:0]   lwb_index;
  logic [6:0]   lwb_column;
  logic [7:0]   lwb_value;
  logic         lwb_ready;
  logic [5:0]   wbq_level;
  logic         drop;

  row_store dut (.*);

  // REFERENCE

  typedef struct {
    bit         valid;
    int         period;            // absolute period of the target block
    logic [3:0] index;
    logic [6:0] column;
    logic [7:0] value;
  } writeback_t;

  typedef struct {
    bit         own;
    int         period;
    logic [3:0] index;
    logic [2:0] beat;
  } beat_t;

  logic [7:0] golden [8][16][96];      // own rows by period mod 8
  bit         received [8];
  bit         trusted [8];
  beat_t      history [2];
  writeback_t remote;
  writeback_t local_source;
  int         cycle;
  int         period;
  int         local_cycle;
  int         base_block;
  int         errors = 0;
  int         beats_compared = 0;
  int         applied = 0;
  int         stale = 0;
  int         drops = 0;
  int         remote_full = 0;
  int         local_full = 0;
  bit         drops_exact;

  // DIRECTED WRITE-BACKS

  // Random traffic pauses for each directed set, which starts on an empty
  // queue and ends when the queue is empty again.
  typedef enum {BURST_BANKS, BURST_COLUMNS, SAME_WORD} set_kind_t;

  typedef struct {
    int        period;
    int        cycle;
    set_kind_t kind;
  } directed_set_t;

  directed_set_t plan [$];
  directed_set_t current_set;
  writeback_t    directed_remote [$];
  writeback_t    directed_local [$];
  bit            directed_pause;
  bit            directed_running;
  int            directed_start;
  int            last_accept;
  int            bank_bursts = 0;
  int            column_bursts = 0;
  int            pairs = 0;
  int            sets_skipped = 0;
  int            banks_drain_most = 0;
  int            columns_drain_most = 0;

  // a block of age 1 or 2 that was received, or -1
  function automatic int directed_block();
    int choices [$];
    for (int age = 1; age <= 2; age++)
      if (period - age >= 0 && received[(period - age) % 8])
        choices.push_back(period - age);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom % choices.size()];
  endfunction

  function automatic writeback_t directed_writeback(int block_period, int index, int column);
    return '{valid: 1'b1, period: block_period, index: 4'(index), column: 7'(column), value: 8'(1 + $urandom % 255)};
  endfunction

  // 96 write-backs into two own rows of one block: four bytes of each of the 12 words of each row
  function automatic bit make_burst(set_kind_t kind);
    int         block_period;
    int         rows [2];
    int         keys [$];
    writeback_t entries [$];
    int         order [$];
    block_period = directed_block();
    if (block_period < 0)
      return 1'b0;
    rows[0] = $urandom % 16;
    rows[1] = (rows[0] + 1 + $urandom % 15) % 16;
    for (int row = 0; row < 2; row++) begin
      for (int word = 0; word < 12; word++) begin
        int lanes [$];
        lanes = '{0, 1, 2, 3, 4, 5, 6, 7};
        lanes.shuffle();
        for (int slot = 0; slot < 4; slot++) begin
          int column;
          int beat;
          int high;
          beat = word / 2;
          high = word % 2;
          column = 16 * beat + 8 * high + lanes[slot];
          entries.push_back(directed_writeback(block_period, rows[row], column));
          // With the banks in turn, consecutive entries change bank every
          // second entry. In column order they follow the decoders.
          if (kind == BURST_BANKS)
            keys.push_back(((slot * 3 + beat / 2) * 4 + (beat % 2) * 2 + high) * 2 + row);
          else
            keys.push_back(column * 2 + row);
        end
      end
    end
    for (int entry = 0; entry < entries.size(); entry++)
      order.push_back(entry);
    order.sort() with (keys[item]);
    foreach (order[position])
      directed_remote.push_back(entries[order[position]]);
    return 1'b1;
  endfunction

  // two write-backs to one word, back to back on the remote queue or side by side on both
  function automatic bit make_pairs();
    int block_period;
    block_period = directed_block();
    if (block_period < 0)
      return 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      int index;
      int column;
      int other;
      index = $urandom % 16;
      column = $urandom % 96;
      other = (pair % 2 == 0) ? column : (column & ~7) | ((column + 1 + $urandom % 7) & 7);
      directed_remote.push_back(directed_writeback(block_period, index, column));
      if (pair % 4 == 3)
        directed_local.push_back(directed_writeback(block_period, index, other));
      else
        directed_remote.push_back(directed_writeback(block_period, index, other));
    end
    return 1'b1;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("mem_row_store: part %0d cycle %0d: %s", part_id, cycle, text);
  endfunction

  function automatic void generate_writeback(inout writeback_t request, input int load);
    int age;
    int rows_done;
    if (request.valid || ($urandom % 100) >= load)
      return;
    if (($urandom % 100) < 15)
      age = 5 + ($urandom % 35);
    else
      age = $urandom % 5;
    if (period - age < 0 || (age <= 4 && !received[(period - age) % 8]))
      return;
    // age 0 only for rows that are already stored
    rows_done = 0;
    while (rows_done < 16 && 36 * rows_done + 6 * int'(part_id) + 6 < local_cycle)
      rows_done++;
    if (age == 0 && rows_done == 0)
      return;
    request.valid = 1'b1;
    request.period = period - age;
    request.index = 4'(age == 0 ? $urandom % rows_done : $urandom % 16);
    request.column = 7'($urandom % 96);
    request.value = 8'(1 + $urandom % 255);
  endfunction

  // 0 applied, 1 dropped, 2 not certain at this cycle
  function automatic int fate(writeback_t request);
    int age;
    age = period - request.period;
    if (age > 4 || (age == 4 && local_cycle >= 572))
      return 1;
    if (age == 4 && local_cycle > 250)
      return 2;
    return 0;
  endfunction

  function automatic void accept(inout writeback_t request);
    if (fate(request) == 0) begin
      golden[request.period % 8][request.index][request.column] ^= request.value;
      applied++;
    end else begin
      stale++;
    end
    request.valid = 1'b0;
  endfunction

  // RUN

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    test_mode = 1'b0;

    for (int part = 0; part < 6; part++) begin
      bit   idle;
      int   remote_load;
      int   local_load;
      int   flush_period;
      int   flush_cycle;
      int   flush_left;

      rst = 1'b1;
      flush = 1'b0;
      part_id = 3'(part);
      grid_cycle = 10'd0;
      grid_block = 6'd0;
      ing_valid = 1'b0;
      ing_own = 1'b0;
      ing_index = 4'd0;
      ing_beat = 3'd0;
      ing_data = '0;
      rwb_valid = 1'b0;
      lwb_valid = 1'b0;
      remote.valid = 1'b0;
      local_source.valid = 1'b0;
      for (int slot = 0; slot < 8; slot++)
        received[slot] = 1'b0;
      for (int stage = 0; stage < 2; stage++)
        history[stage].own = 1'b0;
      drops_exact = 1'b1;
      stale = 0;
      drops = 0;
      base_block = $urandom % 40;
      flush_period = 8 + ($urandom % 10);
      flush_cycle = $urandom % PERIOD;
      flush_left = 0;
      directed_pause = 1'b0;
      directed_running = 1'b0;
      directed_remote.delete();
      directed_local.delete();
      last_accept = 0;
      plan.delete();
      for (int event_period = 2; event_period < 22; event_period++) begin
        if (event_period >= 7 && event_period < 18)
          continue;
        plan.push_back('{period: event_period, cycle: $urandom % 300,
                         kind: (event_period % 4 == 3) ? BURST_COLUMNS : (event_period % 2 == 0) ? BURST_BANKS : SAME_WORD});
      end
      repeat (10) @(negedge clk);
      rst = 1'b0;

      for (cycle = 0; cycle < PERIODS * PERIOD + SETTLE; cycle++) begin
        int row;
        int beat;
        period = cycle / PERIOD;
        local_cycle = cycle % PERIOD;
        row = local_cycle / 6;
        beat = local_cycle % 6;

        // egress of the beat two cycles back
        if (history[1].own) begin
          int leaving;
          leaving = history[1].period - 5;
          if (!egr_valid)
            fail("egr_valid low on an own beat");
          if (leaving >= 0 && received[leaving % 8] && trusted[leaving % 8]) begin
            logic [127:0] expected;
            for (int byte_index = 0; byte_index < 16; byte_index++)
              expected[8*byte_index +: 8] = golden[leaving % 8][history[1].index][16 * history[1].beat + byte_index];
            beats_compared++;
            if (egr_data !== expected)
              fail($sformatf("egress of block %0d row %0d beat %0d is %h, expected %h", leaving,
                             6 * history[1].index + part, history[1].beat, egr_data, expected));
          end
        end else if (egr_valid || egr_data != '0) begin
          fail("egress not idle on a beat of another partition");
        end
        if (drop)
          drops++;
        if (wbq_level > 6'd32)
          fail($sformatf("write-back level %0d", wbq_level));

        // ingest bus
        if (local_cycle == 0) begin
          idle = period >= PERIODS || ($urandom % 100) < 20;
          if (period < PERIODS + 5) begin
            received[period % 8] = !idle;
            trusted[period % 8] = 1'b1;
          end
        end
        if (local_cycle % 200 == 0) begin
          remote_load = ($urandom % 4) == 0 ? 100 : $urandom % 40;
          local_load = ($urandom % 4) == 0 ? 100 : $urandom % 20;
        end
        grid_cycle = 10'(local_cycle);
        grid_block = 6'((base_block + period) % 40);
        ing_own = (row % 6) == part;
        ing_index = 4'(row / 6);
        ing_beat = 3'(beat);
        ing_valid = !idle;
        ing_data = {$urandom, $urandom, $urandom, $urandom};
        if (ing_own && ing_valid)
          for (int byte_index = 0; byte_index < 16; byte_index++)
            golden[period % 8][row / 6][16 * beat + byte_index] = ing_data[8*byte_index +: 8];
        history[1] = history[0];
        history[0] = '{own: ing_own, period: period, index: ing_index, beat: ing_beat};

        // flush once, with every block in the store left unchecked
        if (period == flush_period && local_cycle == flush_cycle) begin
          flush_left = 1 + ($urandom % 4);
          drops_exact = 1'b0;
          for (int slot = 0; slot < 8; slot++)
            trusted[slot] = 1'b0;
        end
        flush = flush_left != 0;
        if (flush_left != 0)
          flush_left--;

        // directed sets
        if (!directed_pause && plan.size() != 0 && cycle >= plan[0].period * PERIOD + plan[0].cycle)
          directed_pause = 1'b1;
        if (directed_running && flush) begin
          directed_remote.delete();
          directed_local.delete();
          directed_running = 1'b0;
          directed_pause = 1'b0;
          sets_skipped++;
        end
        if (directed_pause && !directed_running && !flush && !remote.valid && !local_source.valid
            && cycle >= last_accept + 2 && wbq_level == 6'd0) begin
          bit made;
          current_set = plan.pop_front();
          made = (current_set.kind == SAME_WORD) ? make_pairs() : make_burst(current_set.kind);
          if (made) begin
            directed_running = 1'b1;
            directed_start = cycle;
          end else begin
            directed_pause = 1'b0;
            sets_skipped++;
          end
        end
        if (directed_running) begin
          if (!remote.valid && directed_remote.size() != 0)
            remote = directed_remote.pop_front();
          if (!local_source.valid && directed_local.size() != 0)
            local_source = directed_local.pop_front();
          if (directed_remote.size() == 0 && directed_local.size() == 0 && !remote.valid && !local_source.valid
              && cycle >= last_accept + 2 && wbq_level == 6'd0) begin
            // the level lags the last issue by two cycles, and the write follows one cycle later
            int drain;
            drain = cycle + 1 - directed_start;
            if (current_set.kind == SAME_WORD) begin
              pairs += PAIRS;
            end else begin
              if (current_set.kind == BURST_BANKS) begin
                bank_bursts++;
                banks_drain_most = (drain > banks_drain_most) ? drain : banks_drain_most;
                if (drain > BURST_LIMIT)
                  fail($sformatf("burst of 96 write-backs took %0d cycles", drain));
              end else begin
                column_bursts++;
                columns_drain_most = (drain > columns_drain_most) ? drain : columns_drain_most;
              end
            end
            directed_running = 1'b0;
            directed_pause = 1'b0;
          end
        end

        // write-backs
        if (period < PERIODS && !directed_pause) begin
          generate_writeback(remote, remote_load);
          generate_writeback(local_source, local_load);
        end
        rwb_valid = remote.valid && fate(remote) != 2;
        rwb_block = 6'((base_block + remote.period) % 40);
        rwb_index = remote.index;
        rwb_column = remote.column;
        rwb_value = remote.value;
        lwb_valid = local_source.valid && fate(local_source) != 2;
        lwb_block = 6'((base_block + local_source.period) % 40);
        lwb_index = local_source.index;
        lwb_column = local_source.column;
        lwb_value = local_source.value;

        #0.1;
        if (!rwb_ready && !flush)
          remote_full++;
        if (!lwb_ready && !flush)
          local_full++;
        if (rwb_valid && rwb_ready) begin
          accept(remote);
          last_accept = cycle;
        end
        if (lwb_valid && lwb_ready) begin
          accept(local_source);
          last_accept = cycle;
        end

        @(negedge clk);
      end

      if (remote.valid || local_source.valid)
        fail("write-back left in a source");
      if (wbq_level != 6'd0)
        fail($sformatf("write-back level %0d after the queues should have emptied", wbq_level));
      if (drops_exact ? drops != stale : drops > stale)
        fail($sformatf("%0d drops for %0d stale write-backs", drops, stale));
      $display("mem_row_store: part %0d, %0d beats compared, %0d write-backs applied, %0d dropped", part, beats_compared, applied, drops);
    end

    if (remote_full == 0 || local_full == 0)
      fail("a write-back queue never filled");
    if (bank_bursts < 12 || column_bursts < 4 || pairs < 8 * PAIRS)
      fail($sformatf("only %0d and %0d bursts and %0d same-word pairs ran, %0d sets skipped", bank_bursts, column_bursts, pairs, sets_skipped));
    if (errors != 0)
      $fatal(1, "mem_row_store: FAIL, %0d errors", errors);
    $display("mem_row_store: PASS, %0d beats compared, %0d write-backs applied, %0d cycles with a full queue, bursts of 96 drained in %0d cycles at most with banks in turn (%0d bursts) and %0d in column order (%0d), %0d same-word pairs",
             beats_compared, applied, remote_full + local_full, banks_drain_most, bank_bursts, columns_drain_most, column_bursts, pairs);
    $finish;
  end

endmodule

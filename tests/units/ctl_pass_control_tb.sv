`timescale 1ns / 1ps

module ctl_pass_control_tb;

  localparam int PERIOD = 576;
  localparam int FIRST_BLOCK = 38;
  localparam int CW_DELAY = 30;

  typedef struct {
    int         time_at;
    logic       read;
    logic [6:0] addr;
    logic       marker;
    logic       final_pass;
    logic [1:0] pass;
    logic [5:0] block;
    logic       end_of_pass;
    logic [3:0] index;
  } token_t;

  typedef struct {
    int         time_at;
    logic [1:0] id;
    logic       pair_valid;
    logic [5:0] block;
    int         reads;
    int         skips;
    logic       marker_seen;
  } command_t;

  logic        clk = 1'b0;
  logic        rst;
  logic        flush;
  logic [9:0]  grid_cycle;
  logic [5:0]  grid_block;
  logic        seq_pass_start;
  logic [1:0]  seq_pass_id;
  logic [2:0]  seq_pair_slot;
  logic        seq_pair_valid;
  logic        marker_valid;
  logic [1:0]  marker_pass;
  logic [5:0]  tx_free;
  logic        cw_done;
  logic        rd_valid;
  logic [6:0]  rd_addr;
  logic        tok_valid;
  logic [15:0] tok_tag;
  logic        stat_read;
  logic        stat_stall;
  logic        stat_late;
  logic [4:0]  stat_skip;

  pass_control dut (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .part_id        (3'd2),
    .grid_cycle     (grid_cycle),
    .grid_block     (grid_block),
    .seq_pass_start (seq_pass_start),
    .seq_pass_id    (seq_pass_id),
    .seq_pair_slot  (seq_pair_slot),
    .seq_pair_valid (seq_pair_valid),
    .marker_valid   (marker_valid),
    .marker_pass    (marker_pass),
    .tx_free        (tx_free),
    .cw_done        (cw_done),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .tok_valid      (tok_valid),
    .tok_tag        (tok_tag),
    .stat_read      (stat_read),
    .stat_stall     (stat_stall),
    .stat_late      (stat_late),
    .stat_skip      (stat_skip)
  );

  always #0.5 clk = ~clk;

  // SCENARIO SETTINGS
  int   errors = 0;
  int   now;
  int   marker_delay;
  logic commands_on;
  logic pair_valid_by_id [4];
  int   low_free_from;
  int   low_free_until;
  int   low_free_value;

  // GRID AND COMMANDS
  function automatic int block_at(int time_at);
    return (FIRST_BLOCK + time_at / PERIOD) % 40;
  endfunction

  function automatic int first_block(int time_at, int id);
    int offset;
    offset = (id == 0) ? 1 : (id == 2) ? 3 : 4;
    return (block_at(time_at) + 40 - offset) % 40;
  endfunction

  function automatic int command_id(int cycle);
    case (cycle)
      56:  return 1;
      216: return 2;
      376: return 3;
      504: return 0;
      default: return -1;
    endcase
  endfunction

  always_comb begin
    grid_cycle = 10'(now % PERIOD);
    grid_block = 6'(block_at(now));
    seq_pass_start = commands_on && command_id(now % PERIOD) >= 0;
    seq_pass_id = seq_pass_start ? 2'(command_id(now % PERIOD)) : 2'd0;
    seq_pair_slot = seq_pass_start ? 3'(first_block(now, command_id(now % PERIOD)) % 8) : 3'd0;
    seq_pair_valid = seq_pass_start && pair_valid_by_id[seq_pass_id];
    tx_free = (now >= low_free_from && now < low_free_until) ? 6'(low_free_value) : 6'd32;
  end

  // PIPELINE MODEL
  int   done_due[$];
  int   marker_due[$];
  int   marker_due_pass[$];
  logic hold_markers;

  always_comb begin
    cw_done = done_due.size() != 0 && done_due[0] == now;
    marker_valid = marker_due.size() != 0 && marker_due[0] == now;
    marker_pass = marker_valid ? 2'(marker_due_pass[0]) : 2'd0;
  end

  // RECORDS
  token_t   seen[$];
  command_t commands[$];
  int       work_pointer;
  int       marker_pointer;
  int       total_read;
  int       total_stall;
  int       total_late;
  int       total_skip;
  int       inflight;
  int       late_times[$];
  int       stall_times[$];
  logic     read_previous;
  int       tx_free_previous;
  int       inflight_previous;

  task automatic fail(string text);
    $display("ERROR t=%0d (grid %0d): %s", now, now % PERIOD, text);
    errors++;
  endtask

  function automatic logic ends_pass(token_t token);
    return token.marker || token.end_of_pass;
  endfunction

  // Reads and skips belong to the oldest command whose codewords are not all
  // accounted for, markers to the oldest command still owing one.
  task automatic settle_work();
    while (work_pointer < commands.size()
           && (!commands[work_pointer].pair_valid
               || commands[work_pointer].reads + commands[work_pointer].skips == 16))
      work_pointer++;
  endtask

  task automatic account_token(token_t token);
    if (token.read) begin
      settle_work();
      if (work_pointer >= commands.size()) begin
        fail("read with no command");
        return;
      end
      if (token.pass != commands[work_pointer].id || token.block != commands[work_pointer].block)
        fail($sformatf("read of pass %0d block %0d, expected pass %0d block %0d", token.pass,
                       token.block, commands[work_pointer].id, commands[work_pointer].block));
      if (token.index != 4'(commands[work_pointer].reads))
        fail($sformatf("read index %0d, expected %0d", token.index, commands[work_pointer].reads));
      if (token.addr != {3'(commands[work_pointer].block % 8), token.index})
        fail($sformatf("read address %0h", token.addr));
      if (token.final_pass != (token.pass == 2'd3))
        fail("final flag wrong");
      commands[work_pointer].reads++;
    end
    if (ends_pass(token)) begin
      while (marker_pointer < commands.size() && commands[marker_pointer].id == 2'd0)
        marker_pointer++;
      if (marker_pointer >= commands.size()) begin
        fail("marker with no pass owing one");
        return;
      end
      if (token.pass != commands[marker_pointer].id)
        fail($sformatf("marker of pass %0d, expected %0d", token.pass, commands[marker_pointer].id));
      if (token.end_of_pass && marker_pointer != work_pointer)
        fail("end-of-pass read ahead of an owed marker");
      commands[marker_pointer].marker_seen = 1'b1;
      marker_pointer++;
    end
  endtask

  task automatic account_skip(int count);
    settle_work();
    if (work_pointer >= commands.size()) begin
      fail("skip with no command");
      return;
    end
    commands[work_pointer].skips = count;
    if (commands[work_pointer].reads + count != 16)
      fail($sformatf("%0d read and %0d skipped", commands[work_pointer].reads, count));
  endtask

  always @(negedge clk) begin
    token_t token;
    if (!rst) begin
      if (seq_pass_start && !flush)
        commands.push_back('{now, seq_pass_id, seq_pair_valid, 6'(first_block(now, seq_pass_id)),
                             0, 0, 1'b0});
      if (tok_valid) begin
        token.time_at = now;
        token.read = rd_valid;
        token.addr = rd_valid ? rd_addr : 7'd0;
        {token.marker, token.final_pass, token.pass, token.block, token.end_of_pass, token.index} =
          {tok_tag[15], tok_tag[13], tok_tag[12:11], tok_tag[10:5], tok_tag[4], tok_tag[3:0]};
        if (tok_tag[14] || (tok_tag[15] && rd_valid))
          fail("malformed token");
        if (now % 8 != 0)
          fail("token outside frame slot 0");
        seen.push_back(token);
        account_token(token);
        done_due.push_back(now + CW_DELAY);
        if (ends_pass(token) && !hold_markers) begin
          marker_due.push_back(now + marker_delay);
          marker_due_pass.push_back(token.pass);
        end
      end
      if (rd_valid && !tok_valid)
        fail("read without token");
      if (rd_valid && tx_free_previous < 4 * (inflight_previous + 1) + 1)
        fail($sformatf("read with %0d free entries and %0d in flight", tx_free_previous,
                       inflight_previous));

      if (stat_read != read_previous)
        fail("stat_read does not follow the reads");
      if (stat_skip != 0) begin
        total_skip += stat_skip;
        account_skip(stat_skip);
      end
      total_read += stat_read;
      total_stall += stat_stall;
      total_late += stat_late;
      if (stat_late)
        late_times.push_back(now - 1);
      if (stat_stall)
        stall_times.push_back(now - 1);
      read_previous = rd_valid;

      inflight += tok_valid - cw_done;
    end
    tx_free_previous = tx_free;
    inflight_previous = inflight;
  end

  // Cycle now runs from a rising edge to the next. Inputs change 0.2 ns after
  // the edge and the outputs are sampled at the falling edge.
  always begin
    @(posedge clk);
    #0.2;
    if (done_due.size() != 0 && done_due[0] == now)
      void'(done_due.pop_front());
    if (marker_due.size() != 0 && marker_due[0] == now) begin
      void'(marker_due.pop_front());
      void'(marker_due_pass.pop_front());
    end
    now++;
  end

  // SCENARIO CONTROL
  task automatic start_scenario(int delay, logic valid_pairs);
    rst = 1'b1;
    flush = 1'b0;
    commands_on = 1'b0;
    hold_markers = 1'b0;
    marker_delay = delay;
    for (int id = 0; id < 4; id++)
      pair_valid_by_id[id] = valid_pairs;
    low_free_from = 0;
    low_free_until = 0;
    low_free_value = 32;
    repeat (3) @(posedge clk);
    #0.3;
    seen.delete();
    commands.delete();
    done_due.delete();
    marker_due.delete();
    marker_due_pass.delete();
    late_times.delete();
    stall_times.delete();
    work_pointer = 0;
    marker_pointer = 0;
    total_read = 0;
    total_stall = 0;
    total_late = 0;
    total_skip = 0;
    inflight = 0;
    read_previous = 1'b0;
    now = 0;
    rst = 1'b0;
    commands_on = 1'b1;
  endtask

  task automatic run_until(int time_at);
    while (now < time_at) begin
      @(posedge clk);
      #0.3;
    end
  endtask

  // Every command must end with all its codewords read or skipped and, for
  // passes 2 to 4, exactly one marker.
  task automatic check_accounts(int cutoff_time);
    foreach (commands[index]) begin
      if (commands[index].time_at >= cutoff_time)
        continue;
      if (commands[index].pair_valid && commands[index].reads + commands[index].skips != 16)
        fail($sformatf("command at %0d: %0d read, %0d skipped", commands[index].time_at,
                       commands[index].reads, commands[index].skips));
      if (!commands[index].pair_valid && commands[index].reads != 0)
        fail($sformatf("command at %0d read an invalid pair", commands[index].time_at));
      if (commands[index].id != 2'd0 && !commands[index].marker_seen)
        fail($sformatf("command at %0d sent no marker", commands[index].time_at));
    end
  endtask

  task automatic expect_totals(string name, int reads, int stalls, int late, int skips);
    if (total_read != reads || total_stall != stalls || total_late != late || total_skip != skips)
      fail($sformatf("%s: read %0d stall %0d late %0d skip %0d, expected %0d %0d %0d %0d", name,
                     total_read, total_stall, total_late, total_skip, reads, stalls, late, skips));
  endtask

  // Exact token times: reads of one pass from first, every 8 cycles.
  token_t expected[$];

  task automatic expect_reads(int first, int count, int id, int command_time, int first_index,
                              logic last_ends);
    token_t token;
    for (int step = 0; step < count; step++) begin
      token.time_at = first + 8 * step;
      token.read = 1'b1;
      token.marker = 1'b0;
      token.final_pass = id == 3;
      token.pass = 2'(id);
      token.block = 6'(first_block(command_time, id));
      token.index = 4'(first_index + step);
      token.addr = {3'(token.block % 8), token.index};
      token.end_of_pass = last_ends && step == count - 1 && id != 0;
      expected.push_back(token);
    end
  endtask

  task automatic expect_marker(int time_at, int id);
    token_t token;
    token = '{time_at, 1'b0, 7'd0, 1'b1, id == 3, 2'(id), 6'd0, 1'b0, 4'd0};
    expected.push_back(token);
  endtask

  function automatic logic same_token(token_t left, token_t right);
    return left.time_at == right.time_at && left.read == right.read && left.addr == right.addr
           && left.marker == right.marker && left.final_pass == right.final_pass
           && left.pass == right.pass && left.block == right.block
           && left.end_of_pass == right.end_of_pass && left.index == right.index;
  endfunction

  task automatic dump_tokens(int from, int end_time);
    foreach (seen[index])
      if (seen[index].time_at >= from && seen[index].time_at < end_time)
        $display("  token at %0d read %0b pass %0d block %0d index %0d marker %0b end %0b",
                 seen[index].time_at, seen[index].read, seen[index].pass, seen[index].block,
                 seen[index].index, seen[index].marker, seen[index].end_of_pass);
  endtask

  task automatic compare_tokens(string name, int from, int end_time);
    token_t window[$];
    foreach (seen[index])
      if (seen[index].time_at >= from && seen[index].time_at < end_time)
        window.push_back(seen[index]);
    if ($test$plusargs("dump"))
      dump_tokens(from, end_time);
    if (window.size() != expected.size())
      fail($sformatf("%s: %0d tokens, expected %0d", name, window.size(), expected.size()));
    foreach (expected[index]) begin
      if (index >= window.size())
        break;
      if (!same_token(window[index], expected[index])) begin
        fail($sformatf("%s: token %0d at %0d pass %0d index %0d marker %0b end %0b, expected at %0d pass %0d index %0d marker %0b end %0b",
                       name, index, window[index].time_at, window[index].pass, window[index].index,
                       window[index].marker, window[index].end_of_pass, expected[index].time_at,
                       expected[index].pass, expected[index].index, expected[index].marker,
                       expected[index].end_of_pass));
        break;
      end
    end
    expected.delete();
  endtask

  task automatic expect_times(string name, int times[$], int wanted[$]);
    logic same;
    same = times.size() == wanted.size();
    foreach (wanted[index])
      if (same && times[index] != wanted[index])
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: %p, expected %p", name, times, wanted));
  endtask

  // SCENARIOS
  initial begin
    int base;

    // Three periods of the normal schedule, no waiting.
    start_scenario(36, 1'b1);
    run_until(3 * PERIOD + 50);
    for (int period = 0; period < 3; period++) begin
      base = period * PERIOD;
      expect_reads(base + 56, 16, 1, base + 56, 0, 1'b1);
      expect_reads(base + 216, 16, 2, base + 216, 0, 1'b1);
      expect_reads(base + 376, 16, 3, base + 376, 0, 1'b1);
      expect_reads(base + 504, 16, 0, base + 504, 0, 1'b1);
    end
    compare_tokens("schedule", 0, 3 * PERIOD + 50);
    expect_totals("schedule", 192, 0, 0, 0);
    check_accounts(3 * PERIOD);

    // Pairs not received: passes 2 to 4 send a marker at their slot, pass 1 nothing.
    start_scenario(36, 1'b0);
    run_until(2 * PERIOD);
    for (int period = 0; period < 2; period++) begin
      base = period * PERIOD;
      expect_marker(base + 56, 1);
      expect_marker(base + 216, 2);
      expect_marker(base + 376, 3);
    end
    compare_tokens("invalid pairs", 0, 2 * PERIOD);
    expect_totals("invalid pairs", 0, 0, 0, 0);
    check_accounts(2 * PERIOD);

    // Slow markers: pass 3 waits for pass 2's marker (176 + 50 = 226) and
    // starts at 232; pass 4 waits for 352 + 50 and starts at 408, reads up to
    // the cut-off at 496 and skips four.
    start_scenario(50, 1'b1);
    run_until(PERIOD + 60);
    expect_reads(56, 16, 1, 56, 0, 1'b1);
    expect_reads(232, 16, 2, 216, 0, 1'b1);
    expect_reads(408, 12, 3, 376, 0, 1'b1);
    expect_reads(504, 16, 0, 504, 0, 1'b1);
    compare_tokens("barrier", 0, PERIOD + 56);
    expect_totals("barrier", 16 + 16 + 12 + 16 + 1, 0, 2, 4);
    expect_times("barrier late", late_times, '{232, 408});
    check_accounts(PERIOD);

    // Transmit queue low: reads wait for room and every missed slot is a stall.
    start_scenario(36, 1'b1);
    low_free_from = 80;
    low_free_until = 200;
    low_free_value = 12;
    run_until(PERIOD + 130);
    if (total_stall == 0)
      fail("stall: no stall counted");
    foreach (seen[index])
      if (seen[index].pass == 2'd1 && seen[index].end_of_pass)
        if ((seen[index].time_at - 56) / 8 + 1 - 16 != total_stall)
          fail($sformatf("stall: last read at %0d with %0d stalls", seen[index].time_at, total_stall));
    foreach (stall_times[index])
      if (stall_times[index] % 8 != 0 || stall_times[index] < 80 || stall_times[index] > 208)
        fail($sformatf("stall counted at %0d", stall_times[index]));
    check_accounts(PERIOD);

    // No room from 433 to 520: pass 4 has read 8 by then and skips 8 at the
    // cut-off, its marker goes at 528 and pass 1 starts late at 536.
    start_scenario(36, 1'b1);
    low_free_from = 433;
    low_free_until = 520;
    low_free_value = 0;
    run_until(PERIOD + 100);
    expect_reads(56, 16, 1, 56, 0, 1'b1);
    expect_reads(216, 16, 2, 216, 0, 1'b1);
    expect_reads(376, 8, 3, 376, 0, 1'b0);
    expect_marker(528, 3);
    expect_reads(536, 16, 0, 504, 0, 1'b1);
    compare_tokens("cut-off", 0, 660);
    expect_times("cut-off late", late_times, '{536, 664});
    expect_times("cut-off stalls", stall_times, '{440, 448, 456, 464, 472, 480, 488, 496});
    if (total_skip != 8)
      fail($sformatf("cut-off: %0d skipped", total_skip));
    check_accounts(PERIOD);

    // Flush in the middle of pass 2 sets the flags, so pass 3 starts on time
    // although pass 2 never sent its marker.
    start_scenario(36, 1'b1);
    run_until(100);
    flush = 1'b1;
    work_pointer = commands.size();
    marker_pointer = commands.size();
    done_due.delete();
    marker_due.delete();
    marker_due_pass.delete();
    inflight = 0;
    run_until(104);
    flush = 1'b0;
    run_until(380);
    expect_reads(216, 16, 2, 216, 0, 1'b1);
    expect_reads(376, 1, 3, 376, 0, 1'b0);
    compare_tokens("flush", 104, 380);
    if (total_late != 0)
      fail("flush: late pass");

    // Pass 2 runs past 216: pass 3 waits in the queue and starts late.
    start_scenario(36, 1'b1);
    low_free_from = 60;
    low_free_until = 250;
    low_free_value = 12;
    run_until(2 * PERIOD + 130);
    foreach (seen[index]) begin
      if (seen[index].pass == 2'd2 && seen[index].index == 4'd0 && seen[index].time_at < PERIOD) begin
        base = seen[index].time_at;
        if (base <= 216)
          fail("queue: pass 3 started before pass 2 ended");
        if (late_times.size() == 0 || late_times[0] != base)
          fail("queue: late start of pass 3 not counted");
      end
    end
    check_accounts(2 * PERIOD);

    // No room at all from 500 to 800: pass 1 stalls, pass 2 waits in the queue
    // and pass 3's command ends pass 1, which skips all 16. Everything that
    // follows still reads or skips all codewords and sends every marker.
    start_scenario(36, 1'b1);
    low_free_from = 500;
    low_free_until = 800;
    low_free_value = 0;
    run_until(4 * PERIOD + 60);
    if ($test$plusargs("dump")) begin
      dump_tokens(0, 4 * PERIOD + 60);
      $display("  read %0d stall %0d late %0d skip %0d", total_read, total_stall, total_late,
               total_skip);
    end
    if (total_skip < 16)
      fail($sformatf("overflow: %0d skipped", total_skip));
    check_accounts(4 * PERIOD);

    // Markers never come back. Pass 3 waits at its barrier and pass 4 queues
    // behind it. The command of pass 1 ends pass 3 and the cut-off ends pass
    // 4, both send their markers, and pass 1 follows at 528.
    start_scenario(36, 1'b1);
    hold_markers = 1'b1;
    run_until(PERIOD + 100);
    expect_reads(56, 16, 1, 56, 0, 1'b1);
    compare_tokens("held markers", 0, 504);
    expect_marker(512, 2);
    expect_marker(520, 3);
    expect_reads(528, 16, 0, 504, 0, 1'b1);
    compare_tokens("held markers, released", 504, 660);
    if (total_skip != 32)
      fail($sformatf("held markers: %0d skipped", total_skip));

    if (errors == 0)
      $display("PASS ctl_pass_control");
    else
      $display("FAIL ctl_pass_control: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL ctl_pass_control: watchdog");
    $finish;
  end

endmodule

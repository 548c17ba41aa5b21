`timescale 1ns / 1ps

module ctl_correction_unit_tb;

  localparam int TOKENS_PER_PARTITION = 400;

  typedef struct {
    logic [31:0] data;
    logic        local_write;
    logic [5:0]  block;
    logic [3:0]  src_index;
  } entry_t;

  typedef struct {
    logic [6:0]  addr;
    logic [63:0] delta;
  } own_t;

  logic        clk = 1'b0;
  logic        rst;
  logic [2:0]  part_id;
  logic        syn_valid;
  logic [63:0] syn_data;
  logic        in_valid;
  logic [15:0] in_tag;
  logic [2:0]  in_degree;
  logic [2:0]  in_roots;
  logic [31:0] in_positions;
  logic [31:0] in_values;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        tx_local;
  logic [5:0]  tx_block;
  logic [3:0]  tx_src_index;
  logic        own_valid;
  logic [6:0]  own_addr;
  logic [63:0] own_delta;
  logic        own_grant;
  logic        cw_done;
  logic        stat_corrected;
  logic        stat_failed;
  logic [2:0]  stat_symbols;

  correction_unit dut (
    .clk            (clk),
    .rst            (rst),
    .flush          (1'b0),
    .test_mode      (1'b0),
    .part_id        (part_id),
    .grid_cycle     (10'd0),
    .grid_block     (6'd0),
    .syn_valid      (syn_valid),
    .syn_data       (syn_data),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_degree      (in_degree),
    .in_roots       (in_roots),
    .in_positions   (in_positions),
    .in_values      (in_values),
    .tx_free        (6'd32),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_local       (tx_local),
    .tx_block       (tx_block),
    .tx_src_index   (tx_src_index),
    .own_valid      (own_valid),
    .own_addr       (own_addr),
    .own_delta      (own_delta),
    .own_grant      (own_grant),
    .cw_done        (cw_done),
    .stat_corrected (stat_corrected),
    .stat_failed    (stat_failed),
    .stat_symbols   (stat_symbols)
  );

  always #0.5 clk = ~clk;

  int   errors = 0;
  logic use_forced;
  int   forced_positions[4];

  // Cycle k runs from the rising edge at k + 0.5 ns. Stimulus changes 0.2 ns
  // after the rising edge and checks sample at the falling edge.
  function automatic int cycle();
    return $rtoi($realtime - 0.5);
  endfunction

  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle(), text);
    errors++;
  endtask

  // EXPECTED TRAFFIC
  entry_t entries_due[$];
  int     entries_at[$];
  int     done_at[$];
  own_t   owns_due[$];
  int     corrected_at[$];
  int     symbols_due[$];
  int     failed_at[$];
  int     count_applied;
  int     count_failed;
  int     count_messages;
  int     count_local;
  int     count_markers;
  int     count_zero;

  function automatic entry_t message(int partition, int index, int block, int position, int value);
    entry_t result;
    int     source_row;
    int     slot;
    int     symbol;
    source_row = 6 * index + partition;
    slot = block % 8;
    symbol = position % 96;
    result.data = '0;
    result.data[26:23] = 4'(symbol / 6);
    result.data[14:7] = 8'(value);
    result.data[6:4] = 3'(symbol % 6);
    if (position < 96) begin
      result.data[31:30] = 2'd1;
      result.data[29:27] = 3'((slot + 7) % 8);
      result.data[22:15] = 8'(95 - source_row);
      result.local_write = 1'b0;
      result.block = 'x;
      result.src_index = 'x;
    end else begin
      result.data[31:30] = 2'd0;
      result.data[29:27] = 3'((slot + 1) % 8);
      result.data[22:15] = 8'(191 - source_row);
      result.local_write = 1'b1;
      result.block = 6'((block + 1) % 40);
      result.src_index = 4'(index);
    end
    return result;
  endfunction

  function automatic entry_t marker(int pass);
    entry_t result;
    result.data = '0;
    result.data[31:30] = 2'd2;
    result.data[3:2] = 2'(pass);
    result.local_write = 1'b0;
    result.block = 'x;
    result.src_index = 'x;
    return result;
  endfunction

  // One token: its syndromes first, the decoder outputs four cycles later.
  task automatic send_token(logic is_marker, logic end_of_pass, logic zero, int pass, int block,
                            int index, int degree, int roots, int gap);
    int          positions[4];
    int          values[4];
    logic [63:0] syndromes;
    logic        apply;
    int          sent;

    syndromes = {$urandom, $urandom};
    for (int entry = 0; entry < 4; entry++) begin
      logic unique_position;
      do begin
        positions[entry] = $urandom_range(191);
        unique_position = 1'b1;
        for (int other = 0; other < entry; other++)
          if (positions[other] == positions[entry])
            unique_position = 1'b0;
      end while (!unique_position);
      values[entry] = $urandom_range(255, 1);
      if (use_forced)
        positions[entry] = forced_positions[entry];
    end

    syn_valid = !is_marker;
    syn_data = syndromes;
    step();
    syn_valid = 1'b0;
    syn_data = 'x;
    repeat (3) step();

    in_valid = 1'b1;
    in_tag = {is_marker, zero, pass == 3, 2'(pass), 6'(block), end_of_pass, 4'(index)};
    in_degree = 3'(degree);
    in_roots = 3'(roots);
    for (int entry = 0; entry < 4; entry++) begin
      in_positions[8*entry +: 8] = (entry < roots) ? 8'(positions[entry]) : 8'd0;
      in_values[8*entry +: 8] = (entry < roots) ? 8'(values[entry]) : 8'd0;
    end

    apply = !is_marker && !zero && degree >= 1 && roots == degree;
    sent = 0;
    if (apply) begin
      for (int entry = 0; entry < degree; entry++) begin
        entries_due.push_back(message(part_id, index, block, positions[entry], values[entry]));
        entries_at.push_back(cycle() + 1 + sent);
        sent++;
        if (positions[entry] >= 96)
          count_local++;
      end
      owns_due.push_back('{{3'(block % 8), 4'(index)}, syndromes});
      corrected_at.push_back(cycle() + 2);
      symbols_due.push_back(degree);
      count_applied++;
      count_messages += degree;
    end else if (!is_marker && !zero) begin
      failed_at.push_back(cycle() + 2);
      count_failed++;
    end
    if (zero && !is_marker)
      count_zero++;
    if (is_marker || end_of_pass) begin
      entries_due.push_back(marker(pass));
      entries_at.push_back(cycle() + 1 + sent);
      sent++;
      count_markers++;
    end
    done_at.push_back(cycle() + ((sent == 0) ? 1 : sent));

    step();
    in_valid = 1'b0;
    in_tag = 'x;
    in_degree = 'x;
    in_roots = 'x;
    in_positions = 'x;
    in_values = 'x;
    repeat (gap - 5) step();
  endtask

  // CHECKS
  own_t own_held;
  logic own_waiting;

  always @(negedge clk) begin
    int sample;
    sample = cycle();
    if (!rst) begin
      if (tx_valid) begin
        if (entries_due.size() == 0) begin
          fail($sformatf("unexpected entry %h", tx_data));
        end else begin
          if (entries_at[0] != sample)
            fail($sformatf("entry %h at cycle %0d, expected %0d", tx_data, sample, entries_at[0]));
          if (tx_data != entries_due[0].data || tx_local != entries_due[0].local_write)
            fail($sformatf("entry %h local %0b, expected %h local %0b", tx_data, tx_local,
                           entries_due[0].data, entries_due[0].local_write));
          if (tx_local && (tx_block != entries_due[0].block || tx_src_index != entries_due[0].src_index))
            fail($sformatf("local write-back block %0d index %0d, expected %0d %0d", tx_block,
                           tx_src_index, entries_due[0].block, entries_due[0].src_index));
          void'(entries_due.pop_front());
          void'(entries_at.pop_front());
        end
      end else if (entries_at.size() != 0 && entries_at[0] <= sample) begin
        fail($sformatf("entry %h missing", entries_due[0].data));
        void'(entries_due.pop_front());
        void'(entries_at.pop_front());
      end

      if (cw_done) begin
        if (done_at.size() == 0 || done_at[0] != sample)
          fail("cw_done at the wrong cycle");
        if (done_at.size() != 0)
          void'(done_at.pop_front());
      end else if (done_at.size() != 0 && done_at[0] <= sample) begin
        fail("cw_done missing");
        void'(done_at.pop_front());
      end

      if (stat_corrected) begin
        if (corrected_at.size() == 0 || corrected_at[0] != sample || stat_symbols != 3'(symbols_due[0]))
          fail("stat_corrected or stat_symbols wrong");
        if (corrected_at.size() != 0) begin
          void'(corrected_at.pop_front());
          void'(symbols_due.pop_front());
        end
      end else begin
        if (stat_symbols != 3'd0)
          fail("stat_symbols without stat_corrected");
        if (corrected_at.size() != 0 && corrected_at[0] <= sample) begin
          fail("stat_corrected missing");
          void'(corrected_at.pop_front());
          void'(symbols_due.pop_front());
        end
      end

      if (stat_failed) begin
        if (failed_at.size() == 0 || failed_at[0] != sample)
          fail("stat_failed at the wrong cycle");
        if (failed_at.size() != 0)
          void'(failed_at.pop_front());
      end else if (failed_at.size() != 0 && failed_at[0] <= sample) begin
        fail("stat_failed missing");
        void'(failed_at.pop_front());
      end

      // The own update holds until granted.
      if (own_waiting && (!own_valid || own_addr != own_held.addr || own_delta != own_held.delta))
        fail("own update changed before its grant");
      if (own_valid) begin
        if (owns_due.size() == 0) begin
          fail("unexpected own update");
        end else if (own_addr != owns_due[0].addr || own_delta != owns_due[0].delta) begin
          fail($sformatf("own update %h %h, expected %h %h", own_addr, own_delta, owns_due[0].addr,
                         owns_due[0].delta));
        end
        own_waiting = !own_grant;
        own_held = '{own_addr, own_delta};
        if (own_grant && owns_due.size() != 0)
          void'(owns_due.pop_front());
      end else begin
        own_waiting = 1'b0;
      end
    end
  end

  logic own_hold;

  always begin
    step();
    own_grant = !own_hold && $urandom_range(1) == 0;
  end

  // STIMULUS
  initial begin
    rst = 1'b1;
    part_id = 3'd0;
    syn_valid = 1'b0;
    in_valid = 1'b0;
    own_grant = 1'b0;
    own_waiting = 1'b0;
    own_hold = 1'b0;
    use_forced = 1'b0;
    count_applied = 0;
    count_failed = 0;
    count_messages = 0;
    count_local = 0;
    count_markers = 0;
    count_zero = 0;
    repeat (4) step();
    rst = 1'b0;
    step();

    // Directed: the corner positions, blocks across the wrap of 40 and of
    // the pair slots, a marker token and a last codeword with its marker.
    use_forced = 1'b1;
    forced_positions = '{0, 95, 96, 191};
    for (int partition = 0; partition < 6; partition += 5) begin
      part_id = 3'(partition);
      send_token(1'b0, 1'b0, 1'b0, 1, 39, 15, 4, 4, 8);
      send_token(1'b0, 1'b0, 1'b0, 3, 0, 0, 4, 4, 8);
      send_token(1'b0, 1'b1, 1'b0, 2, 8, 7, 4, 4, 8);
      send_token(1'b1, 1'b0, 1'b1, 3, 0, 0, 0, 0, 8);
      send_token(1'b0, 1'b1, 1'b1, 1, 5, 3, 0, 0, 8);
    end
    use_forced = 1'b0;

    // Four own updates wait while the memory is busy, then leave in order.
    own_hold = 1'b1;
    for (int token = 0; token < 4; token++)
      send_token(1'b0, 1'b0, 1'b0, 2, 17 + token, token, 2, 2, 8);
    repeat (20) step();
    if (owns_due.size() != 4)
      fail($sformatf("%0d own updates waiting, expected 4", owns_due.size()));
    own_hold = 1'b0;

    for (int partition = 0; partition < 6; partition++) begin
      part_id = 3'(partition);
      step();
      for (int token = 0; token < TOKENS_PER_PARTITION; token++) begin
        int   kind;
        int   degree;
        int   roots;
        logic zero;
        kind = $urandom_range(19);
        degree = $urandom_range(4);
        roots = ($urandom_range(3) == 0) ? $urandom_range(7) : degree;
        if ($urandom_range(15) == 0)
          degree = $urandom_range(7, 5);
        zero = kind < 3;
        if (kind == 19)
          send_token(1'b1, 1'b0, 1'b1, $urandom_range(3, 1), $urandom_range(39), 0, 0, 0,
                     $urandom_range(12, 8));
        else
          send_token(1'b0, kind == 18, zero, $urandom_range(3), $urandom_range(39),
                     $urandom_range(15), zero ? 0 : degree, zero ? 0 : (roots > 4 ? 4 : roots),
                     $urandom_range(12, 8));
      end
    end

    repeat (40) step();
    if (entries_due.size() != 0 || done_at.size() != 0 || owns_due.size() != 0)
      fail("traffic left over at the end");
    $display("tokens: %0d applied, %0d failed, %0d zero; %0d messages (%0d local), %0d markers",
             count_applied, count_failed, count_zero, count_messages, count_local, count_markers);
    if (count_applied < 100 || count_failed < 100 || count_local < 100 || count_markers < 100)
      fail("random traffic too thin");
    if (errors == 0)
      $display("PASS ctl_correction_unit");
    else
      $display("FAIL ctl_correction_unit: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL ctl_correction_unit: watchdog");
    $finish;
  end

endmodule

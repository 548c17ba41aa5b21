`timescale 1ns / 1ps

module ctl_own_update_tb;

  localparam int TOKENS_PER_PARTITION = 500;
  localparam int DECISION_DELAY = 2;       // decoder outputs to decision, as in release 1.3
  localparam int SETTLE_CYCLES = 64;       // decision to the last own update of a decode

  typedef struct {
    logic [31:0] data;
    logic        local_write;
    logic [5:0]  block;
    logic [3:0]  src_index;
  } entry_t;

  // An applied decode: the syndromes that its pass read and the change that
  // its corrections make to its own entry.
  typedef struct {
    int          number;
    int          decided;
    logic [6:0]  addr;
    logic [63:0] read;
    logic [63:0] change;
    logic [63:0] granted;
    int          grants;
    bit          first_granted;
  } decode_t;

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

  // Only the first 20 errors are shown, and every error of the final checks.
  int errors = 0;
  bit summary = 1'b0;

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
    errors++;
    if (errors <= 20 || summary)
      $display("ERROR cycle %0d: %s", cycle(), text);
  endtask

  // FIELD ARITHMETIC
  // built here from the polynomial, apart from the RTL package
  logic [7:0] antilog [510];
  int         logarithm [256];

  function automatic logic [7:0] multiply(logic [7:0] left, logic [7:0] right);
    if (left == 8'h00 || right == 8'h00)
      return 8'h00;
    return antilog[logarithm[left] + logarithm[right]];
  endfunction

  // dS of a correction in its own codeword, where position k has exponent 191 - k
  function automatic logic [63:0] correction_change(int position, logic [7:0] value);
    logic [63:0] change;
    int          exponent;
    exponent = 191 - position;
    for (int root = 0; root < 8; root++)
      change[8*root +: 8] = multiply(value, antilog[(exponent * (root + 247)) % 255]);
    return change;
  endfunction

  // EXPECTED TRAFFIC
  entry_t    entries_due[$];
  int        entries_at[$];
  int        done_at[$];
  int        corrected_at[$];
  int        symbols_due[$];
  int        failed_at[$];
  decode_t   deciding[$];
  decode_t   live[$];
  int        busy_until [128];
  int        decode_count = 0;
  int        count_applied = 0;
  int        count_failed = 0;
  int        count_rejected = 0;
  int        count_consistent = 0;
  int        count_messages = 0;
  int        count_markers = 0;
  int        count_settled = 0;
  int        count_at_decision = 0;
  int        count_folded = 0;
  int        count_second = 0;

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

  // A block and index whose own entry no decode still holds.
  task automatic pick_entry(output int block, output int index);
    do begin
      block = $urandom_range(39);
      index = $urandom_range(15);
    end while (busy_until[{3'(block % 8), 4'(index)}] > cycle());
    busy_until[{3'(block % 8), 4'(index)}] = cycle() + 8 + DECISION_DELAY + SETTLE_CYCLES + 16;
  endtask

  // One token: its syndromes first, the decoder outputs four cycles later.
  // A consistent token reads the syndromes of its own corrections, so they
  // reach a codeword. Any other reads random syndromes.
  task automatic send_token(logic is_marker, logic end_of_pass, logic zero, logic consistent, int pass,
                            int degree, int roots, int gap);
    int          positions[4];
    int          values[4];
    int          block;
    int          index;
    logic [63:0] syndromes;
    logic [63:0] change;
    logic        apply;
    logic        rejected;
    int          sent;

    pick_entry(block, index);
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
    end

    change = '0;
    for (int entry = 0; entry < degree && entry < 4; entry++)
      change ^= correction_change(positions[entry], 8'(values[entry]));
    syndromes = consistent ? change : {$urandom, $urandom};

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

    // passes 2 and 4 take radius three
    rejected = pass[0] && degree > 3;
    apply = !is_marker && !zero && degree >= 1 && roots == degree && !rejected;
    sent = 0;
    if (apply) begin
      decode_t decode;
      for (int entry = 0; entry < degree; entry++) begin
        entries_due.push_back(message(part_id, index, block, positions[entry], values[entry]));
        entries_at.push_back(cycle() + 1 + sent);
        sent++;
      end
      decode = '{number: decode_count, decided: cycle() + DECISION_DELAY, addr: {3'(block % 8), 4'(index)},
                 read: syndromes, change: change, granted: '0, grants: 0, first_granted: 1'b0};
      deciding.push_back(decode);
      decode_count++;
      corrected_at.push_back(cycle() + 2);
      symbols_due.push_back(degree);
      count_applied++;
      count_messages += degree;
      if (consistent)
        count_consistent++;
    end else if (!is_marker && !zero) begin
      failed_at.push_back(cycle() + 2);
      count_failed++;
      if (rejected && roots == degree)
        count_rejected++;
    end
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

  // MESSAGES, MARKERS AND COUNTERS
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
    end
  end

  // OWN UPDATES
  // A decode is live from its decision until SETTLE_CYCLES later. Each own
  // update at the head must belong to a live decode, and its first update is
  // either the syndromes read or, with the residual folded in, the change.
  // A later update of the same decode carries the residual alone.
  logic        head_waiting = 1'b0;
  logic [6:0]  head_addr;
  logic [63:0] head_delta;

  function automatic bit queue_settled();
    foreach (live[position])
      if (!live[position].first_granted || live[position].granted != live[position].change)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(decode_t decode);
    return $sformatf("decode %0d (entry %0d, decided at %0d, read %h, change %h)", decode.number,
                     decode.addr, decode.decided, decode.read, decode.change);
  endfunction

  always @(negedge clk) begin
    int sample;
    int found;
    sample = cycle();
    if (!rst) begin
      // the first own update at the decision
      while (deciding.size() != 0 && deciding[0].decided <= sample) begin
        decode_t decode;
        decode = deciding.pop_front();
        if (decode.decided != sample)
          fail($sformatf("%s passed unseen", describe(decode)));
        if (!own_valid)
          fail($sformatf("no own update at the decision of %s", describe(decode)));
        else if (queue_settled()) begin
          count_at_decision++;
          if (own_addr != decode.addr || own_delta != decode.read)
            fail($sformatf("own update %0d %h at the decision of %s, expected the syndromes read",
                           own_addr, own_delta, describe(decode)));
        end
        live.push_back(decode);
      end

      // the update at the head
      if (head_waiting && own_valid && own_addr == head_addr && own_delta != head_delta) begin
        found = -1;
        foreach (live[position])
          if (live[position].addr == own_addr)
            found = position;
        if (found < 0 || live[found].first_granted || head_delta != live[found].read
            || own_delta != live[found].change)
          fail($sformatf("own update of entry %0d changed from %h to %h before its grant", own_addr, head_delta,
                         own_delta));
      end
      if (head_waiting && (!own_valid || own_addr != head_addr))
        fail($sformatf("own update of entry %0d withdrawn before its grant", head_addr));

      if (own_valid) begin
        found = -1;
        foreach (live[position])
          if (live[position].addr == own_addr)
            found = position;
        if (found < 0) begin
          fail($sformatf("own update %0d %h belongs to no decode of the last %0d cycles", own_addr, own_delta,
                         SETTLE_CYCLES));
        end else begin
          if (!live[found].first_granted) begin
            for (int earlier = 0; earlier < found; earlier++)
              if (!live[earlier].first_granted)
                fail($sformatf("own update of %s ahead of that of %s", describe(live[found]),
                               describe(live[earlier])));
            if (own_delta != live[found].read && own_delta != live[found].change)
              fail($sformatf("first own update %h of %s is neither the syndromes read nor the change",
                             own_delta, describe(live[found])));
          end else if (own_delta != (live[found].read ^ live[found].change)) begin
            fail($sformatf("own update %h after the first of %s, expected the residual %h", own_delta,
                           describe(live[found]), live[found].read ^ live[found].change));
          end
          if (own_grant) begin
            if (!live[found].first_granted && own_delta == live[found].change
                && live[found].read != live[found].change)
              count_folded++;
            if (live[found].first_granted)
              count_second++;
            live[found].granted ^= own_delta;
            live[found].grants++;
            live[found].first_granted = 1'b1;
          end
        end
        head_waiting = !own_grant;
        head_addr = own_addr;
        head_delta = own_delta;
      end else begin
        head_waiting = 1'b0;
      end

      // every applied decode moves its own entry by its corrections
      while (live.size() != 0 && live[0].decided + SETTLE_CYCLES <= sample
             && !(own_valid && own_addr == live[0].addr))
        settle(live.pop_front());
    end
  end

  task automatic settle(decode_t decode);
    count_settled++;
    if (decode.grants == 0)
      fail($sformatf("no own update granted for %s", describe(decode)));
    else if (decode.granted != decode.change)
      fail($sformatf("own updates granted for %s XOR to %h, its corrections' dS to %h", describe(decode),
                     decode.granted, decode.change));
  endtask

  // GRANTS
  // The syndrome memory grants an own update in frame slot 2 whatever else
  // waits, and in the other slots but 0 when no message takes the slot.
  int   grant_share;
  logic grant_hold;

  always begin
    int slot;
    step();
    slot = cycle() % 8;
    own_grant = !grant_hold && slot != 0 && (slot == 2 || $urandom_range(99) < grant_share);
  end

  // STIMULUS
  initial begin
    for (int entry = 0; entry < 128; entry++)
      busy_until[entry] = 0;
    antilog[0] = 8'h01;
    for (int power = 1; power < 510; power++)
      antilog[power] = antilog[power - 1][7] ? ((antilog[power - 1] << 1) ^ 8'h1D) : (antilog[power - 1] << 1);
    for (int power = 0; power < 255; power++)
      logarithm[antilog[power]] = power;

    rst = 1'b1;
    part_id = 3'd0;
    syn_valid = 1'b0;
    in_valid = 1'b0;
    own_grant = 1'b0;
    grant_share = 100;
    grant_hold = 1'b0;
    repeat (12) step();
    rst = 1'b0;
    step();

    // Three first updates wait while the memory is busy, so each residual
    // joins its waiting entry.
    grant_hold = 1'b1;
    for (int token = 0; token < 3; token++)
      send_token(1'b0, 1'b0, 1'b0, 1'b0, 0, 3, 3, 8);
    repeat (12) step();
    grant_hold = 1'b0;
    repeat (40) step();

    for (int partition = 0; partition < 6; partition++) begin
      part_id = 3'(partition);
      step();
      for (int token = 0; token < TOKENS_PER_PARTITION; token++) begin
        int   kind;
        int   degree;
        int   roots;
        logic zero;
        if (token % 50 == 0)
          grant_share = $urandom_range(4) * 25;
        kind = $urandom_range(19);
        degree = $urandom_range(4, 1);
        roots = ($urandom_range(5) == 0) ? $urandom_range(4) : degree;
        if ($urandom_range(15) == 0)
          degree = $urandom_range(7, 5);
        zero = kind < 2;
        if (kind == 19)
          send_token(1'b1, 1'b0, 1'b1, 1'b0, $urandom_range(3, 1), 0, 0, $urandom_range(12, 8));
        else
          send_token(1'b0, kind == 18, zero, kind < 7, $urandom_range(3), zero ? 0 : degree,
                     zero ? 0 : roots, $urandom_range(12, 8));
      end
    end

    repeat (SETTLE_CYCLES + 40) step();
    summary = 1'b1;
    while (live.size() != 0)
      settle(live.pop_front());
    if (entries_due.size() != 0 || done_at.size() != 0 || deciding.size() != 0)
      fail("traffic left over at the end");
    $display("decodes: %0d applied (%0d reaching a codeword), %0d failed (%0d rejected by radius); %0d messages, %0d markers",
             count_applied, count_consistent, count_failed, count_rejected, count_messages, count_markers);
    $display("own updates: %0d decodes settled, %0d checked at the decision, %0d residuals folded, %0d sent second",
             count_settled, count_at_decision, count_folded, count_second);
    if (count_applied < 1000 || count_consistent < 200 || count_failed < 300 || count_rejected < 50
        || count_markers < 100 || count_settled != count_applied || count_at_decision < 300
        || count_folded < 100 || count_second < 100)
      fail("random traffic too thin");
    if (errors == 0)
      $display("PASS ctl_own_update");
    else
      $display("FAIL ctl_own_update: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL ctl_own_update: watchdog");
    $finish;
  end

endmodule

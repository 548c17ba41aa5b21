`timescale 1ns / 1ps

module ctl_message_tx_tb;

  typedef struct {
    logic [31:0] data;
    logic        local_write;
    logic [5:0]  block;
    logic [3:0]  src_index;
  } entry_t;

  logic        clk = 1'b0;
  logic        rst;
  logic        flush;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        tx_local;
  logic [5:0]  tx_block;
  logic [3:0]  tx_src_index;
  logic [5:0]  msg_tx_credit;
  logic [5:0]  tx_free;
  logic        msg_tx_valid;
  logic [31:0] msg_tx_data;
  logic        lwb_valid;
  logic [5:0]  lwb_block;
  logic [3:0]  lwb_index;
  logic [6:0]  lwb_column;
  logic [7:0]  lwb_value;
  logic        lwb_ready;

  message_tx dut (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .test_mode     (1'b0),
    .part_id       (3'd1),
    .grid_cycle    (10'd0),
    .grid_block    (6'd0),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_local      (tx_local),
    .tx_block      (tx_block),
    .tx_src_index  (tx_src_index),
    .msg_tx_credit (msg_tx_credit),
    .tx_free       (tx_free),
    .msg_tx_valid  (msg_tx_valid),
    .msg_tx_data   (msg_tx_data),
    .lwb_valid     (lwb_valid),
    .lwb_block     (lwb_block),
    .lwb_index     (lwb_index),
    .lwb_column    (lwb_column),
    .lwb_value     (lwb_value),
    .lwb_ready     (lwb_ready)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int now = 0;

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", now, text);
    errors++;
  endtask

  // Cycle now runs from a rising edge to the next. Inputs change 0.2 ns after
  // the edge and the outputs are sampled at the falling edge.
  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  always begin
    step();
    for (int dest = 0; dest < 6; dest++)
      if (msg_tx_credit_sent[dest]) begin
        outstanding[dest]--;
        remove_credit(dest);
      end
    now++;
  end

  // CROSSBAR MODEL
  // A queue of two per destination: each message sent takes one place and
  // gives its credit back some cycles later.
  typedef struct {
    int dest;
    int due;
  } credit_t;

  credit_t    credit_due[$];
  logic [5:0] msg_tx_credit_sent = '0;
  int         outstanding[6];
  int         return_low;
  int         return_high;
  logic       credits_held;

  // The oldest credit of each partition, once due.
  function automatic logic [5:0] credits_now();
    logic [5:0] seen;
    logic [5:0] due;
    seen = '0;
    due = '0;
    foreach (credit_due[index]) begin
      if (!seen[credit_due[index].dest] && credit_due[index].due <= now)
        due[credit_due[index].dest] = 1'b1;
      seen[credit_due[index].dest] = 1'b1;
    end
    return credits_held ? 6'd0 : due;
  endfunction

  task automatic remove_credit(int dest);
    foreach (credit_due[index])
      if (credit_due[index].dest == dest) begin
        credit_due.delete(index);
        return;
      end
  endtask

  always begin
    @(posedge clk);
    #0.3;
    msg_tx_credit = credits_now();
  end

  // SCOREBOARD
  entry_t pushed[$];
  entry_t pending_write_back[$];
  int     model_count;
  int     highest_count = 0;
  int     sent_messages;
  int     sent_markers;
  int     sent_local;
  int     push_at[$];
  logic   check_latency;
  logic   lwb_previous;
  entry_t lwb_entry_previous;

  function automatic entry_t make_entry(int kind, int dest, logic local_write);
    entry_t entry;
    entry.data = '0;
    entry.data[31:30] = 2'(kind);
    if (kind == 2) begin
      entry.data[3:2] = 2'($urandom_range(3, 1));
      entry.local_write = 1'b0;
    end else begin
      entry.data[29:27] = 3'($urandom);
      entry.data[26:23] = 4'($urandom);
      entry.data[22:15] = 8'($urandom_range(191));
      entry.data[14:7] = 8'($urandom_range(255, 1));
      entry.data[6:4] = 3'(dest);
      entry.local_write = local_write;
    end
    entry.block = 6'($urandom_range(39));
    entry.src_index = 4'($urandom);
    return entry;
  endfunction

  always @(negedge clk) begin
    if (rst || flush) begin
      model_count = 0;
      pushed.delete();
      push_at.delete();
      credit_due.delete();
      for (int dest = 0; dest < 6; dest++)
        outstanding[dest] = 0;
      lwb_previous = 1'b0;
      msg_tx_credit_sent = '0;
    end else begin
      // A local write-back goes to the row store in the cycle its message leaves.
      if (msg_tx_valid) begin
        if (pushed.size() == 0) begin
          fail($sformatf("message %h that was never queued", msg_tx_data));
        end else begin
          if (msg_tx_data != pushed[0].data)
            fail($sformatf("message %h, expected %h", msg_tx_data, pushed[0].data));
          if (check_latency && push_at[0] != now - 1)
            fail($sformatf("message queued at %0d left at %0d", push_at[0], now));
          if (pushed[0].local_write != lwb_previous)
            fail("local write-back not in the cycle its message left");
          if (pushed[0].local_write) begin
            if (lwb_entry_previous.block != pushed[0].block
                || lwb_entry_previous.src_index != pushed[0].src_index
                || lwb_entry_previous.data[6:0] != 7'(6 * pushed[0].data[26:23] + pushed[0].data[6:4])
                || lwb_entry_previous.data[14:7] != pushed[0].data[14:7])
              fail("local write-back fields wrong");
            sent_local++;
          end
          if (pushed[0].data[31:30] == 2'd2) begin
            for (int dest = 0; dest < 6; dest++) begin
              outstanding[dest]++;
              credit_due.push_back('{dest, now + $urandom_range(return_high, return_low)});
            end
            sent_markers++;
          end else begin
            outstanding[pushed[0].data[6:4]]++;
            credit_due.push_back('{int'(pushed[0].data[6:4]),
                                  now + $urandom_range(return_high, return_low)});
            sent_messages++;
          end
          for (int dest = 0; dest < 6; dest++)
            if (outstanding[dest] > 2)
              fail($sformatf("sent to partition %0d without a credit", dest));
          void'(pushed.pop_front());
          void'(push_at.pop_front());
          model_count--;
        end
      end else if (lwb_previous) begin
        fail("local write-back without its message");
      end

      if (tx_free != 6'(32 - model_count))
        fail($sformatf("tx_free %0d with %0d entries", tx_free, model_count));

      lwb_previous = lwb_valid && lwb_ready;
      lwb_entry_previous.block = lwb_block;
      lwb_entry_previous.src_index = lwb_index;
      lwb_entry_previous.data = {17'd0, lwb_value, lwb_column};

      msg_tx_credit_sent = msg_tx_credit;

      if (tx_valid) begin
        pushed.push_back('{tx_data, tx_local, tx_block, tx_src_index});
        push_at.push_back(now);
        model_count++;
        if (model_count > highest_count)
          highest_count = model_count;
      end
    end
  end

  // STIMULUS
  task automatic push(entry_t entry);
    tx_valid = 1'b1;
    tx_data = entry.data;
    tx_local = entry.local_write;
    tx_block = entry.block;
    tx_src_index = entry.src_index;
    step();
    tx_valid = 1'b0;
    tx_data = 'x;
    tx_local = 'x;
    tx_block = 'x;
    tx_src_index = 'x;
  endtask

  task automatic drain(int cycles);
    repeat (cycles) step();
    if (pushed.size() != 0)
      fail($sformatf("%0d entries still queued", pushed.size()));
  endtask

  initial begin
    int markers_before;
    rst = 1'b1;
    flush = 1'b0;
    tx_valid = 1'b0;
    lwb_ready = 1'b1;
    credits_held = 1'b0;
    check_latency = 1'b0;
    return_low = 3;
    return_high = 3;
    sent_messages = 0;
    sent_markers = 0;
    sent_local = 0;
    repeat (4) step();
    rst = 1'b0;
    step();

    // Empty queue with credits: each entry leaves in the next cycle.
    check_latency = 1'b1;
    for (int index = 0; index < 12; index++) begin
      push(make_entry(index % 3, index % 6, index % 2 == 0 && index % 3 == 0));
      repeat (5) step();
    end
    check_latency = 1'b0;
    drain(10);

    // A partition with no credit holds its messages, and a marker behind them
    // waits for all six.
    credits_held = 1'b1;
    markers_before = sent_markers;
    push(make_entry(1, 3, 1'b0));
    push(make_entry(1, 3, 1'b0));
    push(make_entry(1, 3, 1'b0));
    push(make_entry(2, 0, 1'b0));
    push(make_entry(0, 1, 1'b0));
    repeat (10) step();
    if (pushed.size() != 3 || sent_markers != markers_before)
      fail($sformatf("no credits: %0d queued, %0d markers sent", pushed.size(),
                     sent_markers - markers_before));
    credits_held = 1'b0;
    drain(20);
    if (sent_markers != markers_before + 1)
      fail("marker not sent after the credits came back");

    // A local write-back waits for room in the row store.
    lwb_ready = 1'b0;
    push(make_entry(0, 2, 1'b1));
    push(make_entry(0, 4, 1'b0));
    repeat (10) step();
    if (pushed.size() != 2)
      fail("local write-back left without room");
    lwb_ready = 1'b1;
    drain(10);

    // Random traffic in bursts of up to five, slow credit returns.
    return_low = 2;
    return_high = 12;
    for (int burst = 0; burst < 3000; burst++) begin
      int entries;
      entries = $urandom_range(5, 1);
      for (int index = 0; index < entries; index++) begin
        int kind;
        lwb_ready = $urandom_range(3) != 0;
        kind = ($urandom_range(9) == 0) ? 2 : $urandom_range(1);
        if (tx_free == 6'd0)
          step();
        else
          push(make_entry(kind, $urandom_range(5), kind == 0 && $urandom_range(1) == 0));
      end
      repeat ($urandom_range(6)) begin
        lwb_ready = $urandom_range(3) != 0;
        step();
      end
    end
    lwb_ready = 1'b1;
    drain(200);

    // Flush empties the queue and restores two credits a partition.
    credits_held = 1'b1;
    for (int index = 0; index < 6; index++)
      push(make_entry(1, 5, 1'b0));
    flush = 1'b1;
    repeat (4) step();
    flush = 1'b0;
    credits_held = 1'b0;
    step();
    check_latency = 1'b1;
    push(make_entry(1, 5, 1'b0));
    push(make_entry(1, 5, 1'b0));
    drain(10);

    $display("sent %0d messages (%0d local) and %0d markers, queue up to %0d", sent_messages,
             sent_local, sent_markers, highest_count);
    if (sent_messages < 5000 || sent_markers < 500 || sent_local < 1000 || highest_count < 32)
      fail("random traffic too thin");
    if (errors == 0)
      $display("PASS ctl_message_tx");
    else
      $display("FAIL ctl_message_tx: %0d errors", errors);
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL ctl_message_tx: watchdog");
    $finish;
  end

endmodule

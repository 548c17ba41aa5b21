`timescale 1ns / 1ps

module ctl_message_rx_tb;

  typedef struct {
    logic [31:0] data;
    int          block;      // second block of the destination pair, kind 1 only
    int          arrived;
  } message_t;

  logic        clk = 1'b0;
  logic        rst;
  logic        flush;
  logic [5:0]  grid_block;
  logic        msg_rx_valid;
  logic [31:0] msg_rx_data;
  logic        msg_rx_credit;
  logic        msg_valid;
  logic [6:0]  msg_addr;
  logic [7:0]  msg_exponent;
  logic [7:0]  msg_value;
  logic        msg_grant;
  logic        rwb_valid;
  logic [5:0]  rwb_block;
  logic [3:0]  rwb_index;
  logic [6:0]  rwb_column;
  logic [7:0]  rwb_value;
  logic        rwb_ready;
  logic        marker_valid;
  logic [1:0]  marker_pass;
  logic        grant_allowed;

  message_rx dut (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .test_mode     (1'b0),
    .part_id       (3'd4),
    .grid_cycle    (10'd0),
    .grid_block    (grid_block),
    .msg_rx_valid  (msg_rx_valid),
    .msg_rx_data   (msg_rx_data),
    .msg_rx_credit (msg_rx_credit),
    .msg_valid     (msg_valid),
    .msg_addr      (msg_addr),
    .msg_exponent  (msg_exponent),
    .msg_value     (msg_value),
    .msg_grant     (msg_grant),
    .rwb_valid     (rwb_valid),
    .rwb_block     (rwb_block),
    .rwb_index     (rwb_index),
    .rwb_column    (rwb_column),
    .rwb_value     (rwb_value),
    .rwb_ready     (rwb_ready),
    .marker_valid  (marker_valid),
    .marker_pass   (marker_pass)
  );

  always #0.5 clk = ~clk;

  // The syndrome memory answers in the same cycle.
  assign msg_grant = msg_valid & grant_allowed;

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
    now++;
  end

  // The block of P-7 to P whose pair slot follows the message's slot.
  function automatic int write_back_block(int current, int slot);
    for (int back = 0; back < 8; back++)
      if ((current - back + 40) % 40 % 8 == (slot + 1) % 8)
        return (current - back + 40) % 40;
    return -1;
  endfunction

  // SCOREBOARD
  message_t arrived[$];
  int       credits;
  int       left_count;
  int       left_previous;
  int       count_updates;
  int       count_write_backs;
  int       count_markers;
  int       highest_level;
  logic     check_latency;

  always @(negedge clk) begin
    if (rst || flush) begin
      arrived.delete();
      left_previous = 0;
    end else begin
      int leaving;
      leaving = 0;

      if (msg_valid && marker_valid)
        fail("request and marker together");
      if (msg_valid || marker_valid) begin
        if (arrived.size() == 0) begin
          fail("request from an empty queue");
        end else begin
          if (check_latency && arrived[0].arrived != now - 1)
            fail($sformatf("message of cycle %0d presented at %0d", arrived[0].arrived, now));
          if (marker_valid) begin
            if (arrived[0].data[31:30] != 2'd2 || marker_pass != arrived[0].data[3:2])
              fail($sformatf("marker of pass %0d, expected %h", marker_pass, arrived[0].data));
            leaving = 1;
            count_markers++;
          end else begin
            if (arrived[0].data[31:30] == 2'd2
                || msg_addr != arrived[0].data[29:23]
                || msg_exponent != arrived[0].data[22:15] || msg_value != arrived[0].data[14:7])
              fail($sformatf("request %h %h %h, expected %h", msg_addr, msg_exponent, msg_value,
                             arrived[0].data));
            if (arrived[0].data[31:30] == 2'd1 && !rwb_ready)
              fail("write-back message requested without room");
            if (msg_grant) begin
              leaving = 1;
              if (arrived[0].data[31:30] == 2'd1) begin
                if (!rwb_valid)
                  fail("write-back missing");
                else if (rwb_block != 6'(arrived[0].block) || rwb_index != arrived[0].data[26:23]
                         || rwb_column != 7'(95 - arrived[0].data[22:15])
                         || rwb_value != arrived[0].data[14:7])
                  fail($sformatf("write-back block %0d index %0d column %0d, expected %0d %0d %0d",
                                 rwb_block, rwb_index, rwb_column, arrived[0].block,
                                 arrived[0].data[26:23], 95 - arrived[0].data[22:15]));
                count_write_backs++;
              end else begin
                if (rwb_valid)
                  fail("write-back for a kind 0 message");
                count_updates++;
              end
            end
          end
          if (leaving == 1)
            void'(arrived.pop_front());
        end
      end
      if (rwb_valid && !(msg_valid && msg_grant))
        fail("write-back without a granted request");
      if (arrived.size() > 0 && !msg_valid && !marker_valid
          && !(arrived[0].data[31:30] == 2'd1 && !rwb_ready))
        fail("queue not empty but nothing presented");

      if (msg_rx_credit != (left_previous == 1))
        fail("credit does not follow the entry that left");
      credits += msg_rx_credit;
      left_count += leaving;
      left_previous = leaving;

      if (msg_rx_valid) begin
        arrived.push_back('{msg_rx_data, write_back_block(grid_block, msg_rx_data[29:27]), now});
        if (arrived.size() > highest_level)
          highest_level = arrived.size();
      end
    end
  end

  // STIMULUS
  function automatic logic [31:0] make_message(int kind);
    logic [31:0] data;
    data = '0;
    data[31:30] = 2'(kind);
    if (kind == 2) begin
      data[3:2] = 2'($urandom_range(3, 1));
    end else begin
      data[29:27] = 3'($urandom);
      data[26:23] = 4'($urandom);
      data[22:15] = (kind == 1) ? 8'($urandom_range(95)) : 8'($urandom_range(191));
      data[14:7] = 8'($urandom_range(255, 1));
      data[6:4] = 3'd4;
    end
    return data;
  endfunction

  // The crossbar sends only against a receive credit.
  task automatic send(logic [31:0] data);
    while (credits == 0)
      step();
    msg_rx_valid = 1'b1;
    msg_rx_data = data;
    credits--;
    step();
    msg_rx_valid = 1'b0;
    msg_rx_data = 'x;
  endtask

  task automatic drain(int cycles);
    repeat (cycles) step();
    if (arrived.size() != 0)
      fail($sformatf("%0d messages still queued", arrived.size()));
  endtask

  initial begin
    rst = 1'b1;
    flush = 1'b0;
    msg_rx_valid = 1'b0;
    grid_block = 6'd0;
    grant_allowed = 1'b1;
    rwb_ready = 1'b1;
    credits = 8;
    left_count = 0;
    count_updates = 0;
    count_write_backs = 0;
    count_markers = 0;
    highest_level = 0;
    check_latency = 1'b0;
    repeat (4) step();
    rst = 1'b0;
    step();

    // Empty queue: presented in the cycle after the port register.
    check_latency = 1'b1;
    for (int index = 0; index < 30; index++) begin
      send(make_message(index % 3));
      repeat (2) step();
    end
    check_latency = 1'b0;
    drain(5);

    // Every slot at every block number, across the wrap of 40.
    for (int block = 0; block < 40; block++) begin
      grid_block = 6'(block);
      for (int slot = 0; slot < 8; slot++) begin
        logic [31:0] data;
        data = make_message(1);
        data[29:27] = 3'(slot);
        send(data);
      end
    end
    drain(10);

    // No grants: the queue fills to eight and the credits run out.
    grant_allowed = 1'b0;
    for (int index = 0; index < 8; index++)
      send(make_message(index % 2));
    repeat (5) step();
    if (arrived.size() != 8 || credits != 0)
      fail($sformatf("full queue: %0d queued, %0d credits", arrived.size(), credits));
    grant_allowed = 1'b1;
    drain(12);
    if (credits != 8)
      fail($sformatf("%0d credits after the queue drained", credits));

    // A write-back message waits for room, and the message behind it waits too.
    rwb_ready = 1'b0;
    send(make_message(1));
    send(make_message(0));
    repeat (6) step();
    if (arrived.size() != 2)
      fail("write-back message left without room");
    rwb_ready = 1'b1;
    drain(5);

    // Random traffic, grants and room, block number moving.
    for (int index = 0; index < 20000; index++) begin
      int kind;
      grant_allowed = $urandom_range(7) != 0;
      rwb_ready = $urandom_range(3) != 0;
      if (index % 97 == 0)
        grid_block = 6'((grid_block + 1) % 40);
      kind = ($urandom_range(9) == 0) ? 2 : $urandom_range(1);
      if ($urandom_range(2) != 0 && credits != 0)
        send(make_message(kind));
      else
        step();
    end
    grant_allowed = 1'b1;
    rwb_ready = 1'b1;
    drain(20);

    // Flush empties the queue and returns no credit for what it dropped.
    grant_allowed = 1'b0;
    for (int index = 0; index < 5; index++)
      send(make_message(0));
    flush = 1'b1;
    credits = 8;
    repeat (4) step();
    flush = 1'b0;
    grant_allowed = 1'b1;
    step();
    if (msg_valid || marker_valid)
      fail("request after flush");
    send(make_message(2));
    drain(5);

    $display("%0d updates, %0d write-backs, %0d markers, queue up to %0d", count_updates,
             count_write_backs, count_markers, highest_level);
    if (credits != 8)
      fail($sformatf("%0d credits at the end", credits));
    if (count_updates < 3000 || count_write_backs < 3000 || count_markers < 500 || highest_level < 8)
      fail("random traffic too thin");
    if (errors == 0)
      $display("PASS ctl_message_rx");
    else
      $display("FAIL ctl_message_rx: %0d errors", errors);
    $finish;
  end

  initial begin
    #500000;
    $display("FAIL ctl_message_rx: watchdog");
    $finish;
  end

endmodule

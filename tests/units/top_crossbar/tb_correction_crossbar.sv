// Unit bench of the correction crossbar with six credit-respecting partitions.
`timescale 1ns/1ps

module tb_correction_crossbar;

  localparam int N = 6;
  localparam int QUEUE_CREDITS = 2;
  localparam int RECEIVE_ENTRIES = 8;
  localparam int MAX_MARKERS = 4096;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic            rst = 1'b1;
  logic            flush = 1'b0;
  logic [5:0]      tx_valid;
  logic [5:0][31:0] tx_data;
  logic [5:0][5:0] tx_credit;
  logic [5:0]      rx_valid;
  logic [5:0][31:0] rx_data;
  logic [5:0]      rx_credit;

  correction_crossbar dut (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .test_mode (1'b0),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .tx_credit (tx_credit),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .rx_credit (rx_credit)
  );

  // MESSAGE FIELDS
  // kind [31:30], source [29:27], epoch [26:23], serial [22:7],
  // destination [6:4], pass [3:2]
  function automatic logic [31:0] make_message(int kind, int source, int epoch, int serial,
                                               int destination, int pass);
    return {2'(kind), 3'(source), 4'(epoch), 16'(serial), 3'(destination), 2'(pass), 2'b00};
  endfunction

  // TEST CONTROL
  int  cycle = 0;
  int  errors = 0;
  bit  sending = 1'b0;
  int  send_percent = 0;
  int  marker_percent = 0;
  int  pop_percent = 100;
  int  hotspot = -1;
  bit  check_latency = 1'b0;
  int  marker_target = 0;
  int  delivered_total = 0;
  int  markers_total = 0;
  int  contended_total = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // FLUSH AT THE PARTITIONS
  // The crossbar gets the flush from the alignment stage. Column c
  // partitions hold it in their port register 1 + c cycles later and act on
  // it REACTION cycles after that, sending and returning credits until then.
  localparam int REACTION = 3;
  localparam int QUIET_CYCLES = 50;

  logic [15:0]  flush_delay = '0;
  logic [N-1:0] partition_flush;
  logic [N-1:0] partition_flush_first;

  always @(posedge clk) flush_delay <= {flush_delay[14:0], flush};

  for (genvar p = 0; p < N; p++) begin : g_flush
    assign partition_flush[p] = flush_delay[p % 3 + REACTION];
    assign partition_flush_first[p] = flush_delay[p % 3 + REACTION] & ~flush_delay[p % 3 + REACTION + 1];
  end

  // SOURCES
  int               credit [N][N];
  logic [N-1:0][5:0] credit_port = '0;
  int               sent [N][N];
  int               markers_sent [N];
  int               sent_at_marker [N][N][MAX_MARKERS];
  int               source_epoch [N];
  int               sent_cycle [N][N][65536];
  int               quiet [N];

  initial begin
    for (int s = 0; s < N; s++) begin
      source_epoch[s] = 0;
      markers_sent[s] = 0;
      quiet[s] = 0;
      for (int d = 0; d < N; d++) begin
        credit[s][d] = QUEUE_CREDITS;
        sent[s][d] = 0;
      end
    end
  end

  // Directed sends for the latency checks, taken before random traffic.
  int directed_source [$];
  int directed_destination [$];    // -1 sends a marker

  always @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      credit_port[s] <= tx_credit[s];
      if (rst || partition_flush[s]) begin
        if (partition_flush_first[s])
          source_epoch[s]++;
        quiet[s] = QUIET_CYCLES;
        for (int d = 0; d < N; d++) begin
          credit[s][d] = QUEUE_CREDITS;
          sent[s][d] = 0;
        end
        markers_sent[s] = 0;
        tx_valid[s] <= 1'b0;
        tx_data[s] <= '0;
      end else begin
        logic sends;
        logic [31:0] message;
        int destination;
        bit all_credits;

        for (int d = 0; d < N; d++) begin
          credit[s][d] += int'(credit_port[s][d]);
          if (credit[s][d] > QUEUE_CREDITS)
            fail($sformatf("source %0d holds %0d credits for %0d", s, credit[s][d], d));
        end
        sends = 1'b0;
        message = '0;
        all_credits = 1'b1;
        for (int d = 0; d < N; d++)
          if (credit[s][d] == 0)
            all_credits = 1'b0;
        destination = -2;
        for (int index = 0; index < directed_source.size(); index++)
          if (directed_source[index] == s) begin
            destination = directed_destination[index];
            directed_source.delete(index);
            directed_destination.delete(index);
            break;
          end
        // Every source sends each pass's marker, so a drain tops them up.
        if (destination == -2 && !sending && markers_sent[s] < marker_target)
          destination = -1;
        if (quiet[s] > 0)
          quiet[s]--;
        if (destination == -2 && sending && quiet[s] == 0 && ($urandom % 100) < send_percent) begin
          if (($urandom % 100) < marker_percent)
            destination = -1;
          else if (hotspot >= 0 && ($urandom % 2) == 0)
            destination = hotspot;
          else
            destination = int'($urandom % N);
        end
        if (destination == -1 && all_credits) begin
          message = make_message(2, s, source_epoch[s], 0, 0, markers_sent[s] % 4);
          for (int d = 0; d < N; d++) begin
            sent_at_marker[s][d][markers_sent[s]] = sent[s][d];
            credit[s][d]--;
          end
          markers_sent[s]++;
          sends = 1'b1;
        end else if (destination >= 0 && credit[s][destination] > 0) begin
          message = make_message(int'($urandom % 2), s, source_epoch[s], sent[s][destination],
                                 destination, 0);
          sent_cycle[s][destination][sent[s][destination]] = cycle + 1;
          sent[s][destination]++;
          credit[s][destination]--;
          sends = 1'b1;
        end
        tx_valid[s] <= sends;
        tx_data[s] <= message;
      end
    end
  end

  // DESTINATIONS
  logic [N-1:0]       rx_port_valid = '0;
  logic [N-1:0][31:0] rx_port_data;
  int                 receive_fill [N];
  int                 delivered [N][N];
  int                 markers_received [N];
  int                 destination_epoch [N];

  initial begin
    for (int d = 0; d < N; d++) begin
      markers_received[d] = 0;
      destination_epoch[d] = 0;
      receive_fill[d] = 0;
      for (int s = 0; s < N; s++)
        delivered[s][d] = 0;
    end
  end

  always @(posedge clk) begin
    for (int d = 0; d < N; d++) begin
      rx_port_valid[d] <= rx_valid[d];
      rx_port_data[d] <= rx_data[d];
      if (rst || partition_flush[d]) begin
        if (partition_flush_first[d])
          destination_epoch[d]++;
        receive_fill[d] = 0;
        markers_received[d] = 0;
        for (int s = 0; s < N; s++)
          delivered[s][d] = 0;
        rx_credit[d] <= 1'b0;
      end else begin
        if (rx_port_valid[d]) begin
          logic [31:0] message;
          int source;
          int latency;

          message = rx_port_data[d];
          source = int'(message[29:27]);
          if (int'(message[26:23]) != (destination_epoch[d] % 16))
            fail($sformatf("partition %0d got a message from before its flush", d));
          if (message[31:30] == 2'd2) begin
            if (int'(message[3:2]) != markers_received[d] % 4)
              fail($sformatf("marker %0d at %0d carries pass %0d", markers_received[d], d, message[3:2]));
            for (int s = 0; s < N; s++)
              if (delivered[s][d] != sent_at_marker[s][d][markers_received[d]])
                fail($sformatf("marker %0d reached %0d before message %0d from %0d",
                               markers_received[d], d, sent_at_marker[s][d][markers_received[d]] - 1, s));
            markers_received[d]++;
            markers_total++;
          end else begin
            if (int'(message[6:4]) != d)
              fail($sformatf("message for %0d delivered to %0d", message[6:4], d));
            if (int'(message[22:7]) != delivered[source][d])
              fail($sformatf("from %0d to %0d: got serial %0d, expected %0d",
                             source, d, message[22:7], delivered[source][d]));
            latency = cycle - sent_cycle[source][d][message[22:7]];
            if (latency < 3)
              fail($sformatf("message took %0d cycles", latency));
            if (check_latency && latency != 3)
              fail($sformatf("uncontended message from %0d to %0d took %0d cycles", source, d, latency));
            if (latency > 3)
              contended_total++;
            delivered[source][d]++;
            delivered_total++;
          end
          receive_fill[d]++;
          if (receive_fill[d] > RECEIVE_ENTRIES)
            fail($sformatf("receive queue of %0d overflowed", d));
        end
        if (receive_fill[d] != 0 && ($urandom % 100) < pop_percent) begin
          receive_fill[d]--;
          rx_credit[d] <= 1'b1;
        end else begin
          rx_credit[d] <= 1'b0;
        end
      end
    end
  end

  // Marker latency is checked on the cycle of the combined delivery.
  int marker_sent_cycle = 0;

  always @(posedge clk) begin
    if (check_latency)
      for (int d = 0; d < N; d++)
        if (rx_port_valid[d] && rx_port_data[d][31:30] == 2'd2 && cycle - marker_sent_cycle != 3)
          fail($sformatf("combined marker reached %0d after %0d cycles", d, cycle - marker_sent_cycle));
  end

  // SEQUENCE
  // Stimulus changes on the falling edge, clear of the sampling edge.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain_and_check(string label);
    sending = 1'b0;
    pop_percent = 100;
    wait_cycles(2);
    marker_target = 0;
    for (int s = 0; s < N; s++)
      if (markers_sent[s] > marker_target)
        marker_target = markers_sent[s];
    wait_cycles(200);
    marker_target = 0;
    for (int s = 0; s < N; s++)
      for (int d = 0; d < N; d++) begin
        if (delivered[s][d] != sent[s][d])
          fail($sformatf("%s: %0d to %0d delivered %0d of %0d", label, s, d, delivered[s][d], sent[s][d]));
        if (credit[s][d] != QUEUE_CREDITS)
          fail($sformatf("%s: source %0d ends with %0d credits for %0d", label, s, credit[s][d], d));
      end
    for (int d = 0; d < N; d++)
      for (int s = 0; s < N; s++)
        if (markers_received[d] != markers_sent[s])
          fail($sformatf("%s: %0d received %0d markers, %0d sent %0d", label, d,
                         markers_received[d], s, markers_sent[s]));
  endtask

  initial begin
    int messages_before;

    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(5);

    // uncontended latency: single messages, then one marker from all sources
    check_latency = 1'b1;
    for (int s = 0; s < N; s++)
      for (int d = 0; d < N; d++) begin
        directed_source.push_back(s);
        directed_destination.push_back(d);
        wait_cycles(6);
      end
    for (int s = 0; s < N; s++) begin
      directed_source.push_back(s);
      directed_destination.push_back(-1);
    end
    marker_sent_cycle = cycle + 1;
    wait_cycles(8);
    // one message per destination from distinct sources in the same cycle
    for (int s = 0; s < N; s++) begin
      directed_source.push_back(s);
      directed_destination.push_back((s + 2) % N);
    end
    wait_cycles(8);
    check_latency = 1'b0;
    drain_and_check("latency");
    if (delivered_total != N * N + N || markers_total != N)
      fail($sformatf("latency phase delivered %0d messages and %0d markers", delivered_total, markers_total));

    // random traffic with markers and slow receivers
    messages_before = delivered_total;
    sending = 1'b1;
    send_percent = 70;
    marker_percent = 3;
    pop_percent = 45;
    wait_cycles(6000);
    hotspot = 4;
    pop_percent = 30;
    wait_cycles(6000);
    hotspot = -1;
    drain_and_check("random");

    // flush in the middle of heavy traffic, then traffic again
    sending = 1'b1;
    send_percent = 80;
    pop_percent = 35;
    wait_cycles(1500);
    flush = 1'b1;
    wait_cycles(4);
    flush = 1'b0;
    wait_cycles(3000);
    drain_and_check("flush");

    if (contended_total == 0)
      fail("random traffic never waited in a queue");
    if (delivered_total - messages_before < 20000)
      fail($sformatf("random traffic delivered only %0d messages", delivered_total - messages_before));

    $display("crossbar: %0d messages and %0d markers delivered, %0d waited", delivered_total,
             markers_total, contended_total);
    if (errors != 0)
      $fatal(1, "FAIL tb_correction_crossbar: %0d errors", errors);
    $display("PASS tb_correction_crossbar");
    $finish;
  end

endmodule

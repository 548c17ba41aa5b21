// Six-by-six message switch with per-queue credits and combined markers.
module correction_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             test_mode,
  input  logic [5:0]       tx_valid,     // per source
  input  logic [5:0][31:0] tx_data,
  output logic [5:0][5:0]  tx_credit,    // [source][destination]
  output logic [5:0]       rx_valid,     // per destination
  output logic [5:0][31:0] rx_data,
  input  logic [5:0]       rx_credit
);

  localparam int PARTITIONS = 6;
  localparam int QUEUE_DEPTH = 2;
  localparam logic [3:0] RECEIVE_ENTRIES = 4'd8;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [2:0] FLUSH_EXTENSION = 3'd4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // FLUSH WINDOW
  // The crossbar stays in flush for four cycles after seq_flush falls, and
  // while in flush it ignores every incoming message and receive credit and
  // returns no credit. The column-2 partitions see the flush two cycles
  // after the crossbar does. A partition that acts on its flush within four
  // cycles of its port register therefore has every message and receive
  // credit from before it ignored here. The last transmit credit from before
  // the flush reaches a column-0 partition in the same cycle as its flush,
  // and the flush must win. New traffic cannot start sooner, because the
  // first pass of a new grid is 56 cycles away.
  logic [2:0] extension_count;
  logic       flushing;

  always_ff @(posedge clk) begin
    if (rst_q)
      extension_count <= '0;
    else if (flush)
      extension_count <= FLUSH_EXTENSION;
    else if (extension_count != 3'd0)
      extension_count <= extension_count - 3'd1;
  end

  assign flushing = flush | (extension_count != 3'd0);

  // QUEUE CONTROL
  logic [PARTITIONS-1:0]                   tx_marker;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]   push;         // [source][destination]
  logic [PARTITIONS-1:0][PARTITIONS-1:0]   pop;
  logic [PARTITIONS-1:0][PARTITIONS-1:0][1:0] fill;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]   write_pointer;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]   read_pointer;
  logic [31:0] head [PARTITIONS][PARTITIONS];

  always_comb begin
    for (int source = 0; source < PARTITIONS; source++) begin
      tx_marker[source] = tx_data[source][31:30] == KIND_MARKER;
      for (int destination = 0; destination < PARTITIONS; destination++)
        push[source][destination] = tx_valid[source] & ~flushing
                                    & (tx_marker[source] | (tx_data[source][6:4] == 3'(destination)));
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < PARTITIONS; source++) begin
      for (int destination = 0; destination < PARTITIONS; destination++) begin
        if (rst_q || flushing) begin
          fill[source][destination] <= '0;
          write_pointer[source][destination] <= 1'b0;
          read_pointer[source][destination] <= 1'b0;
        end else begin
          fill[source][destination] <= fill[source][destination]
                                       + 2'(push[source][destination])
                                       - 2'(pop[source][destination]);
          if (push[source][destination])
            write_pointer[source][destination] <= ~write_pointer[source][destination];
          if (pop[source][destination])
            read_pointer[source][destination] <= ~read_pointer[source][destination];
        end
      end
    end
  end

  // QUEUE STORAGE
  for (genvar source = 0; source < PARTITIONS; source++) begin : g_source
    for (genvar destination = 0; destination < PARTITIONS; destination++) begin : g_destination
      for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
        logic        entry_clk;
        logic [31:0] entry;

        clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (push[source][destination] & (write_pointer[source][destination] == 1'(slot))),
          .test_mode (test_mode),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= tx_data[source];
        end
      end

      assign head[source][destination] = read_pointer[source][destination] ? g_slot[1].entry
                                                                            : g_slot[0].entry;
    end
  end

  // ARBITRATION
  logic [PARTITIONS-1:0][PARTITIONS-1:0] head_marker;    // [destination][source]
  logic [PARTITIONS-1:0][PARTITIONS-1:0] head_message;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] message_grant;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] data_select;
  logic [PARTITIONS-1:0]                 marker_grant;
  logic [PARTITIONS-1:0]                 deliver;
  logic [PARTITIONS-1:0][3:0]            receive_credits;
  logic [PARTITIONS-1:0][2:0]            last_grant;
  logic [PARTITIONS-1:0][31:0]           selected;

  always_comb begin
    for (int destination = 0; destination < PARTITIONS; destination++) begin
      for (int source = 0; source < PARTITIONS; source++) begin
        head_marker[destination][source] = (fill[source][destination] != 2'd0)
                                           & (head[source][destination][31:30] == KIND_MARKER);
        head_message[destination][source] = (fill[source][destination] != 2'd0)
                                            & (head[source][destination][31:30] != KIND_MARKER);
      end
    end
  end

  // A marker goes out only when every source has one at the head, and
  // messages behind a marker wait for it.
  always_comb begin
    for (int destination = 0; destination < PARTITIONS; destination++) begin
      logic credit_available;
      logic found;

      credit_available = ~flushing & (receive_credits[destination] != 4'd0);
      marker_grant[destination] = credit_available & (&head_marker[destination]);
      message_grant[destination] = '0;
      found = 1'b0;
      for (int offset = 1; offset <= PARTITIONS; offset++)
        for (int source = 0; source < PARTITIONS; source++)
          if (!found && head_message[destination][source]
              && int'(last_grant[destination]) == (source + PARTITIONS - offset) % PARTITIONS) begin
            message_grant[destination][source] = credit_available;
            found = 1'b1;
          end
      deliver[destination] = marker_grant[destination] | (|message_grant[destination]);
      data_select[destination] = marker_grant[destination] ? PARTITIONS'(1) : message_grant[destination];
      selected[destination] = '0;
      for (int source = 0; source < PARTITIONS; source++)
        if (data_select[destination][source])
          selected[destination] = selected[destination] | head[source][destination];
    end
  end

  always_comb begin
    for (int source = 0; source < PARTITIONS; source++)
      for (int destination = 0; destination < PARTITIONS; destination++)
        pop[source][destination] = marker_grant[destination] | message_grant[destination][source];
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < PARTITIONS; destination++) begin
      if (rst_q)
        last_grant[destination] <= 3'(PARTITIONS - 1);
      else
        for (int source = 0; source < PARTITIONS; source++)
          if (message_grant[destination][source])
            last_grant[destination] <= 3'(source);
    end
  end

  // RECEIVE CREDITS
  always_ff @(posedge clk) begin
    for (int destination = 0; destination < PARTITIONS; destination++) begin
      if (rst_q || flushing)
        receive_credits[destination] <= RECEIVE_ENTRIES;
      else
        receive_credits[destination] <= receive_credits[destination]
                                        + 4'(rx_credit[destination])
                                        - 4'(deliver[destination]);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rx_valid <= '0;
      tx_credit <= '0;
    end else begin
      rx_valid <= deliver;
      tx_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= selected;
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
    else if (rst_q)
      check_armed <= 1'b1;
  end
  // CHECKS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q && check_armed)
      reset_seen <= 1'b1;
    if (reset_seen && !rst_q) begin
      for (int source = 0; source < PARTITIONS; source++) begin
        if (tx_valid[source] && !tx_marker[source] && !flushing)
          assert (tx_data[source][6:4] < 3'(PARTITIONS))
            else $error("source %0d sent to partition %0d", source, tx_data[source][6:4]);
        for (int destination = 0; destination < PARTITIONS; destination++)
          assert (!(push[source][destination] && fill[source][destination] == 2'(QUEUE_DEPTH)))
            else $error("queue %0d to %0d written while full", source, destination);
      end
      for (int destination = 0; destination < PARTITIONS; destination++) begin
        if (&head_marker[destination])
          for (int source = 1; source < PARTITIONS; source++)
            assert (head[source][destination][3:2] == head[0][destination][3:2])
              else $error("markers to %0d carry different passes", destination);
        if (!flushing)
          assert (!(rx_credit[destination] && !deliver[destination]
                    && receive_credits[destination] == RECEIVE_ENTRIES))
            else $error("partition %0d returned more receive credits than it holds", destination);
      end
    end
  end
`endif

endmodule

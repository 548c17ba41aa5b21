// Receive queue of correction messages, syndrome update requests, remote write-backs and markers.
module message_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [2:0]  part_id,
  input  logic [9:0]  grid_cycle,
  input  logic [5:0]  grid_block,
  input  logic        msg_rx_valid,
  input  logic [31:0] msg_rx_data,
  output logic        msg_rx_credit,
  output logic        msg_valid,
  output logic [6:0]  msg_addr,
  output logic [7:0]  msg_exponent,
  output logic [7:0]  msg_value,
  input  logic        msg_grant,
  output logic        rwb_valid,
  output logic [5:0]  rwb_block,
  output logic [3:0]  rwb_index,
  output logic [6:0]  rwb_column,
  output logic [7:0]  rwb_value,
  input  logic        rwb_ready,
  output logic        marker_valid,
  output logic [1:0]  marker_pass
);

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] slot;
    logic [3:0] index;
    logic [7:0] exponent;
    logic [7:0] value;
    logic [1:0] pass;
    logic [5:0] block;     // second block of the destination pair
    logic [6:0] column;
  } rx_entry_t;

  localparam int DEPTH = 8;
  localparam logic [1:0] KIND_WRITE_BACK = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  // INCOMING MESSAGE
  // The write-back block is the one of P-7 to P whose pair slot is
  // (slot + 1) mod 8. It is fixed on arrival, so a message that waits across
  // a block boundary keeps its block.
  rx_entry_t  incoming;
  logic [2:0] target_low;
  logic [2:0] octet;

  assign target_low = msg_rx_data[29:27] + 3'd1;

  always_comb begin
    octet = grid_block[5:3];
    if (target_low > grid_block[2:0])
      octet = (octet == 3'd0) ? 3'd4 : octet - 3'd1;
    incoming.kind = msg_rx_data[31:30];
    incoming.slot = msg_rx_data[29:27];
    incoming.index = msg_rx_data[26:23];
    incoming.exponent = msg_rx_data[22:15];
    incoming.value = msg_rx_data[14:7];
    incoming.pass = msg_rx_data[3:2];
    incoming.block = {octet, target_low};
    incoming.column = 7'd95 - msg_rx_data[21:15];
  end

  // QUEUE STORAGE
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  rx_entry_t [DEPTH-1:0] stored;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic      entry_clk;
    rx_entry_t entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (msg_rx_valid & (write_pointer == 3'(slot))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign stored[slot] = entry;
  end

  // HEAD REGISTER
  // The head register holds a copy of the oldest entry, so that the requests
  // leave from flops. An arrival into an empty queue is copied at once and is
  // requested in the next cycle.
  rx_entry_t head;
  logic      head_valid;
  logic      head_marker;
  logic      leave;

  assign head_valid = count != 4'd0;
  assign head_marker = head.kind == KIND_MARKER;

  assign msg_valid = head_valid & ~head_marker & ((head.kind != KIND_WRITE_BACK) | rwb_ready);
  assign msg_addr = {head.slot, head.index};
  assign msg_exponent = head.exponent;
  assign msg_value = head.value;

  assign rwb_valid = msg_valid & msg_grant & (head.kind == KIND_WRITE_BACK);
  assign rwb_block = head.block;
  assign rwb_index = head.index;
  assign rwb_column = head.column;
  assign rwb_value = head.value;

  assign marker_valid = head_valid & head_marker;
  assign marker_pass = head.pass;

  assign leave = marker_valid | (msg_valid & msg_grant);

  always_ff @(posedge clk) begin
    if ((!head_valid && msg_rx_valid) || (leave && (msg_rx_valid || count >= 4'd2)))
      head <= (count >= 4'd2) ? stored[read_pointer + 3'd1] : incoming;
  end

  // POINTERS AND CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      msg_rx_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(msg_rx_valid);
      read_pointer <= read_pointer + 3'(leave);
      count <= count + 4'(msg_rx_valid) - 4'(leave);
      msg_rx_credit <= leave;
    end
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
    else if (rst)
      check_armed <= 1'b1;
  end
  // MARKERS TAKEN
  longint unsigned check_cycle;

  initial check_cycle = 0;

  always_ff @(posedge clk) begin
    check_cycle <= check_cycle + 1;
    if (check_armed && !rst && !flush && marker_valid)
      message_delivery_pkg::take_marker(check_cycle, int'(part_id));
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      assert (!(msg_rx_valid && count == 4'(DEPTH)))
        else $error("receive queue written while full");
      if (head_valid)
        assert (head.kind != 2'd3)
          else $error("message of unknown kind");
    end
  end
`endif

endmodule

// Transmit queue of correction messages with per-destination credits and local write-backs.
module message_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [2:0]  part_id,
  input  logic [9:0]  grid_cycle,
  input  logic [5:0]  grid_block,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        tx_local,
  input  logic [5:0]  tx_block,
  input  logic [3:0]  tx_src_index,
  input  logic [5:0]  msg_tx_credit,
  output logic [5:0]  tx_free,
  output logic        msg_tx_valid,
  output logic [31:0] msg_tx_data,
  output logic        lwb_valid,
  output logic [5:0]  lwb_block,
  output logic [3:0]  lwb_index,
  output logic [6:0]  lwb_column,
  output logic [7:0]  lwb_value,
  input  logic        lwb_ready
);

  typedef struct packed {
    logic [31:0] data;
    logic        local_write;
    logic [5:0]  block;
    logic [3:0]  src_index;
  } tx_entry_t;

  localparam int DEPTH = 32;
  localparam int DESTINATIONS = 6;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] CROSSBAR_QUEUE = 2'd2;

  // QUEUE STORAGE
  // Every entry is written, even one that leaves at once from an empty
  // queue, so the write side never waits for the credit decision.
  tx_entry_t             incoming;
  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [5:0]            count;
  tx_entry_t [DEPTH-1:0] stored;

  assign incoming = '{data: tx_data, local_write: tx_local, block: tx_block, src_index: tx_src_index};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic      entry_clk;
    tx_entry_t entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (tx_valid & (write_pointer == 5'(slot))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign stored[slot] = entry;
  end

  // HEAD REGISTER
  // The head register keeps a copy of the oldest entry, so that the credit
  // check of a waiting entry starts from flops. An entry that finds the queue
  // empty is checked as it arrives and can leave in the next cycle.
  function automatic logic [DESTINATIONS-1:0] destinations(input logic [31:0] data);
    for (int dest = 0; dest < DESTINATIONS; dest++)
      destinations[dest] = (data[31:30] == KIND_MARKER) | (data[6:4] == 3'(dest));
  endfunction

  tx_entry_t               head;
  logic [DESTINATIONS-1:0] head_need;
  logic [4:0]              read_next;
  logic                    queue_empty;
  tx_entry_t               front;
  logic [DESTINATIONS-1:0] front_need;
  logic [DESTINATIONS-1:0] credit_ready;
  logic                    credit_ok;
  logic                    leave;

  assign queue_empty = count == 6'd0;
  assign front = queue_empty ? incoming : head;
  assign front_need = queue_empty ? destinations(tx_data) : head_need;
  assign credit_ok = &(~front_need | credit_ready);
  assign leave = (~queue_empty | tx_valid) & credit_ok & (~front.local_write | lwb_ready);

  always_ff @(posedge clk) begin
    if ((queue_empty && tx_valid) || (leave && (tx_valid || count >= 6'd2))) begin
      if (count >= 6'd2) begin
        head <= stored[read_next];
        head_need <= destinations(stored[read_next].data);
      end else begin
        head <= incoming;
        head_need <= destinations(tx_data);
      end
    end
  end

  // LOCAL WRITE-BACK
  assign lwb_valid = (~queue_empty | tx_valid) & front.local_write & credit_ok;
  assign lwb_block = front.block;
  assign lwb_index = front.src_index;
  assign lwb_column = 7'({front.data[26:23], 2'b00}) + 7'({front.data[26:23], 1'b0})
                      + 7'(front.data[6:4]);
  assign lwb_value = front.data[14:7];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_next <= 5'd1;
      count <= '0;
      tx_free <= 6'(DEPTH);
    end else begin
      write_pointer <= write_pointer + 5'(tx_valid);
      read_pointer <= read_pointer + 5'(leave);
      read_next <= read_next + 5'(leave);
      count <= count + 6'(tx_valid) - 6'(leave);
      tx_free <= tx_free - 6'(tx_valid) + 6'(leave);
    end
  end

  // CREDITS
  logic [DESTINATIONS-1:0][1:0] credit;

  always_comb begin
    for (int dest = 0; dest < DESTINATIONS; dest++)
      credit_ready[dest] = credit[dest] != 2'd0;
  end

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTINATIONS; dest++) begin
      if (rst || flush)
        credit[dest] <= CROSSBAR_QUEUE;
      else
        credit[dest] <= credit[dest] - 2'(leave & front_need[dest]) + 2'(msg_tx_credit[dest]);
    end
  end

  // OUTPUT PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst || flush)
      msg_tx_valid <= 1'b0;
    else
      msg_tx_valid <= leave;
  end

  always_ff @(posedge clk) begin
    if (leave)
      msg_tx_data <= front.data;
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
  // CHECKS
  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      assert (!(tx_valid && count == 6'(DEPTH)))
        else $error("transmit queue written while full");
      if (leave)
        assert (front_need != '0)
          else $error("message for partition %0d", front.data[6:4]);
      for (int dest = 0; dest < DESTINATIONS; dest++)
        assert (!(msg_tx_credit[dest] && credit[dest] == CROSSBAR_QUEUE))
          else $error("credit for partition %0d returned beyond the queue depth", dest);
    end
  end
`endif

endmodule

`timescale 1ns/1ps

module mem_frame_arbiter_tb;

  parameter int PERIODS = 24;
  localparam int PERIOD = 576;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE

  logic        rst;
  logic        test_mode = 1'b0;
  logic        flush;
  logic [2:0]  part_id;
  logic [9:0]  grid_cycle;
  logic [5:0]  grid_block;
  logic        rd_valid;
  logic [6:0]  rd_addr;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        msg_valid;
  logic [6:0]  msg_addr;
  logic [7:0]  msg_exponent;
  logic [7:0]  msg_value;
  logic        msg_grant;
  logic        own_valid;
  logic [6:0]  own_addr;
  logic [63:0] own_delta;
  logic        own_grant;
  logic        eng_valid;
  logic [6:0]  eng_addr;
  logic [63:0] eng_delta;
  logic        eng_grant;

  syndrome_memory dut (.*);

  // Clock edges since time 0, the count that the memory's delivery checks use
  longint unsigned edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  // FIELD ARITHMETIC

  // built here from the polynomial, apart from the RTL package
  logic [7:0] antilog [510];
  int         logarithm [256];

  function automatic logic [7:0] multiply(logic [7:0] left, logic [7:0] right);
    if (left == 8'h00 || right == 8'h00)
      return 8'h00;
    return antilog[logarithm[left] + logarithm[right]];
  endfunction

  function automatic logic [63:0] message_delta(logic [7:0] exponent, logic [7:0] value);
    logic [63:0] delta;
    for (int root = 0; root < 8; root++)
      delta[8*root +: 8] = multiply(antilog[(int'(exponent) * (root + 247)) % 255], value);
    return delta;
  endfunction

  // SOURCES

  typedef struct {
    bit          valid;
    logic [6:0]  address;
    logic [63:0] delta;
    logic [7:0]  exponent;
    logic [7:0]  value;
  } request_t;

  typedef struct {
    int          due;
    logic [6:0]  address;
    logic [63:0] value;
  } expected_read_t;

  request_t       message;
  request_t       own;
  request_t       engine;
  logic [63:0]    golden [128];
  expected_read_t reads [$];
  logic [6:0]     hot [3];
  int             cycle;
  int             errors = 0;
  int             compared = 0;
  int             updates = 0;
  int             flushes = 0;
  int             message_load;
  int             own_load;
  int             engine_load;
  int             flush_left;
  int             own_wait = 0;
  int             engine_wait = 0;
  int             message_wait = 0;
  int             own_wait_most = 0;
  int             engine_wait_most = 0;
  int             message_wait_most = 0;
  int             refused [8];
  int             saturated_cycles = 0;
  bit             saturated;

  function automatic logic [6:0] pick_address();
    if (($urandom % 4) != 0)
      return hot[$urandom % 3];
    return 7'($urandom);
  endfunction

  // no update may be in flight into the slot that is cleared at grid cycle 0
  function automatic bit blocked(logic [6:0] address);
    return grid_cycle >= 10'd574 && address[6:4] == 3'(grid_block + 6'd1);
  endfunction

  // The memory's delivery checks expect each message to have been sent and
  // each own update opened by a correction unit, so the bench does both for
  // the sources that it stands in for.
  task automatic refill(inout request_t request, input int load, input int source);
    if (!request.valid && ($urandom % 100) < load) begin
      request.valid = 1'b1;
      request.address = pick_address();
      request.delta = {$urandom, $urandom};
      request.exponent = 8'($urandom % 192);
      request.value = 8'($urandom);
      if (source == 0)
        message_delivery_pkg::send(edges, int'(part_id),
                                   {2'd0, request.address, request.exponent, request.value, part_id, 4'd0}, 1'b0);
      else if (source == 1)
        message_delivery_pkg::own_opened(int'(part_id), int'(request.address), 1);
    end
  endtask

  // Only the first 20 errors are shown, and every error of the final checks.
  bit summary = 1'b0;

  task automatic fail(string text);
    errors++;
    if (summary)
      $display("mem_frame_arbiter: %s", text);
    else if (errors <= 20)
      $display("mem_frame_arbiter: cycle %0d (frame slot %0d): %s", cycle, cycle % 8, text);
  endtask

  task automatic expect_grants(bit message, bit own_update, bit engine_update);
    if (msg_grant !== message)
      fail($sformatf("msg_grant %b, expected %b (offered: message %b, own %b, engine %b)", msg_grant, message,
                     msg_valid, own_valid, eng_valid));
    if (own_grant !== own_update)
      fail($sformatf("own_grant %b, expected %b (offered: message %b, own %b, engine %b)", own_grant, own_update,
                     msg_valid, own_valid, eng_valid));
    if (eng_grant !== engine_update)
      fail($sformatf("eng_grant %b, expected %b (offered: message %b, own %b, engine %b)", eng_grant,
                     engine_update, msg_valid, own_valid, eng_valid));
  endtask

  // RUN

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    antilog[0] = 8'h01;
    for (int power = 1; power < 510; power++)
      antilog[power] = antilog[power - 1][7] ? ((antilog[power - 1] << 1) ^ 8'h1D) : (antilog[power - 1] << 1);
    for (int power = 0; power < 255; power++)
      logarithm[antilog[power]] = power;

    flush_left = 0;
    message = '{default: 0};
    own = '{default: 0};
    engine = '{default: 0};
    for (int entry = 0; entry < 128; entry++)
      golden[entry] = '0;
    for (int slot = 0; slot < 8; slot++)
      refused[slot] = 0;
    for (int index = 0; index < 3; index++)
      hot[index] = 7'($urandom);

    // The memory arms its own checks only on a reset seen after its first
    // eight cycles.
    rst = 1'b1;
    flush = 1'b0;
    part_id = 3'd4;
    grid_cycle = 10'd0;
    grid_block = 6'd0;
    rd_valid = 1'b0;
    msg_valid = 1'b0;
    own_valid = 1'b0;
    eng_valid = 1'b0;
    repeat (12) @(negedge clk);
    rst = 1'b0;

    for (cycle = 0; cycle < PERIODS * PERIOD; cycle++) begin
      // outputs of this cycle
      if (reads.size() != 0 && reads[0].due == cycle) begin
        expected_read_t expected;
        expected = reads.pop_front();
        compared++;
        if (!rd_data_valid)
          fail($sformatf("pass read of entry %0d missing", expected.address));
        else if (rd_data !== expected.value)
          fail($sformatf("entry %0d read %h, expected %h", expected.address, rd_data, expected.value));
      end else if (rd_data_valid) begin
        fail("rd_data_valid without a read");
      end

      // grid and load phases
      grid_cycle = 10'(cycle % PERIOD);
      grid_block = 6'((cycle / PERIOD) % 40);
      if (grid_cycle % 64 == 0) begin
        hot[$urandom % 3] = 7'($urandom);
        message_load = $urandom % 101;
        own_load = $urandom % 60;
        engine_load = $urandom % 80;
      end

      // a message every cycle, with own and engine updates always waiting
      saturated = grid_cycle >= 10'd128 && grid_cycle < 10'd320;
      if (saturated) begin
        message_load = 100;
        own_load = 100;
        engine_load = 100;
      end
      if (grid_cycle == 10'd0) begin
        for (int entry = 0; entry < 16; entry++)
          golden[{grid_block[2:0], 4'(entry)}] = '0;
      end

      // A flush empties the sources' queues as well.
      if (flush_left == 0 && ($urandom % 3000) == 0) begin
        flush_left = 1 + ($urandom % 4);
        flushes++;
      end
      flush = flush_left != 0;
      if (flush_left != 0)
        flush_left--;
      if (flush) begin
        message.valid = 1'b0;
        own.valid = 1'b0;
        engine.valid = 1'b0;
        if (reads.size() != 0 && reads[reads.size() - 1].due == cycle + 1)
          void'(reads.pop_back());
      end

      // requests
      if (!flush) begin
        refill(message, message_load, 0);
        refill(own, own_load, 1);
        refill(engine, engine_load, 2);
      end
      rd_valid = grid_cycle[2:0] == 3'd0 && ($urandom % 5) != 0;
      do
        rd_addr = pick_address();
      while (own.valid && rd_addr == own.address);
      msg_valid = message.valid && !blocked(message.address);
      msg_addr = message.address;
      msg_exponent = message.exponent;
      msg_value = message.value;
      own_valid = own.valid && !blocked(own.address);
      own_addr = own.address;
      own_delta = own.delta;
      eng_valid = engine.valid && !blocked(engine.address);
      eng_addr = engine.address;
      eng_delta = engine.delta;

      // grants of this cycle
      #0.1;
      if (flush) begin
        expect_grants(1'b0, 1'b0, 1'b0);
      end else begin
        case (grid_cycle[2:0])
          3'd0: expect_grants(1'b0, 1'b0, 1'b0);
          3'd2: expect_grants(msg_valid && !own_valid, own_valid, eng_valid && !own_valid && !msg_valid);
          3'd4: expect_grants(msg_valid && !eng_valid, own_valid && !eng_valid && !msg_valid, eng_valid);
          default: expect_grants(msg_valid, own_valid && !msg_valid, eng_valid && !msg_valid && !own_valid);
        endcase
      end

      // waits, counted in cycles that offer the request
      if (flush) begin
        own_wait = 0;
        engine_wait = 0;
        message_wait = 0;
      end else begin
        own_wait = own_grant ? 0 : own_wait + int'(own_valid);
        engine_wait = eng_grant ? 0 : engine_wait + int'(eng_valid);
        message_wait = (msg_valid && !msg_grant) ? message_wait + 1 : 0;
        if (msg_valid && !msg_grant) begin
          refused[grid_cycle[2:0]]++;
          if (!(grid_cycle[2:0] inside {3'd0, 3'd2, 3'd4}))
            fail("message refused outside frame slots 0, 2 and 4");
        end
      end
      if (own_wait >= 8)
        fail($sformatf("own update refused %0d times", own_wait));
      if (engine_wait >= 8)
        fail($sformatf("engine update refused %0d times", engine_wait));
      if (message_wait > 1)
        fail($sformatf("message refused %0d cycles in a row", message_wait));
      own_wait_most = (own_wait > own_wait_most) ? own_wait : own_wait_most;
      engine_wait_most = (engine_wait > engine_wait_most) ? engine_wait : engine_wait_most;
      message_wait_most = (message_wait > message_wait_most) ? message_wait : message_wait_most;
      if (saturated && msg_valid && own_valid && eng_valid)
        saturated_cycles++;
      if (rd_valid && !flush)
        reads.push_back('{due: cycle + 2, address: rd_addr, value: golden[rd_addr]});
      if (msg_grant) begin
        golden[message.address] ^= message_delta(message.exponent, message.value);
        message.valid = 1'b0;
        updates++;
      end
      if (own_grant) begin
        golden[own.address] ^= own.delta;
        own.valid = 1'b0;
        updates++;
      end
      if (eng_grant) begin
        golden[engine.address] ^= engine.delta;
        engine.valid = 1'b0;
        updates++;
      end
      if (flush) begin
        for (int entry = 0; entry < 128; entry++)
          golden[entry] = '0;
      end

      @(negedge clk);
    end

    summary = 1'b1;
    if (compared < 1000)
      fail($sformatf("only %0d reads compared", compared));
    if (saturated_cycles < 1000)
      fail($sformatf("only %0d cycles with all three sources waiting", saturated_cycles));
    if (own_wait_most != 7 || engine_wait_most != 7 || message_wait_most != 1)
      fail($sformatf("longest waits %0d (own), %0d (engine) and %0d (message), expected 7, 7 and 1 under saturation",
                     own_wait_most, engine_wait_most, message_wait_most));
    if (refused[0] == 0 || refused[2] == 0 || refused[4] == 0)
      fail($sformatf("messages refused %0d, %0d and %0d times in frame slots 0, 2 and 4", refused[0], refused[2],
                     refused[4]));
    if (errors != 0)
      $fatal(1, "mem_frame_arbiter: FAIL, %0d errors", errors);
    $display("mem_frame_arbiter: PASS, %0d reads compared, %0d updates, %0d flushes, %0d saturated cycles, messages refused %0d/%0d/%0d times in frame slots 0/2/4, longest waits %0d (own), %0d (engine), %0d (message)",
             compared, updates, flushes, saturated_cycles, refused[0], refused[2], refused[4], own_wait_most,
             engine_wait_most, message_wait_most);
    $finish;
  end

endmodule

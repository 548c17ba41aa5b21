// Unit bench of the register port and register file with asynchronous clocks and resets.
`timescale 1ns/1ps

module tb_register_port;

  localparam logic [31:0] ID_VALUE = 32'h5CA1_2024;
  localparam int TIMEOUT_MGMT_CYCLES = 200;

  // CLOCKS
  // mgmt_clk is near 200 MHz and drifts against clk, so the crossings see
  // every phase.
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5137 mgmt_clk = ~mgmt_clk;

  // RESETS AS IN THE TOP LEVEL
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic core_rst_sync;
  logic core_rst_stage;
  logic spine_rst;
  logic mgmt_rst;

  reset_sync u_core_reset_sync (.clk(clk), .async_rst_n(rst_n), .sync_rst(core_rst_sync));
  reset_sync u_mgmt_reset_sync (.clk(mgmt_clk), .async_rst_n(mgmt_rst_n), .sync_rst(mgmt_rst));

  always_ff @(posedge clk) begin
    core_rst_stage <= core_rst_sync;
    spine_rst <= core_rst_stage;
  end

  // UNITS UNDER TEST
  logic            reg_req = 1'b0;
  logic            reg_write = 1'b0;
  logic [7:0]      reg_addr = '0;
  logic [31:0]     reg_wdata = '0;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic            access;
  logic            access_write;
  logic [7:0]      access_addr;
  logic [31:0]     access_wdata;
  logic [31:0]     access_rdata;
  logic            aligned = 1'b0;
  logic            alignment_lost;
  logic            block_received = 1'b0;
  logic [5:0]      stat_read = '0;
  logic [5:0]      stat_corrected = '0;
  logic [5:0]      stat_failed = '0;
  logic [5:0][2:0] stat_symbols = '0;
  logic [5:0]      stat_stall = '0;
  logic [5:0]      stat_late = '0;
  logic [5:0][4:0] stat_skip = '0;
  logic [5:0]      stat_drop = '0;
  logic [5:0][5:0] stat_wbq_level = '0;

  register_port u_register_port (
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst     (mgmt_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (spine_rst),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  register_file u_registers (
    .clk            (clk),
    .rst            (spine_rst),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .aligned        (aligned),
    .alignment_lost (alignment_lost),
    .block_received (block_received),
    .stat_read      (stat_read),
    .stat_corrected (stat_corrected),
    .stat_failed    (stat_failed),
    .stat_symbols   (stat_symbols),
    .stat_stall     (stat_stall),
    .stat_late      (stat_late),
    .stat_skip      (stat_skip),
    .stat_drop      (stat_drop),
    .stat_wbq_level (stat_wbq_level)
  );

  // A loss can be forced into the cycle of a register access.
  logic loss_pulse = 1'b0;
  bit   loss_with_access = 1'b0;

  assign alignment_lost = loss_pulse | (loss_with_access & access);

  // MONITORS
  int errors = 0;
  int core_writes = 0;
  int core_accesses = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 30)
      $display("ERROR at %0t: %s", $time, text);
  endtask

  always @(posedge clk) begin
    if (access) begin
      core_accesses++;
      if (access_write)
        core_writes++;
    end
  end

  // reg_rdata must not move while reg_ack is high
  logic        ack_seen = 1'b0;
  logic [31:0] rdata_seen;

  always @(posedge mgmt_clk) begin
    if (ack_seen && reg_ack && reg_rdata != rdata_seen)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_seen, reg_rdata));
    ack_seen <= reg_ack;
    rdata_seen <= reg_rdata;
  end

  // HOST
  // Commands change on the falling edge of mgmt_clk.
  task automatic mgmt_cycles(int count);
    repeat (count) @(negedge mgmt_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic request(bit write, logic [7:0] addr, logic [31:0] wdata);
    @(negedge mgmt_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    if (($urandom % 2) != 0)
      @(negedge mgmt_clk);
    reg_req = 1'b1;
  endtask

  task automatic wait_ack(output logic [31:0] rdata, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (!reg_ack && waited < TIMEOUT_MGMT_CYCLES);
    rdata = reg_rdata;
    timed_out = !reg_ack;
  endtask

  // After the acknowledge the host may change the command before it drops
  // the request.
  task automatic release_request();
    int waited;
    @(negedge mgmt_clk);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
    mgmt_cycles($urandom % 3);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (reg_ack && waited < TIMEOUT_MGMT_CYCLES);
    if (reg_ack)
      fail("reg_ack stayed high after reg_req fell");
  endtask

  task automatic transfer(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    bit timed_out;
    request(write, addr, wdata);
    wait_ack(rdata, timed_out);
    if (timed_out)
      fail($sformatf("no acknowledge for address %h", addr));
    release_request();
  endtask

  task automatic read_expect(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] rdata;
    transfer(1'b0, addr, '0, rdata);
    if (rdata != expected)
      fail($sformatf("%s read %h, expected %h", name, rdata, expected));
  endtask

  task automatic write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    transfer(1'b1, addr, wdata, rdata);
  endtask

  // Port resets at exactly the minimum lengths.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
  endtask

  task automatic mgmt_reset();
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    mgmt_cycles(4);
    mgmt_rst_n = 1'b1;
  endtask

  // STATISTICS DRIVER
  int blocks_sent = 0;
  int read_sent = 0;
  int symbols_sent = 0;
  int skip_sent = 0;
  bit stats_running = 1'b0;

  always @(negedge clk) begin
    if (stats_running) begin
      block_received <= ($urandom % 7) == 0;
      stat_read <= 6'($urandom);
      for (int p = 0; p < 6; p++) begin
        stat_symbols[p] <= 3'($urandom % 5);
        stat_skip[p] <= 5'($urandom % 17);
      end
    end else begin
      block_received <= 1'b0;
      stat_read <= '0;
      stat_symbols <= '0;
      stat_skip <= '0;
    end
  end

  // BLOCKS read while it increments must show the count before the access.
  int          blocks_at_access = -1;
  logic [31:0] blocks_read;

  always @(posedge clk) begin
    if (access && access_addr[7:2] == 6'h04)
      blocks_at_access = blocks_sent;
    blocks_sent += int'(block_received);
    read_sent += $countones(stat_read);
    for (int p = 0; p < 6; p++) begin
      symbols_sent += int'(stat_symbols[p]);
      skip_sent += int'(stat_skip[p]);
    end
  end

  // WBQ_HIGH COLLISIONS
  // A one-cycle occupancy pulse lands before, with or after the write, as
  // seen at the register file's own update stage.
  localparam logic [5:0] PULSE_LEVEL = 6'd33;

  bit wbq_written = 1'b0;
  bit wbq_pulse_kept = 1'b0;
  int wbq_coincidences = 0;

  always @(posedge clk) begin
    if (u_registers.write_wbq_high) begin
      wbq_written = 1'b1;
      if (u_registers.wbq_level == PULSE_LEVEL) begin
        wbq_pulse_kept = 1'b1;
        wbq_coincidences++;
      end
    end else if (wbq_written && u_registers.wbq_level == PULSE_LEVEL) begin
      wbq_pulse_kept = 1'b1;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    bit          timed_out;
    int          writes_before;
    int          before_reset;
    int          after_reset;

    core_cycles(3);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    core_cycles(20);

    // identity, scratch, unmapped addresses, ignored low address bits
    read_expect(8'h00, ID_VALUE, "ID");
    read_expect(8'h03, ID_VALUE, "ID at 0x03");
    read_expect(8'h08, 32'h0, "SCRATCH after reset");
    for (int index = 0; index < 100; index++) begin
      value = $urandom;
      write(8'h08, value);
      read_expect(8'h08, value, "SCRATCH");
    end
    write(8'h0C, 32'hFFFF_FFFF);
    write(8'h3C, 32'hFFFF_FFFF);
    write(8'hFC, 32'hFFFF_FFFF);
    write(8'h10, 32'hFFFF_FFFF);
    read_expect(8'h08, value, "SCRATCH after writes elsewhere");
    read_expect(8'h0C, 32'h0, "0x0C");
    read_expect(8'h3C, 32'h0, "0x3C");
    read_expect(8'hFC, 32'h0, "0xFC");
    read_expect(8'h10, 32'h0, "BLOCKS before any block");
    read_expect(8'h00, ID_VALUE, "ID after a write");

    // STATUS: aligned bit, sticky loss, write-1-to-clear, collision
    aligned = 1'b1;
    core_cycles(4);
    read_expect(8'h04, 32'h1, "STATUS aligned");
    @(negedge clk);
    loss_pulse = 1'b1;
    @(negedge clk);
    loss_pulse = 1'b0;
    read_expect(8'h04, 32'h3, "STATUS after a loss");
    write(8'h04, 32'h1);
    read_expect(8'h04, 32'h3, "STATUS after writing bit 0");
    write(8'h04, 32'h2);
    read_expect(8'h04, 32'h1, "STATUS after clearing bit 1");
    loss_with_access = 1'b1;
    write(8'h04, 32'h2);
    loss_with_access = 1'b0;
    read_expect(8'h04, 32'h3, "STATUS after a clear that met a loss");
    read_expect(8'h34, 32'd2, "ALIGN_LOST");

    // WBQ_HIGH: high mark, clear on any write, same-cycle occupancy kept
    @(negedge clk);
    stat_wbq_level[3] = 6'd41;
    @(negedge clk);
    stat_wbq_level[3] = 6'd0;
    stat_wbq_level[5] = 6'd7;
    core_cycles(6);
    read_expect(8'h38, 32'd41, "WBQ_HIGH");
    write(8'h38, 32'h0);
    read_expect(8'h38, 32'd7, "WBQ_HIGH after a write with occupancy 7");
    stat_wbq_level[5] = 6'd0;
    core_cycles(6);
    write(8'h38, 32'h1234);
    read_expect(8'h38, 32'd0, "WBQ_HIGH after a write with no occupancy");
    for (int index = 0; index < 100; index++) begin
      wbq_written = 1'b0;
      wbq_pulse_kept = 1'b0;
      fork
        write(8'h38, 32'h0);
        begin
          core_cycles($urandom % 10);
          stat_wbq_level[2] = PULSE_LEVEL;
          @(negedge clk);
          stat_wbq_level[2] = 6'd0;
        end
      join
      core_cycles(6);
      read_expect(8'h38, wbq_pulse_kept ? 32'(PULSE_LEVEL) : 32'd0, "WBQ_HIGH around a write");
      write(8'h38, 32'h0);
    end
    if (wbq_coincidences == 0)
      fail("no occupancy pulse met a write of WBQ_HIGH");

    // counters summed over partitions, and a read during increments
    stats_running = 1'b1;
    for (int index = 0; index < 40; index++) begin
      transfer(1'b0, 8'h10, '0, blocks_read);
      if (int'(blocks_read) != blocks_at_access)
        fail($sformatf("BLOCKS read %0d, %0d blocks before the access", blocks_read, blocks_at_access));
      core_cycles($urandom % 13);
    end
    stats_running = 1'b0;
    core_cycles(10);
    read_expect(8'h10, 32'(blocks_sent), "BLOCKS");
    read_expect(8'h14, 32'(read_sent), "DECODED");
    read_expect(8'h20, 32'(symbols_sent), "SYMBOLS");
    read_expect(8'h2C, 32'(skip_sent), "SKIPPED");

    // a core reset at the minimum length clears the core side
    write(8'h08, 32'hA5A5_A5A5);
    core_reset();
    core_cycles(12);
    read_expect(8'h10, 32'h0, "BLOCKS after core reset");
    read_expect(8'h08, 32'h0, "SCRATCH after core reset");
    read_expect(8'h34, 32'h0, "ALIGN_LOST after core reset");
    read_expect(8'h04, 32'h1, "STATUS after core reset");

    // a request during a core reset waits and is served with the values after it
    write(8'h08, 32'h1111_2222);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(4);
    request(1'b0, 8'h08, '0);
    mgmt_cycles(6);
    if (reg_ack)
      fail("reg_ack rose while the core was in reset");
    rst_n = 1'b1;
    wait_ack(rdata, timed_out);
    if (timed_out || rdata != 32'h0)
      fail($sformatf("read during core reset returned %h, timed out %0d", rdata, timed_out));
    release_request();

    // an access acknowledged before a core reset keeps its data
    write(8'h08, 32'h3333_4444);
    request(1'b0, 8'h08, '0);
    wait_ack(rdata, timed_out);
    core_reset();
    core_cycles(20);
    if (!reg_ack || reg_rdata != 32'h3333_4444)
      fail($sformatf("acknowledged read lost over a core reset: ack %0d data %h", reg_ack, reg_rdata));
    release_request();
    read_expect(8'h08, 32'h0, "SCRATCH after the reset");

    // a request that falls during a core reset is completed afterwards
    write(8'h08, 32'h5555_6666);
    request(1'b0, 8'h08, '0);
    wait_ack(rdata, timed_out);
    @(negedge clk);
    rst_n = 1'b0;
    mgmt_cycles(1);
    reg_req = 1'b0;
    mgmt_cycles(3);
    rst_n = 1'b1;
    mgmt_cycles(8);
    if (reg_ack)
      fail("reg_ack still high after a request that fell during a core reset");
    read_expect(8'h00, ID_VALUE, "ID after a request fell during a core reset");

    // reads that overlap a core reset at random points return one value or the other
    before_reset = 0;
    after_reset = 0;
    for (int index = 0; index < 60; index++) begin
      write(8'h08, 32'hC3C3_3C3C);
      fork
        begin
          core_cycles($urandom % 24);
          request(1'b0, 8'h08, '0);
        end
        begin
          core_cycles($urandom % 24);
          core_reset();
        end
      join
      wait_ack(rdata, timed_out);
      if (timed_out || (rdata != 32'hC3C3_3C3C && rdata != 32'h0))
        fail($sformatf("read overlapping a core reset returned %h, timed out %0d", rdata, timed_out));
      if (rdata == 32'h0)
        after_reset++;
      else
        before_reset++;
      release_request();
      core_cycles(12);
    end
    if (before_reset == 0 || after_reset == 0)
      fail($sformatf("overlapping reads gave %0d values from before and %0d from after the reset",
                     before_reset, after_reset));

    // a management reset while the host holds the request repeats the access
    for (int index = 0; index < 30; index++) begin
      value = $urandom;
      writes_before = core_writes;
      request(1'b1, 8'h08, value);
      mgmt_cycles($urandom % 4);
      mgmt_reset();
      if (reg_ack || reg_rdata != 32'h0)
        fail("reg_ack or reg_rdata not cleared by the management reset");
      wait_ack(rdata, timed_out);
      if (timed_out)
        fail("no acknowledge after a management reset");
      release_request();
      if (core_writes - writes_before < 1 || core_writes - writes_before > 2)
        fail($sformatf("%0d writes for one request across a management reset", core_writes - writes_before));
      read_expect(8'h08, value, "SCRATCH written across a management reset");
    end

    // a request abandoned in a management reset leaves the port usable
    for (int index = 0; index < 30; index++) begin
      request(1'b0, 8'h00, '0);
      mgmt_cycles($urandom % 4);
      @(negedge mgmt_clk);
      mgmt_rst_n = 1'b0;
      reg_req = 1'b0;
      mgmt_cycles(4);
      mgmt_rst_n = 1'b1;
      mgmt_cycles(1);
      read_expect(8'h00, ID_VALUE, "ID after an abandoned request");
    end

    // decoding side keeps counting through a management reset
    blocks_sent = 0;
    stats_running = 1'b1;
    mgmt_reset();
    core_cycles(50);
    stats_running = 1'b0;
    core_cycles(10);
    read_expect(8'h10, 32'(blocks_sent), "BLOCKS across a management reset");

    $display("register port: %0d core accesses, %0d writes, overlapping reads %0d before and %0d after reset, %0d WBQ_HIGH collisions",
             core_accesses, core_writes, before_reset, after_reset, wbq_coincidences);
    if (errors != 0)
      $fatal(1, "FAIL tb_register_port: %0d errors", errors);
    $display("PASS tb_register_port");
    $finish;
  end

endmodule

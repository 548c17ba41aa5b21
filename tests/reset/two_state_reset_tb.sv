// Two-state run of a long core reset with the core acknowledge deposited at power-up.

`timescale 1ns/1ps

module two_state_reset_tb;

  // Generated per level: CORE_ACK_STATE and REQUEST_STATE name the state of
  // the two flops, and the _INVERTED flags give their polarity.
  `include "register_port_flops.svh"

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real MGMT_PERIOD_NS = 5.0;
  localparam real MGMT_PHASE_NS = 1.3;        // first mgmt_clk edge, off the clk grid
  localparam int CORE_RESET_CYCLES = 8;
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int CORE_RELEASE_CYCLE = 5;      // after the cycle in which rst_n rises
  localparam real HOLD_CHECK_NS = 10.0;       // the core reset holds the port from here on
  localparam int TRANSFER_LIMIT = 100;        // mgmt_clk cycles
  localparam real RUN_LIMIT_NS = 2000.0;
  localparam int REPORT_LIMIT = 8;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;
  localparam logic [31:0] SCRATCH_VALUE = 32'hA5C3_0F96;

  logic         clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         out_valid;
  logic         out_start;
  logic [127:0] out_data;
  logic [6:0]   scan_out;

  staircase_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (1'b0),
    .in_start   (1'b0),
    .in_data    (128'd0),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_data   (out_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (7'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(MGMT_PHASE_NS);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_NS / 2);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD_NS / 2);
    end
  end

  // DEPOSIT
  // The port's core side runs from its drawn start state until the core
  // reset reaches it at about 6.5 ns, and most draws clear or set the
  // acknowledge in that time. The deposit is therefore forced from time 0
  // and released at 10 ns, when the reset holds the port, so the value
  // under test is the one that the reset finds. +core_ack_hold_ns=0 makes
  // it a plain deposit in the first time step.
  int  core_ack_deposit = -1;
  real core_ack_hold_ns = HOLD_CHECK_NS;
  bit  core_ack_power_up;
  bit  reg_ack_power_up;
  int  id_value = 32'h5CA1_2024;

  function automatic bit core_ack_now();
    return `CORE_ACK_STATE ^ `CORE_ACK_INVERTED;
  endfunction

  function automatic bit request_now();
    return `REQUEST_STATE ^ `REQUEST_INVERTED;
  endfunction

  initial begin
    void'($value$plusargs("core_ack=%d", core_ack_deposit));
    void'($value$plusargs("core_ack_hold_ns=%f", core_ack_hold_ns));
    void'($value$plusargs("id_value=%h", id_value));
    if (core_ack_deposit != 0 && core_ack_deposit != 1)
      $fatal(1, "FAIL: +core_ack=0 or +core_ack=1 is required");
    if (core_ack_hold_ns > HOLD_CHECK_NS)
      $fatal(1, "FAIL: the deposit may be held until %0.1f ns at most", HOLD_CHECK_NS);
    if (core_ack_hold_ns > 0.0) begin
      force `CORE_ACK_STATE = core_ack_deposit[0] ^ `CORE_ACK_INVERTED;
      #0.001;
      core_ack_power_up = core_ack_now();
      reg_ack_power_up = reg_ack;
      #(core_ack_hold_ns - 0.001);
      release `CORE_ACK_STATE;
    end else begin
      `CORE_ACK_STATE = core_ack_deposit[0] ^ `CORE_ACK_INVERTED;
      #0.001;
      core_ack_power_up = core_ack_now();
      reg_ack_power_up = reg_ack;
    end
  end

  // RESETS
  int  core_reset_cycles = 40;
  bit  core_left_reset;
  bit  mgmt_released;
  real core_left_reset_ns;
  bit  core_ack_held;
  bit  core_ack_at_release;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    if (core_reset_cycles < CORE_RESET_CYCLES)
      $fatal(1, "FAIL: the core reset is held for less than its minimum length");
    fork
      begin
        #(core_reset_cycles * CLK_PERIOD_NS);
        rst_n = 1'b1;
        repeat (CORE_RELEASE_CYCLE) @(posedge clk);
        core_left_reset = 1'b1;
        core_left_reset_ns = $realtime;
        core_ack_at_release = core_ack_now();
      end
      begin
        #(MGMT_RESET_CYCLES * MGMT_PERIOD_NS);
        mgmt_rst_n = 1'b1;
        mgmt_released = 1'b1;
      end
      begin
        #(HOLD_CHECK_NS + CLK_PERIOD_NS);
        core_ack_held = core_ack_now();
      end
    join
  end

  // PORT MONITOR
  // Sampled on the falling mgmt_clk edge from the release of the management
  // reset, by which time that reset has cleared reg_ack and reg_rdata.
  int  mgmt_cycle;
  int  reset_cycles_checked;
  int  reset_errors;
  int  quiet_cycles;
  int  quiet_errors;
  int  protocol_errors;
  int  first_ack_cycle = -1;
  real first_ack_ns = -1.0;
  real request_seen_ns = -1.0;
  bit  request_in_reset;
  logic reg_ack_last = 1'b0;

  always @(negedge mgmt_clk) begin
    if (mgmt_released) begin
      mgmt_cycle++;
      if (!core_left_reset) begin
        reset_cycles_checked++;
        if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
          if (reset_errors++ < REPORT_LIMIT)
            $display("ERROR at %0.1f ns: reg_ack %b reg_rdata %h with the core in reset", $realtime,
                     reg_ack, reg_rdata);
        end
      end
      if (first_ack_cycle < 0) begin
        if (reg_ack === 1'b0) begin
          quiet_cycles++;
        end else begin
          first_ack_cycle = mgmt_cycle;
          first_ack_ns = $realtime;
          if (reg_ack !== 1'b1 || reg_req !== 1'b1 || !core_left_reset) begin
            quiet_errors++;
            $display("ERROR at %0.1f ns: first reg_ack %b with reg_req %b, core %s", $realtime, reg_ack,
                     reg_req, core_left_reset ? "out of reset" : "in reset");
          end
        end
      end
      if (reg_ack === 1'b1 && reg_ack_last !== 1'b1 && reg_req !== 1'b1) begin
        if (protocol_errors++ < REPORT_LIMIT)
          $display("ERROR at %0.1f ns: reg_ack rose with no request", $realtime);
      end
      reg_ack_last = reg_ack;
    end
  end

  always @(posedge clk) begin
    if (request_seen_ns < 0 && request_now() === 1'b1 && mgmt_released) begin
      request_seen_ns = $realtime;
      request_in_reset = !core_left_reset;
    end
  end

  // TRANSFERS
  // Four-phase: raise the request, wait for the acknowledge, take the read
  // data, drop the request and wait for the acknowledge to fall. Inputs are
  // driven with nonblocking writes, so the monitor on the same edge still
  // sees the values of the cycle before.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit served);
    int waited;
    served = 0;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TRANSFER_LIMIT);
    if (reg_ack !== 1'b1)
      return;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < TRANSFER_LIMIT);
    served = (reg_ack === 1'b0);
  endtask

  int errors;

  function automatic void check(input bit passed, input string message);
    if (!passed)
      errors++;
    $display("%s %s", passed ? "PASS" : "FAIL", message);
  endfunction

  real  request_ns;
  bit   requested_in_reset;
  bit   served;
  logic [31:0] read_data;
  bit   transfers_done;

  initial begin
    wait (mgmt_released);
    @(negedge mgmt_clk);

    // Write raised in core reset
    request_ns = $realtime;
    requested_in_reset = !core_left_reset;
    transfer(1'b1, ADDR_SCRATCH, SCRATCH_VALUE, read_data, served);
    check(requested_in_reset,
          $sformatf("core reset: write raised at %0.1f ns, the core leaves reset at %0.1f ns", request_ns,
                    core_left_reset_ns));
    check(served && first_ack_ns > core_left_reset_ns,
          $sformatf("write scratch: acknowledged at %0.1f ns, mgmt_clk cycle %0d, %0.1f ns after the core left reset",
                    first_ack_ns, first_ack_cycle, first_ack_ns - core_left_reset_ns));

    // Read back, then the fixed ID
    if (served) begin
      transfer(1'b0, ADDR_SCRATCH, '0, read_data, served);
      check(served && read_data === SCRATCH_VALUE,
            $sformatf("read scratch: %h, expected %h", read_data, SCRATCH_VALUE));
    end
    if (served) begin
      transfer(1'b0, ADDR_ID, '0, read_data, served);
      check(served && read_data === id_value[31:0],
            $sformatf("read ID: %h, expected %h", read_data, id_value[31:0]));
    end
    transfers_done = served;
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    check(0, $sformatf("run limit: not finished at %0.1f ns", $realtime));
    finish_run();
  end

  // RESULT
  task automatic finish_run();
    $display("INFO core_ack deposited %0d, held until %0.1f ns, read %b at power-up, %b at %0.1f ns and %b %s",
             core_ack_deposit, core_ack_hold_ns, core_ack_power_up, core_ack_held, HOLD_CHECK_NS + CLK_PERIOD_NS,
             core_ack_at_release, "when the core left reset");
    $display("INFO reg_ack %b at power-up; request passed to the core side at %0.1f ns, %s",
             reg_ack_power_up, request_seen_ns,
             request_seen_ns < 0 ? "never" : request_in_reset ? "with the core in reset" : "after the core left reset");
    check(core_ack_power_up == core_ack_deposit[0] && core_ack_held == core_ack_deposit[0]
            && core_ack_at_release == core_ack_deposit[0],
          $sformatf("deposit: core_ack held at %0d through the core reset", core_ack_deposit));
    check(reset_cycles_checked > 0 && reset_errors == 0,
          $sformatf("in reset: reg_ack low and reg_rdata zero on all %0d mgmt_clk cycles", reset_cycles_checked));
    check(first_ack_cycle > 0 && quiet_errors == 0,
          $sformatf("quiet: reg_ack low on the %0d mgmt_clk cycles before the first transfer was served",
                    quiet_cycles));
    check(protocol_errors == 0, "protocol: reg_ack rose only on a request");
    check(transfers_done, "transfers: all three served");
    if (errors > 0)
      $error("FAIL two_state_reset_tb core_ack=%0d, %0d errors", core_ack_deposit, errors);
    else
      $display("PASS two_state_reset_tb core_ack=%0d", core_ack_deposit);
    $finish;
  endtask

endmodule

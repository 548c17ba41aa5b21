// Four-state check that both resets, at their minimum lengths, clear every control output.

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real MGMT_PERIOD_NS = 5.0;
  localparam real MGMT_PHASE_NS = 1.3;        // first mgmt_clk edge, off the clk grid
  localparam int CORE_RESET_CYCLES = 8;
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int CORE_RELEASE_CYCLE = 5;      // after the cycle in which rst_n rises
  localparam int BLOCK_BEATS = 576;
  localparam int REPORT_LIMIT = 8;

  logic         clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_start;
  logic [127:0] out_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [6:0]   scan_out;

  staircase_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_data   (out_data),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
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

  // RESETS
  // Both resets are low from time 0 and each is held for exactly its
  // minimum length in time, unless a plusarg holds one longer.
  int idle_blocks = 6;
  int core_reset_cycles = CORE_RESET_CYCLES;
  int mgmt_reset_cycles = MGMT_RESET_CYCLES;
  bit core_released;
  bit mgmt_released;

  initial begin
    void'($value$plusargs("idle_blocks=%d", idle_blocks));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("mgmt_reset_cycles=%d", mgmt_reset_cycles));
    if (core_reset_cycles < CORE_RESET_CYCLES || mgmt_reset_cycles < MGMT_RESET_CYCLES)
      $fatal(1, "FAIL: a reset is held for less than its minimum length");
    fork
      begin
        #(core_reset_cycles * CLK_PERIOD_NS);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(mgmt_reset_cycles * MGMT_PERIOD_NS);
        mgmt_rst_n = 1'b1;
        mgmt_released = 1'b1;
      end
    join
  end

  // IDLE INGEST
  // The stream stays idle, with data that changes, so no block is ever
  // received and the output must stay invalid and zero.
  always @(negedge clk)
    in_data <= {$urandom, $urandom, $urandom, $urandom};

  // CORE OUTPUTS
  // Samples are taken on the falling edge. The check starts in the fifth
  // cycle after the one in which rst_n rises, when the core leaves reset.
  int core_cycle;
  int core_checked;
  int core_errors;
  int first_known_valid = -1;
  bit started_unknown;

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle == 1)
      started_unknown = $isunknown(out_valid);
    if (first_known_valid < 0 && !$isunknown(out_valid))
      first_known_valid = core_cycle;
  end

  initial begin
    wait (core_released);
    repeat (CORE_RELEASE_CYCLE) @(posedge clk);
    repeat (idle_blocks * BLOCK_BEATS) begin
      @(negedge clk);
      core_checked++;
      if ($isunknown({out_valid, out_start})) begin
        if (core_errors++ < REPORT_LIMIT)
          $display("ERROR at %0.1f ns: out_valid %b out_start %b", $realtime, out_valid, out_start);
      end else if (out_valid !== 1'b0 || out_start !== 1'b0) begin
        if (core_errors++ < REPORT_LIMIT)
          $display("ERROR at %0.1f ns: out_valid %b out_start %b with no block received", $realtime,
                   out_valid, out_start);
      end else if (out_data !== '0) begin
        if (core_errors++ < REPORT_LIMIT)
          $display("ERROR at %0.1f ns: out_data %h while out_valid is 0", $realtime, out_data);
      end
    end
    finish_run();
  end

  // MANAGEMENT OUTPUTS
  int mgmt_checked;
  int mgmt_errors;

  initial begin
    wait (mgmt_released);
    @(posedge mgmt_clk);
    forever begin
      @(negedge mgmt_clk);
      mgmt_checked++;
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        if (mgmt_errors++ < REPORT_LIMIT)
          $display("ERROR at %0.1f ns: reg_ack %b reg_rdata %h", $realtime, reg_ack, reg_rdata);
      end else if (reg_ack !== 1'b0) begin
        if (mgmt_errors++ < REPORT_LIMIT)
          $display("ERROR at %0.1f ns: reg_ack high with no request", $realtime);
      end
    end
  end

  // RESULT
  task automatic finish_run();
    bit failed;
    failed = 0;
    if (!started_unknown) begin
      $display("ERROR out_valid was %b in the first cycle, so the run did not start from X", out_valid);
      failed = 1;
    end
    if (core_errors > 0 || mgmt_errors > 0 || mgmt_checked == 0)
      failed = 1;
    $display("%s core: %0d clk cycles checked, %0d errors, out_valid known from cycle %0d",
             core_errors ? "FAIL" : "PASS", core_checked, core_errors, first_known_valid);
    $display("%s management: %0d mgmt_clk cycles checked, %0d errors",
             mgmt_errors || mgmt_checked == 0 ? "FAIL" : "PASS", mgmt_checked, mgmt_errors);
    if (failed)
      $error("FAIL reset_tb");
    else
      $display("PASS reset_tb");
    $finish;
  endtask

endmodule

// Shift test of the stitched scan chains of a placed netlist.

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 7;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 8;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef TOP_LEVEL
  staircase_decoder dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .mgmt_clk(shift_clk),
    .mgmt_rst_n(1'b1),
    .in_valid(1'b0),
    .in_start(1'b0),
    .in_data('0),
    .out_valid(),
    .out_start(),
    .out_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  decoder_partition dut (
    .clk(shift_clk),
    .rst(1'b0),
    .part_id('0),
    .ing_valid(1'b0),
    .ing_data('0),
    .ing_cycle('0),
    .ing_block('0),
    .ing_owner('0),
    .ing_index('0),
    .ing_beat('0),
    .seq_pass_start(1'b0),
    .seq_pass_id('0),
    .seq_pair_slot('0),
    .seq_pair_valid(1'b0),
    .seq_flush(1'b0),
    .egr_valid(),
    .egr_data(),
    .msg_tx_valid(),
    .msg_tx_data(),
    .msg_tx_credit('0),
    .msg_rx_valid(1'b0),
    .msg_rx_data('0),
    .msg_rx_credit(),
    .stat_read(),
    .stat_corrected(),
    .stat_failed(),
    .stat_symbols(),
    .stat_stall(),
    .stat_late(),
    .stat_skip(),
    .stat_drop(),
    .stat_wbq_level(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(SHIFT_PERIOD_NS / 2) shift_clk = ~shift_clk;

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit invert [CHAINS];
  int compare_bits = 0;
  int cycles = 0;

  // SHIFT AND COMPARE
  // Bit k of a pattern is driven before rising edge k+1, and the output is
  // sampled on the falling edge after each rising edge. Every flop starts at
  // X, so a chain's output must stay X until the first bit has passed all of
  // its flops, and must then repeat the pattern. Unless +compare_bits says
  // otherwise, as many bits are compared as the longest chain has flops.
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int first_known [CHAINS];

  initial begin
    int chains;
    int failed_chains;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "FAIL: +chains must be given and match the %0d chains of the design", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "FAIL: +length%0d is missing", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "FAIL: +invert%0d is missing", chain);
      invert[chain] = value[0];
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    if (!$value$plusargs("compare_bits=%d", compare_bits) || compare_bits < 1)
      compare_bits = cycles;
    cycles += compare_bits - 1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][0];
    end

    for (int shifts = 1; shifts <= cycles; shifts++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed))
          first_known[chain] = shifts;
        if (shifts < length[chain]) begin
          if (!$isunknown(observed) && errors[chain]++ < REPORT_LIMIT)
            $display("ERROR chain %0d: output %b after %0d shifts, before the first bit can pass its %0d flops",
                     chain, observed, shifts, length[chain]);
        end else begin
          logic expected;
          expected = pattern[chain][shifts - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (observed !== expected && errors[chain]++ < REPORT_LIMIT)
            $display("ERROR chain %0d: output %b after %0d shifts, expected %b (bit %0d of the pattern)",
                     chain, observed, shifts, expected, shifts - length[chain]);
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][shifts];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %s output, %0d bits compared", chain, length[chain],
                 invert[chain] ? "inverted" : "true", compared[chain]);
      end else begin
        failed_chains++;
        if (first_known[chain] < 0)
          $display("FAIL chain %0d: %0d errors, output never known", chain, errors[chain]);
        else
          $display("FAIL chain %0d: %0d errors, first known output after %0d shifts, expected after %0d",
                   chain, errors[chain], first_known[chain], length[chain]);
      end
    end
    if (failed_chains > 0)
      $error("FAIL scan_shift_tb: %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("PASS scan_shift_tb: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule

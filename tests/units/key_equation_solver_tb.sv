// Unit bench of the key equation solver against the reference riBM vectors.
`timescale 1ns / 1ps

module key_equation_solver_tb;

  localparam int LATENCY = 10;
  localparam int TAG_WIDTH = 16;
  localparam int MAX_VECTORS = 4096;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 in_valid = 1'b0;
  logic [63:0]          in_syndromes = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [39:0]          out_lambda;
  logic [31:0]          out_omega;
  logic [TAG_WIDTH-1:0] out_tag;

  always #0.5 clk = ~clk;

  key_equation_solver #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_syndromes (in_syndromes),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_lambda   (out_lambda),
    .out_omega    (out_omega),
    .out_tag      (out_tag)
  );

  // VECTORS
  logic [63:0] vector_syndromes [MAX_VECTORS];
  logic [39:0] vector_lambda [MAX_VECTORS];
  logic [31:0] vector_omega [MAX_VECTORS];
  int          vector_count;
  string       vector_file;

  initial begin
    int handle;
    int fields;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "solver.vec";
    handle = $fopen(vector_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", vector_file);
    vector_count = 0;
    while (vector_count < MAX_VECTORS) begin
      fields = $fscanf(handle, "%h %h %h\n", vector_syndromes[vector_count],
                       vector_lambda[vector_count], vector_omega[vector_count]);
      if (fields != 3)
        break;
      vector_count++;
    end
    $fclose(handle);
    if (vector_count == 0)
      $fatal(1, "no vectors in %s", vector_file);
  end

  // STIMULUS
  // Pulses are spaced at the minimum of 8 cycles half of the time, and up
  // to 20 otherwise. The plusarg close_pulse sends one pulse too early.
  int cycle = 0;
  int issued = 0;
  int next_issue = 6;
  int issue_cycle [MAX_VECTORS];
  bit close_pulse;

  initial close_pulse = $test$plusargs("close_pulse");

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4)
      rst <= 1'b0;
    in_valid <= 1'b0;
    if (cycle == next_issue && issued < vector_count) begin
      in_valid <= 1'b1;
      in_syndromes <= vector_syndromes[issued];
      in_tag <= TAG_WIDTH'(issued);
      issue_cycle[issued] <= cycle + 1;
      issued <= issued + 1;
      if (close_pulse && issued == 3)
        next_issue <= cycle + 7;
      else if ($urandom_range(1, 0) == 0)
        next_issue <= cycle + 8;
      else
        next_issue <= cycle + $urandom_range(20, 9);
    end
  end

  // CHECKS
  int checked = 0;
  int failures = 0;
  logic [39:0] held_lambda;
  logic [31:0] held_omega;
  logic [TAG_WIDTH-1:0] held_tag;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (checked < issued && cycle > issue_cycle[checked] + LATENCY && !out_valid) begin
        fail($sformatf("vector %0d: no out_valid %0d cycles after in_valid", checked, LATENCY));
        checked <= checked + 1;
      end else if (out_valid) begin
        if (checked >= issued) begin
          fail("out_valid without a codeword in flight");
        end else begin
          if (cycle != issue_cycle[checked] + LATENCY)
            fail($sformatf("vector %0d: latency %0d, expected %0d", checked,
                           cycle - issue_cycle[checked], LATENCY));
          if (out_tag != TAG_WIDTH'(checked))
            fail($sformatf("vector %0d: tag %0h", checked, out_tag));
          if (out_lambda != vector_lambda[checked] || out_omega != vector_omega[checked])
            fail($sformatf("vector %0d: lambda %010h omega %08h, expected %010h %08h", checked,
                           out_lambda, out_omega, vector_lambda[checked], vector_omega[checked]));
          checked <= checked + 1;
        end
        held_lambda <= out_lambda;
        held_omega <= out_omega;
        held_tag <= out_tag;
      end else if (checked > 0) begin
        if (out_lambda != held_lambda || out_omega != held_omega || out_tag != held_tag)
          fail("outputs changed while out_valid was low");
      end
    end
  end

  // END OF TEST
  always @(posedge clk) begin
    if (vector_count > 0 && checked == vector_count) begin
      if (failures != 0)
        $fatal(1, "key_equation_solver: %0d failures in %0d vectors", failures, checked);
      $display("PASS key_equation_solver: %0d vectors, latency %0d", checked, LATENCY);
      $finish;
    end
    if (cycle > 40 * MAX_VECTORS)
      $fatal(1, "timeout after %0d of %0d vectors", checked, vector_count);
  end

endmodule

// Unit bench of the Chien and Forney unit at every legal CHIEN_WIDTH against the reference vectors.
`timescale 1ns / 1ps

module chien_forney_tb;

  localparam int TAG_WIDTH = 16;
  localparam int MAX_VECTORS = 4096;
  localparam int FIRST_WIDTH = 24;
  localparam int WIDTHS = 9;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 in_valid = 1'b0;
  logic [39:0]          in_lambda = '0;
  logic [31:0]          in_omega = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;

  always #0.5 clk = ~clk;

  // VECTORS
  logic [39:0] vector_lambda [MAX_VECTORS];
  logic [31:0] vector_omega [MAX_VECTORS];
  logic [3:0]  vector_degree [MAX_VECTORS];
  logic [3:0]  vector_roots [MAX_VECTORS];
  logic [31:0] vector_positions [MAX_VECTORS];
  logic [31:0] vector_values [MAX_VECTORS];
  logic [3:0]  vector_errors [MAX_VECTORS];
  logic [31:0] vector_error_positions [MAX_VECTORS];
  logic [31:0] vector_error_values [MAX_VECTORS];
  int          vector_count;
  string       vector_file;

  initial begin
    int handle;
    int fields;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "chien.vec";
    handle = $fopen(vector_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", vector_file);
    vector_count = 0;
    while (vector_count < MAX_VECTORS) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n",
                       vector_lambda[vector_count], vector_omega[vector_count],
                       vector_degree[vector_count], vector_roots[vector_count],
                       vector_positions[vector_count], vector_values[vector_count],
                       vector_errors[vector_count], vector_error_positions[vector_count],
                       vector_error_values[vector_count]);
      if (fields != 9)
        break;
      vector_count++;
    end
    $fclose(handle);
    if (vector_count == 0)
      $fatal(1, "no vectors in %s", vector_file);
  end

  // STIMULUS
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
      in_lambda <= vector_lambda[issued];
      in_omega <= vector_omega[issued];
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

  // ONE CHECKER PER WIDTH
  logic [WIDTHS-1:0] width_done;
  int                width_failures [WIDTHS];

  for (genvar index = 0; index < WIDTHS; index++) begin : g_width
    localparam int WIDTH = FIRST_WIDTH + index;
    localparam int LATENCY = (192 + WIDTH - 1) / WIDTH + 5;

    logic                 out_valid;
    logic [2:0]           out_degree;
    logic [2:0]           out_roots;
    logic [31:0]          out_positions;
    logic [31:0]          out_values;
    logic [TAG_WIDTH-1:0] out_tag;
    logic [2:0]           held_degree;
    logic [2:0]           held_roots;
    logic [31:0]          held_positions;
    logic [31:0]          held_values;
    logic [TAG_WIDTH-1:0] held_tag;
    int                   checked = 0;
    int                   failures = 0;

    assign width_done[index] = vector_count > 0 && checked == vector_count;
    assign width_failures[index] = failures;

    chien_forney #(
      .CHIEN_WIDTH (WIDTH),
      .TAG_WIDTH   (TAG_WIDTH)
    ) dut (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (in_valid),
      .in_lambda     (in_lambda),
      .in_omega      (in_omega),
      .in_tag        (in_tag),
      .out_valid     (out_valid),
      .out_degree    (out_degree),
      .out_roots     (out_roots),
      .out_positions (out_positions),
      .out_values    (out_values),
      .out_tag       (out_tag)
    );

    initial begin
      if (dut.LATENCY != LATENCY)
        $fatal(1, "width %0d: LATENCY is %0d, expected %0d", WIDTH, dut.LATENCY, LATENCY);
    end

    function automatic void fail(input string message);
      failures++;
      if (failures <= 10)
        $display("FAIL width %0d cycle %0d: %s", WIDTH, cycle, message);
    endfunction

    always @(posedge clk) begin
      int vector;
      vector = checked;
      if (!rst) begin
        if (vector < issued && cycle > issue_cycle[vector] + LATENCY && !out_valid) begin
          fail($sformatf("vector %0d: no out_valid %0d cycles after in_valid", vector, LATENCY));
          checked <= vector + 1;
        end else if (out_valid) begin
          if (vector >= issued) begin
            fail("out_valid without a codeword in flight");
          end else begin
            if (cycle != issue_cycle[vector] + LATENCY)
              fail($sformatf("vector %0d: latency %0d, expected %0d", vector,
                             cycle - issue_cycle[vector], LATENCY));
            if (out_tag != TAG_WIDTH'(vector))
              fail($sformatf("vector %0d: tag %0h", vector, out_tag));
            if (out_degree != vector_degree[vector][2:0] || out_roots != vector_roots[vector][2:0])
              fail($sformatf("vector %0d: degree %0d roots %0d, expected %0d %0d", vector,
                             out_degree, out_roots, vector_degree[vector], vector_roots[vector]));
            if (out_positions != vector_positions[vector] || out_values != vector_values[vector])
              fail($sformatf("vector %0d: positions %08h values %08h, expected %08h %08h", vector,
                             out_positions, out_values, vector_positions[vector], vector_values[vector]));
            if (vector_errors[vector] >= 4'd1 && vector_errors[vector] <= 4'd4
                && (out_roots != vector_errors[vector][2:0] || out_degree != vector_errors[vector][2:0]
                    || out_positions != vector_error_positions[vector]
                    || out_values != vector_error_values[vector]))
              fail($sformatf("vector %0d: %0d injected errors at %08h values %08h not found", vector,
                             vector_errors[vector], vector_error_positions[vector],
                             vector_error_values[vector]));
            checked <= vector + 1;
          end
          held_degree <= out_degree;
          held_roots <= out_roots;
          held_positions <= out_positions;
          held_values <= out_values;
          held_tag <= out_tag;
        end else if (vector > 0) begin
          if (out_degree != held_degree || out_roots != held_roots || out_positions != held_positions
              || out_values != held_values || out_tag != held_tag)
            fail("outputs changed while out_valid was low");
        end
      end
    end
  end

  // END OF TEST
  always @(posedge clk) begin
    int total_failures;
    total_failures = 0;
    for (int index = 0; index < WIDTHS; index++)
      total_failures += width_failures[index];
    if (&width_done) begin
      if (total_failures != 0)
        $fatal(1, "chien_forney: %0d failures over %0d widths", total_failures, WIDTHS);
      $display("PASS chien_forney: %0d vectors at each CHIEN_WIDTH from %0d to %0d", vector_count,
               FIRST_WIDTH, FIRST_WIDTH + WIDTHS - 1);
      $finish;
    end
    if (cycle > 40 * MAX_VECTORS)
      $fatal(1, "timeout");
  end

endmodule

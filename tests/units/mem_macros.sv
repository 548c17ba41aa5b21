`timescale 1ns/1ps

module mem_macros_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICES

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  sram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  logic        file_read_enable;
  logic [6:0]  file_read_address;
  logic [63:0] file_read_data;
  logic        file_write_enable;
  logic [6:0]  file_write_address;
  logic [63:0] file_write_data;

  regfile_128x64 u_file (
    .clk           (clk),
    .read_enable   (file_read_enable),
    .read_address  (file_read_address),
    .read_data     (file_read_data),
    .write_enable  (file_write_enable),
    .write_address (file_write_address),
    .write_data    (file_write_data)
  );

  logic gate_enable;
  logic gate_test_mode;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (gate_test_mode),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges <= gated_edges + 1;

  // REFERENCE

  logic [63:0] ram_model [256];
  logic [63:0] file_model [128];
  logic [63:0] ram_expected;
  logic [63:0] file_expected;
  int          errors = 0;
  int          expected_edges = 0;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ram_enable = 1'b0;
    ram_write = 1'b0;
    file_read_enable = 1'b0;
    file_write_enable = 1'b0;
    gate_enable = 1'b0;
    gate_test_mode = 1'b0;

    // fill both memories
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = 8'(address);
      ram_write_data = random_word();
      ram_model[address] = ram_write_data;
      file_write_enable = address < 128;
      file_write_address = 7'(address);
      file_write_data = random_word();
      if (address < 128)
        file_model[address] = file_write_data;
    end
    @(negedge clk);
    ram_enable = 1'b0;
    file_write_enable = 1'b0;
    @(negedge clk);
    ram_expected = ram_read_data;
    file_expected = file_read_data;

    // random traffic, checked one cycle after each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      ram_enable = ($urandom % 4) != 0;
      ram_write = ($urandom % 2) == 0;
      ram_address = 8'($urandom % 4);
      if (($urandom % 2) == 0)
        ram_address = 8'($urandom);
      ram_write_data = random_word();
      if (ram_enable) begin
        ram_expected = ram_model[ram_address];
        if (ram_write)
          ram_model[ram_address] = ram_write_data;
      end

      file_read_enable = ($urandom % 4) != 0;
      file_write_enable = ($urandom % 2) == 0;
      file_read_address = 7'($urandom % 4);
      file_write_address = 7'($urandom % 4);
      if (($urandom % 2) == 0)
        file_write_address = file_read_address;
      file_write_data = random_word();
      if (file_read_enable)
        file_expected = file_model[file_read_address];
      if (file_write_enable)
        file_model[file_write_address] = file_write_data;

      gate_enable = ($urandom % 3) == 0;
      gate_test_mode = ($urandom % 16) == 0;
      if (gate_enable || gate_test_mode)
        expected_edges++;

      // a late enable change while the clock is high must not reach the gate
      @(posedge clk);
      #0.2;
      gate_enable = ~gate_enable;
      @(negedge clk);
      gate_enable = ~gate_enable;

      if (ram_read_data !== ram_expected) begin
        errors++;
        if (errors < 10)
          $display("mem_macros: 256x64 read %h, expected %h (cycle %0d)", ram_read_data, ram_expected, cycle);
      end
      if (file_read_data !== file_expected) begin
        errors++;
        if (errors < 10)
          $display("mem_macros: 128x64 read %h, expected %h (cycle %0d)", file_read_data, file_expected, cycle);
      end
    end

    if (gated_edges != expected_edges) begin
      errors++;
      $display("mem_macros: clock gate passed %0d edges, expected %0d", gated_edges, expected_edges);
    end

    if (errors != 0)
      $fatal(1, "mem_macros: FAIL, %0d errors", errors);
    $display("mem_macros: PASS, %0d cycles, %0d gated edges", CYCLES, gated_edges);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module mem_table_forms_tb;

  import gf256_pkg::*;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE

  logic        rst = 1'b1;
  logic        test_mode = 1'b0;   // release 1.1's memory gates its macro clocks
  logic        flush = 1'b0;
  logic [2:0]  part_id = 3'd0;
  logic [9:0]  grid_cycle = 10'd3;
  logic [5:0]  grid_block = 6'd0;
  logic        rd_valid = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        msg_valid = 1'b0;
  logic [6:0]  msg_addr = '0;
  logic [7:0]  msg_exponent = '0;
  logic [7:0]  msg_value = 8'h01;
  logic        msg_grant;
  logic        own_valid = 1'b0;
  logic [6:0]  own_addr = '0;
  logic [63:0] own_delta = '0;
  logic        own_grant;
  logic        eng_valid = 1'b0;
  logic [6:0]  eng_addr = '0;
  logic [63:0] eng_delta = '0;
  logic        eng_grant;

  syndrome_memory dut (.*);

  // FIELD ARITHMETIC

  // built here from the polynomial, apart from the RTL package
  logic [7:0] antilog [510];
  int         logarithm [256];

  function automatic logic [7:0] multiply(logic [7:0] left, logic [7:0] right);
    if (left == 8'h00 || right == 8'h00)
      return 8'h00;
    return antilog[logarithm[left] + logarithm[right]];
  endfunction

  // RUN

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("mem_table_forms: %s", text);
  endtask

  initial begin
    logic [63:0] expected;
    logic [7:0]  inverse;

    antilog[0] = 8'h01;
    for (int power = 1; power < 510; power++)
      antilog[power] = antilog[power - 1][7] ? ((antilog[power - 1] << 1) ^ 8'h1D) : (antilog[power - 1] << 1);
    for (int power = 0; power < 255; power++)
      logarithm[antilog[power]] = power;

    // power vector of every exponent, at the message slot of a frame
    msg_valid = 1'b1;
    for (int exponent = 0; exponent < 256; exponent++) begin
      msg_exponent = 8'(exponent);
      for (int root = 0; root < 8; root++)
        expected[8*root +: 8] = antilog[(exponent * (root + 247)) % 255];
      #0.1;
      if (!msg_grant)
        fail($sformatf("exponent %0d: message not granted", exponent));
      else if (dut.stage_a_delta !== expected)
        fail($sformatf("exponent %0d: power vector %h, expected %h", exponent, dut.stage_a_delta, expected));
    end
    msg_valid = 1'b0;

    // composite-field inverse of every element against the lookup table
    for (int value = 0; value < 256; value++) begin
      inverse = gf_inv_composite(8'(value));
      if (inverse !== gf_inv_lookup(8'(value)))
        fail($sformatf("inverse of %02h is %02h, table %02h", value, inverse, gf_inv_lookup(8'(value))));
      if (value == 0 ? inverse !== 8'h00 : multiply(8'(value), inverse) !== 8'h01)
        fail($sformatf("inverse of %02h is %02h, product %02h", value, inverse, multiply(8'(value), inverse)));
    end

    if (errors != 0)
      $fatal(1, "mem_table_forms: FAIL, %0d errors", errors);
    $display("mem_table_forms: PASS, 256 power vectors and 256 inverses");
    $finish;
  end

endmodule

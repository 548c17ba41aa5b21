`timescale 1ns/1ps

module mem_syndrome_engine_tb;

  localparam int PERIODS = 14;
  localparam int PERIOD = 576;
  localparam int CHECK_CYCLE = 300;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE

  logic         rst;
  logic         flush;
  logic         test_mode;
  logic [2:0]   part_id;
  logic [9:0]   grid_cycle;
  logic [5:0]   grid_block;
  logic         ing_valid;
  logic         ing_own;
  logic [3:0]   ing_index;
  logic [2:0]   ing_beat;
  logic [127:0] ing_data;
  logic         upd_valid;
  logic [6:0]   upd_addr;
  logic [63:0]  upd_delta;
  logic         upd_ready;

  syndrome_engine dut (.*);

  // REFERENCE

  // Field tables are built here from the polynomial, apart from the RTL
  // package. A class keeps the syndrome sums out of the inlined bench code.
  class syndrome_reference;
    logic [7:0] antilog [510];
    int         logarithm [256];
    logic [7:0] symbols [3][96][96];   // by period mod 3
    bit         row_intact [3][96];
    bit         block_intact [3];

    function new();
      antilog[0] = 8'h01;
      for (int step = 1; step < 510; step++)
        antilog[step] = antilog[step - 1][7] ? ((antilog[step - 1] << 1) ^ 8'h1D) : (antilog[step - 1] << 1);
      for (int step = 0; step < 255; step++)
        logarithm[antilog[step]] = step;
    endfunction

    function logic [7:0] multiply(logic [7:0] left, logic [7:0] right);
      if (left == 8'h00 || right == 8'h00)
        return 8'h00;
      return antilog[logarithm[left] + logarithm[right]];
    endfunction

    function logic [7:0] power(int exponent, int root);
      return antilog[(exponent * (root + 247)) % 255];
    endfunction

    // syndromes of codeword r of the pair (period-1, period)
    function logic [63:0] syndromes(int period, int row);
      logic [63:0] result;
      int earlier;
      int later;
      earlier = (period + 2) % 3;
      later = period % 3;
      result = '0;
      for (int root = 0; root < 8; root++) begin
        logic [7:0] sum;
        sum = 8'h00;
        if (period > 0 && block_intact[earlier])
          for (int position = 0; position < 96; position++)
            sum ^= multiply(symbols[earlier][position][row], power(191 - position, root));
        if (row_intact[later][row])
          for (int column = 0; column < 96; column++)
            sum ^= multiply(symbols[later][row][column], power(95 - column, root));
        result[8*root +: 8] = sum;
      end
      return result;
    endfunction

    function int update_count(int period, int row);
      return int'(period > 0 && block_intact[(period + 2) % 3]) + int'(row_intact[period % 3][row]);
    endfunction
  endclass

  // BLOCKS

  typedef enum {FULL, IDLE, BROKEN} period_kind_t;

  syndrome_reference reference;
  bit           checked [3];
  logic [63:0]  accumulated [128];
  int           update_count [128];
  int           cycle;
  int           errors = 0;
  int           compared = 0;
  int           updates = 0;
  logic         held_valid;
  logic [6:0]   held_addr;
  logic [63:0]  held_delta;

  int           base_block;

  // pair slot of (period-1, period)
  function automatic logic [2:0] pair_slot(int period);
    return 3'((base_block + period + 39) % 40);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("mem_syndrome_engine: part %0d cycle %0d: %s", part_id, cycle, text);
  endfunction

  // compare every entry of the pair (period-1, period) and free it
  function automatic void check_pair(int period, int part, bit full);
    for (int index = 0; index < 16; index++) begin
      logic [6:0] entry;
      int row;
      entry = {pair_slot(period), 4'(index)};
      row = 6 * index + part;
      if (full) begin
        int count;
        logic [63:0] syndromes;
        count = reference.update_count(period, row);
        syndromes = reference.syndromes(period, row);
        compared++;
        if (update_count[entry] != count)
          fail($sformatf("entry %0d got %0d updates, expected %0d", entry, update_count[entry], count));
        else if (accumulated[entry] !== syndromes)
          fail($sformatf("entry %0d holds %h, expected %h", entry, accumulated[entry], syndromes));
      end
      accumulated[entry] = '0;
      update_count[entry] = 0;
    end
  endfunction

  // the pass-1 read of codeword m comes at local cycle 504 + 8m
  function automatic void check_deadline(int period, int part, int index);
    logic [6:0] entry;
    int count;
    entry = {pair_slot(period), 4'(index)};
    count = reference.update_count(period, 6 * index + part);
    if (checked[period % 3] && update_count[entry] != count)
      fail($sformatf("entry %0d has %0d of %0d updates at its pass-1 read", entry, update_count[entry], count));
  endfunction

  // RUN

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    reference = new();

    test_mode = 1'b0;

    for (int part = 0; part < 6; part++) begin
      period_kind_t kind;
      int ready_load;
      int flush_period;
      int flush_cycle;

      rst = 1'b1;
      flush = 1'b0;
      part_id = 3'(part);
      grid_cycle = 10'd0;
      grid_block = 6'd0;
      ing_valid = 1'b0;
      ing_own = 1'b0;
      ing_index = 4'd0;
      ing_beat = 3'd0;
      ing_data = '0;
      upd_ready = 1'b0;
      held_valid = 1'b0;
      for (int entry = 0; entry < 128; entry++) begin
        accumulated[entry] = '0;
        update_count[entry] = 0;
      end
      repeat (10) @(negedge clk);
      rst = 1'b0;

      flush_period = 4 + ($urandom % 6);
      flush_cycle = 100 + ($urandom % 300);
      base_block = $urandom % 40;

      for (cycle = 0; cycle < PERIODS * PERIOD + CHECK_CYCLE + 1; cycle++) begin
        int period;
        int local_cycle;
        int row;
        int beat;
        period = cycle / PERIOD;
        local_cycle = cycle % PERIOD;
        row = local_cycle / 6;
        beat = local_cycle % 6;

        // update port of this cycle
        if (held_valid && !flush && (!upd_valid || upd_addr !== held_addr || upd_delta !== held_delta))
          fail("update dropped or changed before it was accepted");

        // new period
        if (local_cycle == 0) begin
          if (period >= PERIODS)
            kind = IDLE;
          else if (period == 0 || ($urandom % 100) < 70)
            kind = FULL;
          else if (($urandom % 2) == 0)
            kind = IDLE;
          else
            kind = BROKEN;
          reference.block_intact[period % 3] = 1'b1;
          checked[period % 3] = period != flush_period;
          ready_load = 30 + ($urandom % 71);
        end

        if (local_cycle == CHECK_CYCLE && period > 0)
          check_pair(period - 1, part, checked[(period - 1) % 3]);
        if (local_cycle >= 504 && (local_cycle - 504) % 8 == 0 && period < PERIODS)
          check_deadline(period, part, (local_cycle - 504) / 8);
        if (local_cycle <= 48 && local_cycle % 8 == 0 && period > 0)
          check_deadline(period - 1, part, 9 + local_cycle / 8);

        // ingest bus
        grid_cycle = 10'(local_cycle);
        grid_block = 6'((base_block + period) % 40);
        ing_own = (row % 6) == part;
        ing_index = 4'(row / 6);
        ing_beat = 3'(beat);
        ing_data = {$urandom, $urandom, $urandom, $urandom};
        ing_valid = kind == FULL || (kind == BROKEN && ($urandom % 200) != 0);
        if (beat == 0)
          reference.row_intact[period % 3][row] = 1'b1;
        if (!ing_valid) begin
          reference.row_intact[period % 3][row] = 1'b0;
          reference.block_intact[period % 3] = 1'b0;
        end
        for (int byte_index = 0; byte_index < 16; byte_index++)
          reference.symbols[period % 3][row][16 * beat + byte_index] = ing_data[8*byte_index +: 8];

        flush = period == flush_period && local_cycle >= flush_cycle && local_cycle < flush_cycle + 4;
        upd_ready = local_cycle % 8 != 0 && ($urandom % 100) < ready_load;

        #0.1;
        held_valid = upd_valid && !upd_ready;
        held_addr = upd_addr;
        held_delta = upd_delta;
        if (upd_valid && upd_ready) begin
          accumulated[upd_addr] ^= upd_delta;
          update_count[upd_addr]++;
          updates++;
        end

        @(negedge clk);
      end
    end

    if (compared < 6 * 16 * (PERIODS - 2))
      fail($sformatf("only %0d entries compared", compared));
    if (errors != 0)
      $fatal(1, "mem_syndrome_engine: FAIL, %0d errors", errors);
    $display("mem_syndrome_engine: PASS, %0d entries compared, %0d updates, 6 partitions", compared, updates);
    $finish;
  end

endmodule

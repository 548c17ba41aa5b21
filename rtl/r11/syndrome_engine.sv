// Row and column syndromes of the ingest stream for the partition's own codewords.
module syndrome_engine
  import gf256_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_mode,
  input  logic [2:0]   part_id,
  input  logic [9:0]   grid_cycle,
  input  logic [5:0]   grid_block,
  input  logic         ing_valid,
  input  logic         ing_own,
  input  logic [3:0]   ing_index,
  input  logic [2:0]   ing_beat,
  input  logic [127:0] ing_data,
  output logic         upd_valid,
  output logic [6:0]   upd_addr,
  output logic [63:0]  upd_delta,
  input  logic         upd_ready
);

  localparam int COLUMNS = 16;
  localparam int LAST_DRAIN = COLUMNS - 1;
  localparam logic [9:0] DRAIN_DEADLINE = 10'd500;

  // byte k is factor * alpha^k
  function automatic logic [63:0] multiplier_columns(input logic [7:0] factor);
    logic [63:0] columns;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      columns = {columns[55:0], gf_mul(factor, gf_pow_const(bit_index))};
    return columns;
  endfunction

  // product with a constant given by its columns
  function automatic logic [7:0] multiply_by(input logic [7:0] value, input logic [63:0] columns);
    logic [7:0] product;
    product = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      product = product ^ (columns[8*bit_index +: 8] & {8{value[bit_index]}});
    return product;
  endfunction

  // ROW SYNDROMES
  // The row logic sees zero data and no carried term outside the own beats,
  // so it does not toggle on the beats of other partitions. Its register
  // only loads on own beats, where both are as they come.

  logic [127:0] row_data;
  logic        row_first;
  logic [63:0] row_syndrome;
  logic [63:0] row_next;
  logic        row_clk;
  logic        row_intact;       // every beat of the row so far was valid
  logic        row_pending;
  logic [6:0]  row_address;
  logic        row_end;
  logic        row_take;

  assign row_data = ing_own ? ing_data : '0;
  assign row_first = ~ing_own | (ing_beat == 3'd0);

  for (genvar root = 0; root < 8; root++) begin : g_row
    localparam logic [63:0] STEP = multiplier_columns(gf_pow_const(16 * (root + FIRST_ROOT)));
    logic [7:0] weighted [16];
    logic [7:0] carried;
    logic [7:0] sum;

    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte
      localparam logic [63:0] WEIGHT = multiplier_columns(gf_pow_const((15 - byte_index) * (root + FIRST_ROOT)));
      assign weighted[byte_index] = multiply_by(row_data[8*byte_index +: 8], WEIGHT);
    end

    assign carried = row_first ? 8'h00 : multiply_by(row_syndrome[8*root +: 8], STEP);

    always_comb begin
      sum = carried;
      for (int byte_index = 0; byte_index < 16; byte_index++)
        sum = sum ^ weighted[byte_index];
    end

    assign row_next[8*root +: 8] = sum;
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (ing_own),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_syndrome <= row_next;
  end

  assign row_end = ing_own & (ing_beat == 3'd5);

  always_ff @(posedge clk) begin
    if (rst)
      row_intact <= 1'b0;
    else if (ing_own)
      row_intact <= ing_valid & ((ing_beat == 3'd0) | row_intact);
  end

  always_ff @(posedge clk) begin
    if (row_end)
      row_address <= {grid_block[2:0] - 3'd1, ing_index};
  end

  always_ff @(posedge clk) begin
    if (rst | flush)
      row_pending <= 1'b0;
    else if (row_end)
      row_pending <= row_intact & ing_valid;
    else if (row_take)
      row_pending <= 1'b0;
  end

  // COLUMN ACCUMULATORS

  // The working bank accumulates the block that arrives. At grid cycle 0 it
  // is copied whole into the finished bank, which holds it for the drain, so
  // no bank select sits in the accumulate path.
  logic        first_row;
  logic [63:0] working [COLUMNS];
  logic [63:0] finished [COLUMNS];
  logic        finished_clk;
  logic        block_start;
  logic        block_intact;
  logic [2:0]  block_slot;

  assign first_row = grid_cycle < 10'd6;
  assign block_start = grid_cycle == 10'd0;

  for (genvar column_index = 0; column_index < COLUMNS; column_index++) begin : g_column
    logic [6:0]  column;
    logic        update;
    logic [7:0]  symbol;
    logic [63:0] next;
    logic        column_clk;
    logic [63:0] accumulator;

    assign column = 7'(6 * column_index) + 7'(part_id);
    assign update = ing_valid & (ing_beat == column[6:4]);
    assign symbol = ing_data[{column[3:0], 3'b000} +: 8];

    for (genvar root = 0; root < 8; root++) begin : g_root
      localparam logic [63:0] STEP = multiplier_columns(gf_pow_const(root + FIRST_ROOT));
      assign next[8*root +: 8] = (first_row ? 8'h00 : multiply_by(accumulator[8*root +: 8], STEP)) ^ symbol;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (update),
      .test_mode (test_mode),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      accumulator <= next;
    end

    assign working[column_index] = accumulator;
  end

  clock_gate u_finished_gate (
    .clk       (clk),
    .enable    (block_start),
    .test_mode (test_mode),
    .gated_clk (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished <= working;
  end

  always_ff @(posedge clk) begin
    if (rst)
      block_intact <= 1'b0;
    else
      block_intact <= ing_valid & (block_start | block_intact);
  end

  always_ff @(posedge clk) begin
    if (block_start)
      block_slot <= grid_block[2:0];
  end

  // COLUMN DRAIN

  logic        drain_active;
  logic [3:0]  drain_index;
  logic [2:0]  drain_slot;
  logic        drain_take;
  logic [63:0] drain_raw;
  logic [63:0] drain_delta;

  assign drain_raw = finished[drain_index];

  // shift the column part to exponents 191-k
  for (genvar root = 0; root < 8; root++) begin : g_drain
    localparam logic [63:0] SCALE = multiplier_columns(gf_pow_const(96 * (root + FIRST_ROOT)));
    assign drain_delta[8*root +: 8] = multiply_by(drain_raw[8*root +: 8], SCALE);
  end

  always_ff @(posedge clk) begin
    if (rst | flush)
      drain_active <= 1'b0;
    else if (block_start)
      drain_active <= block_intact;
    else if (drain_take && drain_index == 4'(LAST_DRAIN))
      drain_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      drain_index <= 4'd0;
      drain_slot <= block_slot;
    end else if (drain_take) begin
      drain_index <= drain_index + 4'd1;
    end
  end

  // UPDATE PORT

  logic output_free;

  assign output_free = ~upd_valid | upd_ready;
  assign row_take = output_free & row_pending & ~flush;
  assign drain_take = output_free & ~row_pending & drain_active & ~block_start & ~flush;

  always_ff @(posedge clk) begin
    if (rst | flush)
      upd_valid <= 1'b0;
    else if (output_free)
      upd_valid <= row_take | drain_take;
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      upd_addr <= row_address;
      upd_delta <= row_syndrome;
    end else if (drain_take) begin
      upd_addr <= {drain_slot, drain_index};
      upd_delta <= drain_delta;
    end
  end

  // CHECKS

`ifndef SYNTHESIS
  // The checks start once the reset has been seen after the first eight
  // cycles, in which the reset pipeline still holds its power-up state.
  int unsigned check_settle;
  logic check_armed;

  initial check_settle = 0;
  initial check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_settle < 8)
      check_settle <= check_settle + 1;
    else if (rst)
      check_armed <= 1'b1;
  end
  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      assert (!(row_pending && !row_take && ing_own && ing_beat == 3'd0))
        else $error("syndrome_engine: row syndrome overwritten before it was sent");
      assert (!(drain_active && grid_cycle == DRAIN_DEADLINE))
        else $error("syndrome_engine: column drain of slot %0d not finished by grid cycle %0d", drain_slot, DRAIN_DEADLINE);
    end
  end
`endif

endmodule

// Chien search, root compaction and Forney values, LATENCY = ceil(192 / CHIEN_WIDTH) + 5 cycles.
module chien_forney #(
  parameter int CHIEN_WIDTH = 24,
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [39:0]          in_lambda,
  input  logic [31:0]          in_omega,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [2:0]           out_degree,
  output logic [2:0]           out_roots,
  output logic [31:0]          out_positions,
  output logic [31:0]          out_values,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import gf256_pkg::*;

  localparam int POSITIONS = 192;
  localparam int BLOCKS = (POSITIONS + CHIEN_WIDTH - 1) / CHIEN_WIDTH;
  localparam int LAST_LANES = POSITIONS - (BLOCKS - 1) * CHIEN_WIDTH;
  localparam int LATENCY = BLOCKS + 5;
  localparam int SLOTS = 4;
  localparam int MIN_SPACING = 8;

  // alpha^(order * lane) for every lane
  function automatic logic [CHIEN_WIDTH-1:0][7:0] lane_powers(input int order);
    logic [CHIEN_WIDTH-1:0][7:0] powers;
    logic [7:0] step;
    logic [7:0] value;
    step = gf_pow_const(order);
    value = 8'h01;
    for (int lane = 0; lane < CHIEN_WIDTH; lane++) begin
      powers[lane] = value;
      value = gf_mul(value, step);
    end
    return powers;
  endfunction

  localparam logic [CHIEN_WIDTH-1:0][7:0] LANE_POWER_1 = lane_powers(1);
  localparam logic [CHIEN_WIDTH-1:0][7:0] LANE_POWER_2 = lane_powers(2);
  localparam logic [CHIEN_WIDTH-1:0][7:0] LANE_POWER_3 = lane_powers(3);
  localparam logic [CHIEN_WIDTH-1:0][7:0] LANE_POWER_4 = lane_powers(4);

  // bit b of sum_i locator_i alpha^(i lane) as a mask over the locator bits
  function automatic logic [7:0][39:0] root_rows(input int lane);
    logic [4:0][7:0] powers;
    logic [7:0][39:0] rows;
    logic [7:0] column;
    powers = {LANE_POWER_4[lane], LANE_POWER_3[lane], LANE_POWER_2[lane], LANE_POWER_1[lane], 8'h01};
    rows = '0;
    for (int term = 0; term < 5; term++)
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        column = gf_mul(8'h01 << bit_index, powers[term]);
        for (int row = 0; row < 8; row++)
          rows[row][8*term + bit_index] = column[row];
      end
    return rows;
  endfunction

  // INPUT CAPTURE
  logic [4:0][7:0] lambda_in;
  logic [3:0][7:0] omega_in;
  logic [2:0]      degree_in;

  assign lambda_in = in_lambda;
  assign omega_in = in_omega;

  always_comb begin
    degree_in = 3'd0;
    for (int index = 1; index < 5; index++)
      if (lambda_in[index] != 8'h00)
        degree_in = 3'(index);
  end

  logic [TAG_WIDTH-1:0] load_tag;
  logic [2:0]           load_degree;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      load_tag <= in_tag;
      load_degree <= degree_in;
    end
  end

  // SEARCH CONTROL
  logic       searching;
  logic [2:0] block;
  logic       last_block;

  assign last_block = block == 3'(BLOCKS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      block <= '0;
    end else if (in_valid) begin
      searching <= 1'b1;
      block <= '0;
    end else if (searching) begin
      block <= block + 3'd1;
      if (last_block)
        searching <= 1'b0;
    end
  end

  // LOCATOR AND EVALUATOR TERMS
  // Each term holds its coefficient times alpha^(-i e) at the first
  // position of the block, starting at e = 191, and steps by W positions.
  logic [4:0][7:0] locator;
  logic [3:0][7:0] evaluator;

  for (genvar term = 0; term < 5; term++) begin : g_locator
    localparam logic [7:0] START = gf_pow_const(-191 * term);
    localparam logic [7:0] STEP = gf_pow_const(term * CHIEN_WIDTH);

    always_ff @(posedge clk) begin
      if (in_valid)
        locator[term] <= gf_mul_unrolled(lambda_in[term], START);
      else if (searching)
        locator[term] <= gf_mul_unrolled(locator[term], STEP);
    end
  end

  for (genvar term = 0; term < 4; term++) begin : g_evaluator
    localparam logic [7:0] START = gf_pow_const(-191 * term);
    localparam logic [7:0] STEP = gf_pow_const(term * CHIEN_WIDTH);

    always_ff @(posedge clk) begin
      if (in_valid)
        evaluator[term] <= gf_mul_unrolled(omega_in[term], START);
      else if (searching)
        evaluator[term] <= gf_mul_unrolled(evaluator[term], STEP);
    end
  end

  // ROOT TEST
  logic [CHIEN_WIDTH-1:0] root_lane;

  // The lane's sum is a fixed linear map of the 40 locator bits, written
  // as one parity per bit so that the simulator needs no multiplier loops.
  for (genvar lane = 0; lane < CHIEN_WIDTH; lane++) begin : g_lane
    localparam logic [7:0][39:0] ROWS = root_rows(lane);

    logic [7:0] sum;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign sum[bit_index] = ^(locator & ROWS[bit_index]);
    end

    assign root_lane[lane] = sum == 8'h00 && (lane < LAST_LANES || !last_block);
  end

  logic                   rank_valid;
  logic                   rank_first;
  logic                   rank_last;
  logic [2:0]             rank_block;
  logic [CHIEN_WIDTH-1:0] root_mask;
  logic [5:0][7:0]        rank_terms;   // odd locator and evaluator terms of the block

  always_ff @(posedge clk) begin
    if (rst)
      rank_valid <= 1'b0;
    else
      rank_valid <= searching;
  end

  always_ff @(posedge clk) begin
    rank_first <= block == 3'd0;
    rank_last <= last_block;
    rank_block <= block;
    root_mask <= root_lane;
    rank_terms <= {evaluator, locator[3], locator[1]};
  end

  // ROOT RANKING
  // Each lane's rank among all roots so far is a saturating count in
  // thermometer form, one vector per threshold (at_least[n] set when the
  // rank exceeds n). A parallel prefix over the lanes builds it, with the
  // earlier blocks' count entering at lane 0.
  logic [2:0]                        found;        // roots so far, saturating at 7
  logic [2:0]                        found_before;
  logic [3:0][CHIEN_WIDTH-1:0]       at_least;
  logic [3:0][CHIEN_WIDTH-1:0]       shifted;
  logic [SLOTS-1:0][CHIEN_WIDTH-1:0] rank_select;
  logic [CHIEN_WIDTH-1:0][5:0]       partial;
  logic [6:0]                        found_sum;

  assign found_before = rank_first ? 3'd0 : found;

  always_comb begin
    at_least[0] = {root_mask[CHIEN_WIDTH-2:0], found_before > 3'd0};
    at_least[1] = {{(CHIEN_WIDTH - 1){1'b0}}, found_before > 3'd1};
    at_least[2] = {{(CHIEN_WIDTH - 1){1'b0}}, found_before > 3'd2};
    at_least[3] = {{(CHIEN_WIDTH - 1){1'b0}}, found_before > 3'd3};
    for (int level = 0; (1 << level) < CHIEN_WIDTH; level++) begin
      for (int count = 0; count < 4; count++)
        shifted[count] = at_least[count] << (1 << level);
      at_least[3] = at_least[3] | shifted[3] | (shifted[0] & at_least[2])
                  | (shifted[1] & at_least[1]) | (shifted[2] & at_least[0]);
      at_least[2] = at_least[2] | shifted[2] | (shifted[0] & at_least[1]) | (shifted[1] & at_least[0]);
      at_least[1] = at_least[1] | shifted[1] | (shifted[0] & at_least[0]);
      at_least[0] = at_least[0] | shifted[0];
    end

    rank_select[0] = root_mask & ~at_least[0];
    rank_select[1] = root_mask & at_least[0] & ~at_least[1];
    rank_select[2] = root_mask & at_least[1] & ~at_least[2];
    rank_select[3] = root_mask & at_least[2] & ~at_least[3];
  end

  always_comb begin
    for (int lane = 0; lane < CHIEN_WIDTH; lane++)
      partial[lane] = {5'b00000, root_mask[lane]};
    for (int level = 0; (1 << level) < CHIEN_WIDTH; level++)
      for (int lane = 0; lane + (1 << level) < CHIEN_WIDTH; lane += 2 << level)
        partial[lane] = partial[lane] + partial[lane + (1 << level)];
    found_sum = 7'(found_before) + 7'(partial[0]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      found <= '0;
    else if (rank_valid)
      found <= found_sum > 7'd7 ? 3'd7 : found_sum[2:0];
  end

  logic                              select_valid;
  logic                              select_first;
  logic                              select_last;
  logic [2:0]                        select_block;
  logic [SLOTS-1:0][CHIEN_WIDTH-1:0] slot_select;
  logic [5:0][7:0]                   select_terms;

  always_ff @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= rank_valid;
  end

  always_ff @(posedge clk) begin
    select_first <= rank_first;
    select_last <= rank_last;
    select_block <= rank_block;
    slot_select <= rank_select;
    select_terms <= rank_terms;
  end

  // SLOT VALUES
  // The lane powers are picked by the one-hot select and then multiply the
  // block's terms, so only the four slots need general multipliers. Each
  // bit of a picked constant is the OR of the selects of the lanes whose
  // constant has that bit set.
  function automatic logic [7:0][CHIEN_WIDTH-1:0] lanes_with_bit(input logic [CHIEN_WIDTH-1:0][7:0] powers);
    logic [7:0][CHIEN_WIDTH-1:0] lanes;
    for (int lane = 0; lane < CHIEN_WIDTH; lane++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        lanes[bit_index][lane] = powers[lane][bit_index];
    return lanes;
  endfunction

  function automatic logic [4:0][CHIEN_WIDTH-1:0] lanes_with_index_bit();
    logic [4:0][CHIEN_WIDTH-1:0] lanes;
    for (int lane = 0; lane < CHIEN_WIDTH; lane++)
      for (int bit_index = 0; bit_index < 5; bit_index++)
        lanes[bit_index][lane] = lane[bit_index];
    return lanes;
  endfunction

  localparam logic [7:0][CHIEN_WIDTH-1:0] POWER_1_LANES = lanes_with_bit(LANE_POWER_1);
  localparam logic [7:0][CHIEN_WIDTH-1:0] POWER_2_LANES = lanes_with_bit(LANE_POWER_2);
  localparam logic [7:0][CHIEN_WIDTH-1:0] POWER_3_LANES = lanes_with_bit(LANE_POWER_3);
  localparam logic [4:0][CHIEN_WIDTH-1:0] INDEX_LANES = lanes_with_index_bit();

  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0][7:0] slot_power_1;
  logic [SLOTS-1:0][7:0] slot_power_2;
  logic [SLOTS-1:0][7:0] slot_power_3;
  logic [SLOTS-1:0][4:0] slot_lane;
  logic [SLOTS-1:0][7:0] hit_position;
  logic [SLOTS-1:0][7:0] hit_odd;
  logic [SLOTS-1:0][7:0] hit_evaluator;
  logic [7:0]            block_base;

  assign block_base = 8'(select_block * CHIEN_WIDTH);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_hit[slot] = |slot_select[slot];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        slot_power_1[slot][bit_index] = |(slot_select[slot] & POWER_1_LANES[bit_index]);
        slot_power_2[slot][bit_index] = |(slot_select[slot] & POWER_2_LANES[bit_index]);
        slot_power_3[slot][bit_index] = |(slot_select[slot] & POWER_3_LANES[bit_index]);
      end
      for (int bit_index = 0; bit_index < 5; bit_index++)
        slot_lane[slot][bit_index] = |(slot_select[slot] & INDEX_LANES[bit_index]);

      hit_position[slot] = block_base + 8'(slot_lane[slot]);
      hit_odd[slot] = gf_mul_unrolled(select_terms[0], slot_power_1[slot])
                    ^ gf_mul_unrolled(select_terms[1], slot_power_3[slot]);
      hit_evaluator[slot] = select_terms[2]
                          ^ gf_mul_unrolled(select_terms[3], slot_power_1[slot])
                          ^ gf_mul_unrolled(select_terms[4], slot_power_2[slot])
                          ^ gf_mul_unrolled(select_terms[5], slot_power_3[slot]);
    end
  end

  logic [SLOTS-1:0]      slot_filled;
  logic [SLOTS-1:0][7:0] slot_position;
  logic [SLOTS-1:0][7:0] slot_odd;
  logic [SLOTS-1:0][7:0] slot_evaluator;

  always_ff @(posedge clk) begin
    if (rst)
      slot_filled <= '0;
    else if (select_valid)
      slot_filled <= slot_hit | (select_first ? '0 : slot_filled);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (select_valid && slot_hit[slot]) begin
        slot_position[slot] <= hit_position[slot];
        slot_odd[slot] <= hit_odd[slot];
        slot_evaluator[slot] <= hit_evaluator[slot];
      end
    end
  end

  // CODEWORD SIDE DATA
  // Two codewords can be in flight, so the tag and degree move to a second
  // register with the last search block and to a third with the last slot
  // update.
  logic [TAG_WIDTH-1:0] search_tag;
  logic [2:0]           search_degree;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [2:0]           result_degree;
  logic [2:0]           result_roots;

  always_ff @(posedge clk) begin
    if (searching && last_block) begin
      search_tag <= load_tag;
      search_degree <= load_degree;
    end
    if (select_valid && select_last) begin
      result_tag <= search_tag;
      result_degree <= search_degree;
      result_roots <= found;
    end
  end

  // FORNEY INVERSE
  logic                  forney_valid;
  logic [SLOTS-1:0]      forney_filled;
  logic [SLOTS-1:0][7:0] forney_position;
  logic [SLOTS-1:0][7:0] forney_inverse;
  logic [SLOTS-1:0][7:0] forney_evaluator;

  always_ff @(posedge clk) begin
    if (rst)
      forney_valid <= 1'b0;
    else
      forney_valid <= select_valid && select_last;
  end

  always_ff @(posedge clk) begin
    forney_filled <= slot_filled;
    for (int slot = 0; slot < SLOTS; slot++) begin
      forney_position[slot] <= slot_filled[slot] ? slot_position[slot] : 8'h00;
      forney_inverse[slot] <= gf_inv_composite(slot_odd[slot]);
      forney_evaluator[slot] <= slot_evaluator[slot];
    end
  end

  // FORNEY PRODUCT AND OUTPUTS
  logic                  output_load;
  logic [SLOTS-1:0][7:0] error_value;

  always_ff @(posedge clk) begin
    if (rst)
      output_load <= 1'b0;
    else
      output_load <= forney_valid;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      error_value[slot] = forney_filled[slot] ? gf_mul_unrolled(forney_evaluator[slot], forney_inverse[slot]) : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= output_load;
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_degree <= result_degree;
      out_roots <= result_roots;
      out_positions <= forney_position;
      out_values <= error_value;
      out_tag <= result_tag;
    end
  end

  // PARAMETER, SPACING AND LATENCY CHECKS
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
  initial begin
    assert (CHIEN_WIDTH >= 24 && CHIEN_WIDTH <= 32)
      else $error("chien_forney: CHIEN_WIDTH %0d outside 24 to 32", CHIEN_WIDTH);
  end

  int unsigned cycles_since_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_since_input <= MIN_SPACING;
    end else if (in_valid) begin
      assert (!check_armed || cycles_since_input >= MIN_SPACING)
        else $error("chien_forney: in_valid %0d cycles after the previous one", cycles_since_input);
      cycles_since_input <= 1;
    end else if (cycles_since_input < MIN_SPACING) begin
      cycles_since_input <= cycles_since_input + 1;
    end
  end

  logic [LATENCY-1:0] valid_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_history <= '0;
    end else begin
      assert (!check_armed || out_valid == valid_history[LATENCY-1])
        else $error("%m: out_valid does not follow in_valid by LATENCY = %0d cycles", LATENCY);
      valid_history <= {valid_history[LATENCY-2:0], in_valid};
    end
  end
`endif

endmodule

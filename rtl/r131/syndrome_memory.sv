// Syndrome memory with valid flags and an XOR read-modify-write pipeline.
module syndrome_memory
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        flush,
  input  logic [2:0]  part_id,
  input  logic [9:0]  grid_cycle,
  input  logic [5:0]  grid_block,
  input  logic        rd_valid,
  input  logic [6:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  input  logic        msg_valid,
  input  logic [6:0]  msg_addr,
  input  logic [7:0]  msg_exponent,
  input  logic [7:0]  msg_value,
  output logic        msg_grant,
  input  logic        own_valid,
  input  logic [6:0]  own_addr,
  input  logic [63:0] own_delta,
  output logic        own_grant,
  input  logic        eng_valid,
  input  logic [6:0]  eng_addr,
  input  logic [63:0] eng_delta,
  output logic        eng_grant
);

  localparam int ENTRIES = 128;

  // ROOT POWERS
  // Byte i of a message's power vector is alpha^(e*(i+247)), and with
  // 247 = 255 - 8 that is c^(8-i) for c = alpha^(-e). The table holds c and
  // the other seven powers come from squarings and three products.
  function automatic logic [255:0][7:0] build_base_table();
    logic [255:0][7:0] table_value;
    logic [7:0]        value;
    table_value[0] = 8'h01;
    table_value[255] = 8'h01;
    value = 8'h01;
    for (int exponent = 254; exponent > 0; exponent--) begin
      value = gf_xtime(value);
      table_value[exponent] = value;
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] BASE_TABLE = build_base_table();

  function automatic logic [63:0] root_powers(input logic [7:0] exponent);
    logic [7:0] power_1;
    logic [7:0] power_2;
    logic [7:0] power_3;
    logic [7:0] power_4;
    power_1 = BASE_TABLE[exponent];
    power_2 = gf_square(power_1);
    power_3 = gf_mul_unrolled(power_1, power_2);
    power_4 = gf_square(power_2);
    return {power_1, power_2, power_3, power_4, gf_mul_unrolled(power_1, power_4),
            gf_square(power_3), gf_mul_unrolled(power_3, power_4), gf_square(power_4)};
  endfunction

  // STAGE A: FRAME ARBITER AND READ

  // Slot 2 serves a waiting own update and slot 4 a waiting engine update
  // ahead of messages, so that a message stream that never pauses cannot hold
  // them off. The three slots that refuse a message are never adjacent, so no
  // message is refused twice in a row.
  logic        pass_slot;
  logic        own_slot;
  logic        engine_slot;
  logic        message_pick;
  logic        own_pick;
  logic        engine_pick;
  logic        read_grant;
  logic        stage_a_valid;
  logic [6:0]  stage_a_address;
  logic [63:0] stage_a_delta;

  assign pass_slot = grid_cycle[2:0] == 3'd0;
  assign own_slot = grid_cycle[2:0] == 3'd2;
  assign engine_slot = grid_cycle[2:0] == 3'd4;

  assign message_pick = ~pass_slot & msg_valid & ~(own_slot & own_valid) & ~(engine_slot & eng_valid);
  assign own_pick = ~pass_slot & own_valid & (own_slot | (~msg_valid & ~(engine_slot & eng_valid)));
  assign engine_pick = ~pass_slot & eng_valid & (engine_slot | (~msg_valid & ~own_valid));

  assign read_grant = pass_slot & rd_valid & ~flush;
  assign msg_grant = message_pick & ~flush;
  assign own_grant = own_pick & ~flush;
  assign eng_grant = engine_pick & ~flush;
  assign stage_a_valid = read_grant | msg_grant | own_grant | eng_grant;

  // a message carries its power vector here and its value alongside
  assign stage_a_address = ({7{pass_slot}} & rd_addr) | ({7{message_pick}} & msg_addr)
                         | ({7{own_pick}} & own_addr) | ({7{engine_pick}} & eng_addr);
  assign stage_a_delta = ({64{message_pick}} & root_powers(msg_exponent)) | ({64{own_pick}} & own_delta)
                       | ({64{engine_pick}} & eng_delta);

  // STAGE B: READ DATA AND FORWARDING

  logic        stage_b_valid;
  logic        stage_b_read;
  logic        stage_b_message;
  logic [6:0]  stage_b_address;
  logic [63:0] stage_b_delta;
  logic [7:0]  stage_b_value;
  logic [63:0] memory_read_data;
  logic [ENTRIES-1:0] entry_valid;
  logic [63:0] stage_b_raw;
  logic [63:0] stage_b_product;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      stage_b_valid <= 1'b0;
      stage_b_read <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
      stage_b_read <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_a_valid) begin
      stage_b_message <= msg_grant;
      stage_b_address <= stage_a_address;
      stage_b_delta <= stage_a_delta;
      stage_b_value <= msg_value;
    end
  end

  // STAGE C: WRITE

  logic        stage_c_valid;
  logic        stage_c_read;
  logic [6:0]  stage_c_address;
  logic [63:0] stage_c_raw;
  logic [63:0] stage_c_delta;
  logic        stage_c_write;
  logic [63:0] stage_c_sum;
  logic        last_write;         // write of the previous cycle
  logic [6:0]  last_write_address;
  logic [63:0] last_write_data;

  assign stage_c_write = stage_c_valid & ~stage_c_read & ~flush;
  assign stage_c_sum = stage_c_raw ^ stage_c_delta;

  // The macro returns the old word for a write in the read's own cycle, and
  // the write of the next cycle comes after the read entirely, so both are
  // taken from the pipeline. The newer write wins.
  always_comb begin
    if (stage_c_write && stage_c_address == stage_b_address)
      stage_b_raw = stage_c_sum;
    else if (last_write && last_write_address == stage_b_address)
      stage_b_raw = last_write_data;
    else if (entry_valid[stage_b_address])
      stage_b_raw = memory_read_data;
    else
      stage_b_raw = '0;
  end

  for (genvar root = 0; root < 8; root++) begin : g_product
    assign stage_b_product[8*root +: 8] = gf_mul(stage_b_delta[8*root +: 8], stage_b_value);
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      stage_c_valid <= 1'b0;
      stage_c_read <= 1'b0;
    end else begin
      stage_c_valid <= stage_b_valid;
      stage_c_read <= stage_b_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_b_valid) begin
      stage_c_address <= stage_b_address;
      stage_c_raw <= stage_b_raw;
      stage_c_delta <= stage_b_message ? stage_b_product : stage_b_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush)
      last_write <= 1'b0;
    else
      last_write <= stage_c_write;
  end

  always_ff @(posedge clk) begin
    if (stage_c_write) begin
      last_write_address <= stage_c_address;
      last_write_data <= stage_c_sum;
    end
  end

  assign rd_data_valid = stage_c_valid & stage_c_read;
  assign rd_data = stage_c_raw;

  regfile_128x64 u_memory (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (stage_a_valid),
    .read_address  (stage_a_address),
    .read_data     (memory_read_data),
    .write_enable  (stage_c_write),
    .write_address (stage_c_address),
    .write_data    (stage_c_sum)
  );

  // VALID FLAGS

  // A write in the cycle of the slot clear still sets its flag, so the flags
  // always agree with what the forwarding path hands on.
  logic [ENTRIES-1:0] slot_clear;
  logic [ENTRIES-1:0] write_set;

  always_comb begin
    slot_clear = '0;
    write_set = '0;
    if (grid_cycle == 10'd0)
      slot_clear[{grid_block[2:0], 4'd0} +: 16] = '1;
    if (stage_c_write)
      write_set[stage_c_address] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst | flush)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~slot_clear) | write_set;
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
  // DELIVERY
  // Each message that met no other on its way must be written within the
  // budget of the decoder pipeline (specification, "Decoder pipeline"), and
  // no pass may read an entry whose own update is still open.
  longint unsigned check_cycle;

  initial check_cycle = 0;

  always_ff @(posedge clk) begin
    check_cycle <= check_cycle + 1;
    if (rst | flush) begin
      message_delivery_pkg::clear(check_cycle);
    end else if (check_armed) begin
      if (own_grant)
        message_delivery_pkg::own_closed(int'(part_id), int'(own_addr));
      if (read_grant)
        message_delivery_pkg::own_read(int'(part_id), int'(rd_addr));
      if (msg_grant)
        message_delivery_pkg::grant(check_cycle, int'(part_id), {msg_addr, msg_exponent, msg_value});
    end
  end

  logic       message_refused;
  logic [1:0] message_pending;
  logic [6:0] message_address [2];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      message_refused <= 1'b0;
      message_pending <= 2'b00;
    end else begin
      message_refused <= msg_valid & ~msg_grant;
      message_pending <= {message_pending[0], msg_grant};
      message_address[1] <= message_address[0];
      message_address[0] <= msg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && !rst && !flush) begin
      assert (!rd_valid || pass_slot)
        else $error("syndrome_memory: pass read outside frame slot 0 (grid cycle %0d)", grid_cycle);
      assert (!(msg_valid && !msg_grant && !(pass_slot || own_slot || engine_slot)))
        else $error("syndrome_memory: message refused in frame slot %0d", grid_cycle[2:0]);
      assert (!(msg_valid && !msg_grant && message_refused))
        else $error("syndrome_memory: message refused twice in a row");
      assert (!message_pending[1] || (stage_c_write && stage_c_address == message_address[1]))
        else $error("syndrome_memory: message update not written two cycles after its grant");
    end
  end
`endif

endmodule

// Block grid, alignment check, block-valid history and pass commands.
module window_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       beat_valid,      // input register stage
  input  logic       beat_start,
  output logic       align_valid,     // alignment stage, with the beat
  output logic [9:0] align_cycle,
  output logic [5:0] align_block,
  output logic [5:0] align_owner,
  output logic [3:0] align_index,
  output logic [2:0] align_beat,
  output logic       pass_start,
  output logic [1:0] pass_id,
  output logic [2:0] pair_slot,
  output logic       pair_valid,
  output logic       flush,
  output logic       egress_valid,    // block P-5 at this grid cycle
  output logic       egress_start,
  output logic       aligned,
  output logic       block_received,
  output logic       alignment_lost
);

  localparam logic [9:0] LAST_CYCLE = 10'd575;
  localparam logic [5:0] LAST_BLOCK = 6'd39;
  localparam logic [9:0] PASS_2_CYCLE = 10'd56;
  localparam logic [9:0] PASS_3_CYCLE = 10'd216;
  localparam logic [9:0] PASS_4_CYCLE = 10'd376;
  localparam logic [9:0] PASS_1_CYCLE = 10'd504;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // GRID STATE
  logic       running;
  logic [4:0] history;        // blocks P-1 to P-5 received in full
  logic [1:0] flush_count;

  // ALIGNMENT CHECK
  // An in_start without in_valid is ignored everywhere.
  logic start;
  logic period_start;
  logic start_off_grid;
  logic valid_dropped;
  logic valid_in_idle;
  logic loss;
  logic grid_start;
  logic advance;
  logic block_begins;

  assign start = beat_start & beat_valid;
  assign period_start = running & (align_cycle == LAST_CYCLE);
  assign start_off_grid = running & start & ~period_start;
  assign valid_dropped = running & align_valid & ~period_start & ~beat_valid;
  assign valid_in_idle = running & beat_valid & ~start & (period_start | ~align_valid);
  assign loss = start_off_grid | valid_dropped | valid_in_idle;

  assign grid_start = start & (~running | start_off_grid);
  assign advance = running & ~loss;
  assign block_begins = period_start & start;

  // GRID POSITION
  // The alignment stage registers double as the grid state, since they
  // always hold the grid position of the previous beat.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      running <= 1'b0;
      align_valid <= 1'b0;
      align_cycle <= '0;
      align_block <= '0;
      align_owner <= 6'b000001;
      align_index <= '0;
      align_beat <= '0;
    end else if (grid_start || !advance) begin
      running <= grid_start;
      align_valid <= grid_start;
      align_cycle <= '0;
      align_block <= '0;
      align_owner <= 6'b000001;
      align_index <= '0;
      align_beat <= '0;
    end else begin
      running <= 1'b1;
      if (period_start) begin
        align_valid <= block_begins;
        align_cycle <= '0;
        align_block <= (align_block == LAST_BLOCK) ? '0 : align_block + 6'd1;
      end else begin
        align_cycle <= align_cycle + 10'd1;
      end
      if (align_beat == 3'd5) begin
        align_beat <= '0;
        align_owner <= {align_owner[4:0], align_owner[5]};
        if (align_owner[5])
          align_index <= align_index + 4'd1;
      end else begin
        align_beat <= align_beat + 3'd1;
      end
    end
  end

  // BLOCK HISTORY
  always_ff @(posedge clk) begin
    if (rst_q || grid_start || !advance)
      history <= '0;
    else if (period_start)
      history <= {history[3:0], align_valid};
  end

  // EGRESS VALID
  // The flag travels with the grid cycle at which block P-5 leaves, so a
  // loss cuts a leaving block off at the beat that matches the offending
  // input beat.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      egress_valid <= 1'b0;
      egress_start <= 1'b0;
    end else begin
      egress_valid <= advance & (period_start ? history[3] : history[4]);
      egress_start <= advance & period_start & history[3];
    end
  end

  // PASS COMMANDS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pass_start <= 1'b0;
      pass_id <= '0;
      pair_slot <= '0;
      pair_valid <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      pass_id <= '0;
      pair_slot <= '0;
      pair_valid <= 1'b0;
      if (advance && !period_start) begin
        case (align_cycle)
          PASS_2_CYCLE - 10'd1: begin
            pass_start <= 1'b1;
            pass_id <= 2'd1;
            pair_slot <= align_block[2:0] - 3'd4;
            pair_valid <= history[3] & history[2];
          end
          PASS_3_CYCLE - 10'd1: begin
            pass_start <= 1'b1;
            pass_id <= 2'd2;
            pair_slot <= align_block[2:0] - 3'd3;
            pair_valid <= history[2] & history[1];
          end
          PASS_4_CYCLE - 10'd1: begin
            pass_start <= 1'b1;
            pass_id <= 2'd3;
            pair_slot <= align_block[2:0] - 3'd4;
            pair_valid <= history[3] & history[2];
          end
          PASS_1_CYCLE - 10'd1: begin
            pass_start <= 1'b1;
            pass_id <= 2'd0;
            pair_slot <= align_block[2:0] - 3'd1;
            pair_valid <= history[0] & align_valid;
          end
          default: ;
        endcase
      end
    end
  end

  // FLUSH
  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush <= 1'b0;
      flush_count <= '0;
    end else if (loss) begin
      flush <= 1'b1;
      flush_count <= 2'd3;
    end else if (flush_count != 2'd0) begin
      flush_count <= flush_count - 2'd1;
    end else begin
      flush <= 1'b0;
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      block_received <= 1'b0;
      alignment_lost <= 1'b0;
    end else begin
      block_received <= advance & align_valid & (align_cycle == LAST_CYCLE - 10'd1);
      alignment_lost <= loss;
    end
  end

  assign aligned = running;

endmodule

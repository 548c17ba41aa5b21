// Decoder partition: six rows in 36 of every block, their codewords, one decoder pipeline.
module decoder_partition #(
  parameter int CHIEN_WIDTH = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   part_id,

  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic [9:0]   ing_cycle,
  input  logic [5:0]   ing_block,
  input  logic [5:0]   ing_owner,
  input  logic [3:0]   ing_index,
  input  logic [2:0]   ing_beat,

  input  logic         seq_pass_start,
  input  logic [1:0]   seq_pass_id,
  input  logic [2:0]   seq_pair_slot,
  input  logic         seq_pair_valid,
  input  logic         seq_flush,

  output logic         egr_valid,
  output logic [127:0] egr_data,

  output logic         msg_tx_valid,
  output logic [31:0]  msg_tx_data,
  input  logic [5:0]   msg_tx_credit,
  input  logic         msg_rx_valid,
  input  logic [31:0]  msg_rx_data,
  output logic         msg_rx_credit,

  output logic         stat_read,
  output logic         stat_corrected,
  output logic         stat_failed,
  output logic [2:0]   stat_symbols,
  output logic         stat_stall,
  output logic         stat_late,
  output logic [4:0]   stat_skip,
  output logic         stat_drop,
  output logic [5:0]   stat_wbq_level,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int TAG_WIDTH = 16;
  localparam int READ_LATENCY = 2;
  localparam int SOLVER_LATENCY = 10;

  // INPUT PORT REGISTERS
  // Every input lands in a plain flop. The synchronous reset and the owner
  // select act behind these flops, so a port sees no logic ahead of its
  // register and no cycle is added.
  logic         rst_q;
  logic [2:0]   part_id_q;
  logic         ing_valid_port_q;
  logic [127:0] ing_data_q;
  logic [9:0]   grid_cycle;
  logic [5:0]   grid_block;
  logic [5:0]   ing_owner_q;
  logic [3:0]   ing_index_q;
  logic [2:0]   ing_beat_q;
  logic         seq_pass_start_port_q;
  logic [1:0]   seq_pass_id_q;
  logic [2:0]   seq_pair_slot_q;
  logic         seq_pair_valid_port_q;
  logic         seq_flush_port_q;
  logic [5:0]   msg_tx_credit_port_q;
  logic         msg_rx_valid_port_q;
  logic [31:0]  msg_rx_data_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    part_id_q <= part_id;
    ing_valid_port_q <= ing_valid;
    ing_data_q <= ing_data;
    grid_cycle <= ing_cycle;
    grid_block <= ing_block;
    ing_owner_q <= ing_owner;
    ing_index_q <= ing_index;
    ing_beat_q <= ing_beat;
    seq_pass_start_port_q <= seq_pass_start;
    seq_pass_id_q <= seq_pass_id;
    seq_pair_slot_q <= seq_pair_slot;
    seq_pair_valid_port_q <= seq_pair_valid;
    seq_flush_port_q <= seq_flush;
    msg_tx_credit_port_q <= msg_tx_credit;
    msg_rx_valid_port_q <= msg_rx_valid;
    msg_rx_data_q <= msg_rx_data;
  end

  // OWNER SELECT
  // part_id is strapped, so its one-hot mask is held in a register of its
  // own; part_id 6 and 7 own no row.
  logic [5:0]   owner_mask;
  logic         ing_own_q;

  always_ff @(posedge clk) begin
    for (int owner = 0; owner < 6; owner++)
      owner_mask[owner] <= (part_id_q == 3'(owner));
  end

  assign ing_own_q = |(ing_owner_q & owner_mask);

  // SYNCHRONOUS RESET OF THE STROBES
  logic         ing_valid_q;
  logic         seq_pass_start_q;
  logic         seq_pair_valid_q;
  logic         flush_q;
  logic [5:0]   msg_tx_credit_q;
  logic         msg_rx_valid_q;

  assign ing_valid_q = ing_valid_port_q & ~rst_q;
  assign seq_pass_start_q = seq_pass_start_port_q & ~rst_q;
  assign seq_pair_valid_q = seq_pair_valid_port_q & ~rst_q;
  assign flush_q = seq_flush_port_q & ~rst_q;
  assign msg_tx_credit_q = rst_q ? 6'd0 : msg_tx_credit_port_q;
  assign msg_rx_valid_q = msg_rx_valid_port_q & ~rst_q;

  // ROW STORE
  logic         rwb_valid;
  logic         rwb_ready;
  logic [5:0]   rwb_block;
  logic [3:0]   rwb_index;
  logic [6:0]   rwb_column;
  logic [7:0]   rwb_value;
  logic         lwb_valid;
  logic         lwb_ready;
  logic [5:0]   lwb_block;
  logic [3:0]   lwb_index;
  logic [6:0]   lwb_column;
  logic [7:0]   lwb_value;
  logic [5:0]   wbq_level;
  logic         wbq_drop;

  row_store u_row_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst        (rst_q),
    .flush      (flush_q),
    .part_id    (part_id_q),
    .grid_cycle (grid_cycle),
    .grid_block (grid_block),
    .ing_valid  (ing_valid_q),
    .ing_own    (ing_own_q),
    .ing_index  (ing_index_q),
    .ing_beat   (ing_beat_q),
    .ing_data   (ing_data_q),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .rwb_valid  (rwb_valid),
    .rwb_block  (rwb_block),
    .rwb_index  (rwb_index),
    .rwb_column (rwb_column),
    .rwb_value  (rwb_value),
    .rwb_ready  (rwb_ready),
    .lwb_valid  (lwb_valid),
    .lwb_block  (lwb_block),
    .lwb_index  (lwb_index),
    .lwb_column (lwb_column),
    .lwb_value  (lwb_value),
    .lwb_ready  (lwb_ready),
    .wbq_level  (wbq_level),
    .drop       (wbq_drop)
  );

  // SYNDROME ENGINE
  logic         upd_valid;
  logic [6:0]   upd_addr;
  logic [63:0]  upd_delta;
  logic         upd_ready;

  syndrome_engine u_syndrome_engine (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst        (rst_q),
    .flush      (flush_q),
    .part_id    (part_id_q),
    .grid_cycle (grid_cycle),
    .grid_block (grid_block),
    .ing_valid  (ing_valid_q),
    .ing_own    (ing_own_q),
    .ing_index  (ing_index_q),
    .ing_beat   (ing_beat_q),
    .ing_data   (ing_data_q),
    .upd_valid  (upd_valid),
    .upd_addr   (upd_addr),
    .upd_delta  (upd_delta),
    .upd_ready  (upd_ready)
  );

  // SYNDROME MEMORY
  logic         rd_valid;
  logic [6:0]   rd_addr;
  logic         rd_data_valid;
  logic [63:0]  rd_data;
  logic         msg_valid;
  logic [6:0]   msg_addr;
  logic [7:0]   msg_exponent;
  logic [7:0]   msg_value;
  logic         msg_grant;
  logic         own_valid;
  logic [6:0]   own_addr;
  logic [63:0]  own_delta;
  logic         own_grant;

  syndrome_memory u_syndrome_memory (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst           (rst_q),
    .flush         (flush_q),
    .part_id       (part_id_q),
    .grid_cycle    (grid_cycle),
    .grid_block    (grid_block),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .msg_valid     (msg_valid),
    .msg_addr      (msg_addr),
    .msg_exponent  (msg_exponent),
    .msg_value     (msg_value),
    .msg_grant     (msg_grant),
    .own_valid     (own_valid),
    .own_addr      (own_addr),
    .own_delta     (own_delta),
    .own_grant     (own_grant),
    .eng_valid     (upd_valid),
    .eng_addr      (upd_addr),
    .eng_delta     (upd_delta),
    .eng_grant     (upd_ready)
  );

  // PASS CONTROL
  logic       stat_read_next;
  logic       stat_corrected_next;
  logic       stat_failed_next;
  logic [2:0] stat_symbols_next;
  logic       stat_stall_next;
  logic       stat_late_next;
  logic [4:0] stat_skip_next;

  logic                 marker_valid;
  logic [1:0]           marker_pass;
  logic [5:0]           tx_free;
  logic                 cw_done;
  logic                 tok_valid;
  logic [TAG_WIDTH-1:0] tok_tag;

  pass_control u_pass_control (
    .clk            (clk),
    .rst            (rst_q),
    .flush          (flush_q),
    .part_id        (part_id_q),
    .grid_cycle     (grid_cycle),
    .grid_block     (grid_block),
    .seq_pass_start (seq_pass_start_q),
    .seq_pass_id    (seq_pass_id_q),
    .seq_pair_slot  (seq_pair_slot_q),
    .seq_pair_valid (seq_pair_valid_q),
    .marker_valid   (marker_valid),
    .marker_pass    (marker_pass),
    .tx_free        (tx_free),
    .cw_done        (cw_done),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .tok_valid      (tok_valid),
    .tok_tag        (tok_tag),
    .stat_read      (stat_read_next),
    .stat_stall     (stat_stall_next),
    .stat_late      (stat_late_next),
    .stat_skip      (stat_skip_next)
  );

  // TOKEN ALIGNMENT WITH THE READ DATA
  logic [READ_LATENCY-1:0] tok_valid_delay;
  logic [TAG_WIDTH-1:0]    tok_tag_delay [READ_LATENCY];
  logic                    solver_in_valid;
  logic [TAG_WIDTH-1:0]    solver_in_tag;
  logic [63:0]             solver_in_syndromes;

  always_ff @(posedge clk) begin
    if (rst_q || flush_q)
      tok_valid_delay <= '0;
    else
      tok_valid_delay <= {tok_valid_delay[READ_LATENCY-2:0], tok_valid};
  end

  always_ff @(posedge clk) begin
    tok_tag_delay[0] <= tok_tag;
    for (int stage = 1; stage < READ_LATENCY; stage++)
      tok_tag_delay[stage] <= tok_tag_delay[stage-1];
  end

  // Markers carry no read, so their syndromes are forced to zero.
  always_comb begin
    solver_in_valid = tok_valid_delay[READ_LATENCY-1];
    solver_in_syndromes = tok_tag_delay[READ_LATENCY-1][15] ? 64'd0 : rd_data;
    solver_in_tag = tok_tag_delay[READ_LATENCY-1];
    solver_in_tag[14] = (solver_in_syndromes == 64'd0);
  end

  // KEY EQUATION SOLVER
  logic                 solver_out_valid;
  logic [39:0]          solver_lambda;
  logic [31:0]          solver_omega;
  logic [TAG_WIDTH-1:0] solver_out_tag;

  key_equation_solver #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_key_equation_solver (
    .clk           (clk),
    .rst           (rst_q || flush_q),
    .in_valid      (solver_in_valid),
    .in_syndromes  (solver_in_syndromes),
    .in_tag        (solver_in_tag),
    .out_valid     (solver_out_valid),
    .out_lambda    (solver_lambda),
    .out_omega     (solver_omega),
    .out_tag       (solver_out_tag)
  );

  // CHIEN SEARCH AND FORNEY
  logic                 chien_out_valid;
  logic [2:0]           chien_degree;
  logic [2:0]           chien_roots;
  logic [31:0]          chien_positions;
  logic [31:0]          chien_values;
  logic [TAG_WIDTH-1:0] chien_out_tag;

  chien_forney #(
    .CHIEN_WIDTH (CHIEN_WIDTH),
    .TAG_WIDTH   (TAG_WIDTH)
  ) u_chien_forney (
    .clk           (clk),
    .rst           (rst_q || flush_q),
    .in_valid      (solver_out_valid),
    .in_lambda     (solver_lambda),
    .in_omega      (solver_omega),
    .in_tag        (solver_out_tag),
    .out_valid     (chien_out_valid),
    .out_degree    (chien_degree),
    .out_roots     (chien_roots),
    .out_positions (chien_positions),
    .out_values    (chien_values),
    .out_tag       (chien_out_tag)
  );

  // CORRECTION UNIT
  logic         tx_valid;
  logic [31:0]  tx_data;
  logic         tx_local;
  logic [5:0]   tx_block;
  logic [3:0]   tx_src_index;

  correction_unit u_correction_unit (
    .clk            (clk),
    .test_mode      (test_mode),
    .rst            (rst_q),
    .flush          (flush_q),
    .part_id        (part_id_q),
    .grid_cycle     (grid_cycle),
    .grid_block     (grid_block),
    .syn_valid      (rd_data_valid),
    .syn_data       (rd_data),
    .in_valid       (chien_out_valid),
    .in_tag         (chien_out_tag),
    .in_degree      (chien_degree),
    .in_roots       (chien_roots),
    .in_positions   (chien_positions),
    .in_values      (chien_values),
    .tx_free        (tx_free),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_local       (tx_local),
    .tx_block       (tx_block),
    .tx_src_index   (tx_src_index),
    .own_valid      (own_valid),
    .own_addr       (own_addr),
    .own_delta      (own_delta),
    .own_grant      (own_grant),
    .cw_done        (cw_done),
    .stat_corrected (stat_corrected_next),
    .stat_failed    (stat_failed_next),
    .stat_symbols   (stat_symbols_next)
  );

  // MESSAGE PORTS
  message_tx u_message_tx (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst           (rst_q),
    .flush         (flush_q),
    .part_id       (part_id_q),
    .grid_cycle    (grid_cycle),
    .grid_block    (grid_block),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_local      (tx_local),
    .tx_block      (tx_block),
    .tx_src_index  (tx_src_index),
    .tx_free       (tx_free),
    .msg_tx_credit (msg_tx_credit_q),
    .msg_tx_valid  (msg_tx_valid),
    .msg_tx_data   (msg_tx_data),
    .lwb_valid     (lwb_valid),
    .lwb_block     (lwb_block),
    .lwb_index     (lwb_index),
    .lwb_column    (lwb_column),
    .lwb_value     (lwb_value),
    .lwb_ready     (lwb_ready)
  );

  message_rx u_message_rx (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst           (rst_q),
    .flush         (flush_q),
    .part_id       (part_id_q),
    .grid_cycle    (grid_cycle),
    .grid_block    (grid_block),
    .msg_rx_valid  (msg_rx_valid_q),
    .msg_rx_data   (msg_rx_data_q),
    .msg_rx_credit (msg_rx_credit),
    .msg_valid     (msg_valid),
    .msg_addr      (msg_addr),
    .msg_exponent  (msg_exponent),
    .msg_value     (msg_value),
    .msg_grant     (msg_grant),
    .rwb_valid     (rwb_valid),
    .rwb_block     (rwb_block),
    .rwb_index     (rwb_index),
    .rwb_column    (rwb_column),
    .rwb_value     (rwb_value),
    .rwb_ready     (rwb_ready),
    .marker_valid  (marker_valid),
    .marker_pass   (marker_pass)
  );

  // STATUS OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stat_read <= 1'b0;
      stat_corrected <= 1'b0;
      stat_failed <= 1'b0;
      stat_symbols <= '0;
      stat_stall <= 1'b0;
      stat_late <= 1'b0;
      stat_skip <= '0;
      stat_drop <= 1'b0;
      stat_wbq_level <= '0;
    end else begin
      stat_read <= stat_read_next;
      stat_corrected <= stat_corrected_next;
      stat_failed <= stat_failed_next;
      stat_symbols <= stat_symbols_next;
      stat_stall <= stat_stall_next;
      stat_late <= stat_late_next;
      stat_skip <= stat_skip_next;
      stat_drop <= wbq_drop;
      stat_wbq_level <= wbq_level;
    end
  end

  // SCAN
  // The chains are stitched in layout; the RTL only declares the ports.
  assign scan_out = 4'b0000;

  // PIPELINE BUDGET
  // Every token must leave the correction unit within 30 cycles of its
  // read, so that with 7 cycles of delivery its last remote update lands
  // within L = 40. Read times wait in a small queue in issue order.
`ifndef SYNTHESIS
  // The check starts once the reset has been seen after the first eight
  // cycles, in which the reset pipeline still holds its power-up state.
  int unsigned check_settle;
  logic check_armed;

  initial check_settle = 0;
  initial check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (check_settle < 8)
      check_settle <= check_settle + 1;
    else if (rst_q)
      check_armed <= 1'b1;
  end

  logic [9:0] issue_time [8];
  logic [2:0] issue_head;
  logic [2:0] issue_tail;
  logic [9:0] local_time;

  always_ff @(posedge clk) begin
    if (rst_q || flush_q) begin
      issue_head <= '0;
      issue_tail <= '0;
      local_time <= '0;
    end else begin
      local_time <= local_time + 10'd1;
      if (tok_valid) begin
        issue_time[issue_tail] <= local_time;
        issue_tail <= issue_tail + 3'd1;
      end
      if (cw_done) begin
        issue_head <= issue_head + 3'd1;
        assert (!check_armed || local_time - issue_time[issue_head] <= 10'd30)
          else $error("token finished %0d cycles after its read", local_time - issue_time[issue_head]);
      end
    end
  end
`endif

endmodule

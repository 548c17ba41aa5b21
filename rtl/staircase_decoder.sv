// Top level of the staircase decoder: six partitions around the spine.
module staircase_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_start,
  output logic [127:0] out_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out
);

  localparam int PARTITIONS = 6;
  localparam int TAG_WIDTH = 38;

  // RESETS
  logic core_rst_sync;
  logic mgmt_rst;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst    (core_rst_sync)
  );

  reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .async_rst_n (mgmt_rst_n),
    .sync_rst    (mgmt_rst)
  );

  // Two distribution stages follow the synchronizer, the second one
  // replicated for each partition and for the spine. Every unit, partition
  // or spine, registers its rst once more on entry, so all core logic
  // leaves reset on the same edge, three edges after the synchronizer.
  logic                  core_rst_stage;
  logic [PARTITIONS-1:0] partition_rst;
  logic                  spine_rst;

  always_ff @(posedge clk) begin
    core_rst_stage <= core_rst_sync;
    partition_rst <= {PARTITIONS{core_rst_stage}};
    spine_rst <= core_rst_stage;
  end

  // SCAN
  // Core chain p enters partition p, runs through its four chains in series
  // and leaves at scan_out[p]. The top's own flops are stitched into these
  // chains in layout, after the partition, and the management chain is
  // wholly inserted there.
  logic [PARTITIONS-1:0][3:0]   partition_scan_in;
  logic [PARTITIONS-1:0][3:0]   partition_scan_out;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_scan
    assign partition_scan_in[p] = {partition_scan_out[p][2:0], scan_in[p]};
    assign scan_out[p] = partition_scan_out[p][3];
  end
  assign scan_out[6] = 1'b0;

  // INGEST
  logic                      beat_valid;
  logic                      beat_start;
  logic                      align_valid;
  logic [9:0]                align_cycle;
  logic [5:0]                align_block;
  logic [5:0]                align_owner;
  logic [3:0]                align_index;
  logic [2:0]                align_beat;
  logic                      seq_pass_start;
  logic [1:0]                seq_pass_id;
  logic [2:0]                seq_pair_slot;
  logic                      seq_pair_valid;
  logic                      seq_flush;
  logic                      egress_valid;
  logic                      egress_start;
  logic                      aligned;
  logic                      block_received;
  logic                      alignment_lost;
  logic [TAG_WIDTH-1:0]      align_tag;
  logic [2:0][TAG_WIDTH-1:0] column_tag;
  logic [2:0][127:0]         column_data;

  ingest_distributor #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_ingest (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .align_tag   (align_tag),
    .column_tag  (column_tag),
    .column_data (column_data)
  );

  window_sequencer u_sequencer (
    .clk            (clk),
    .rst            (spine_rst),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .align_valid    (align_valid),
    .align_cycle    (align_cycle),
    .align_block    (align_block),
    .align_owner    (align_owner),
    .align_index    (align_index),
    .align_beat     (align_beat),
    .pass_start     (seq_pass_start),
    .pass_id        (seq_pass_id),
    .pair_slot      (seq_pair_slot),
    .pair_valid     (seq_pair_valid),
    .flush          (seq_flush),
    .egress_valid   (egress_valid),
    .egress_start   (egress_start),
    .aligned        (aligned),
    .block_received (block_received),
    .alignment_lost (alignment_lost)
  );

  assign align_tag = {seq_flush, seq_pair_valid, seq_pair_slot, seq_pass_id, seq_pass_start,
                      align_beat, align_index, align_owner, align_block, align_cycle, align_valid};

  // PARTITION BUSES
  // Partition p sits in column p mod 3.
  logic [PARTITIONS-1:0]        ing_valid;
  logic [PARTITIONS-1:0][127:0] ing_data;
  logic [PARTITIONS-1:0][9:0]   ing_cycle;
  logic [PARTITIONS-1:0][5:0]   ing_block;
  logic [PARTITIONS-1:0][5:0]   ing_owner;
  logic [PARTITIONS-1:0][3:0]   ing_index;
  logic [PARTITIONS-1:0][2:0]   ing_beat;
  logic [PARTITIONS-1:0]        pass_start;
  logic [PARTITIONS-1:0][1:0]   pass_id;
  logic [PARTITIONS-1:0][2:0]   pair_slot;
  logic [PARTITIONS-1:0]        pair_valid;
  logic [PARTITIONS-1:0]        flush;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_bus
    assign {flush[partition], pair_valid[partition], pair_slot[partition], pass_id[partition],
            pass_start[partition], ing_beat[partition], ing_index[partition], ing_owner[partition],
            ing_block[partition], ing_cycle[partition], ing_valid[partition]} = column_tag[partition % 3];
    assign ing_data[partition] = column_data[partition % 3];
  end

  logic [PARTITIONS-1:0]        egr_valid;
  logic [PARTITIONS-1:0][127:0] egr_data;
  logic [PARTITIONS-1:0]        msg_tx_valid;
  logic [PARTITIONS-1:0][31:0]  msg_tx_data;
  logic [PARTITIONS-1:0][5:0]   msg_tx_credit;
  logic [PARTITIONS-1:0]        msg_rx_valid;
  logic [PARTITIONS-1:0][31:0]  msg_rx_data;
  logic [PARTITIONS-1:0]        msg_rx_credit;
  logic [PARTITIONS-1:0]        stat_read;
  logic [PARTITIONS-1:0]        stat_corrected;
  logic [PARTITIONS-1:0]        stat_failed;
  logic [PARTITIONS-1:0][2:0]   stat_symbols;
  logic [PARTITIONS-1:0]        stat_stall;
  logic [PARTITIONS-1:0]        stat_late;
  logic [PARTITIONS-1:0][4:0]   stat_skip;
  logic [PARTITIONS-1:0]        stat_drop;
  logic [PARTITIONS-1:0][5:0]   stat_wbq_level;

  // PARTITIONS
  decoder_partition u_partition_0 (
    .clk            (clk),
    .rst            (partition_rst[0]),
    .part_id        (3'd0),
    .ing_valid      (ing_valid[0]),
    .ing_data       (ing_data[0]),
    .ing_cycle      (ing_cycle[0]),
    .ing_block      (ing_block[0]),
    .ing_owner      (ing_owner[0]),
    .ing_index      (ing_index[0]),
    .ing_beat       (ing_beat[0]),
    .seq_pass_start (pass_start[0]),
    .seq_pass_id    (pass_id[0]),
    .seq_pair_slot  (pair_slot[0]),
    .seq_pair_valid (pair_valid[0]),
    .seq_flush      (flush[0]),
    .egr_valid      (egr_valid[0]),
    .egr_data       (egr_data[0]),
    .msg_tx_valid   (msg_tx_valid[0]),
    .msg_tx_data    (msg_tx_data[0]),
    .msg_tx_credit  (msg_tx_credit[0]),
    .msg_rx_valid   (msg_rx_valid[0]),
    .msg_rx_data    (msg_rx_data[0]),
    .msg_rx_credit  (msg_rx_credit[0]),
    .stat_read      (stat_read[0]),
    .stat_corrected (stat_corrected[0]),
    .stat_failed    (stat_failed[0]),
    .stat_symbols   (stat_symbols[0]),
    .stat_stall     (stat_stall[0]),
    .stat_late      (stat_late[0]),
    .stat_skip      (stat_skip[0]),
    .stat_drop      (stat_drop[0]),
    .stat_wbq_level (stat_wbq_level[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[0]),
    .scan_out       (partition_scan_out[0])
  );

  decoder_partition u_partition_1 (
    .clk            (clk),
    .rst            (partition_rst[1]),
    .part_id        (3'd1),
    .ing_valid      (ing_valid[1]),
    .ing_data       (ing_data[1]),
    .ing_cycle      (ing_cycle[1]),
    .ing_block      (ing_block[1]),
    .ing_owner      (ing_owner[1]),
    .ing_index      (ing_index[1]),
    .ing_beat       (ing_beat[1]),
    .seq_pass_start (pass_start[1]),
    .seq_pass_id    (pass_id[1]),
    .seq_pair_slot  (pair_slot[1]),
    .seq_pair_valid (pair_valid[1]),
    .seq_flush      (flush[1]),
    .egr_valid      (egr_valid[1]),
    .egr_data       (egr_data[1]),
    .msg_tx_valid   (msg_tx_valid[1]),
    .msg_tx_data    (msg_tx_data[1]),
    .msg_tx_credit  (msg_tx_credit[1]),
    .msg_rx_valid   (msg_rx_valid[1]),
    .msg_rx_data    (msg_rx_data[1]),
    .msg_rx_credit  (msg_rx_credit[1]),
    .stat_read      (stat_read[1]),
    .stat_corrected (stat_corrected[1]),
    .stat_failed    (stat_failed[1]),
    .stat_symbols   (stat_symbols[1]),
    .stat_stall     (stat_stall[1]),
    .stat_late      (stat_late[1]),
    .stat_skip      (stat_skip[1]),
    .stat_drop      (stat_drop[1]),
    .stat_wbq_level (stat_wbq_level[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[1]),
    .scan_out       (partition_scan_out[1])
  );

  decoder_partition u_partition_2 (
    .clk            (clk),
    .rst            (partition_rst[2]),
    .part_id        (3'd2),
    .ing_valid      (ing_valid[2]),
    .ing_data       (ing_data[2]),
    .ing_cycle      (ing_cycle[2]),
    .ing_block      (ing_block[2]),
    .ing_owner      (ing_owner[2]),
    .ing_index      (ing_index[2]),
    .ing_beat       (ing_beat[2]),
    .seq_pass_start (pass_start[2]),
    .seq_pass_id    (pass_id[2]),
    .seq_pair_slot  (pair_slot[2]),
    .seq_pair_valid (pair_valid[2]),
    .seq_flush      (flush[2]),
    .egr_valid      (egr_valid[2]),
    .egr_data       (egr_data[2]),
    .msg_tx_valid   (msg_tx_valid[2]),
    .msg_tx_data    (msg_tx_data[2]),
    .msg_tx_credit  (msg_tx_credit[2]),
    .msg_rx_valid   (msg_rx_valid[2]),
    .msg_rx_data    (msg_rx_data[2]),
    .msg_rx_credit  (msg_rx_credit[2]),
    .stat_read      (stat_read[2]),
    .stat_corrected (stat_corrected[2]),
    .stat_failed    (stat_failed[2]),
    .stat_symbols   (stat_symbols[2]),
    .stat_stall     (stat_stall[2]),
    .stat_late      (stat_late[2]),
    .stat_skip      (stat_skip[2]),
    .stat_drop      (stat_drop[2]),
    .stat_wbq_level (stat_wbq_level[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[2]),
    .scan_out       (partition_scan_out[2])
  );

  decoder_partition u_partition_3 (
    .clk            (clk),
    .rst            (partition_rst[3]),
    .part_id        (3'd3),
    .ing_valid      (ing_valid[3]),
    .ing_data       (ing_data[3]),
    .ing_cycle      (ing_cycle[3]),
    .ing_block      (ing_block[3]),
    .ing_owner      (ing_owner[3]),
    .ing_index      (ing_index[3]),
    .ing_beat       (ing_beat[3]),
    .seq_pass_start (pass_start[3]),
    .seq_pass_id    (pass_id[3]),
    .seq_pair_slot  (pair_slot[3]),
    .seq_pair_valid (pair_valid[3]),
    .seq_flush      (flush[3]),
    .egr_valid      (egr_valid[3]),
    .egr_data       (egr_data[3]),
    .msg_tx_valid   (msg_tx_valid[3]),
    .msg_tx_data    (msg_tx_data[3]),
    .msg_tx_credit  (msg_tx_credit[3]),
    .msg_rx_valid   (msg_rx_valid[3]),
    .msg_rx_data    (msg_rx_data[3]),
    .msg_rx_credit  (msg_rx_credit[3]),
    .stat_read      (stat_read[3]),
    .stat_corrected (stat_corrected[3]),
    .stat_failed    (stat_failed[3]),
    .stat_symbols   (stat_symbols[3]),
    .stat_stall     (stat_stall[3]),
    .stat_late      (stat_late[3]),
    .stat_skip      (stat_skip[3]),
    .stat_drop      (stat_drop[3]),
    .stat_wbq_level (stat_wbq_level[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[3]),
    .scan_out       (partition_scan_out[3])
  );

  decoder_partition u_partition_4 (
    .clk            (clk),
    .rst            (partition_rst[4]),
    .part_id        (3'd4),
    .ing_valid      (ing_valid[4]),
    .ing_data       (ing_data[4]),
    .ing_cycle      (ing_cycle[4]),
    .ing_block      (ing_block[4]),
    .ing_owner      (ing_owner[4]),
    .ing_index      (ing_index[4]),
    .ing_beat       (ing_beat[4]),
    .seq_pass_start (pass_start[4]),
    .seq_pass_id    (pass_id[4]),
    .seq_pair_slot  (pair_slot[4]),
    .seq_pair_valid (pair_valid[4]),
    .seq_flush      (flush[4]),
    .egr_valid      (egr_valid[4]),
    .egr_data       (egr_data[4]),
    .msg_tx_valid   (msg_tx_valid[4]),
    .msg_tx_data    (msg_tx_data[4]),
    .msg_tx_credit  (msg_tx_credit[4]),
    .msg_rx_valid   (msg_rx_valid[4]),
    .msg_rx_data    (msg_rx_data[4]),
    .msg_rx_credit  (msg_rx_credit[4]),
    .stat_read      (stat_read[4]),
    .stat_corrected (stat_corrected[4]),
    .stat_failed    (stat_failed[4]),
    .stat_symbols   (stat_symbols[4]),
    .stat_stall     (stat_stall[4]),
    .stat_late      (stat_late[4]),
    .stat_skip      (stat_skip[4]),
    .stat_drop      (stat_drop[4]),
    .stat_wbq_level (stat_wbq_level[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[4]),
    .scan_out       (partition_scan_out[4])
  );

  decoder_partition u_partition_5 (
    .clk            (clk),
    .rst            (partition_rst[5]),
    .part_id        (3'd5),
    .ing_valid      (ing_valid[5]),
    .ing_data       (ing_data[5]),
    .ing_cycle      (ing_cycle[5]),
    .ing_block      (ing_block[5]),
    .ing_owner      (ing_owner[5]),
    .ing_index      (ing_index[5]),
    .ing_beat       (ing_beat[5]),
    .seq_pass_start (pass_start[5]),
    .seq_pass_id    (pass_id[5]),
    .seq_pair_slot  (pair_slot[5]),
    .seq_pair_valid (pair_valid[5]),
    .seq_flush      (flush[5]),
    .egr_valid      (egr_valid[5]),
    .egr_data       (egr_data[5]),
    .msg_tx_valid   (msg_tx_valid[5]),
    .msg_tx_data    (msg_tx_data[5]),
    .msg_tx_credit  (msg_tx_credit[5]),
    .msg_rx_valid   (msg_rx_valid[5]),
    .msg_rx_data    (msg_rx_data[5]),
    .msg_rx_credit  (msg_rx_credit[5]),
    .stat_read      (stat_read[5]),
    .stat_corrected (stat_corrected[5]),
    .stat_failed    (stat_failed[5]),
    .stat_symbols   (stat_symbols[5]),
    .stat_stall     (stat_stall[5]),
    .stat_late      (stat_late[5]),
    .stat_skip      (stat_skip[5]),
    .stat_drop      (stat_drop[5]),
    .stat_wbq_level (stat_wbq_level[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (partition_scan_in[5]),
    .scan_out       (partition_scan_out[5])
  );

  // CROSSBAR
  correction_crossbar u_crossbar (
    .clk       (clk),
    .rst       (spine_rst),
    .flush     (seq_flush),
    .test_mode (test_mode),
    .tx_valid  (msg_tx_valid),
    .tx_data   (msg_tx_data),
    .tx_credit (msg_tx_credit),
    .rx_valid  (msg_rx_valid),
    .rx_data   (msg_rx_data),
    .rx_credit (msg_rx_credit)
  );

  // EGRESS
  output_collector u_output (
    .clk          (clk),
    .rst          (spine_rst),
    .egress_data  (egr_data),
    .egress_own   (egr_valid),
    .egress_valid (egress_valid),
    .egress_start (egress_start),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_data     (out_data)
  );

  // REGISTERS
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_port u_register_port (
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst     (mgmt_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (spine_rst),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  register_file u_registers (
    .clk            (clk),
    .rst            (spine_rst),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .aligned        (aligned),
    .alignment_lost (alignment_lost),
    .block_received (block_received),
    .stat_read      (stat_read),
    .stat_corrected (stat_corrected),
    .stat_failed    (stat_failed),
    .stat_symbols   (stat_symbols),
    .stat_stall     (stat_stall),
    .stat_late      (stat_late),
    .stat_skip      (stat_skip),
    .stat_drop      (stat_drop),
    .stat_wbq_level (stat_wbq_level)
  );

endmodule

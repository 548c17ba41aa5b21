// Logs of skipped codewords, dropped write-backs, counters and the port stream, bound into the decoder.

package omission_log_pkg;

  int omission_file = 0;

  function automatic int open_log(input string plusarg);
    string path;
    int file;
    if (!$value$plusargs({plusarg, "=%s"}, path))
      $fatal(1, "omission monitor: +%s=PATH is not given", plusarg);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "omission monitor: cannot write %s", path);
    return file;
  endfunction

  function automatic void put(input string line);
    if (omission_file == 0)
      $fatal(1, "omission monitor: the omission log is not open");
    $fdisplay(omission_file, "%s", line);
  endfunction

endpackage

// PORT STREAM
// Inputs and outputs are sampled at each rising clk edge, before the edge's
// updates, so the line of one edge pairs an input beat with the output that
// the testbench compares with the same case line.
module stream_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic         in_start,
  input logic [127:0] in_data,
  input logic         out_valid,
  input logic         out_start,
  input logic [127:0] out_data
);

  int     stream_file;
  longint cycle = 0;

  initial stream_file = omission_log_pkg::open_log("stream_log");

  always @(posedge clk) begin
    $fdisplay(stream_file, "%0d %b %h %h", cycle, rst_n, {in_valid, in_start, in_data},
              {out_valid, out_start, out_data});
    cycle <= cycle + 1;
  end

  final begin
    $fdisplay(stream_file, "end %0d", cycle);
    $fclose(stream_file);
  end

endmodule

// SKIPPED CODEWORDS
// The codewords of a skip are found from the reads that its pass issued, not
// from the skip count, and the two must agree.
module skip_probe (
  input logic       clk,
  input logic       rst,
  input logic       flush,
  input logic [2:0] part_id,
  input logic [9:0] grid_cycle,
  input logic [5:0] grid_block,
  input logic       command_valid,
  input logic [1:0] command_pass,
  input logic [5:0] command_block,
  input logic       read_valid,
  input logic [1:0] read_pass,
  input logic [5:0] read_block,
  input logic [3:0] read_index,
  input logic       cut,
  input logic [1:0] cut_pass,
  input logic [5:0] cut_block,
  input logic [4:0] skip_count
);

  longint      cycle = 0;
  logic [15:0] read_mask [4][64];           // pass, first block of the pair

  initial begin
    foreach (read_mask[pass, block])
      read_mask[pass][block] = '0;
  end

  always @(posedge clk) begin
    logic [1:0]  pass;
    logic [5:0]  block;
    logic [15:0] done;
    int          missing;
    if (rst === 1'b0 && flush === 1'b0) begin
      if (skip_count != '0) begin
        pass = cut ? cut_pass : read_pass;
        block = cut ? cut_block : read_block;
        done = read_mask[pass][block];
        if (!cut && read_valid)
          done[read_index] = 1'b1;
        missing = 16 - $countones(done);
        if (missing != int'(skip_count))
          $error("omission monitor: partition %0d skips %0d codewords of pass %0d, block %0d, but %0d are unread",
                 part_id, skip_count, pass + 1, block, missing);
        for (int index = 0; index < 16; index++) begin
          if (!done[index])
            omission_log_pkg::put($sformatf("skip cycle=%0d partition=%0d grid_block=%0d grid_cycle=%0d pass=%0d first=%0d index=%0d",
                                            cycle, part_id, grid_block, grid_cycle, pass + 1, block, index));
        end
      end

      // Reads of a pass count from its command, since block numbers repeat.
      if (command_valid) begin
        done = '0;
        if (read_valid && read_pass == command_pass && read_block == command_block)
          done[read_index] = 1'b1;
        read_mask[command_pass][command_block] <= done;
      end else if (read_valid) begin
        read_mask[read_pass][read_block][read_index] <= 1'b1;
      end
    end
    cycle <= cycle + 1;
  end

endmodule

// DROPPED WRITE-BACKS
module drop_probe (
  input logic       clk,
  input logic       rst,
  input logic [2:0] part_id,
  input logic [9:0] grid_cycle,
  input logic [5:0] grid_block,
  input logic       drop,
  input logic       remote,
  input logic [5:0] block,
  input logic [3:0] index,
  input logic [6:0] column,
  input logic [7:0] value
);

  longint cycle = 0;

  always @(posedge clk) begin
    if (rst === 1'b0 && drop === 1'b1)
      omission_log_pkg::put($sformatf("drop cycle=%0d partition=%0d grid_block=%0d grid_cycle=%0d block=%0d row=%0d column=%0d value=%0d source=%s",
                                      cycle, part_id, grid_block, grid_cycle, block, 6 * int'(index) + int'(part_id),
                                      column, value, remote ? "remote" : "local"));
    cycle <= cycle + 1;
  end

endmodule

// COUNTERS
// The counters are written once as the core reset reaches them, before they
// clear, and once more at the end of the run.
module counter_probe (
  input logic        clk,
  input logic        rst,
  input logic [31:0] blocks,
  input logic [31:0] decoded,
  input logic [31:0] corrected,
  input logic [31:0] failed,
  input logic [31:0] symbols,
  input logic [31:0] skipped,
  input logic [31:0] dropped,
  input logic [31:0] align_lost
);

  longint cycle = 0;
  logic   previous_rst = 1'b1;

  initial omission_log_pkg::omission_file = omission_log_pkg::open_log("omission_log");

  function automatic void snapshot();
    omission_log_pkg::put($sformatf("counters cycle=%0d blocks=%0d decoded=%0d corrected=%0d failed=%0d symbols=%0d skipped=%0d dropped=%0d align_lost=%0d",
                                    cycle, blocks, decoded, corrected, failed, symbols, skipped, dropped, align_lost));
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b1 && previous_rst === 1'b0)
      snapshot();
    previous_rst <= rst;
    cycle <= cycle + 1;
  end

  final begin
    snapshot();
    omission_log_pkg::put($sformatf("end cycle=%0d", cycle));
    $fclose(omission_log_pkg::omission_file);
  end

endmodule

// BINDINGS
bind staircase_decoder stream_probe u_stream_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .in_start  (in_start),
  .in_data   (in_data),
  .out_valid (out_valid),
  .out_start (out_start),
  .out_data  (out_data)
);

bind pass_control skip_probe u_skip_probe (
  .clk           (clk),
  .rst           (rst),
  .flush         (flush),
  .part_id       (part_id),
  .grid_cycle    (grid_cycle),
  .grid_block    (grid_block),
  .command_valid (seq_pass_start),
  .command_pass  (command.id),
  .command_block (command.block),
  .read_valid    (read_go),
  .read_pass     (candidate.id),
  .read_block    (candidate.block),
  .read_index    (read_index),
  .cut           (active_cut),
  .cut_pass      (active.id),
  .cut_block     (active.block),
  .skip_count    (skip_count)
);

bind row_store drop_probe u_drop_probe (
  .clk        (clk),
  .rst        (rst),
  .part_id    (part_id),
  .grid_cycle (grid_cycle),
  .grid_block (grid_block),
  .drop       (candidate_drop),
  .remote     (candidate_remote),
  .block      (candidate.block),
  .index      (candidate.index),
  .column     (candidate.column),
  .value      (candidate.value)
);

bind register_file counter_probe u_counter_probe (
  .clk        (clk),
  .rst        (rst_q),
  .blocks     (blocks_count),
  .decoded    (decoded_count),
  .corrected  (corrected_count),
  .failed     (failed_count),
  .symbols    (symbols_count),
  .skipped    (skipped_count),
  .dropped    (dropped_count),
  .align_lost (align_lost_count)
);

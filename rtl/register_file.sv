// Core-side registers and status counters of the register map.
module register_file (
  input  logic            clk,
  input  logic            rst,
  input  logic            access,
  input  logic            access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]      access_addr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     access_wdata,
  output logic [31:0]     access_rdata,
  input  logic            aligned,
  input  logic            alignment_lost,
  input  logic            block_received,
  input  logic [5:0]      stat_read,
  input  logic [5:0]      stat_corrected,
  input  logic [5:0]      stat_failed,
  input  logic [5:0][2:0] stat_symbols,
  input  logic [5:0]      stat_stall,
  input  logic [5:0]      stat_late,
  input  logic [5:0][4:0] stat_skip,
  input  logic [5:0]      stat_drop,
  input  logic [5:0][5:0] stat_wbq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5CA1_2024;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_SCRATCH = 6'h02;
  localparam logic [5:0] ADDR_BLOCKS = 6'h04;
  localparam logic [5:0] ADDR_DECODED = 6'h05;
  localparam logic [5:0] ADDR_CORRECTED = 6'h06;
  localparam logic [5:0] ADDR_FAILED = 6'h07;
  localparam logic [5:0] ADDR_SYMBOLS = 6'h08;
  localparam logic [5:0] ADDR_STALLS = 6'h09;
  localparam logic [5:0] ADDR_LATE = 6'h0A;
  localparam logic [5:0] ADDR_SKIPPED = 6'h0B;
  localparam logic [5:0] ADDR_DROPPED = 6'h0C;
  localparam logic [5:0] ADDR_ALIGN_LOST = 6'h0D;
  localparam logic [5:0] ADDR_WBQ_HIGH = 6'h0E;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // PARTITION STATISTICS
  logic [5:0]      read_q;
  logic [5:0]      corrected_q;
  logic [5:0]      failed_q;
  logic [5:0][2:0] symbols_q;
  logic [5:0]      stall_q;
  logic [5:0]      late_q;
  logic [5:0][4:0] skip_q;
  logic [5:0]      drop_q;
  logic [5:0][5:0] wbq_level_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_q <= '0;
      corrected_q <= '0;
      failed_q <= '0;
      symbols_q <= '0;
      stall_q <= '0;
      late_q <= '0;
      skip_q <= '0;
      drop_q <= '0;
      wbq_level_q <= '0;
    end else begin
      read_q <= stat_read;
      corrected_q <= stat_corrected;
      failed_q <= stat_failed;
      symbols_q <= stat_symbols;
      stall_q <= stat_stall;
      late_q <= stat_late;
      skip_q <= stat_skip;
      drop_q <= stat_drop;
      wbq_level_q <= stat_wbq_level;
    end
  end

  // SUMS OVER PARTITIONS
  function automatic logic [2:0] count_ones(input logic [5:0] flags);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < 6; index++)
      total = total + 3'(flags[index]);
    return total;
  endfunction

  function automatic logic [5:0] max_of_two(input logic [5:0] first, input logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  logic [2:0]      read_sum;
  logic [2:0]      corrected_sum;
  logic [2:0]      failed_sum;
  logic [5:0]      symbols_sum;
  logic [2:0]      stall_sum;
  logic [2:0]      late_sum;
  logic [7:0]      skip_sum;
  logic [2:0]      drop_sum;
  logic [2:0][5:0] wbq_pair_max;
  logic [5:0]      wbq_level;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_sum <= '0;
      corrected_sum <= '0;
      failed_sum <= '0;
      symbols_sum <= '0;
      stall_sum <= '0;
      late_sum <= '0;
      skip_sum <= '0;
      drop_sum <= '0;
      wbq_pair_max <= '0;
      wbq_level <= '0;
    end else begin
      read_sum <= count_ones(read_q);
      corrected_sum <= count_ones(corrected_q);
      failed_sum <= count_ones(failed_q);
      stall_sum <= count_ones(stall_q);
      late_sum <= count_ones(late_q);
      drop_sum <= count_ones(drop_q);
      symbols_sum <= 6'(symbols_q[0]) + 6'(symbols_q[1]) + 6'(symbols_q[2])
                     + 6'(symbols_q[3]) + 6'(symbols_q[4]) + 6'(symbols_q[5]);
      skip_sum <= 8'(skip_q[0]) + 8'(skip_q[1]) + 8'(skip_q[2])
                  + 8'(skip_q[3]) + 8'(skip_q[4]) + 8'(skip_q[5]);
      for (int pair = 0; pair < 3; pair++)
        wbq_pair_max[pair] <= max_of_two(wbq_level_q[2 * pair], wbq_level_q[2 * pair + 1]);
      wbq_level <= max_of_two(max_of_two(wbq_pair_max[0], wbq_pair_max[1]), wbq_pair_max[2]);
    end
  end

  // WRITE DECODE
  logic write_status;
  logic write_scratch;
  logic write_wbq_high;

  assign write_status = access & access_write & (access_addr[7:2] == ADDR_STATUS);
  assign write_scratch = access & access_write & (access_addr[7:2] == ADDR_SCRATCH);
  assign write_wbq_high = access & access_write & (access_addr[7:2] == ADDR_WBQ_HIGH);

  // REGISTERS AND COUNTERS
  logic        aligned_q;
  logic        lost_sticky;
  logic [31:0] scratch;
  logic [31:0] blocks_count;
  logic [31:0] decoded_count;
  logic [31:0] corrected_count;
  logic [31:0] failed_count;
  logic [31:0] symbols_count;
  logic [31:0] stalls_count;
  logic [31:0] late_count;
  logic [31:0] skipped_count;
  logic [31:0] dropped_count;
  logic [31:0] align_lost_count;
  logic [5:0]  wbq_high;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      aligned_q <= 1'b0;
      lost_sticky <= 1'b0;
      scratch <= '0;
      blocks_count <= '0;
      decoded_count <= '0;
      corrected_count <= '0;
      failed_count <= '0;
      symbols_count <= '0;
      stalls_count <= '0;
      late_count <= '0;
      skipped_count <= '0;
      dropped_count <= '0;
      align_lost_count <= '0;
      wbq_high <= '0;
    end else begin
      aligned_q <= aligned;
      lost_sticky <= alignment_lost | (lost_sticky & ~(write_status & access_wdata[1]));
      if (write_scratch)
        scratch <= access_wdata;
      blocks_count <= blocks_count + 32'(block_received);
      decoded_count <= decoded_count + 32'(read_sum);
      corrected_count <= corrected_count + 32'(corrected_sum);
      failed_count <= failed_count + 32'(failed_sum);
      symbols_count <= symbols_count + 32'(symbols_sum);
      stalls_count <= stalls_count + 32'(stall_sum);
      late_count <= late_count + 32'(late_sum);
      skipped_count <= skipped_count + 32'(skip_sum);
      dropped_count <= dropped_count + 32'(drop_sum);
      align_lost_count <= align_lost_count + 32'(alignment_lost);
      // A write clears the high mark but keeps the occupancy of its own cycle.
      if (write_wbq_high)
        wbq_high <= wbq_level;
      else
        wbq_high <= max_of_two(wbq_high, wbq_level);
    end
  end

  // READ MUX
  always_comb begin
    case (access_addr[7:2])
      ADDR_ID:         access_rdata = ID_VALUE;
      ADDR_STATUS:     access_rdata = {30'd0, lost_sticky, aligned_q};
      ADDR_SCRATCH:    access_rdata = scratch;
      ADDR_BLOCKS:     access_rdata = blocks_count;
      ADDR_DECODED:    access_rdata = decoded_count;
      ADDR_CORRECTED:  access_rdata = corrected_count;
      ADDR_FAILED:     access_rdata = failed_count;
      ADDR_SYMBOLS:    access_rdata = symbols_count;
      ADDR_STALLS:     access_rdata = stalls_count;
      ADDR_LATE:       access_rdata = late_count;
      ADDR_SKIPPED:    access_rdata = skipped_count;
      ADDR_DROPPED:    access_rdata = dropped_count;
      ADDR_ALIGN_LOST: access_rdata = align_lost_count;
      ADDR_WBQ_HIGH:   access_rdata = {26'd0, wbq_high};
      default:         access_rdata = '0;
    endcase
  end

endmodule

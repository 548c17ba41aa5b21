// Self-checking top-level testbench of the staircase decoder.

`timescale 1ns/1ps

module staircase_tb;

  // CONSTANTS
  localparam int BLOCK_BEATS = 576;
  localparam int PARTITIONS = 6;
  localparam int ROW_BEATS = 6;
  localparam int ROWS = 96;
  localparam int LATENCY = 2889;
  localparam int PAIR_DECODES = 384;             // four passes of 96 codewords
  localparam int WRITE_BACK_ENTRIES = 32;
  localparam int INCOMING_ENTRIES = 24;          // of the write-back entries, for incoming write-backs
  localparam int CASE_DEPTH = 1 << 16;
  localparam int MOST_PERIODS = 256;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CORE_CLEAR_EDGES = 7;
  localparam int CORE_RELEASE_CYCLE = 5;         // first cycle that counts, after the one in which rst_n rises
  localparam int MGMT_RESET_CYCLES = 4;
  localparam int TRANSFER_TIMEOUT = 400;         // mgmt_clk cycles
  localparam int NESTED_HOLD_CYCLES = 8;         // mgmt_clk cycles of core reset after a management reset
  localparam int REPORT_LIMIT = 8;
  localparam int PHASES = 2;
  localparam real MGMT_PERIOD_NS = 5.0;
  localparam real PHASE_STEP_NS = 0.5;
  localparam logic [129:0] END_OF_CASE = '1;

  // Counters are sampled between the last read of pass 2 (local cycle 176) and the first of
  // pass 3 (216), so that the crossing's few cycles of jitter cannot move a read across a sample.
  localparam int COUNTER_SAMPLE_CYCLE = 190;
  localparam int STRESS_SAMPLE_CYCLE = 300;

  // The flush of the flush case reaches the partitions one cycle after pass 1 has applied the decodes
  // of codeword index FLUSH_INDEX, while their own syndrome updates still wait to be written. The
  // credit case adds two more errors to each of those codewords and flushes three cycles later, once
  // every source has sent all three of its messages for partition 1 into the crossbar.
  localparam int FLUSH_INDEX = 0;
  localparam int FLUSH_COLUMNS [3] = '{37, 43, 49};  // all of partition 1
  localparam int FLUSH_LOSS_CYCLE = 531;         // grid cycle of the second block
  localparam int CREDIT_LOSS_CYCLE = 534;
  localparam int STRESS_BLOCKS = 4;
  localparam int LATE_SAMPLES = 3;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5CA1_2024;

  localparam int COUNTERS = 11;
  localparam int BLOCKS = 0;
  localparam int DECODED = 1;
  localparam int CORRECTED = 2;
  localparam int FAILED = 3;
  localparam int SYMBOLS = 4;
  localparam int STALLS = 5;
  localparam int LATE = 6;
  localparam int SKIPPED = 7;
  localparam int DROPPED = 8;
  localparam int ALIGN_LOST = 9;
  localparam int WBQ_HIGH = 10;

  typedef logic [31:0] counter_values_t [COUNTERS];

  string counter_name [COUNTERS] = '{"BLOCKS", "DECODED", "CORRECTED", "FAILED", "SYMBOLS", "STALLS",
                                     "LATE", "SKIPPED", "DROPPED", "ALIGN_LOST", "WBQ_HIGH"};
  string test_names [7] = '{"workload", "errors", "align", "overload", "reset_core", "reset_both",
                            "reset_transfer"};

  // Directed cases of the late change and of release 1.2. One run takes one or more, joined by
  // commas, each after a core reset of its own.
  string directed_names [11] = '{"four_in_pass_one", "four_in_pass_two", "three_in_final_pass",
                                 "four_in_final_pass", "rejected_then_crossing", "five_seen_as_four",
                                 "rejected_last_read", "rejected_burst", "final_pass_cutoff",
                                 "rejected_in_pass_two", "marker_at_clear"};

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         in_valid;
  logic         in_start;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_start;
  logic [127:0] out_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [6:0]   scan_out;

  staircase_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_data   (out_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (7'd0),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_root;
  real   period_ns;
  real   delta_ns;                               // drive point after a clk edge
  real   mgmt_phase_ns;
  real   mgmt_delta_ns;                          // reset point after a mgmt_clk edge
  real   mgmt_drive_ns;                          // host drive and sample point after a mgmt_clk edge
  real   mgmt_stretch_ns;
  int    failures;
  longint edge_count;

  // CASE DATA
  logic [129:0] stimulus [CASE_DEPTH];
  logic [129:0] expected [CASE_DEPTH];
  int  input_lines;
  int  expected_lines;
  int  case_lines;
  int  block_start_line [$];
  longint info_decodes;
  longint info_corrections;
  longint info_symbols;
  longint info_failures;
  longint info_losses;
  longint info_late;
  longint info_skipped;
  longint info_dropped;
  longint info_rejections;
  longint info_error_free_from;
  longint info_cutoff_period;
  longint info_cutoff_skipped;

  // PLAYER STATE
  bit  replay_on;
  int  replay_wait;
  int  replay_line;
  bit  compare_on;
  bit  quiet_on;
  longint quiet_edge;                            // first edge that quiet_on applies to
  int  compare_line;

  // OUTPUT CHECK RESULTS
  int  mismatches;
  int  judged_mismatches;
  int  hard_mismatches;
  bit  data_mismatch_period [MOST_PERIODS];

  // ALIGNMENT MODEL
  bit  model_aligned;
  bit  model_in_block;
  bit  model_last_full;
  int  model_hold;
  int  model_grid;
  int  model_blocks;
  int  model_losses;
  int  model_pairs;

  // LATENCY MONITOR
  longint start_edges [$];
  int  latency_count;
  int  latency_min;
  int  latency_max;
  int  latency_orphans;

  // REGISTER PORT MONITOR
  bit  host_drops_on_reset;
  real req_rise_ns;
  real ack_fall_ns;

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  // A stretched low phase moves mgmt_clk against clk without a short pulse.
  task automatic run_mgmt_clock();
    #(mgmt_phase_ns);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_NS / 2.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD_NS / 2.0 + mgmt_stretch_ns);
      mgmt_stretch_ns = 0.0;
    end
  endtask

  // FAILURES
  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  // CASE LOADING
  task automatic load_info(input string path);
    int file;
    int fields;
    string line;
    string key;
    longint value;
    info_decodes = -1;
    info_corrections = -1;
    info_symbols = -1;
    info_failures = -1;
    info_losses = -1;
    info_late = -1;
    info_skipped = -1;
    info_dropped = -1;
    info_rejections = -1;
    info_error_free_from = -1;
    info_cutoff_period = -1;
    info_cutoff_skipped = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      fields = $sscanf(line, "%s %d", key, value);
      if (fields == 2) begin
        case (key)
          "decodes_expected": info_decodes = value;
          "corrections_expected": info_corrections = value;
          "symbols_corrected_expected": info_symbols = value;
          "failures_expected": info_failures = value;
          "alignment_losses_expected": info_losses = value;
          "late_passes_expected": info_late = value;
          "skipped_expected": info_skipped = value;
          "dropped_expected": info_dropped = value;
          "rejections_expected": info_rejections = value;
          "error_free_from_block": info_error_free_from = value;
          "cutoff_period": info_cutoff_period = value;
          "cutoff_skipped_expected": info_cutoff_skipped = value;
          default: ;
        endcase
      end
    end
    $fclose(file);
    if (info_decodes < 0 || info_corrections < 0 || info_symbols < 0 || info_failures < 0 || info_losses < 0)
      fail($sformatf("%s lacks an expected count", path));
  endtask

  // The files carry no line count, so the arrays are filled with a value that no line holds
  // (valid, start and all data ones) and the case ends at its first appearance.
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    for (int line = 0; line < CASE_DEPTH; line++) begin
      stimulus[line] = END_OF_CASE;
      expected[line] = END_OF_CASE;
    end
    $readmemh({folder, "/input.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    input_lines = 0;
    while (input_lines < CASE_DEPTH && stimulus[input_lines] !== END_OF_CASE)
      input_lines++;
    expected_lines = 0;
    while (expected_lines < CASE_DEPTH && expected[expected_lines] !== END_OF_CASE)
      expected_lines++;
    case_lines = expected_lines > input_lines ? expected_lines : input_lines;
    if (input_lines == 0 || expected_lines == 0 || case_lines >= CASE_DEPTH)
      fail($sformatf("case %s: %0d input and %0d expected lines", name, input_lines, expected_lines));
    if (expected_lines < input_lines + LATENCY)
      fail($sformatf("case %s: expected lines end before the last input beat leaves", name));
    block_start_line.delete();
    for (int line = 0; line < input_lines; line++) begin
      if (stimulus[line][129] === 1'b1 && stimulus[line][128] === 1'b1)
        block_start_line.push_back(line);
    end
    if (block_start_line.size() == 0)
      fail($sformatf("case %s holds no block", name));
    load_info({folder, "/info.txt"});
    $display("case %s: %0d input lines, %0d expected lines, %0d block starts", name, input_lines, expected_lines,
             block_start_line.size());
  endtask

  // PLAYER AND OUTPUT CHECK
  function automatic void record_mismatch(input int line, input logic [129:0] seen);
    logic [129:0] want;
    int source;
    int period;
    want = expected[line];
    mismatches++;
    source = line - LATENCY;
    period = -1;
    if (block_start_line.size() != 0 && source >= block_start_line[0])
      period = (source - block_start_line[0]) / BLOCK_BEATS;
    if (seen[129:128] !== want[129:128] || period < 0 || period >= MOST_PERIODS)
      hard_mismatches++;
    else
      data_mismatch_period[period] = 1'b1;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH line %0d, block of period %0d: expected valid %b start %b data %h", line, period,
               want[129], want[128], want[127:0]);
      $display("MISMATCH line %0d, block of period %0d: seen     valid %b start %b data %h", line, period,
               seen[129], seen[128], seen[127:0]);
    end
  endfunction

  function automatic void check_quiet();
    if ({out_valid, out_start, out_data} !== '0) begin
      mismatches++;
      hard_mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH edge %0d: outputs not idle (valid %b start %b data %h)", edge_count, out_valid,
                 out_start, out_data);
    end
  endfunction

  // Outputs seen at an edge belong to the cycle that ends there, that is to the line driven
  // at the edge before.
  always @(posedge clk) begin : PLAYER
    edge_count <= edge_count + 1;
    if (compare_line >= 0) begin
      if ({out_valid, out_start, out_data} !== expected[compare_line])
        record_mismatch(compare_line, {out_valid, out_start, out_data});
    end else if (quiet_on && edge_count >= quiet_edge) begin
      check_quiet();
    end

    compare_line = -1;
    if (replay_on && replay_wait > 0) begin
      {in_valid, in_start, in_data} <= '0;
      replay_wait--;
    end else if (replay_on && replay_line < case_lines) begin
      if (replay_line < input_lines)
        {in_valid, in_start, in_data} <= stimulus[replay_line];
      else
        {in_valid, in_start, in_data} <= '0;
      if (compare_on && replay_line < expected_lines)
        compare_line = replay_line;
      replay_line++;
    end else begin
      {in_valid, in_start, in_data} <= '0;
    end
  end

  // ALIGNMENT MODEL
  function automatic void model_lose(input bit restart);
    model_losses++;
    model_last_full = 1'b0;
    model_aligned = restart;
    model_in_block = restart;
    model_grid = 0;
  endfunction

  function automatic void model_step(input logic valid, input logic start);
    if (!model_aligned) begin
      if (valid && start) begin
        model_aligned = 1'b1;
        model_in_block = 1'b1;
        model_grid = 0;
      end
    end else begin
      model_grid = (model_grid + 1) % BLOCK_BEATS;
      if (model_grid == 0) begin
        if (valid && start) begin
          model_in_block = 1'b1;
        end else if (!valid && !start) begin
          model_in_block = 1'b0;
          model_last_full = 1'b0;
        end else begin
          model_lose(1'b0);
        end
      end else if (start) begin
        model_lose(valid);
      end else if (model_in_block != valid) begin
        model_lose(1'b0);
      end
    end
    if (model_aligned && model_in_block && model_grid == BLOCK_BEATS - 1) begin
      model_blocks++;
      if (model_last_full)
        model_pairs++;
      model_last_full = 1'b1;
    end
  endfunction

  // Input is ignored up to the cycle in which the core leaves reset.
  always @(posedge clk) begin : ALIGNMENT
    if (!rst_n) begin
      model_aligned = 1'b0;
      model_in_block = 1'b0;
      model_last_full = 1'b0;
      model_grid = 0;
      model_blocks = 0;
      model_losses = 0;
      model_pairs = 0;
      model_hold = CORE_RELEASE_CYCLE;
    end else if (model_hold > 0) begin
      model_hold--;
    end else begin
      model_step(in_valid, in_start);
    end
  end

  // LATENCY MONITOR
  always @(posedge clk) begin : LATENCY_MONITOR
    int latency;
    if (!rst_n) begin
      start_edges.delete();
    end else begin
      if (in_valid === 1'b1 && in_start === 1'b1)
        start_edges.push_back(edge_count);
      if (out_valid === 1'b1 && out_start === 1'b1) begin
        if (start_edges.size() == 0) begin
          latency_orphans++;
        end else begin
          latency = int'(edge_count - start_edges.pop_front());
          if (latency_count == 0 || latency < latency_min)
            latency_min = latency;
          if (latency_count == 0 || latency > latency_max)
            latency_max = latency;
          latency_count++;
        end
      end
    end
  end

  // REGISTER PORT MONITOR
  always @(posedge reg_req) req_rise_ns = $realtime;
  always @(negedge reg_ack) ack_fall_ns = $realtime;

  // RESETS
  // Each reset is held for exactly its minimum length in time, from wherever it is asserted.
  // The core clears its outputs at the seventh clk edge after rst_n falls.
  task automatic core_reset();
    real release_ns;
    rst_n = 1'b0;
    release_ns = $realtime + CORE_RESET_CYCLES * period_ns;
    compare_on = 1'b0;
    quiet_on = 1'b1;
    quiet_edge = edge_count + CORE_CLEAR_EDGES;
    repeat (CORE_CLEAR_EDGES) @(posedge clk);
    @(negedge clk);
    if ({out_valid, out_start, out_data} !== '0)
      fail($sformatf("out_valid %b out_start %b out_data %h after %0d clk edges of a core reset", out_valid,
                     out_start, out_data, CORE_CLEAR_EDGES));
    #(release_ns - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic mgmt_reset();
    mgmt_rst_n = 1'b0;
    if (host_drops_on_reset)
      reg_req = 1'b0;
    #(MGMT_RESET_CYCLES * MGMT_PERIOD_NS);
    if (reg_ack !== 1'b0 || reg_rdata !== '0)
      fail($sformatf("reg_ack %b reg_rdata %h at the end of a management reset of minimum length", reg_ack, reg_rdata));
    mgmt_rst_n = 1'b1;
  endtask

  // REGISTER PORT
  // The host drives and samples the port a fixed time after each mgmt_clk edge, away from both
  // clocks' edges. It holds the request through a management reset unless host_drops_on_reset
  // is set, in which case the transfer is abandoned.
  task automatic mgmt_step();
    @(posedge mgmt_clk);
    #(mgmt_drive_ns);
  endtask

  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    int waited;
    read_data = 'x;
    completed = 1'b0;
    if (mgmt_rst_n !== 1'b1)
      wait (mgmt_rst_n === 1'b1);
    mgmt_step();
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b before a request to %h", reg_ack, address));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      mgmt_step();
      if (host_drops_on_reset && !mgmt_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited >= TRANSFER_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      mgmt_step();
      if (reg_ack === 1'b0 || (host_drops_on_reset && !mgmt_rst_n))
        break;
      if (++waited >= TRANSFER_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the %s of %h", write ? "write" : "read", address));
        return;
      end
    end
    completed = 1'b1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit completed;
    reg_transfer(1'b0, address, '0, value, completed);
    if (!completed)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    reg_transfer(1'b1, address, value, unused, completed);
    if (!completed)
      fail($sformatf("write of %h abandoned", address));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: read %h from %h, expected %h", what, seen, address, value));
  endtask

  task automatic read_counters(output counter_values_t values);
    for (int index = 0; index < COUNTERS; index++)
      reg_read(ADDR_COUNTERS + 8'(4 * index), values[index]);
  endtask

  function automatic void show_counters(input string when, input counter_values_t values);
    string text;
    text = {"counters ", when};
    for (int index = 0; index < COUNTERS; index++)
      text = {text, $sformatf(" %s=%0d", counter_name[index], values[index])};
    $display("%s", text);
  endfunction

  // Checks that hold at the end of any case replayed from a core reset, once decoding has
  // stopped. The model's counts apply only without skips, drops and losses.
  function automatic void check_counters(input counter_values_t value);
    if (value[BLOCKS] != model_blocks)
      fail($sformatf("BLOCKS %0d, the input held %0d whole blocks", value[BLOCKS], model_blocks));
    if (value[ALIGN_LOST] != model_losses)
      fail($sformatf("ALIGN_LOST %0d, the input held %0d losses of alignment", value[ALIGN_LOST], model_losses));
    if (model_losses == 0 && value[DECODED] + value[SKIPPED] != PAIR_DECODES * model_pairs)
      fail($sformatf("DECODED %0d and SKIPPED %0d, expected %0d codewords for %0d pairs", value[DECODED],
                     value[SKIPPED], PAIR_DECODES * model_pairs, model_pairs));
    if (value[CORRECTED] + value[FAILED] > value[DECODED])
      fail("CORRECTED and FAILED exceed DECODED");
    if (value[SYMBOLS] < value[CORRECTED] || value[SYMBOLS] > 4 * value[CORRECTED])
      fail("SYMBOLS is not between CORRECTED and four times CORRECTED");
    if (value[WBQ_HIGH] > WRITE_BACK_ENTRIES)
      fail($sformatf("WBQ_HIGH %0d exceeds the write-back queue", value[WBQ_HIGH]));
    if (value[SYMBOLS] != 0 && value[WBQ_HIGH] == 0)
      fail("symbols were corrected but WBQ_HIGH is zero");
    if (model_losses == 0 && value[SKIPPED] == 0 && value[DROPPED] == 0) begin
      if (value[DECODED] != info_decodes)
        fail($sformatf("DECODED %0d, the reference model read %0d", value[DECODED], info_decodes));
      if (value[CORRECTED] != info_corrections)
        fail($sformatf("CORRECTED %0d, the reference model applied %0d", value[CORRECTED], info_corrections));
      if (value[SYMBOLS] != info_symbols)
        fail($sformatf("SYMBOLS %0d, the reference model corrected %0d", value[SYMBOLS], info_symbols));
      if (value[FAILED] != info_failures)
        fail($sformatf("FAILED %0d, the reference model failed %0d", value[FAILED], info_failures));
    end
    if (value[ALIGN_LOST] != info_losses)
      fail($sformatf("ALIGN_LOST %0d, the case states %0d", value[ALIGN_LOST], info_losses));
  endfunction

  // SEQUENCING
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #(delta_ns);
  endtask

  // Every replay follows a core reset, and its first line goes out in the first cycle in which
  // the core accepts input.
  task automatic start_replay();
    replay_wait = CORE_RELEASE_CYCLE - 1;
    replay_line = 0;
    replay_on = 1'b1;
    compare_on = 1'b1;
  endtask

  task automatic wait_line(input int line);
    while (replay_line < line)
      core_cycles(1);
  endtask

  // Lines up to the given one are driven and compared. A replay stopped inside a block therefore
  // ends in a loss of alignment.
  task automatic stop_replay(input int line);
    wait_line(line);
    core_cycles(1);
    replay_on = 1'b0;
    compare_on = 1'b0;
    quiet_on = 1'b0;
  endtask

  task automatic finish_replay();
    stop_replay(case_lines);
  endtask

  // Decoding has stopped four periods after the last input beat.
  function automatic int settle_line();
    return input_lines + 4 * BLOCK_BEATS < case_lines ? input_lines + 4 * BLOCK_BEATS : case_lines;
  endfunction

  // The final counters are read during the idle tail of the case.
  task automatic finish_case(output counter_values_t values);
    fork
      finish_replay();
      begin
        wait_line(settle_line());
        final_counters(values);
      end
    join
  endtask

  function automatic int first_output_line();
    return block_start_line[0] + LATENCY;
  endfunction

  // After wait_line(reset_line(L)), a core reset makes output line L the first one that it clears.
  function automatic int reset_line(input int output_line);
    return output_line - CORE_CLEAR_EDGES + 1;
  endfunction

  function automatic void judge_output(input string what);
    if (mismatches != judged_mismatches)
      fail($sformatf("%s: %0d output cycles differ from the reference", what, mismatches - judged_mismatches));
    judged_mismatches = mismatches;
  endfunction

  // Bit 0 follows the input, so only the loss flag and the unused bits are checked here.
  task automatic expect_status_lost(input logic lost, input string what);
    logic [31:0] seen;
    reg_read(ADDR_STATUS, seen);
    if (seen[31:1] !== {30'd0, lost})
      fail($sformatf("%s: STATUS %h, expected bit 1 %b", what, seen, lost));
  endtask

  task automatic final_counters(output counter_values_t values);
    read_counters(values);
    show_counters("at the end", values);
    check_counters(values);
  endtask

  task automatic expect_clean_start();
    counter_values_t values;
    expect_reg(ADDR_SCRATCH, '0, "SCRATCH after the core reset");
    read_counters(values);
    for (int index = 0; index < COUNTERS; index++) begin
      if (index != BLOCKS && index != DECODED && values[index] !== '0)
        fail($sformatf("%s is %0d after the core reset", counter_name[index], values[index]));
    end
  endtask

  // MANAGEMENT RESET UNDER TRAFFIC
  task automatic mgmt_reset_checks();
    logic [31:0] seen;
    bit completed;
    reg_write_value(ADDR_SCRATCH, 32'h1234_5678);

    // read abandoned by the host's own reset
    host_drops_on_reset = 1'b1;
    fork
      reg_transfer(1'b0, ADDR_SCRATCH, '0, seen, completed);
      begin
        @(posedge reg_req);
        @(posedge mgmt_clk);
        #(mgmt_delta_ns);
        mgmt_reset();
      end
    join
    if (completed && seen !== 32'h1234_5678)
      fail($sformatf("read across the management reset returned %h", seen));
    expect_reg(ADDR_ID, ID_VALUE, "ID right after the management reset");
    expect_reg(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH after the management reset");

    // write held across the reset is repeated
    host_drops_on_reset = 1'b0;
    fork
      reg_transfer(1'b1, ADDR_SCRATCH, 32'h8765_4321, seen, completed);
      begin
        @(posedge reg_req);
        @(posedge mgmt_clk);
        #(mgmt_delta_ns);
        mgmt_reset();
      end
    join
    host_drops_on_reset = 1'b1;
    if (!completed)
      fail("a write held across the management reset was not served");
    expect_reg(ADDR_SCRATCH, 32'h8765_4321, "SCRATCH after a write held across the management reset");
    expect_status_lost(1'b0, "STATUS after the management resets");
  endtask

  // REGISTER MAP UNDER TRAFFIC
  task automatic register_checks();
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001,
                                   32'h0001_8000};
    logic [7:0] unmapped [5] = '{8'h0C, 8'h3C, 8'h40, 8'h80, 8'hFC};
    logic [31:0] early;
    logic [31:0] later;
    foreach (patterns[index]) begin
      reg_write_value(ADDR_SCRATCH, patterns[index]);
      expect_reg(ADDR_SCRATCH, patterns[index], "SCRATCH");
    end
    reg_write_value(ADDR_SCRATCH | 8'h3, 32'h1357_9BDF);
    expect_reg(ADDR_SCRATCH | 8'h1, 32'h1357_9BDF, "SCRATCH with address bits 1:0 set");
    expect_reg(ADDR_ID | 8'h2, ID_VALUE, "ID with address bit 1 set");
    foreach (unmapped[index]) begin
      reg_write_value(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], '0, "unmapped address");
    end
    reg_write_value(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_value(ADDR_COUNTERS + 8'(4 * ALIGN_LOST), 32'h0000_00FF);
    expect_reg(ADDR_COUNTERS + 8'(4 * ALIGN_LOST), '0, "ALIGN_LOST after a write");
    expect_reg(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after writes elsewhere");
    expect_reg(ADDR_STATUS, 32'h0000_0001, "STATUS under traffic");
    for (int index = BLOCKS; index <= DECODED; index++) begin
      reg_read(ADDR_COUNTERS + 8'(4 * index), early);
      reg_read(ADDR_COUNTERS + 8'(4 * index), later);
      if (later < early)
        fail($sformatf("%s fell from %0d to %0d", counter_name[index], early, later));
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    counter_values_t values;
    logic [31:0] first_decoded;
    logic [31:0] last_decoded;
    int first_sample;
    int last_sample;
    int periods;
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    if (block_start_line.size() < 6) begin
      fail("the workload holds too few blocks to fill the window");
      return;
    end
    first_sample = block_start_line[4] + COUNTER_SAMPLE_CYCLE;
    last_sample = block_start_line[$] + COUNTER_SAMPLE_CYCLE;
    periods = (last_sample - first_sample) / BLOCK_BEATS;
    wait_line(first_sample);
    reg_read(ADDR_COUNTERS + 8'(4 * DECODED), first_decoded);
    mgmt_reset_checks();
    wait_line(last_sample);
    reg_read(ADDR_COUNTERS + 8'(4 * DECODED), last_decoded);
    finish_case(values);

    judge_output("workload");
    if (latency_count != block_start_line.size() || latency_orphans != 0)
      fail($sformatf("%0d blocks left of %0d sent", latency_count, block_start_line.size()));
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE decodes_per_block %0d", (last_decoded - first_decoded) / periods);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // STALL CASE
  // A block of zeros and then a block with four errors in every own row of partition 0, all in
  // columns of bank 0 (words 0, 0, 1 and 2), so that its local write-backs issue at most every other
  // cycle. Twelve codewords of the other partitions, also columns of bank 0, each correct two bytes
  // of block 0 in rows of partition 0 in the same pass, and these incoming write-backs take turns
  // with the local ones. The write-backs of partition 0 then back up into its transmit queue. The
  // other partitions send two messages for each of their few codewords, far fewer than a read needs
  // room for, so only partition 0 can stall.
  localparam int STALL_BLOCKS = 2;
  localparam int STALL_COLUMNS [4] = '{0, 6, 36, 66};
  localparam int STALL_INCOMING [12] = '{1, 2, 3, 4, 5, 7, 33, 34, 35, 37, 38, 39};
  localparam int STALL_INCOMING_ROWS [2] = '{0, 6};
  localparam int STALL_CORRECTIONS = ROWS / PARTITIONS + $size(STALL_INCOMING);
  localparam int STALL_SYMBOLS = 4 * ROWS / PARTITIONS + 2 * $size(STALL_INCOMING);

  task automatic make_stall_case();
    int line;
    input_lines = STALL_BLOCKS * BLOCK_BEATS;
    expected_lines = input_lines + LATENCY;
    case_lines = expected_lines;
    for (line = 0; line < case_lines; line++) begin
      stimulus[line] = '0;
      expected[line] = '0;
    end
    for (line = 0; line < input_lines; line++) begin
      stimulus[line][129] = 1'b1;
      expected[line + LATENCY][129] = 1'b1;
    end
    block_start_line.delete();
    for (int block = 0; block < STALL_BLOCKS; block++) begin
      block_start_line.push_back(block * BLOCK_BEATS);
      stimulus[block * BLOCK_BEATS][128] = 1'b1;
      expected[block * BLOCK_BEATS + LATENCY][128] = 1'b1;
    end
    for (int row = 0; row < ROWS; row += PARTITIONS) begin
      foreach (STALL_COLUMNS[error]) begin
        line = BLOCK_BEATS + ROW_BEATS * row + STALL_COLUMNS[error] / 16;
        stimulus[line][8 * (STALL_COLUMNS[error] % 16) +: 8] = 8'(row + error + 1);
      end
    end
    foreach (STALL_INCOMING[index]) begin
      foreach (STALL_INCOMING_ROWS[error]) begin
        line = ROW_BEATS * STALL_INCOMING_ROWS[error] + STALL_INCOMING[index] / 16;
        stimulus[line][8 * (STALL_INCOMING[index] % 16) +: 8] = 8'(index + error + 1);
      end
    end
  endtask

  task automatic stall_checks();
    counter_values_t values;
    logic [31:0] stalls;
    core_reset();
    make_stall_case();
    start_replay();

    // pass 1 of the error block starts at local cycle 504
    wait_line(BLOCK_BEATS + COUNTER_SAMPLE_CYCLE);
    reg_read(ADDR_COUNTERS + 8'(4 * STALLS), stalls);
    if (stalls != 0)
      fail($sformatf("stall case: STALLS %0d before the error block is decoded, expected 0", stalls));

    fork
      finish_replay();
      begin
        wait_line(settle_line());
        read_counters(values);
      end
    join
    judge_output("stall case");
    show_counters("of the stall case", values);
    if (values[STALLS] == 0)
      fail("stall case: STALLS still 0 after the write-backs of partition 0 backed up");
    if (values[DECODED] != PAIR_DECODES || values[CORRECTED] != STALL_CORRECTIONS
        || values[SYMBOLS] != STALL_SYMBOLS || values[FAILED] != 0)
      fail($sformatf("stall case: DECODED %0d CORRECTED %0d SYMBOLS %0d FAILED %0d, expected %0d, %0d, %0d and 0",
                     values[DECODED], values[CORRECTED], values[SYMBOLS], values[FAILED], PAIR_DECODES,
                     STALL_CORRECTIONS, STALL_SYMBOLS));
    if (values[SKIPPED] != 0 || values[DROPPED] != 0)
      fail($sformatf("stall case: SKIPPED %0d and DROPPED %0d, expected both at zero", values[SKIPPED],
                     values[DROPPED]));
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    counter_values_t values;
    counter_values_t again;
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    register_checks();
    finish_case(values);
    judge_output("errors");
    if (values[CORRECTED] == 0 || values[FAILED] == 0)
      fail("the directed errors left CORRECTED or FAILED at zero");

    // The bursts of this case stay within the queues, so nothing may be skipped, dropped or late.
    if (values[SKIPPED] != 0 || values[DROPPED] != 0 || values[LATE] != 0)
      fail($sformatf("errors: SKIPPED %0d, DROPPED %0d and LATE %0d, expected all at zero", values[SKIPPED],
                     values[DROPPED], values[LATE]));

    read_counters(again);
    for (int index = 0; index < COUNTERS; index++) begin
      if (again[index] !== values[index])
        fail($sformatf("%s read %0d, then %0d at rest", counter_name[index], values[index], again[index]));
    end
    reg_write_value(ADDR_COUNTERS + 8'(4 * WBQ_HIGH), 32'h0000_1234);
    expect_reg(ADDR_COUNTERS + 8'(4 * WBQ_HIGH), '0, "WBQ_HIGH after a write");
    expect_reg(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH at the end");
    stall_checks();
  endtask

  // FLUSH CASE
  typedef int partition_map_t [PARTITIONS];       // partition whose columns hold each row's errors
  localparam partition_map_t TO_PARTITION_ONE = '{default: 1};

  // Two blocks of zeros, the second with one error in row 6m + p for every partition p, and then an
  // in_start off the grid while pass 1 applies those decodes. The new grid's first pair takes the
  // same pair slot, so an own update that outlived the flush would show as a correction of the zero
  // blocks that follow.
  // In the credit case each of those rows holds three errors, all in columns of partition 1, and the
  // flush discards every message that a source has sent to partition 1. A source that kept the
  // credits they took could no longer send to it, nor send any marker, so the passes after the flush
  // would start late. Three messages take every credit that a source without a reset can hold.
  task automatic make_flush_case(input int loss_cycle, input int errors, input partition_map_t destination);
    int loss_line;
    int column;
    int row;
    int line;
    loss_line = BLOCK_BEATS + loss_cycle;
    input_lines = loss_line + 2 * BLOCK_BEATS;
    expected_lines = input_lines + BLOCK_BEATS;
    case_lines = expected_lines;
    for (line = 0; line < case_lines; line++) begin
      stimulus[line] = '0;
      expected[line] = '0;
    end
    for (line = 0; line < input_lines; line++)
      stimulus[line][129] = 1'b1;
    block_start_line = '{0, BLOCK_BEATS, loss_line, loss_line + BLOCK_BEATS};
    foreach (block_start_line[index])
      stimulus[block_start_line[index]][128] = 1'b1;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      row = PARTITIONS * FLUSH_INDEX + partition;
      for (int index = 0; index < errors; index++) begin
        column = FLUSH_COLUMNS[index] - 1 + destination[partition];
        line = BLOCK_BEATS + ROW_BEATS * row + column / 16;
        stimulus[line][8 * (column % 16) +: 8] = 8'(16 * index + partition + 1);
      end
    end
  endtask

  task automatic read_decode_counters(output counter_values_t values);
    for (int index = CORRECTED; index <= SYMBOLS; index++)
      reg_read(ADDR_COUNTERS + 8'(4 * index), values[index]);
  endtask

  task automatic flush_checks(input string name, input int loss_cycle, input int errors,
                              input partition_map_t destination);
    counter_values_t first;
    counter_values_t second;
    int loss_line;
    core_reset();
    make_flush_case(loss_cycle, errors, destination);
    loss_line = block_start_line[2];
    start_replay();
    wait_line(loss_line + COUNTER_SAMPLE_CYCLE);
    read_decode_counters(first);
    if (first[CORRECTED] != PARTITIONS || first[SYMBOLS] != errors * PARTITIONS || first[FAILED] != 0)
      fail($sformatf("%s: CORRECTED %0d SYMBOLS %0d FAILED %0d before the new grid, expected %0d, %0d and 0", name,
                     first[CORRECTED], first[SYMBOLS], first[FAILED], PARTITIONS, errors * PARTITIONS));
    wait_line(loss_line + 2 * BLOCK_BEATS);
    read_decode_counters(second);
    for (int index = CORRECTED; index <= SYMBOLS; index++) begin
      if (second[index] !== first[index])
        fail($sformatf("%s: %s went from %0d to %0d on the zero blocks after the flush", name,
                       counter_name[index], first[index], second[index]));
    end
    expect_reg(ADDR_COUNTERS + 8'(4 * ALIGN_LOST), 32'd1, {"ALIGN_LOST in the ", name});
    expect_reg(ADDR_COUNTERS + 8'(4 * LATE), '0, {"LATE in the ", name});
    expect_reg(ADDR_COUNTERS + 8'(4 * SKIPPED), '0, {"SKIPPED in the ", name});
    stop_replay(replay_line);
    judge_output(name);
  endtask

  // ROTATED CREDIT CASES
  // A source keeps a credit counter for each destination, and the credit case drains only those
  // for partition 1. In rotated case k the errors of partition p lie in columns of partition
  // (p + k) mod 6, so the five cases flush three messages of every source to every other
  // partition.
  // These cases flush one cycle before the credit case. The column-0 partitions (0 and 3) send a
  // cycle ahead of the others, and at cycle 534 the crossbar still takes their first message and
  // returns its credit.
  localparam int ROTATED_LOSS_CYCLE = 533;

  task automatic rotated_credit_checks();
    partition_map_t destination;
    for (int rotation = 1; rotation < PARTITIONS; rotation++) begin
      foreach (destination[partition])
        destination[partition] = (partition + rotation) % PARTITIONS;
      flush_checks($sformatf("credit case %0d", rotation), ROTATED_LOSS_CYCLE, 3, destination);
    end
  endtask

  // TEST: ALIGN
  task automatic test_align();
    counter_values_t values;
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    finish_case(values);
    judge_output("align");
    if (values[ALIGN_LOST] == 0)
      fail("the alignment case counted no loss");
    expect_reg(ADDR_STATUS, {30'd0, 1'b1, model_aligned}, "STATUS after losses of alignment");
    reg_write_value(ADDR_STATUS, 32'h0000_0001);
    expect_reg(ADDR_STATUS, {30'd0, 1'b1, model_aligned}, "STATUS after writing bit 0");
    reg_write_value(ADDR_STATUS, 32'h0000_0002);
    expect_reg(ADDR_STATUS, {30'd0, 1'b0, model_aligned}, "STATUS after clearing bit 1");
    flush_checks("flush case", FLUSH_LOSS_CYCLE, 1, TO_PARTITION_ONE);
    flush_checks("credit case", CREDIT_LOSS_CYCLE, 3, TO_PARTITION_ONE);
    rotated_credit_checks();
  endtask

  // STRESS CASE
  // A block of zeros and then blocks with four errors in every row, all in columns of partition 0,
  // so that every message of their pass 1 goes to one partition. The crossbar backs up and the
  // passes of the following periods start late in every partition, which carries LATE past 40.
  // Every error lies in a row codeword of four, so every block must still leave as zeros.
  task automatic make_stress_case();
    int column;
    int line;
    input_lines = STRESS_BLOCKS * BLOCK_BEATS;
    expected_lines = input_lines + LATENCY;
    case_lines = expected_lines;
    for (line = 0; line < case_lines; line++) begin
      stimulus[line] = '0;
      expected[line] = '0;
    end
    for (line = 0; line < input_lines; line++) begin
      stimulus[line][129] = 1'b1;
      expected[line + LATENCY][129] = 1'b1;
    end
    block_start_line.delete();
    for (int block = 0; block < STRESS_BLOCKS; block++) begin
      block_start_line.push_back(block * BLOCK_BEATS);
      stimulus[block * BLOCK_BEATS][128] = 1'b1;
      expected[block * BLOCK_BEATS + LATENCY][128] = 1'b1;
    end
    for (int block = 1; block < STRESS_BLOCKS; block++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int error = 0; error < 4; error++) begin
          column = PARTITIONS * error;
          line = block * BLOCK_BEATS + ROW_BEATS * row + column / 16;
          stimulus[line][8 * (column % 16) +: 8] = 8'(row + 1);
        end
      end
    end
  endtask

  task automatic stress_checks();
    logic [31:0] late_seen [LATE_SAMPLES];
    logic [31:0] decoded;
    logic [31:0] skipped;
    core_reset();
    make_stress_case();
    start_replay();
    for (int sample = 0; sample < LATE_SAMPLES; sample++) begin
      wait_line((sample + 2) * BLOCK_BEATS + STRESS_SAMPLE_CYCLE);
      reg_read(ADDR_COUNTERS + 8'(4 * LATE), late_seen[sample]);
      if (sample > 0 && late_seen[sample] < late_seen[sample - 1])
        fail($sformatf("LATE fell from %0d to %0d", late_seen[sample - 1], late_seen[sample]));
    end
    $display("stress case: LATE %0d, %0d and %0d", late_seen[0], late_seen[1], late_seen[2]);
    if (late_seen[LATE_SAMPLES - 1] <= 40)
      fail($sformatf("the stress case left LATE at %0d, not past 40", late_seen[LATE_SAMPLES - 1]));

    // every codeword of both pairs read or skipped
    fork
      finish_replay();
      begin
        wait_line(settle_line());
        reg_read(ADDR_COUNTERS + 8'(4 * DECODED), decoded);
        reg_read(ADDR_COUNTERS + 8'(4 * SKIPPED), skipped);
      end
    join
    judge_output("stress case");
    $display("stress case: DECODED %0d and SKIPPED %0d for %0d pairs", decoded, skipped, model_pairs);
    if (decoded + skipped != PAIR_DECODES * model_pairs)
      fail($sformatf("stress case: DECODED %0d and SKIPPED %0d, expected %0d codewords for %0d pairs", decoded,
                     skipped, PAIR_DECODES * model_pairs, model_pairs));
  endtask

  // CUT CASE
  // The stress case again, up to its third stress block. There pass 3 still reads at cycle 504 in
  // every partition while pass 4 waits. The pass 1 command cuts pass 3, pass 4 is cut in the next
  // cycle at its cut-off, and pass 1 takes over in that odd cycle without having started, so it
  // must start late in every partition. No other pass can start between the two LATE samples, and
  // LATE must rise by exactly one for each partition.
  localparam int CUT_BLOCK = 3;
  localparam int CUT_SKIPPED_CYCLE = 400;
  localparam int CUT_BEFORE_CYCLE = 490;
  localparam int CUT_AFTER_CYCLE = 570;

  task automatic cut_checks();
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] skipped_before;
    logic [31:0] skipped_after;
    core_reset();
    make_stress_case();
    start_replay();
    wait_line(CUT_BLOCK * BLOCK_BEATS + CUT_SKIPPED_CYCLE);
    reg_read(ADDR_COUNTERS + 8'(4 * SKIPPED), skipped_before);
    wait_line(CUT_BLOCK * BLOCK_BEATS + CUT_BEFORE_CYCLE);
    reg_read(ADDR_COUNTERS + 8'(4 * LATE), late_before);
    wait_line(CUT_BLOCK * BLOCK_BEATS + CUT_AFTER_CYCLE);
    reg_read(ADDR_COUNTERS + 8'(4 * LATE), late_after);
    reg_read(ADDR_COUNTERS + 8'(4 * SKIPPED), skipped_after);
    stop_replay(replay_line);
    judge_output("cut case");
    $display("cut case: LATE %0d then %0d, SKIPPED %0d then %0d across the pass 1 command", late_before, late_after,
             skipped_before, skipped_after);
    if (skipped_after == skipped_before)
      fail("cut case: the pass 1 command of the third stress block cut no pass");
    if (late_after - late_before != PARTITIONS)
      fail($sformatf("cut case: LATE rose by %0d across the cut, expected %0d, one late pass 1 in each partition",
                     late_after - late_before, PARTITIONS));
  endtask

  // BURST INTO PARTITION 1
  // The overload case's burst, with its 144 write-backs of pass 4 in period 8 all for the rows of
  // partition 1 in block 4. No other partition holds a write-back of a block that pass 4 could leave
  // behind, so partition 1 is the only one that can drop. A drop or skip leaves bytes of block 4
  // uncorrected, and every other block must leave exact.
  localparam int BURST_BLOCK = 4;
  localparam int BURST_PERIOD = 8;

  task automatic partition_burst_checks(input string name);
    counter_values_t values;
    int hard_before;
    core_reset();
    load_case(name);
    foreach (data_mismatch_period[period])
      data_mismatch_period[period] = 1'b0;
    hard_before = hard_mismatches;
    start_replay();
    finish_case(values);

    if (values[DROPPED] == 0)
      fail($sformatf("%s: DROPPED 0, the burst into one partition dropped nothing", name));
    if (values[WBQ_HIGH] < INCOMING_ENTRIES)
      fail($sformatf("%s: WBQ_HIGH %0d, the burst did not fill the %0d incoming entries", name, values[WBQ_HIGH],
                     INCOMING_ENTRIES));
    if (hard_mismatches != hard_before)
      fail($sformatf("%s: %0d output cycles differ in valid or start", name, hard_mismatches - hard_before));
    foreach (data_mismatch_period[period]) begin
      if (data_mismatch_period[period] && period != BURST_BLOCK)
        fail($sformatf("%s: the block of period %0d differs, only block %0d may", name, period, BURST_BLOCK));
    end
    $display("%s: %0d write-backs dropped, %0d codewords skipped, block %0d %s", name, values[DROPPED],
             values[SKIPPED], BURST_BLOCK, data_mismatch_period[BURST_BLOCK] ? "differs" : "exact");
    judged_mismatches = mismatches;
  endtask

  // FLUSH ON A STALE WRITE-BACK
  // The same burst into partition 3, cut by a loss of alignment at grid cycle 0 of period 9: in_valid
  // rises without in_start. From local cycle 572 of period 8 the queue of partition 3 holds only
  // write-backs of block 4, now stale, and drops one a cycle. The flush reaches partition 3 in place
  // of its local cycle 0 of period 9, after exactly four drops, while a fifth stale candidate waits,
  // and a drop in that cycle must not count.
  // An off-grid in_start cannot be used here. Before grid cycle 0 it would cut period 8 before the
  // reference model applies its passes, and after it block 4 would begin to leave with bytes that
  // the drops left uncorrected, so the comparison of runs with skips and drops would fail on it.
  // Outputs are compared up to the loss and not checked after it.
  localparam int DROP_CYCLE = 572;

  task automatic stale_flush_checks();
    logic [31:0] dropped;
    int loss_line;
    core_reset();
    load_case("overload_partition_3");
    loss_line = block_start_line[0] + (BURST_PERIOD + 1) * BLOCK_BEATS;
    case_lines = loss_line + BLOCK_BEATS;
    for (int line = input_lines; line < case_lines; line++)
      stimulus[line] = '0;
    stimulus[loss_line][129] = 1'b1;
    input_lines = loss_line + 1;
    expected_lines = loss_line;
    start_replay();

    wait_line(block_start_line[0] + BURST_PERIOD * BLOCK_BEATS + COUNTER_SAMPLE_CYCLE);
    expect_reg(ADDR_COUNTERS + 8'(4 * DROPPED), '0, "DROPPED before the stale write-backs");
    wait_line(loss_line);
    quiet_on = 1'b0;
    wait_line(loss_line + COUNTER_SAMPLE_CYCLE);
    reg_read(ADDR_COUNTERS + 8'(4 * DROPPED), dropped);
    if (dropped != BLOCK_BEATS - DROP_CYCLE)
      fail($sformatf("stale flush case: DROPPED %0d, expected %0d drops before the flush", dropped,
                     BLOCK_BEATS - DROP_CYCLE));
    $display("stale flush case: %0d write-backs dropped before the flush", dropped);
    expect_reg(ADDR_COUNTERS + 8'(4 * ALIGN_LOST), 32'd1, "ALIGN_LOST in the stale flush case");
    stop_replay(replay_line);
    judge_output("stale flush case");
  endtask

  // TEST: OVERLOAD
  // Skip and drop counters are sampled once a period. A drop first seen in the sample of period P
  // concerns block P-4 at the latest, and a skip block P-1 (a pass ended by a third command). One
  // more block is excused, for a decode that the uncorrected symbols changed, and every later
  // block must be exact. The error-free blocks at the end of the case are never excused: a
  // difference there is a write-back that outlived its block and landed in the block that took
  // its row-store slot.
  task automatic test_overload();
    counter_values_t values;
    logic [31:0] skipped;
    logic [31:0] dropped;
    logic [31:0] previous_skipped;
    logic [31:0] previous_dropped;
    int excused;
    int sample_line;
    int period;
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    previous_skipped = '0;
    previous_dropped = '0;
    excused = -1;
    period = 0;
    sample_line = block_start_line[0] + STRESS_SAMPLE_CYCLE;
    while (sample_line < settle_line()) begin
      wait_line(sample_line);
      reg_read(ADDR_COUNTERS + 8'(4 * SKIPPED), skipped);
      reg_read(ADDR_COUNTERS + 8'(4 * DROPPED), dropped);
      if (skipped != previous_skipped)
        excused = period;
      if (dropped != previous_dropped && period - 3 > excused)
        excused = period - 3;
      previous_skipped = skipped;
      previous_dropped = dropped;
      period++;
      sample_line += BLOCK_BEATS;
    end
    finish_case(values);

    if (values[WBQ_HIGH] < INCOMING_ENTRIES)
      fail($sformatf("overload: WBQ_HIGH %0d, the burst into one partition did not fill its %0d incoming entries",
                     values[WBQ_HIGH], INCOMING_ENTRIES));
    if (info_error_free_from < 0)
      fail("the overload case names no error-free blocks");
    if (values[SKIPPED] != previous_skipped || values[DROPPED] != previous_dropped)
      excused = period;
    if (values[SKIPPED] == 0 && values[DROPPED] == 0) begin
      judge_output("overload");
    end else begin
      $display("overload: %0d codewords skipped, %0d write-backs dropped, blocks up to period %0d excused",
               values[SKIPPED], values[DROPPED], excused);
      if (hard_mismatches != 0)
        fail($sformatf("overload: %0d output cycles differ in valid or start", hard_mismatches));
      for (int later = excused + 1; later < MOST_PERIODS; later++) begin
        if (data_mismatch_period[later])
          fail($sformatf("overload: the block of period %0d differs after the stress", later));
      end
      for (int clean = info_error_free_from; clean >= 0 && clean <= excused; clean++) begin
        if (data_mismatch_period[clean])
          fail($sformatf("overload: the block of period %0d arrived error free and differs", clean));
      end
      judged_mismatches = mismatches;
    end
    $display("FIGURE wbq_high %0d", values[WBQ_HIGH]);
    stress_checks();
    cut_checks();
    partition_burst_checks("overload_partition_1");
    stale_flush_checks();
  endtask

  // TEST: CORE RESET
  // The reset clears the outputs first in the cycle of the second block's out_start. The access in
  // the first mgmt_clk cycle after rst_n rises reaches the core while its reset still holds, so it
  // is served after it.
  task automatic test_reset_core();
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    reg_write_value(ADDR_SCRATCH, 32'h0BAD_F00D);

    wait_line(reset_line(first_output_line() + BLOCK_BEATS));
    core_reset();
    start_replay();
    expect_reg(ADDR_SCRATCH, '0, "SCRATCH right after the core reset");
    expect_reg(ADDR_ID, ID_VALUE, "ID right after the core reset");
    expect_status_lost(1'b0, "STATUS right after the core reset");
    expect_clean_start();

    stop_replay(first_output_line() + BLOCK_BEATS + 1);
    judge_output("reset_core");
  endtask

  // TEST: BOTH RESETS
  // The resets fall while block 5 arrives, and the core reset clears the outputs first in the cycle
  // of the first block's out_start.
  task automatic test_reset_both();
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID after reset from the initial state");
    expect_status_lost(1'b0, "STATUS after reset from the initial state");
    expect_clean_start();
    reg_write_value(ADDR_SCRATCH, 32'hFACE_B00C);

    wait_line(reset_line(first_output_line()));
    fork
      mgmt_reset();
    join_none
    core_reset();
    start_replay();
    wait (mgmt_rst_n === 1'b1);
    expect_reg(ADDR_ID, ID_VALUE, "ID right after both resets");
    expect_reg(ADDR_SCRATCH, '0, "SCRATCH right after both resets");
    expect_clean_start();

    stop_replay(first_output_line() + BLOCK_BEATS + 1);
    judge_output("reset_both");
  endtask

  // TEST: RESETS DURING A TRANSFER
  // Every read gets a value of its own, so that a stale or mixed value cannot pass.
  task automatic sweep_core_reset(input int phase);
    logic [31:0] value;
    logic [31:0] seen;
    bit completed;
    int span;
    int old_values;
    int new_values;
    expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH");
    span = $rtoi((ack_fall_ns - req_rise_ns) / period_ns) + 1;
    old_values = 0;
    new_values = 0;

    // read issued during the reset
    reg_write_value(ADDR_SCRATCH, {8'hC0, 8'(phase), 16'h0});
    fork
      core_reset();
      begin
        repeat (2) @(posedge clk);
        reg_transfer(1'b0, ADDR_SCRATCH, '0, seen, completed);
      end
    join
    if (!completed || seen !== '0)
      fail($sformatf("read issued during a core reset returned %h, not the value after reset", seen));

    // reset started in each cycle of a read
    for (int start = 0; start <= span; start++) begin
      value = {8'hC0, 8'(phase), 16'(start + 1)};
      reg_write_value(ADDR_SCRATCH, value);
      fork
        reg_transfer(1'b0, ADDR_SCRATCH, '0, seen, completed);
        begin
          @(posedge reg_req);
          repeat (start) @(posedge clk);
          #(delta_ns);
          core_reset();
        end
      join
      if (!completed)
        fail($sformatf("read with a core reset %0d cycles into it did not complete", start));
      else if (seen === value)
        old_values++;
      else if (seen === '0)
        new_values++;
      else
        fail($sformatf("read with a core reset %0d cycles into it returned %h, neither %h nor 0", start, seen, value));
    end
    expect_reg(ADDR_SCRATCH, '0, "SCRATCH after the core reset sweep");
    $display("core reset sweep, phase %0d: %0d cycles, %0d old values, %0d values after reset", phase, span + 1,
             old_values, new_values);
  endtask

  task automatic sweep_mgmt_reset(input int phase, input bit drops);
    logic [31:0] value;
    logic [31:0] seen;
    bit completed;
    int span;
    int served;
    expect_reg(ADDR_SCRATCH, '0, "SCRATCH");
    span = $rtoi((ack_fall_ns - req_rise_ns) / MGMT_PERIOD_NS) + 1;
    served = 0;
    for (int start = 0; start <= span; start++) begin
      value = {8'hA0 | 8'(drops), 8'(phase), 16'(start + 1)};
      reg_write_value(ADDR_SCRATCH, value);
      host_drops_on_reset = drops;
      fork
        reg_transfer(1'b0, ADDR_SCRATCH, '0, seen, completed);
        begin
          @(posedge reg_req);
          repeat (start) @(posedge mgmt_clk);
          #(mgmt_delta_ns);
          mgmt_reset();
        end
      join
      host_drops_on_reset = 1'b1;
      if (completed) begin
        served++;
        if (seen !== value)
          fail($sformatf("read with a management reset %0d cycles into it returned %h, not %h", start, seen, value));
      end else if (!drops) begin
        fail($sformatf("read held across a management reset %0d cycles into it was not served", start));
      end
      expect_reg(ADDR_SCRATCH, value, "SCRATCH right after a management reset");
    end
    reg_write_value(ADDR_SCRATCH, 32'h0);
    $display("management reset sweep, phase %0d, request %s: %0d cycles, %0d reads served", phase,
             drops ? "dropped" : "held", span + 1, served);
  endtask

  // RESETS NESTED IN A TRANSFER
  // The host holds a read that the core has acknowledged until a core reset has reached the port,
  // so the core's acknowledge stays high through the reset, and a management reset follows. A read
  // raised right after the management reset must wait until the port has seen that acknowledge low,
  // which needs the core out of reset, and so returns the value after the core reset.
  task automatic nested_reset_check();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    bit completed;
    int waited;
    value = 32'hC0DE_5EED;
    reg_write_value(ADDR_SCRATCH, value);

    mgmt_step();
    reg_write = 1'b0;
    reg_addr = ADDR_SCRATCH;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
      mgmt_step();
      waited++;
    end
    first = reg_rdata;
    if (reg_ack !== 1'b1 || first !== value)
      fail($sformatf("read before the nested resets: reg_ack %b, %h read, %h expected", reg_ack, first, value));

    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    mgmt_step();
    reg_req = 1'b0;
    mgmt_reset();
    fork
      reg_transfer(1'b0, ADDR_SCRATCH, '0, second, completed);
      begin
        #(NESTED_HOLD_CYCLES * MGMT_PERIOD_NS);
        rst_n = 1'b1;
      end
    join
    if (!completed || second !== '0)
      fail($sformatf("read raised right after a management reset inside a core reset returned %h, not 0", second));
  endtask

  task automatic test_reset_transfer();
    counter_values_t values;
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_STATUS, '0, "STATUS after reset");
    read_counters(values);
    for (int index = 0; index < COUNTERS; index++) begin
      if (values[index] !== '0)
        fail($sformatf("%s is %h after reset", counter_name[index], values[index]));
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase != 0) begin
        mgmt_stretch_ns = PHASE_STEP_NS;
        repeat (2) @(posedge mgmt_clk);
      end
      sweep_core_reset(phase);
      sweep_mgmt_reset(phase, phase % 2 == 0);
    end
    nested_reset_check();
    expect_reg(ADDR_ID, ID_VALUE, "ID after the sweeps");
  endtask

  // TEST: DIRECTED CASES
  // Every output cycle and every counter that the case states must match, and every block must
  // leave at the output delay.
  string directed_cases [$];
  int    directed_lines;

  function automatic bit split_directed(input string names);
    int first;
    bit known;
    directed_cases.delete();
    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names.getc(index) == ",") begin
        directed_cases.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (directed_cases[entry]) begin
      known = 1'b0;
      foreach (directed_names[index])
        known |= directed_names[index] == directed_cases[entry];
      if (!known)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // CUT-OFF CASES
  // SKIPPED is read again in the period after the one whose pass 4 the case cuts off, before any
  // later pass 4 can skip.
  task automatic check_cutoff_skips(input string name);
    logic [31:0] skipped;
    if (info_cutoff_period < 0)
      return;
    if (info_cutoff_skipped < 0 || info_cutoff_period + 1 >= block_start_line.size()) begin
      fail($sformatf("%s: the cut-off period %0d has no sample", name, info_cutoff_period));
      return;
    end
    wait_line(block_start_line[info_cutoff_period + 1] + COUNTER_SAMPLE_CYCLE);
    reg_read(ADDR_COUNTERS + 8'(4 * SKIPPED), skipped);
    if (skipped != info_cutoff_skipped)
      fail($sformatf("%s: SKIPPED %0d after pass 4 of period %0d, expected %0d", name, skipped,
                     info_cutoff_period, info_cutoff_skipped));
  endtask

  // The model repeats the case's skips, so its decode counts hold with them.
  function automatic void check_counts_with_skips(input string name, input counter_values_t value);
    if (value[SKIPPED] == 0 || value[DROPPED] != 0 || model_losses != 0)
      return;
    if (value[DECODED] != info_decodes)
      fail($sformatf("%s: DECODED %0d, the reference model read %0d", name, value[DECODED], info_decodes));
    if (value[CORRECTED] != info_corrections)
      fail($sformatf("%s: CORRECTED %0d, the reference model applied %0d", name, value[CORRECTED],
                     info_corrections));
    if (value[SYMBOLS] != info_symbols)
      fail($sformatf("%s: SYMBOLS %0d, the reference model corrected %0d", name, value[SYMBOLS], info_symbols));
    if (value[FAILED] != info_failures)
      fail($sformatf("%s: FAILED %0d, the reference model failed %0d", name, value[FAILED], info_failures));
  endfunction

  task automatic test_directed(input string name);
    counter_values_t values;
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;
    latency_orphans = 0;
    if (info_late < 0 || info_skipped < 0 || info_dropped < 0 || info_rejections < 0) begin
      fail($sformatf("case %s states no late, skipped, dropped or rejected count", name));
      return;
    end
    start_replay();
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    check_cutoff_skips(name);
    finish_case(values);
    judge_output(name);
    check_counts_with_skips(name, values);
    if (values[LATE] != info_late)
      fail($sformatf("%s: LATE %0d, expected %0d", name, values[LATE], info_late));
    if (values[SKIPPED] != info_skipped)
      fail($sformatf("%s: SKIPPED %0d, expected %0d", name, values[SKIPPED], info_skipped));
    if (values[DROPPED] != info_dropped)
      fail($sformatf("%s: DROPPED %0d, expected %0d", name, values[DROPPED], info_dropped));
    if (latency_count != block_start_line.size() || latency_orphans != 0)
      fail($sformatf("%s: %0d blocks left of %0d sent", name, latency_count, block_start_line.size()));
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("%s: latency from %0d to %0d cycles, not %0d", name, latency_min, latency_max, LATENCY));
    $display("case %s: %0d blocks compared, FAILED %0d with %0d rejections, CORRECTED %0d, SYMBOLS %0d", name,
             latency_count, values[FAILED], info_rejections, values[CORRECTED], values[SYMBOLS]);
  endtask

  task automatic run_directed();
    foreach (directed_cases[index]) begin
      if (index > 0) begin
        core_reset();
        load_case(directed_cases[index]);
      end
      test_directed(directed_cases[index]);
    end
  endtask

  // WATCHDOG
  task automatic run_watchdog(input int limit);
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: no verdict after %0d clk cycles", limit));
    $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin : MAIN
    int test_index;
    bit uses_case;
    string case_name;

    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    clk = 1'b0;
    mgmt_clk = 1'b0;
    {in_valid, in_start, in_data} = '0;
    {reg_req, reg_write, reg_addr, reg_wdata} = '0;
    failures = 0;
    edge_count = 0;
    replay_on = 1'b0;
    replay_wait = 0;
    replay_line = 0;
    compare_on = 1'b0;
    quiet_on = 1'b0;
    quiet_edge = 0;
    compare_line = -1;
    mismatches = 0;
    judged_mismatches = 0;
    hard_mismatches = 0;
    foreach (data_mismatch_period[period])
      data_mismatch_period[period] = 1'b0;
    latency_count = 0;
    latency_min = 0;
    latency_max = 0;
    latency_orphans = 0;
    host_drops_on_reset = 1'b1;
    req_rise_ns = 0.0;
    ack_fall_ns = 0.0;
    mgmt_stretch_ns = 0.0;
    input_lines = 0;
    expected_lines = 0;
    case_lines = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    test_index = -1;
    foreach (test_names[index]) begin
      if (test_names[index] == test_name)
        test_index = index;
    end
    if (!$value$plusargs("mgmt_phase_ns=%f", mgmt_phase_ns)) begin
      mgmt_phase_ns = 0.137 + 0.613 * (test_index < 0 ? 0 : test_index);
      while (mgmt_phase_ns >= MGMT_PERIOD_NS)
        mgmt_phase_ns -= MGMT_PERIOD_NS;
    end
    delta_ns = 0.3 * period_ns;
    mgmt_delta_ns = 0.37 * MGMT_PERIOD_NS;
    mgmt_drive_ns = 0.2 * MGMT_PERIOD_NS;
    $display("test %s: clk %.3f ns, mgmt_clk %.1f ns at phase %.3f ns", test_name, period_ns, MGMT_PERIOD_NS,
             mgmt_phase_ns);

    uses_case = test_name != "reset_transfer";
    case (test_name)
      "workload", "errors", "align", "overload": case_name = test_name;
      default: case_name = "short";
    endcase
    directed_lines = 0;
    if (test_index < 0 && split_directed(test_name)) begin
      // every case is read once here for the watchdog, and the first one stays loaded
      for (int index = directed_cases.size() - 1; index >= 0; index--) begin
        load_case(directed_cases[index]);
        directed_lines += case_lines;
      end
    end else if (test_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else if (uses_case) begin
      load_case(case_name);
    end

    fork
      run_core_clock();
      run_mgmt_clock();
      run_watchdog(2 * (directed_lines > 0 ? directed_lines : case_lines) + 80000);
    join_none

    // both resets from the initial state, at their minimum lengths
    fork
      mgmt_reset();
    join_none
    core_reset();

    if (failures == 0) begin
      case (test_name)
        "workload": test_workload();
        "errors": test_errors();
        "align": test_align();
        "overload": test_overload();
        "reset_core": test_reset_core();
        "reset_both": test_reset_both();
        "reset_transfer": test_reset_transfer();
        default: if (directed_lines > 0) run_directed();
      endcase
    end

    judge_output(test_name);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

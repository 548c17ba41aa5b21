// Ingest input registers and the column stages that carry the bus east.
module ingest_distributor #(
  parameter int TAG_WIDTH = 38
) (
  input  logic                      clk,
  input  logic                      in_valid,
  input  logic                      in_start,
  input  logic [127:0]              in_data,
  output logic                      beat_valid,    // input register stage
  output logic                      beat_start,
  input  logic [TAG_WIDTH-1:0]      align_tag,     // alignment stage of the sequencer
  output logic [2:0][TAG_WIDTH-1:0] column_tag,
  output logic [2:0][127:0]         column_data
);

  // INPUT REGISTERS
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    beat_valid <= in_valid;
    beat_start <= in_start;
    beat_data <= in_data;
  end

  // ALIGNMENT STAGE
  logic [127:0] align_data;

  always_ff @(posedge clk) begin
    align_data <= beat_data;
  end

  // COLUMN STAGES
  // These stages copy the sequencer's alignment stage, which stays in
  // reset longer than their depth, so they need no reset of their own.
  logic [TAG_WIDTH-1:0] column_1_tag;
  logic [TAG_WIDTH-1:0] column_2_tag;
  logic [127:0]         column_1_data;
  logic [127:0]         column_2_data;

  always_ff @(posedge clk) begin
    column_1_tag <= align_tag;
    column_1_data <= align_data;
    column_2_tag <= column_1_tag;
    column_2_data <= column_1_data;
  end

  assign column_tag[0] = align_tag;
  assign column_tag[1] = column_1_tag;
  assign column_tag[2] = column_2_tag;
  assign column_data[0] = align_data;
  assign column_data[1] = column_1_data;
  assign column_data[2] = column_2_data;

endmodule

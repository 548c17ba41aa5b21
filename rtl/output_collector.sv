// Egress OR chain along the spine and the output registers.
module output_collector (
  input  logic             clk,
  input  logic             rst,
  input  logic [5:0][127:0] egress_data,   // per partition, column p mod 3
  input  logic [5:0]       egress_own,
  input  logic             egress_valid,  // sequencer alignment stage
  input  logic             egress_start,
  output logic             out_valid,
  output logic             out_start,
  output logic [127:0]     out_data
);

  // The sequencer flags a beat seven cycles before it reaches the port.
  localparam int VALID_STAGES = 6;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // OR CHAIN
  logic [127:0] column_0_sum;
  logic [127:0] column_1_sum;
  logic [127:0] column_2_sum;

  always_ff @(posedge clk) begin
    column_0_sum <= egress_data[0] | egress_data[3];
    column_1_sum <= column_0_sum | egress_data[1] | egress_data[4];
    column_2_sum <= column_1_sum | egress_data[2] | egress_data[5];
  end

  // VALID DELAY
  logic [VALID_STAGES-1:0] valid_delay;
  logic [VALID_STAGES-1:0] start_delay;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_delay <= '0;
      start_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[VALID_STAGES-2:0], egress_valid};
      start_delay <= {start_delay[VALID_STAGES-2:0], egress_start};
    end
  end

  // OUTPUT REGISTERS
  // The data register has no reset. It loads zero whenever the valid
  // delay, which is reset, says the beat is not valid, and in reset, so that
  // it clears on the same edge as out_valid.
  logic data_enable;

  assign data_enable = valid_delay[VALID_STAGES-1] & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= valid_delay[VALID_STAGES-1];
      out_start <= start_delay[VALID_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= data_enable ? column_2_sum : '0;
  end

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
    else if (rst_q)
      check_armed <= 1'b1;
  end
  // CHECKS
  // Both partitions of a column see the same beat, and only one owns its row.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q && check_armed)
      reset_seen <= 1'b1;
    if (reset_seen && !rst_q) begin
      for (int column = 0; column < 3; column++)
        assert (!(egress_own[column] && egress_own[column + 3]))
          else $error("partitions %0d and %0d both claim the egress beat", column, column + 3);
    end
  end
`endif

endmodule

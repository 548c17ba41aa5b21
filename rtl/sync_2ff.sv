// Two-flop synchronizer for a single level signal.
module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      first_stage <= async_in;
      sync_out <= first_stage;
    end
  end

endmodule

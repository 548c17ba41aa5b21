// Reset synchronizer: the reset follows the port after three clock edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst
);

  logic [2:0] stages;

  // The raw reset enters the first stage as data only, because the scan
  // flops of the kit have no asynchronous reset pin.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], async_rst_n};
  end

  assign sync_rst = ~stages[2];

endmodule

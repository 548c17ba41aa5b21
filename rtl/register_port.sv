// Four-phase register port from mgmt_clk into the core clock domain.
module register_port (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        access,
  output logic        access_write,   // held data from mgmt_clk
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // MANAGEMENT SIDE
  logic        request;
  logic        core_ack;
  logic [31:0] read_hold;
  logic        ack_sync;

  logic        request_next;
  logic [1:0]  mgmt_settle;
  logic        ack_armed;

  // The core's acknowledge has no reset, so after power-up it can read high
  // while the core is still in reset. The port passes no request and no
  // acknowledge until it has seen the acknowledge low through a refilled
  // synchronizer; the core clears it as soon as it sees no request.
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      mgmt_settle <= '0;
      ack_armed <= 1'b0;
    end else begin
      mgmt_settle <= {mgmt_settle[0], 1'b1};
      if (mgmt_settle[1] && !ack_sync)
        ack_armed <= 1'b1;
    end
  end

  assign request_next = reg_req & ack_armed;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst)
      request <= 1'b0;
    else
      request <= request_next;
  end

  // The command is loaded only on the rising edge of the request and is
  // then left alone, so that a core access that is still under way when a
  // management reset drops the request reads stable data.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst && request_next && !request) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk      (mgmt_clk),
    .rst      (mgmt_rst),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // The read hold has been stable for two mgmt_clk edges by the time the
  // acknowledge is seen here.
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync & ack_armed;
      if (ack_sync && ack_armed && !reg_ack)
        reg_rdata <= read_hold;
    end
  end

  // CORE SIDE
  logic       rst_q;
  logic       request_sync;
  logic [1:0] settle;
  logic       ready;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst      (rst_q),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The synchronizer restarts from zero after a core reset, so its output
  // is trusted only once it has refilled.
  always_ff @(posedge clk) begin
    if (rst_q)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign ready = settle[1];
  assign access = ready & request_sync & ~core_ack;

  // The acknowledge and the read hold have no reset. They change only on an
  // access or when the request is seen low, so an access acknowledged
  // before a core reset keeps its data, and a request that falls during
  // the reset is completed once the core is ready again.
  always_ff @(posedge clk) begin
    if (access) begin
      core_ack <= 1'b1;
      read_hold <= access_write ? '0 : access_rdata;
    end else if (ready && !request_sync) begin
      core_ack <= 1'b0;
      read_hold <= '0;
    end
  end

endmodule

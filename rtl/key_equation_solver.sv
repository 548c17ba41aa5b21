// Key equation solver running the riBM recursion, one iteration a cycle.
module key_equation_solver #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [63:0]          in_syndromes,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [39:0]          out_lambda,
  output logic [31:0]          out_omega,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import gf256_pkg::*;

  localparam int REGISTERS = 13;
  localparam int ITERATIONS = 8;
  localparam int MIN_SPACING = 8;
  localparam int LATENCY = 10;

  // INPUT REGISTER
  logic                 load;
  logic [63:0]          syndromes;
  logic [TAG_WIDTH-1:0] load_tag;

  always_ff @(posedge clk) begin
    if (rst)
      load <= 1'b0;
    else
      load <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      syndromes <= in_syndromes;
      load_tag <= in_tag;
    end
  end

  // ITERATION CONTROL
  logic       running;
  logic [2:0] iteration;
  logic       last_iteration;

  assign last_iteration = running && iteration == 3'(ITERATIONS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      iteration <= '0;
    end else if (load) begin
      running <= 1'b1;
      iteration <= '0;
    end else if (running) begin
      iteration <= iteration + 3'd1;
      if (last_iteration)
        running <= 1'b0;
    end
  end

  // RIBM STEP
  logic [REGISTERS-1:0][7:0] delta;
  logic [REGISTERS-1:0][7:0] theta;
  logic [7:0]                gamma;
  logic signed [4:0]         order;      // k of the recursion, -8 to 8
  logic [TAG_WIDTH-1:0]      state_tag;
  logic [REGISTERS-1:0][7:0] delta_above;
  logic [REGISTERS-1:0][7:0] delta_next;
  logic [REGISTERS-1:0][7:0] theta_next;
  logic                      swap;

  assign delta_above = {8'h00, delta[REGISTERS-1:1]};
  assign swap = delta[0] != 8'h00 && !order[4];

  // The common factor is the first operand of gf_mul, so its shifted
  // copies are shared by all thirteen products and only the AND-XOR tree
  // sits behind the other operand.
  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      delta_next[index] = gf_mul(gamma, delta_above[index]) ^ gf_mul(delta[0], theta[index]);
      theta_next[index] = swap ? delta_above[index] : theta[index];
    end
  end

  // -k-1 is the bitwise complement of k in two's complement
  always_ff @(posedge clk) begin
    if (load) begin
      delta <= {8'h01, 32'h0000_0000, syndromes};
      theta <= {8'h01, 32'h0000_0000, syndromes};
      gamma <= 8'h01;
      order <= '0;
      state_tag <= load_tag;
    end else if (running) begin
      delta <= delta_next;
      theta <= theta_next;
      if (swap) begin
        gamma <= delta[0];
        order <= ~order;
      end else begin
        order <= order + 5'sd1;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= last_iteration;
  end

  always_ff @(posedge clk) begin
    if (last_iteration) begin
      out_lambda <= delta_next[8:4];
      out_omega <= delta_next[3:0];
      out_tag <= state_tag;
    end
  end

  // SPACING AND LATENCY CHECKS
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
    else if (rst)
      check_armed <= 1'b1;
  end
  int unsigned cycles_since_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_since_input <= MIN_SPACING;
    end else if (in_valid) begin
      assert (!check_armed || cycles_since_input >= MIN_SPACING)
        else $error("key_equation_solver: in_valid %0d cycles after the previous one", cycles_since_input);
      cycles_since_input <= 1;
    end else if (cycles_since_input < MIN_SPACING) begin
      cycles_since_input <= cycles_since_input + 1;
    end
  end

  logic [LATENCY-1:0] valid_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_history <= '0;
    end else begin
      assert (!check_armed || out_valid == valid_history[LATENCY-1])
        else $error("%m: out_valid does not follow in_valid by LATENCY = %0d cycles", LATENCY);
      valid_history <= {valid_history[LATENCY-2:0], in_valid};
    end
  end
`endif

endmodule

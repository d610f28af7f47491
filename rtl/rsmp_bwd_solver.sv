// Back-substitution of the spline system for one lane.
module rsmp_bwd_solver #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            step_valid,
  input  logic            step_first,
  input  logic [31:0]     step_word,
  input  logic [SIDE-1:0] step_side,
  output logic            wr_valid,
  output logic [31:0]     wr_word,
  output logic [SIDE-1:0] wr_side
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 24;

  // PRODUCT a = g*zx
  // The product always fits 24 bits, so the top bit of the 25-bit sum is dropped.
  logic signed [24:0]      z_extended;
  logic        [WIDTH-1:0] product;

  assign z_extended = {step_word[19:0], 5'd0};
  assign product = WIDTH'((z_extended >>> 2)
                        + (z_extended >>> 6)
                        + (z_extended >>> 9)
                        + (z_extended >>> 11)
                        - (z_extended >>> 13)
                        + (z_extended >>> 18)
                        + (z_extended >>> 20));

  // PRODUCT STAGE
  logic [WIDTH-1:0]   a_term;
  logic [11:0]        sample_a;
  logic [SIDE-1:0]    side_a;
  logic               first_a;
  logic [LATENCY-1:0] valid_stage;

  assign wr_valid = valid_stage[LATENCY-1];

  always_ff @(posedge clk) begin
    a_term <= product;
    sample_a <= step_word[31:20];
    side_a <= step_side;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      first_a <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-2:0], step_valid};
      first_a <= step_valid && step_first;
    end
  end

  // M' STEP
  logic [WIDTH-1:0] m_term;
  logic [WIDTH-1:0] m_state;
  logic [WIDTH-1:0] m_next;

  // The first step of a pass takes M'(i+1) as 0 by clearing the state at the
  // loop's input, so M'(i) comes out as a(i) with no select behind the adder.
  assign m_state = first_a ? '0 : m_term;

  rsmp_csd_step #(
    .WIDTH (WIDTH)
  ) u_step (
    .base  (a_term),
    .state (m_state),
    .next  (m_next)
  );

  // M' LOOP
  // The loop register takes a new value every cycle with no hold, because the
  // steps of a pass come one a cycle and only those are written out.
  logic [11:0]     sample_m;
  logic [SIDE-1:0] side_m;

  always_ff @(posedge clk) begin
    m_term <= m_next;
    sample_m <= sample_a;
    side_m <= side_a;
  end

  // KNOT WORD
  // The stored term is cut from the loop register here, outside the loop,
  // so that a rounding step can later be placed here using m_term[3:0].
  logic [19:0]     m_stored;
  logic [31:0]     knot_word;
  logic [SIDE-1:0] side_out;

  assign m_stored = m_term[WIDTH-1:4];

  always_ff @(posedge clk) begin
    knot_word <= {sample_m, m_stored};
    side_out <= side_m;
  end

  assign wr_word = knot_word;
  assign wr_side = side_out;

endmodule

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
  localparam int LEVELS = 5;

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
  logic               valid_a;

  assign valid_a = valid_stage[0];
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

  // CSD TERMS OF g*M'
  logic [WIDTH-1:0] m_term;
  logic [WIDTH-1:0] operand [9];

  assign operand[0] = a_term;
  assign operand[1] = ~($signed(m_term) >>> 2);
  assign operand[2] = ~($signed(m_term) >>> 6);
  assign operand[3] = ~($signed(m_term) >>> 9);
  assign operand[4] = ~($signed(m_term) >>> 11);
  assign operand[5] = $signed(m_term) >>> 13;
  assign operand[6] = ~($signed(m_term) >>> 18);
  assign operand[7] = ~($signed(m_term) >>> 20);
  assign operand[8] = WIDTH'(6);  // +1 for each negated digit

  // CARRY-SAVE TREE
  logic [WIDTH-1:0] sum_1a, carry_1a, sum_1b, carry_1b, sum_1c, carry_1c;
  logic [WIDTH-1:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [WIDTH-1:0] sum_3, carry_3;
  logic [WIDTH-1:0] sum_4, carry_4;

  assign sum_1a = operand[0] ^ operand[1] ^ operand[2];
  assign carry_1a = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
  assign sum_1b = operand[3] ^ operand[4] ^ operand[5];
  assign carry_1b = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;
  assign sum_1c = operand[6] ^ operand[7] ^ operand[8];
  assign carry_1c = ((operand[6] & operand[7]) | (operand[6] & operand[8]) | (operand[7] & operand[8])) << 1;

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  assign carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

  // KOGGE-STONE ADDER
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] m_next;

  assign generate_bit[0] = sum_4 & carry_4;
  assign propagate_bit[0] = sum_4 ^ carry_4;

  for (genvar level = 1; level <= LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : column
      if (bit_index >= SPAN) begin : merge
        assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index]
                                              | (propagate_bit[level-1][bit_index] & generate_bit[level-1][bit_index-SPAN]);
        assign propagate_bit[level][bit_index] = propagate_bit[level-1][bit_index] & propagate_bit[level-1][bit_index-SPAN];
      end else begin : pass
        assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index];
        assign propagate_bit[level][bit_index] = propagate_bit[level-1][bit_index];
      end
    end
  end

  assign m_next = propagate_bit[0] ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

  // M' LOOP
  // The first step of a pass takes M'(i+1) as 0, so M'(i) is a(i) itself.
  logic [11:0]     sample_m;
  logic [SIDE-1:0] side_m;

  always_ff @(posedge clk) begin
    if (valid_a && !first_a) begin
      m_term <= m_next;
    end else if (valid_a) begin
      m_term <= a_term;
    end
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

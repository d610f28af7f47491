// Three consecutive vectoring CORDIC steps of the tracker's X and Y, without registers.
module rsmp_cordic_stage #(
  parameter int FIRST_STEP = 1
) (
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic        [2:0]  clockwise   // decision of each step, first step in bit 0
);

  // Width that holds Y after step j, and X after any step (0 to 38,154), for every input of the
  // tracker's filter. Found by running all 2^12 x (2^13 - 1) inputs through the 18-bit steps: cutting
  // the sums to these widths changes no result and shortens each step's carry chain.
  localparam int Y_BITS [14] = '{15, 15, 14, 13, 13, 12, 11, 10, 9, 8, 7, 6, 5, 5};
  localparam int X_BITS      = 17;

  localparam int FIRST  = FIRST_STEP;
  localparam int SECOND = FIRST_STEP + 1;
  localparam int THIRD  = FIRST_STEP + 2;

  logic clockwise_first;
  logic clockwise_second;
  logic clockwise_third;

  assign clockwise = {clockwise_third, clockwise_second, clockwise_first};

  // FIRST STEP
  logic signed [Y_BITS[FIRST]-1:0] y_first;

  assign clockwise_first = !y_in[17];

  assign y_first = Y_BITS[FIRST]'(clockwise_first ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST));

  assign clockwise_second = !y_first[Y_BITS[FIRST]-1];

  // SECOND STEP, BOTH DIRECTIONS
  // Both results are formed from the stage inputs while the first step's sum is still settling, and
  // the sign of that sum only selects one. The shifts of the first step's sums are split exactly:
  // (p + q) >>> k is (p >>> k) + (q >>> k) plus the carry out of their low k bits.
  logic signed [19:0]     y_offset;   // (y_in, or ~y_in where y_in is negative) >>> FIRST
  logic signed [19:0]     x_offset;   // (x_in, or ~x_in where y_in is not negative) >>> FIRST
  logic signed [19:0]     x_round;    // 1 where y_in is negative
  logic signed [19:0]     y_round;    // 1 where y_in is not negative
  logic        [SECOND:0] x_low_sum;
  logic        [SECOND:0] y_low_sum;
  logic signed [19:0]     x_carry;
  logic signed [19:0]     y_carry;
  logic signed [19:0]     x_clockwise;
  logic signed [19:0]     x_counter;
  logic signed [19:0]     y_clockwise;
  logic signed [19:0]     y_counter;
  logic signed [17:0]     x_second;
  logic signed [17:0]     y_second;

  assign y_offset = 20'((clockwise_first ? y_in : ~y_in) >>> FIRST);
  assign x_offset = 20'((clockwise_first ? ~x_in : x_in) >>> FIRST);
  assign x_round  = 20'(!clockwise_first);
  assign y_round  = 20'(clockwise_first);

  assign x_low_sum = (SECOND + 1)'(x_in[SECOND-1:0]) + (SECOND + 1)'(y_offset[SECOND-1:0])
                   + (SECOND + 1)'(x_round[0]);
  assign y_low_sum = (SECOND + 1)'(y_in[SECOND-1:0]) + (SECOND + 1)'(x_offset[SECOND-1:0])
                   + (SECOND + 1)'(y_round[0]);
  assign x_carry   = 20'(x_low_sum[SECOND]);
  assign y_carry   = 20'(y_low_sum[SECOND]);

  // Each result is written as one sum of the stage inputs, so that it gets one carry network.
  assign x_clockwise = 20'(x_in) + y_offset + x_round + 20'(y_in >>> SECOND) + (x_offset >>> SECOND) + y_carry;
  assign x_counter   = 20'(x_in) + y_offset + x_round - 20'(y_in >>> SECOND) - (x_offset >>> SECOND) - y_carry;
  assign y_clockwise = 20'(y_in) + x_offset + y_round - 20'(x_in >>> SECOND) - (y_offset >>> SECOND) - x_carry;
  assign y_counter   = 20'(y_in) + x_offset + y_round + 20'(x_in >>> SECOND) + (y_offset >>> SECOND) + x_carry;

  assign x_second = 18'(X_BITS'(clockwise_second ? x_clockwise : x_counter));
  assign y_second = 18'(Y_BITS[SECOND]'(clockwise_second ? y_clockwise : y_counter));

  // THIRD STEP
  logic signed [X_BITS-1:0]         x_third;
  logic signed [Y_BITS[THIRD]-1:0]  y_third;

  assign clockwise_third = !y_second[17];

  assign x_third = X_BITS'(clockwise_third ? x_second + (y_second >>> THIRD) : x_second - (y_second >>> THIRD));
  assign y_third = Y_BITS[THIRD]'(clockwise_third ? y_second - (x_second >>> THIRD)
                                                  : y_second + (x_second >>> THIRD));

  assign x_out = 18'(x_third);
  assign y_out = 18'(y_third);

endmodule

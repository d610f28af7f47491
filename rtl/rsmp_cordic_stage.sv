// Consecutive vectoring CORDIC steps of the tracker's angle, without registers.
module rsmp_cordic_stage #(
  parameter int FIRST_STEP = 0,
  parameter int STEP_COUNT = 4
) (
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic        [15:0] angle_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic        [15:0] angle_out
);

  // atan(2^-j) in 2^-16 cycles
  localparam logic [15:0] ARCTANGENT [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Width that holds Y after step j, and X after any step (0 to 38,154), for every input of the
  // tracker's filter. Found by running all 2^12 x (2^13 - 1) inputs through the 18-bit steps: cutting
  // the sums to these widths changes no result and shortens each step's carry chain.
  localparam int Y_BITS [14] = '{15, 15, 14, 13, 13, 12, 11, 10, 9, 8, 7, 6, 5, 5};
  localparam int X_BITS      = 17;

  logic signed [17:0] x     [STEP_COUNT + 1];
  logic signed [17:0] y     [STEP_COUNT + 1];
  logic        [15:0] angle [STEP_COUNT + 1];

  assign x[0]     = x_in;
  assign y[0]     = y_in;
  assign angle[0] = angle_in;

  // ROTATIONS
  for (genvar step = 0; step < STEP_COUNT; step++) begin : rotation
    localparam int SHIFT   = FIRST_STEP + step;
    localparam int Y_WIDTH = Y_BITS[SHIFT];

    logic                      clockwise;
    logic signed [X_BITS-1:0]  x_sum;
    logic signed [Y_WIDTH-1:0] y_sum;

    assign clockwise = !y[step][17];

    assign x_sum = X_BITS'(clockwise ? x[step] + (y[step] >>> SHIFT) : x[step] - (y[step] >>> SHIFT));
    assign y_sum = Y_WIDTH'(clockwise ? y[step] - (x[step] >>> SHIFT) : y[step] + (x[step] >>> SHIFT));

    assign x[step + 1]     = 18'(x_sum);
    assign y[step + 1]     = 18'(y_sum);
    assign angle[step + 1] = clockwise ? angle[step] + ARCTANGENT[SHIFT] : angle[step] - ARCTANGENT[SHIFT];
  end

  assign x_out     = x[STEP_COUNT];
  assign y_out     = y[STEP_COUNT];
  assign angle_out = angle[STEP_COUNT];

endmodule

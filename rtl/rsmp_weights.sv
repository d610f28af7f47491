// Cubic spline weights of one interpolation fraction.
module rsmp_weights #(
  parameter int SIDE = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [15:0]         fraction,
  input  logic [SIDE-1:0]     in_side,
  output logic                out_valid,
  output logic signed [17:0]  weight0,
  output logic signed [17:0]  weight1,
  output logic signed [17:0]  weight2,
  output logic signed [17:0]  weight3,
  output logic [SIDE-1:0]     out_side
);

  localparam int LATENCY = 4;

  // VALID PIPELINE
  logic [LATENCY-1:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_stage[LATENCY-1];

  // FRACTION AND COMPLEMENT
  logic [15:0]     t_pipe [1:3];
  logic [16:0]     u_pipe [1:3];
  logic [SIDE-1:0] side_pipe [1:3];

  always_ff @(posedge clk) begin
    t_pipe[1] <= fraction;
    u_pipe[1] <= 17'h10000 - {1'b0, fraction};
    side_pipe[1] <= in_side;
  end

  // SQUARES
  // u reaches 2^16 only for t = 0, so u*u fits 33 bits and u2 and u3 fit 17.
  logic [15:0] t_square;
  logic [16:0] u_square;
  logic [15:0] t2;
  logic [16:0] u2;

  assign t_square = 16'(32'(t_pipe[1] * t_pipe[1]) >> 16);
  assign u_square = 17'(33'(u_pipe[1] * u_pipe[1]) >> 16);

  always_ff @(posedge clk) begin
    t2 <= t_square;
    u2 <= u_square;
    t_pipe[2] <= t_pipe[1];
    u_pipe[2] <= u_pipe[1];
    side_pipe[2] <= side_pipe[1];
  end

  // CUBES
  logic [15:0] t_cube;
  logic [16:0] u_cube;
  logic [15:0] t3;
  logic [16:0] u3;

  assign t_cube = 16'(32'(t2 * t_pipe[2]) >> 16);
  assign u_cube = 17'(33'(u2 * u_pipe[2]) >> 16);

  always_ff @(posedge clk) begin
    t3 <= t_cube;
    u3 <= u_cube;
    t_pipe[3] <= t_pipe[2];
    u_pipe[3] <= u_pipe[2];
    side_pipe[3] <= side_pipe[2];
  end

  // WEIGHTS
  // w0 and w1 are never negative, so only their magnitude is registered.
  logic [16:0] u_out;
  logic [15:0] t_out;

  always_ff @(posedge clk) begin
    u_out <= u_pipe[3];
    t_out <= t_pipe[3];
    weight2 <= {1'b0, u3} - {1'b0, u_pipe[3]};
    weight3 <= {2'b00, t3} - {2'b00, t_pipe[3]};
    out_side <= side_pipe[3];
  end

  assign weight0 = {1'b0, u_out};
  assign weight1 = {2'b00, t_out};

endmodule

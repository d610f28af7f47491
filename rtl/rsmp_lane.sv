// One measurement lane: solve and knot buffers, both solvers and the evaluator.
module rsmp_lane #(
  parameter int SIDE = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lane_enable,

  // forward elimination
  input  logic               forward_valid,
  input  logic               forward_first,
  input  logic               forward_flush,
  input  logic [11:0]        forward_sample,
  input  logic [8:0]         forward_address,

  // back-substitution
  input  logic               solve_read_enable,
  input  logic [8:0]         solve_read_address,
  input  logic               step_valid,
  input  logic               step_first,
  input  logic [SIDE-1:0]    step_side,         // {write, last, knot address}

  // evaluator
  input  logic               knot_read_enable,
  input  logic [8:0]         knot_read_address,
  input  logic [1:0]         knot_read_kind,
  input  logic               point_valid,
  input  logic signed [17:0] weight0,
  input  logic signed [17:0] weight1,
  input  logic signed [17:0] weight2,
  input  logic signed [17:0] weight3,

  output logic               out_valid,
  output logic [15:0]        out_value,
  output logic               pass_written      // last knot of a pass written this cycle
);

  // CLOCK GATE
  logic lane_clk;

  rsmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // FORWARD ELIMINATION
  logic        forward_write;
  logic [31:0] forward_word;

  rsmp_fwd_solver u_fwd_solver (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (forward_valid),
    .in_first  (forward_first),
    .in_sample (forward_sample),
    .flush     (forward_flush),
    .wr_valid  (forward_write),
    .wr_word   (forward_word)
  );

  // SOLVE BUFFER
  logic [31:0] solve_read_data;
  logic [31:0] solve_word;

  rsmp_sram_512x32 u_solve_buffer (
    .clk           (clk),
    .write_enable  (forward_write),
    .write_address (forward_address),
    .write_data    (forward_word),
    .read_enable   (solve_read_enable),
    .read_address  (solve_read_address),
    .read_data     (solve_read_data)
  );

  always_ff @(posedge lane_clk) begin
    solve_word <= solve_read_data;
  end

  // BACK-SUBSTITUTION
  logic            knot_write;
  logic [31:0]     knot_word;
  logic [SIDE-1:0] knot_side;

  rsmp_bwd_solver #(
    .SIDE (SIDE)
  ) u_bwd_solver (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .step_valid (step_valid),
    .step_first (step_first),
    .step_word  (solve_word),
    .step_side  (step_side),
    .wr_valid   (knot_write),
    .wr_word    (knot_word),
    .wr_side    (knot_side)
  );

  assign pass_written = knot_write && knot_side[SIDE-2];

  // KNOT BUFFER
  logic [31:0] knot_read_data;

  rsmp_sram_512x32 u_knot_buffer (
    .clk           (clk),
    .write_enable  (knot_write && knot_side[SIDE-1]),
    .write_address (knot_side[8:0]),
    .write_data    (knot_word),
    .read_enable   (knot_read_enable),
    .read_address  (knot_read_address),
    .read_data     (knot_read_data)
  );

  // EVALUATOR
  rsmp_evaluator u_evaluator (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .knot_read_enable (knot_read_enable),
    .knot_read_kind   (knot_read_kind),
    .knot_read_data   (knot_read_data),
    .point_valid      (point_valid),
    .weight0          (weight0),
    .weight1          (weight1),
    .weight2          (weight2),
    .weight3          (weight3),
    .out_valid        (out_valid),
    .out_value        (out_value)
  );

endmodule

// Evaluator: one lane's spline value at a grid point from its knot pair and the common weights.
module rsmp_evaluator (
  input  logic               clk,
  input  logic               rst_n,

  // knot buffer read port, the macro read made in this cycle
  input  logic               knot_read_enable,
  input  logic [1:0]         knot_read_kind,
  input  logic [31:0]        knot_read_data,

  // point, three cycles after its knot read
  input  logic               point_valid,
  input  logic signed [17:0] weight0,
  input  logic signed [17:0] weight1,
  input  logic signed [17:0] weight2,
  input  logic signed [17:0] weight3,

  output logic               out_valid,
  output logic [15:0]        out_value
);

  localparam logic signed [39:0] HALF = 40'sd524288;     // 2^19

  localparam logic [1:0] KNOT_SPARE = 2'd1;
  localparam logic [1:0] KNOT_CROSS = 2'd2;

  // KNOT CAPTURE
  // The captured word waits one more cycle, so that the pair stays aligned
  // with the lane's own weight stage below.
  logic        read_pending;
  logic        knot_captured;
  logic        knot_ready;
  logic [1:0]  kind_pending;
  logic [1:0]  kind_captured;
  logic [1:0]  knot_kind;
  logic [31:0] knot_captured_data;
  logic [31:0] knot_data;

  always_ff @(posedge clk) begin
    knot_captured_data <= knot_read_data;
    knot_data <= knot_captured_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      knot_captured <= 1'b0;
      knot_ready <= 1'b0;
    end else begin
      read_pending <= knot_read_enable;
      knot_captured <= read_pending;
      knot_ready <= knot_captured;
    end
  end

  always_ff @(posedge clk) begin
    kind_pending <= knot_read_kind;
    kind_captured <= kind_pending;
    knot_kind <= kind_captured;
  end

  // BOOTH DIGITS
  // The multipliers of the products (w2, w3 and the two samples) are held as
  // radix-4 Booth digits, {negate, two, one} each, so that the encoding sits
  // ahead of the product stage.
  localparam int WEIGHT_DIGITS = 9;
  localparam int SAMPLE_DIGITS = 6;

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [3*WEIGHT_DIGITS-1:0] weight_code(input logic [17:0] weight);
    logic [18:0] bits;
    logic [3*WEIGHT_DIGITS-1:0] code;
    bits = {weight, 1'b0};
    for (int digit = 0; digit < WEIGHT_DIGITS; digit++) begin
      code[3*digit +: 3] = booth_digit(bits[2*digit +: 3]);
    end
    return code;
  endfunction

  function automatic logic [3*SAMPLE_DIGITS-1:0] sample_code(input logic [11:0] sample);
    logic [12:0] bits;
    logic [3*SAMPLE_DIGITS-1:0] code;
    bits = {sample, 1'b0};
    for (int digit = 0; digit < SAMPLE_DIGITS; digit++) begin
      code[3*digit +: 3] = booth_digit(bits[2*digit +: 3]);
    end
    return code;
  endfunction

  // WEIGHT STAGE
  // The weights arrive on a wire shared by a lane pair, and are registered
  // here before the multiply.
  logic                       point_pending;
  logic signed [17:0]         lane_weight0;
  logic signed [17:0]         lane_weight1;
  logic [3*WEIGHT_DIGITS-1:0] lane_weight2;
  logic [3*WEIGHT_DIGITS-1:0] lane_weight3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_pending <= 1'b0;
    end else begin
      point_pending <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_weight0 <= weight0;
    lane_weight1 <= weight1;
    lane_weight2 <= weight_code(weight2);
    lane_weight3 <= weight_code(weight3);
  end

  // PAIR REGISTER
  // The spare holds knot 0 of the next block until the walk crosses into it.
  logic [3*SAMPLE_DIGITS-1:0] sample_left;
  logic [3*SAMPLE_DIGITS-1:0] sample_right;
  logic signed [19:0]         term_left;
  logic signed [19:0]         term_right;
  logic [31:0]                spare;

  always_ff @(posedge clk) begin
    if (knot_ready) begin
      case (knot_kind)
        KNOT_SPARE: begin
          spare <= knot_data;
        end
        KNOT_CROSS: begin
          sample_left <= sample_code(spare[31:20]);
          term_left <= spare[19:0];
          sample_right <= sample_code(knot_data[31:20]);
          term_right <= knot_data[19:0];
        end
        default: begin
          sample_left <= sample_right;
          term_left <= term_right;
          sample_right <= sample_code(knot_data[31:20]);
          term_right <= knot_data[19:0];
        end
      endcase
    end
  end

  // BOOTH ROWS
  // Each product is a set of radix-4 Booth rows. A row keeps its own bits with
  // the sign bit inverted, and the sign extensions of all rows are folded into
  // one constant, added with the rounding half in the final sum.
  localparam int WIDTH = 40;
  localparam int MULTIPLICAND = 20;
  localparam int ROW_BITS = MULTIPLICAND + 1;
  localparam int LINEAR_DIGITS = SAMPLE_DIGITS;
  localparam int CURVE_DIGITS = WEIGHT_DIGITS;
  localparam int LINEAR_SHIFT = 6;
  localparam int TREES = 3;
  localparam int MOST_ROWS = 2 * CURVE_DIGITS + 1;
  localparam int ROWS [TREES] = '{2 * LINEAR_DIGITS + 1, 2 * CURVE_DIGITS + 1, 6};
  localparam int KEPT [TREES] = '{2, 3, 2};          // rows left by each tree

  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = WIDTH'(HALF);
    for (int digit = 0; digit < LINEAR_DIGITS; digit++) begin
      total = total - (WIDTH'(4) << (ROW_BITS - 2 + 2 * digit + LINEAR_SHIFT));
    end
    for (int digit = 0; digit < CURVE_DIGITS; digit++) begin
      total = total - (WIDTH'(4) << (ROW_BITS - 2 + 2 * digit));
    end
    return total;
  endfunction

  function automatic logic [ROW_BITS-1:0] booth_row(input logic [MULTIPLICAND-1:0] multiplicand,
                                                    input logic [2:0] code);
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] row;
    magnitude = code[0] ? {multiplicand[MULTIPLICAND-1], multiplicand} : (code[1] ? {multiplicand, 1'b0} : '0);
    row = magnitude ^ {ROW_BITS{code[2]}};
    return {!row[ROW_BITS-1], row[ROW_BITS-2:0]};
  endfunction

  logic [WIDTH-1:0]           tree_row [TREES][MOST_ROWS];
  logic [WIDTH-1:0]           tree_out [TREES][3];
  logic [3*LINEAR_DIGITS-1:0] linear_code [2];
  logic [3*CURVE_DIGITS-1:0]  curve_code [2];
  logic [MULTIPLICAND-1:0]    linear_factor [2];
  logic [MULTIPLICAND-1:0]    curve_factor [2];

  assign linear_code[0] = sample_left;
  assign linear_code[1] = sample_right;
  assign linear_factor[0] = MULTIPLICAND'(lane_weight0);
  assign linear_factor[1] = MULTIPLICAND'(lane_weight1);
  assign curve_code[0] = lane_weight2;
  assign curve_code[1] = lane_weight3;
  assign curve_factor[0] = term_left;
  assign curve_factor[1] = term_right;

  // The negate bit of each digit rides in the free low bits of the next row,
  // and those of the two top digits share one extra row.
  for (genvar side = 0; side < 2; side++) begin : g_rows
    for (genvar digit = 0; digit < LINEAR_DIGITS; digit++) begin : linear
      logic [WIDTH-1:0] carried;
      if (digit > 0) begin : negate
        assign carried = WIDTH'(linear_code[side][3*digit-1]) << (2 * digit - 2);
      end else begin : first
        assign carried = '0;
      end
      assign tree_row[0][side*LINEAR_DIGITS+digit] = (WIDTH'(booth_row(linear_factor[side],
                                                     linear_code[side][3*digit +: 3])) << (2 * digit)) | carried;
    end
    for (genvar digit = 0; digit < CURVE_DIGITS; digit++) begin : curve
      logic [WIDTH-1:0] carried;
      if (digit > 0) begin : negate
        assign carried = WIDTH'(curve_code[side][3*digit-1]) << (2 * digit - 2);
      end else begin : first
        assign carried = '0;
      end
      assign tree_row[1][side*CURVE_DIGITS+digit] = (WIDTH'(booth_row(curve_factor[side],
                                                    curve_code[side][3*digit +: 3])) << (2 * digit)) | carried;
    end
  end

  assign tree_row[0][2*LINEAR_DIGITS] = WIDTH'(linear_code[0][3*LINEAR_DIGITS-1] + linear_code[1][3*LINEAR_DIGITS-1])
                                        << (2 * LINEAR_DIGITS - 2);
  assign tree_row[1][2*CURVE_DIGITS] = WIDTH'(curve_code[0][3*CURVE_DIGITS-1] + curve_code[1][3*CURVE_DIGITS-1])
                                       << (2 * CURVE_DIGITS - 2);

  // CARRY-SAVE TREES
  // Rows are taken three at a time into sum and carry, level by level, until
  // the tree's kept rows are left.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows, input int kept);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > kept) begin
      levels++;
    end
    return levels;
  endfunction

  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    localparam int LEVELS = tree_levels(ROWS[tree], KEPT[tree]);
    logic [WIDTH-1:0] row [LEVELS+1][MOST_ROWS];

    for (genvar index = 0; index < MOST_ROWS; index++) begin : inputs
      if (index < ROWS[tree]) begin : used
        assign row[0][index] = tree_row[tree][index];
      end else begin : unused
        assign row[0][index] = '0;
      end
    end

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
      localparam int COUNT = rows_after(ROWS[tree], level);
      localparam int GROUPS = COUNT / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = row[level][3*group];
        assign b = row[level][3*group+1];
        assign c = row[level][3*group+2];
        assign row[level+1][2*group] = a ^ b ^ c;
        assign row[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar index = 2 * GROUPS; index < MOST_ROWS; index++) begin : carry_on
        if (index - 2 * GROUPS + 3 * GROUPS < COUNT) begin : kept
          assign row[level+1][index] = row[level][index-2*GROUPS+3*GROUPS];
        end else begin : unused
          assign row[level+1][index] = '0;
        end
      end
    end

    for (genvar index = 0; index < 3; index++) begin : outputs
      assign tree_out[tree][index] = row[LEVELS][index];
    end
  end

  // PRODUCT STAGE
  localparam int LINEAR_BITS = WIDTH - LINEAR_SHIFT;

  logic                   valid_product;
  logic [LINEAR_BITS-1:0] linear_part [2];
  logic [WIDTH-1:0]       curve_part [3];

  always_ff @(posedge clk) begin
    linear_part[0] <= tree_out[0][0][LINEAR_BITS-1:0];
    linear_part[1] <= tree_out[0][1][LINEAR_BITS-1:0];
    curve_part[0] <= tree_out[1][0];
    curve_part[1] <= tree_out[1][1];
    curve_part[2] <= tree_out[1][2];
  end

  // MERGE STAGE
  logic             valid_sum;
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:0] total_carry;

  assign tree_row[2][0] = {linear_part[0], LINEAR_SHIFT'(0)};
  assign tree_row[2][1] = {linear_part[1], LINEAR_SHIFT'(0)};
  assign tree_row[2][2] = curve_part[0];
  assign tree_row[2][3] = curve_part[1];
  assign tree_row[2][4] = curve_part[2];
  assign tree_row[2][5] = bias();

  for (genvar index = ROWS[0]; index < MOST_ROWS; index++) begin : g_tree0_unused
    assign tree_row[0][index] = '0;
  end

  for (genvar index = ROWS[2]; index < MOST_ROWS; index++) begin : g_tree2_unused
    assign tree_row[2][index] = '0;
  end

  always_ff @(posedge clk) begin
    total_sum <= tree_out[2][0];
    total_carry <= tree_out[2][1];
  end

  // ADD AND ROUND
  // Only the top 20 bits of the sum are kept, and the rounding half is already in.
  logic              valid_acc;
  logic [WIDTH-1:0]  acc;
  logic signed [19:0] rounded;

  assign acc = total_sum + total_carry;

  always_ff @(posedge clk) begin
    rounded <= acc[WIDTH-1:20];
  end

  // SATURATE
  logic               too_high;
  logic               too_low;

  assign too_high = !rounded[19] && rounded[18:15] != 4'b0000;
  assign too_low = rounded[19] && rounded[18:15] != 4'b1111;

  always_ff @(posedge clk) begin
    if (too_high) begin
      out_value <= 16'h7FFF;
    end else if (too_low) begin
      out_value <= 16'h8000;
    end else begin
      out_value <= rounded[15:0];
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_sum <= 1'b0;
      valid_acc <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_product <= point_pending;
      valid_sum <= valid_product;
      valid_acc <= valid_sum;
      out_valid <= valid_acc;
    end
  end

endmodule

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

  // WEIGHT STAGE
  // The weights arrive on a wire shared by a lane pair, and are registered
  // here before the multiply.
  logic               point_pending;
  logic signed [17:0] lane_weight0;
  logic signed [17:0] lane_weight1;
  logic signed [17:0] lane_weight2;
  logic signed [17:0] lane_weight3;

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
    lane_weight2 <= weight2;
    lane_weight3 <= weight3;
  end

  // PAIR REGISTER
  // The spare holds knot 0 of the next block until the walk crosses into it.
  logic signed [11:0] sample_left;
  logic signed [11:0] sample_right;
  logic signed [19:0] term_left;
  logic signed [19:0] term_right;
  logic [31:0]        spare;

  always_ff @(posedge clk) begin
    if (knot_ready) begin
      case (knot_kind)
        KNOT_SPARE: begin
          spare <= knot_data;
        end
        KNOT_CROSS: begin
          sample_left <= spare[31:20];
          term_left <= spare[19:0];
          sample_right <= knot_data[31:20];
          term_right <= knot_data[19:0];
        end
        default: begin
          sample_left <= sample_right;
          term_left <= term_right;
          sample_right <= knot_data[31:20];
          term_right <= knot_data[19:0];
        end
      endcase
    end
  end

  // PRODUCTS
  logic               valid_product;
  logic signed [29:0] product0;
  logic signed [29:0] product1;
  logic signed [37:0] product2;
  logic signed [37:0] product3;

  always_ff @(posedge clk) begin
    product0 <= lane_weight0 * sample_left;
    product1 <= lane_weight1 * sample_right;
    product2 <= lane_weight2 * term_left;
    product3 <= lane_weight3 * term_right;
  end

  // PAIR SUMS
  logic               valid_sum;
  logic signed [30:0] linear;
  logic signed [38:0] curve;

  always_ff @(posedge clk) begin
    linear <= product0 + product1;
    curve <= product2 + product3;
  end

  // ACCUMULATE AND ROUND
  logic               valid_acc;
  logic signed [39:0] acc;

  always_ff @(posedge clk) begin
    acc <= (40'(linear) <<< 6) + 40'(curve) + HALF;
  end

  // SATURATE
  logic signed [19:0] rounded;
  logic               too_high;
  logic               too_low;

  assign rounded = acc[39:20];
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

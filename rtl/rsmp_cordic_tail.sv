// Decisions of the tracker's last four CORDIC steps, from X and Y after step 9, without registers.
module rsmp_cordic_tail (
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic        [3:0]  clockwise   // steps 10 to 13, step 10 in bit 0
);

  // From step 10 on |Y| stays below 128 and X is never negative, so Y >>> j is 0 or -1 and each step
  // only adds 1 to X where Y is negative. The Y of steps 12 and 13 is then formed for every earlier
  // decision at once, from the inputs, and the decisions only pick among the signs.
  localparam int FIRST = 10;

  logic        [16:0] x_value;
  logic signed [9:0]  y_value;
  logic signed [9:0]  shift_ten;
  logic signed [9:0]  shift_eleven;
  logic signed [9:0]  shift_twelve [2];   // by the decision of step 11
  logic        [12:0] low_twelve   [2];
  logic signed [9:0]  ten_term;
  logic signed [9:0]  y_eleven;
  logic signed [9:0]  y_twelve     [2];
  logic signed [9:0]  y_thirteen   [2][2];
  logic               negative_ten;

  assign x_value      = x_in[16:0];
  assign y_value      = 10'(y_in);
  assign negative_ten = y_in[17];

  // SHIFTED X
  assign shift_ten    = 10'(x_value >> FIRST);
  assign shift_eleven = 10'(x_value >> (FIRST + 1)) + 10'(negative_ten && x_value[10:0] == '1);

  for (genvar eleven = 0; eleven < 2; eleven++) begin : shift_by_eleven
    assign low_twelve[eleven]   = 13'(x_value[11:0]) + 13'(negative_ten) + 13'(eleven == 0);
    assign shift_twelve[eleven] = 10'(x_value >> (FIRST + 2)) + 10'(low_twelve[eleven][12]);
  end

  // Y FOR EVERY DECISION
  assign ten_term = negative_ten ? shift_ten : -shift_ten;
  assign y_eleven = y_value + ten_term;

  for (genvar eleven = 0; eleven < 2; eleven++) begin : y_by_eleven
    localparam logic signed [9:0] SIGN_ELEVEN = eleven ? -10'sd1 : 10'sd1;

    assign y_twelve[eleven] = y_value + ten_term + SIGN_ELEVEN * shift_eleven;

    for (genvar twelve = 0; twelve < 2; twelve++) begin : y_by_twelve
      localparam logic signed [9:0] SIGN_TWELVE = twelve ? -10'sd1 : 10'sd1;

      assign y_thirteen[eleven][twelve] = y_value + ten_term + SIGN_ELEVEN * shift_eleven
                                        + SIGN_TWELVE * shift_twelve[eleven];
    end
  end

  // DECISIONS
  logic [1:0] clockwise_twelve;     // by the decision of step 11
  logic [1:0] clockwise_thirteen;

  for (genvar eleven = 0; eleven < 2; eleven++) begin : decision_by_eleven
    assign clockwise_twelve[eleven]   = !y_twelve[eleven][9];
    assign clockwise_thirteen[eleven] = clockwise_twelve[eleven] ? !y_thirteen[eleven][1][9]
                                                                 : !y_thirteen[eleven][0][9];
  end

  logic clockwise_eleven;

  assign clockwise_eleven = !y_eleven[9];
  assign clockwise        = {clockwise_thirteen[clockwise_eleven], clockwise_twelve[clockwise_eleven],
                             clockwise_eleven, !negative_ten};

endmodule

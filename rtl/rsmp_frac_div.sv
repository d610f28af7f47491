// Pipelined non-restoring divider for the interpolation fraction.
module rsmp_frac_div #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [31:0]     numerator,
  input  logic [31:0]     denominator,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [15:0]     fraction,
  output logic [SIDE-1:0] out_side
);

  localparam int BITS = 16;
  localparam int LATENCY = BITS + 1;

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

  // INPUT STAGE
  logic [30:0]     remainder_in;
  logic [30:0]     divisor_in;
  logic [SIDE-1:0] side_in;

  always_ff @(posedge clk) begin
    remainder_in <= numerator[30:0];
    divisor_in <= denominator[30:0];
    side_in <= in_side;
  end

  // QUOTIENT STAGES
  // Non-restoring: a stage adds the divisor where the trial before it went
  // negative and subtracts it otherwise, so the trial is always that of the
  // restoring divider and its sign gives the same quotient bit. The remainder
  // register takes the sum directly, with no select after the carry chain.
  // The trial stays within plus or minus the divisor, below 2^31, so 32 bits
  // hold it.
  for (genvar stage = 1; stage <= BITS; stage++) begin : step
    logic [30:0]      remainder_before;
    logic [30:0]      divisor_before;
    logic [SIDE-1:0]  side_before;
    logic             subtract;        // trial before this stage was not negative
    logic [31:0]      addend;
    logic [31:0]      trial;
    logic             quotient_bit;
    logic [stage-1:0] quotient;
    logic [SIDE-1:0]  side;

    if (stage == 1) begin : from_input
      assign remainder_before = remainder_in;
      assign divisor_before = divisor_in;
      assign side_before = side_in;
      assign subtract = 1'b1;
    end else begin : from_stage
      assign remainder_before = step[stage-1].partial.remainder;
      assign divisor_before = step[stage-1].partial.divisor;
      assign side_before = step[stage-1].side;
      assign subtract = step[stage-1].quotient[0];
    end

    assign addend = subtract ? ~{1'b0, divisor_before} : {1'b0, divisor_before};
    assign trial = {remainder_before, 1'b0} + addend + {31'd0, subtract};
    assign quotient_bit = !trial[31];

    if (stage < BITS) begin : partial
      logic [30:0] remainder;
      logic [30:0] divisor;

      always_ff @(posedge clk) begin
        remainder <= trial[30:0];
        divisor <= divisor_before;
      end
    end

    if (stage == 1) begin : first_bit
      always_ff @(posedge clk) begin
        quotient <= quotient_bit;
        side <= side_before;
      end
    end else begin : next_bit
      always_ff @(posedge clk) begin
        quotient <= {step[stage-1].quotient, quotient_bit};
        side <= side_before;
      end
    end
  end

  assign fraction = step[BITS].quotient;
  assign out_side = step[BITS].side;

endmodule

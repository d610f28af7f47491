// Pipelined restoring divider for the interpolation fraction.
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
  // Both operands stay below 2^31 and the remainder below the divisor, so a
  // trial result at or above 2^31 can only be a borrow. The subtraction is
  // kept to 32 bits and bit 31 decides the quotient bit.
  for (genvar stage = 1; stage <= BITS; stage++) begin : step
    logic [30:0]      remainder_before;
    logic [30:0]      divisor_before;
    logic [SIDE-1:0]  side_before;
    logic             quotient_bit;
    logic [stage-1:0] quotient;
    logic [SIDE-1:0]  side;

    if (stage == 1) begin : from_input
      assign remainder_before = remainder_in;
      assign divisor_before = divisor_in;
      assign side_before = side_in;
    end else begin : from_stage
      assign remainder_before = step[stage-1].partial.remainder;
      assign divisor_before = step[stage-1].partial.divisor;
      assign side_before = step[stage-1].side;
    end

    if (stage < BITS) begin : partial
      logic [31:0] trial;
      logic [30:0] remainder;
      logic [30:0] divisor;

      assign trial = {remainder_before, 1'b0} - {1'b0, divisor_before};
      assign quotient_bit = !trial[31];

      always_ff @(posedge clk) begin
        remainder <= quotient_bit ? trial[30:0] : {remainder_before[29:0], 1'b0};
        divisor <= divisor_before;
      end
    end else begin : last
      assign quotient_bit = {remainder_before, 1'b0} >= {1'b0, divisor_before};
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

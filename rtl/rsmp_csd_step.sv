// One step of the solvers' recursion, next = base - g*state, with g in seven signed digits.
module rsmp_csd_step #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] base,
  input  logic [WIDTH-1:0] state,
  output logic [WIDTH-1:0] next
);

  localparam int DIGITS = 7;
  localparam int SHIFT [DIGITS] = '{2, 6, 9, 11, 13, 18, 20};
  localparam bit ADDED [DIGITS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};  // digits of -g

  // Each digit's term keeps only its own bits, with the sign bit inverted, and
  // the sign extensions and the +1 of every subtracted digit are folded into
  // one constant. That keeps the sign of the state off some eighty adder inputs.
  function automatic logic [WIDTH-1:0] bias();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (WIDTH - 1 - SHIFT[digit]));
      if (!ADDED[digit]) begin
        total = total + WIDTH'(1);
      end
    end
    return total;
  endfunction

  // DIGIT TERMS
  logic [WIDTH-1:0] term [DIGITS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_term
    if (ADDED[digit]) begin : added
      assign term[digit] = WIDTH'({~state[WIDTH-1], state[WIDTH-2:SHIFT[digit]]});
    end else begin : subtracted
      assign term[digit] = WIDTH'({state[WIDTH-1], ~state[WIDTH-2:SHIFT[digit]]});
    end
  end

  // SUM
  // Written as one sum of nine rows, which synthesis builds as a carry-save
  // tree and one fast adder. An explicit tree came out slower.
  assign next = base + bias() + term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6];

endmodule

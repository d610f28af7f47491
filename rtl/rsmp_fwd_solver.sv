// Forward elimination of the spline system for one lane.
module rsmp_fwd_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [11:0] in_sample,
  input  logic        flush,
  output logic        wr_valid,
  output logic [31:0] wr_word
);

  localparam int WIDTH = 24;
  localparam int LEVELS = 5;

  // SAMPLE HISTORY
  logic        advance;
  logic        after_first;      // only sample 0 of the stream seen
  logic [11:0] sample_last;      // y(n)
  logic [11:0] sample_before;    // y(n-1)

  assign advance = in_valid && !in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_first <= 1'b0;
    end else if (in_valid) begin
      after_first <= in_first;
    end else if (flush) begin
      after_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_last <= in_sample;
      sample_before <= sample_last;
    end
  end

  // SECOND DIFFERENCE
  logic [13:0] difference;

  assign difference = {{2{in_sample[11]}}, in_sample}
                    - {sample_last[11], sample_last, 1'b0}
                    + {{2{sample_before[11]}}, sample_before};

  // STROBE STAGE
  logic [13:0]      d_term;
  logic [11:0]      sample_write;
  logic             write_pending;
  logic             update_pending;  // z(n) = D(n) - g*z(n-1)
  logic             clear_pending;   // z(0) and the last sample at flush

  always_ff @(posedge clk) begin
    d_term <= difference;
    sample_write <= sample_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      update_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      write_pending <= advance || flush;
      update_pending <= advance && !after_first;
      clear_pending <= (advance && after_first) || flush;
    end
  end

  // CSD TERMS OF g*z
  logic [WIDTH-1:0] z_term;
  logic [WIDTH-1:0] operand [8];

  // The low bits of D(n) are zero, so they carry the +6 of the six negated
  // digits for free.
  assign operand[0] = {d_term[13], d_term, 9'd6};
  assign operand[1] = ~($signed(z_term) >>> 2);
  assign operand[2] = ~($signed(z_term) >>> 6);
  assign operand[3] = ~($signed(z_term) >>> 9);
  assign operand[4] = ~($signed(z_term) >>> 11);
  assign operand[5] = $signed(z_term) >>> 13;
  assign operand[6] = ~($signed(z_term) >>> 18);
  assign operand[7] = ~($signed(z_term) >>> 20);

  // CARRY-SAVE TREE
  logic [WIDTH-1:0] sum_1a, carry_1a, sum_1b, carry_1b;
  logic [WIDTH-1:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [WIDTH-1:0] sum_3, carry_3;
  logic [WIDTH-1:0] sum_4, carry_4;

  assign sum_1a = operand[0] ^ operand[1] ^ operand[2];
  assign carry_1a = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
  assign sum_1b = operand[3] ^ operand[4] ^ operand[5];
  assign carry_1b = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b = carry_1b ^ operand[6] ^ operand[7];
  assign carry_2b = ((carry_1b & operand[6]) | (carry_1b & operand[7]) | (operand[6] & operand[7])) << 1;

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

  // KOGGE-STONE ADDER
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] z_next;

  assign generate_bit[0] = sum_4 & carry_4;
  assign propagate_bit[0] = sum_4 ^ carry_4;

  for (genvar level = 1; level <= LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : column
      if (bit_index >= SPAN) begin : merge
        assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index]
                                              | (propagate_bit[level-1][bit_index] & generate_bit[level-1][bit_index-SPAN]);
        assign propagate_bit[level][bit_index] = propagate_bit[level-1][bit_index] & propagate_bit[level-1][bit_index-SPAN];
      end else begin : pass
        assign generate_bit[level][bit_index] = generate_bit[level-1][bit_index];
        assign propagate_bit[level][bit_index] = propagate_bit[level-1][bit_index];
      end
    end
  end

  assign z_next = propagate_bit[0] ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

  // Z LOOP
  always_ff @(posedge clk) begin
    if (update_pending) begin
      z_term <= z_next;
    end else if (clear_pending) begin
      z_term <= '0;
    end
  end

  // WRITE PORT
  logic [11:0] sample_out;

  always_ff @(posedge clk) begin
    sample_out <= sample_write;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_pending;
    end
  end

  assign wr_word = {sample_out, z_term[WIDTH-1:4]};

endmodule

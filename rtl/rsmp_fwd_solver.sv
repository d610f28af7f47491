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

  // Z STEP
  logic [WIDTH-1:0] z_term;
  logic [WIDTH-1:0] z_next;

  rsmp_csd_step #(
    .WIDTH (WIDTH)
  ) u_step (
    .base  ({d_term[13], d_term, 9'd0}),
    .state (z_term),
    .next  (z_next)
  );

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

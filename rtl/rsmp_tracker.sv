// Reference tracker: tags every auxiliary sample with the loop's unwrapped phase.
module rsmp_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic        [11:0] in_sample,
  input  logic        [4:0]  gain_phase,
  input  logic        [4:0]  gain_frequency,
  input  logic        [4:0]  gain_chirp,
  output logic               tag_valid,
  output logic        [31:0] tag,
  output logic        [8:0]  tag_address,
  output logic               tag_locked,
  output logic               locked,
  output logic               residual_valid,
  output logic signed [15:0] residual,
  output logic        [8:0]  residual_address
);

  localparam logic [4:0]  SEED_SAMPLE   = 5'd15;
  localparam logic [4:0]  CLOSED_SAMPLE = 5'd21;   // r(15) enters at sample 21, the count saturates there
  localparam logic [6:0]  LOCK_RUN      = 7'd64;
  localparam logic [55:0] SEED_ORIGIN   = 56'hFF_F000_0000_0000;   // -16 cycles

  // SAMPLE COUNT
  logic [4:0] sample_count;      // samples taken in this stream, held at CLOSED_SAMPLE
  logic [4:0] sample_index;      // index of the arriving sample
  logic [8:0] sample_address;    // buffer address of the last sample taken
  logic [8:0] address_next;

  assign sample_index = clear ? 5'd0 : sample_count;
  assign address_next = clear ? 9'd0 : sample_address + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count   <= '0;
      sample_address <= '1;
    end else if (in_valid) begin
      sample_count   <= (sample_index == CLOSED_SAMPLE) ? CLOSED_SAMPLE : sample_index + 5'd1;
      sample_address <= address_next;
    end else if (clear) begin
      sample_count   <= '0;
      sample_address <= '1;
    end
  end

  logic seed_update;
  logic loop_closed;
  logic residual_ready;
  logic accumulate_angle;

  // A clear overrides both in the state registers, so they skip the clear term to keep it off the adders.
  assign seed_update      = in_valid && sample_count == SEED_SAMPLE;
  assign loop_closed      = sample_count == CLOSED_SAMPLE;
  assign residual_ready   = sample_index >= 5'd7;
  assign accumulate_angle = sample_index >= 5'd8 && sample_index < SEED_SAMPLE;

  // INPUT REGISTER, PRE-ROTATION AND STEP 0
  // Sample k completes the filter of sample m = k-1, whose prediction P(m) is still in the state register.
  // The angle starts at minus that prediction, so the last step leaves the residual r(m) and not a(m).
  // Step 0 runs here and the later stages take steps 1-3, 4-6, 7-9 and 10-13, because four full-width
  // steps do not fit one cycle at ss. The residual still reaches the loop five samples later.
  logic signed [11:0] sample_current;    // x(m)
  logic signed [11:0] sample_previous;   // x(m-1)
  logic               turn;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic        [15:0] start_angle;
  logic signed [17:0] x_zero;
  logic signed [17:0] y_zero;
  logic        [15:0] angle_zero;
  logic signed [17:0] x_stage0;
  logic signed [17:0] y_stage0;
  logic        [15:0] angle_stage0;
  logic        [55:0] phase;

  assign turn        = sample_current[11];
  assign start_x     = turn ? -(18'(sample_current) <<< 3) : 18'(sample_current) <<< 3;
  assign start_y     = turn ? (18'(signed'(in_sample)) - 18'(sample_previous)) <<< 2
                            : (18'(sample_previous) - 18'(signed'(in_sample))) <<< 2;
  assign start_angle = {turn, 15'd0} - phase[39:24];

  rsmp_cordic_stage #(.FIRST_STEP(0), .STEP_COUNT(1)) u_step_zero (
    .x_in      (start_x),
    .y_in      (start_y),
    .angle_in  (start_angle),
    .x_out     (x_zero),
    .y_out     (y_zero),
    .angle_out (angle_zero)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_current  <= in_sample;
      sample_previous <= sample_current;
      x_stage0        <= x_zero;
      y_stage0        <= y_zero;
      angle_stage0    <= angle_zero;
    end
  end

  // STEPS 1 TO 3
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic        [15:0] angle_first;
  logic signed [17:0] x_stage1;
  logic signed [17:0] y_stage1;
  logic        [15:0] angle_stage1;

  rsmp_cordic_stage #(.FIRST_STEP(1), .STEP_COUNT(3)) u_steps_first (
    .x_in      (x_stage0),
    .y_in      (y_stage0),
    .angle_in  (angle_stage0),
    .x_out     (x_first),
    .y_out     (y_first),
    .angle_out (angle_first)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage1     <= x_first;
      y_stage1     <= y_first;
      angle_stage1 <= angle_first;
    end
  end

  // STEPS 4 TO 6
  logic signed [17:0] x_second;
  logic signed [17:0] y_second;
  logic        [15:0] angle_second;
  logic signed [17:0] x_stage2;
  logic signed [17:0] y_stage2;
  logic        [15:0] angle_stage2;

  rsmp_cordic_stage #(.FIRST_STEP(4), .STEP_COUNT(3)) u_steps_second (
    .x_in      (x_stage1),
    .y_in      (y_stage1),
    .angle_in  (angle_stage1),
    .x_out     (x_second),
    .y_out     (y_second),
    .angle_out (angle_second)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage2     <= x_second;
      y_stage2     <= y_second;
      angle_stage2 <= angle_second;
    end
  end

  // STEPS 7 TO 9
  logic signed [17:0] x_third;
  logic signed [17:0] y_third;
  logic        [15:0] angle_third;
  logic signed [17:0] x_stage3;
  logic signed [17:0] y_stage3;
  logic        [15:0] angle_stage3;

  rsmp_cordic_stage #(.FIRST_STEP(7), .STEP_COUNT(3)) u_steps_third (
    .x_in      (x_stage2),
    .y_in      (y_stage2),
    .angle_in  (angle_stage2),
    .x_out     (x_third),
    .y_out     (y_third),
    .angle_out (angle_third)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage3     <= x_third;
      y_stage3     <= y_third;
      angle_stage3 <= angle_third;
    end
  end

  // STEPS 10 TO 13
  // Before sample 15 the prediction is zero, so the residual is the angle a(m) that seeds the loop.
  logic        [15:0] angle_last;
  logic signed [15:0] error;
  logic signed [15:0] angle_step;   // a(m) - a(m-1) during acquisition

  rsmp_cordic_stage #(.FIRST_STEP(10), .STEP_COUNT(4)) u_steps_last (
    .x_in      (x_stage3),
    .y_in      (y_stage3),
    .angle_in  (angle_stage3),
    .x_out     (),
    .y_out     (),
    .angle_out (angle_last)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error      <= angle_last;
      angle_step <= angle_last - error;
    end
  end

  // ACQUISITION
  logic signed [19:0] angle_sum;
  logic signed [19:0] angle_total;
  logic signed [41:0] seed_frequency;
  logic        [55:0] seed_phase;

  always_ff @(posedge clk) begin
    if (in_valid && accumulate_angle) begin
      angle_sum <= (sample_index == 5'd8) ? 20'(angle_step) : angle_sum + 20'(angle_step);
    end
  end

  assign angle_total    = angle_sum + 20'(angle_step);
  assign seed_frequency = 42'(angle_total) <<< 21;
  assign seed_phase     = SEED_ORIGIN + {16'd0, error, 24'd0} + 56'(seed_frequency) * 56'd6;

  // LOOP UPDATE
  logic signed [15:0] loop_error;
  logic signed [41:0] loop_input;
  logic signed [41:0] phase_correction;
  logic signed [41:0] frequency_correction;
  logic signed [41:0] chirp_correction;
  logic signed [41:0] frequency;
  logic signed [41:0] chirp;
  logic        [55:0] phase_next;
  logic signed [41:0] frequency_next;
  logic signed [41:0] chirp_next;

  assign loop_error           = loop_closed ? error : 16'sd0;
  assign loop_input           = {{2{loop_error[15]}}, loop_error, 24'd0};
  assign phase_correction     = loop_input >>> gain_phase;
  assign frequency_correction = loop_input >>> gain_frequency;
  assign chirp_correction     = loop_input >>> gain_chirp;

  assign phase_next     = phase + 56'(frequency) + 56'(phase_correction);
  assign frequency_next = frequency + chirp + frequency_correction;
  assign chirp_next     = chirp + chirp_correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      frequency <= '0;
      chirp     <= '0;
    end else if (clear) begin
      phase     <= '0;
      frequency <= '0;
      chirp     <= '0;
    end else if (seed_update) begin
      phase     <= seed_phase;
      frequency <= seed_frequency;
      chirp     <= '0;
    end else if (in_valid) begin
      phase     <= phase_next;
      frequency <= frequency_next;
      chirp     <= chirp_next;
    end
  end

  // LOCK
  // The lock sample s0 is the sample whose update takes the 64th small residual in a row, counted from r(15).
  logic       error_small;
  logic [6:0] run_length;

  assign error_small = error > -16'sd4096 && error < 16'sd4096;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
      locked     <= 1'b0;
    end else if (clear) begin
      run_length <= '0;
      locked     <= 1'b0;
    end else if (in_valid && loop_closed && !locked) begin
      run_length <= error_small ? run_length + 7'd1 : 7'd0;
      locked     <= error_small && run_length == LOCK_RUN - 7'd1;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid        <= 1'b0;
      residual_valid   <= 1'b0;
      residual_address <= '0;
    end else begin
      tag_valid      <= in_valid;
      residual_valid <= in_valid && residual_ready;
      if (in_valid) begin
        residual_address <= address_next - 9'd6;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      residual <= error;
    end
  end

  assign tag         = phase[55:24];
  assign tag_address = sample_address;
  assign tag_locked  = locked;

  // LOOP LATENCY
  // The update at sample k takes r(k-6), so sample k-6 must have left the crossing at most ten cycles before.
  logic loop_update;

  assign loop_update = in_valid && !clear && (seed_update || loop_closed);

  // Returns 11 where the sixth arrival lies further back than the ten cycles looked at.
  function automatic int cycles_since_sixth(input logic [9:0] arrivals);
    int seen;
    cycles_since_sixth = 11;
    seen = 0;
    for (int back = 1; back <= 10; back++) begin
      seen += int'(arrivals[back - 1]);
      if (seen == 6 && cycles_since_sixth == 11) begin
        cycles_since_sixth = back;
      end
    end
  endfunction

  let arrivals = {$past(in_valid, 10), $past(in_valid, 9), $past(in_valid, 8), $past(in_valid, 7),
                  $past(in_valid, 6), $past(in_valid, 5), $past(in_valid, 4), $past(in_valid, 3),
                  $past(in_valid, 2), $past(in_valid, 1)};

  loop_latency_limit: assert property (@(posedge clk) disable iff (!rst_n)
    loop_update |-> cycles_since_sixth(arrivals) <= 10);

  loop_latency_checked: cover property (@(posedge clk) loop_update);

  loop_latency_longest: cover property (@(posedge clk)
    loop_update && cycles_since_sixth(arrivals) == 10);

endmodule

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

  logic loop_closed;              // sample_count is at CLOSED_SAMPLE

  // The loop state takes loop_closed at the head of its shifters, so it is a register and not a
  // compare of the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count   <= '0;
      sample_address <= '1;
      loop_closed    <= 1'b0;
    end else if (in_valid) begin
      sample_count   <= (sample_index == CLOSED_SAMPLE) ? CLOSED_SAMPLE : sample_index + 5'd1;
      sample_address <= address_next;
      loop_closed    <= sample_index >= CLOSED_SAMPLE - 5'd1;
    end else if (clear) begin
      sample_count   <= '0;
      sample_address <= '1;
      loop_closed    <= 1'b0;
    end
  end

  logic seed_update;
  logic residual_ready;
  logic accumulate_angle;

  // A clear overrides both in the state registers, so they skip the clear term to keep it off the adders.
  assign seed_update      = in_valid && sample_count == SEED_SAMPLE;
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
  logic signed [17:0] current_scaled;
  logic signed [17:0] next_scaled;
  logic signed [17:0] previous_scaled;
  logic signed [17:0] sum_plus;          // 8 x(m) + 4 (x(m+1) - x(m-1))
  logic signed [17:0] sum_minus;         // 8 x(m) - 4 (x(m+1) - x(m-1))
  logic signed [17:0] negated_plus;
  logic signed [17:0] negated_minus;
  logic               clockwise_zero;
  logic signed [17:0] x_zero;
  logic signed [17:0] y_zero;
  logic signed [17:0] x_stage0;
  logic signed [17:0] y_stage0;
  logic               clockwise_stage0;
  logic        [15:0] angle_stage0;
  logic        [55:0] phase;

  // After the pre-rotation X is 8 |x(m)| and Y is 4 (x(m-1) - x(m+1)), negated on a turn, so step 0
  // leaves one of these four sums, picked by the turn and by the order of x(m+1) and x(m-1).
  assign turn            = sample_current[11];
  assign current_scaled  = 18'(sample_current) <<< 3;
  assign next_scaled     = 18'(signed'(in_sample)) <<< 2;
  assign previous_scaled = 18'(sample_previous) <<< 2;

  assign sum_plus      = current_scaled + next_scaled - previous_scaled;
  assign sum_minus     = current_scaled - next_scaled + previous_scaled;
  assign negated_plus  = previous_scaled - next_scaled - current_scaled;
  assign negated_minus = next_scaled - previous_scaled - current_scaled;

  assign clockwise_zero = turn ? signed'(in_sample) >= sample_previous : signed'(in_sample) <= sample_previous;

  assign x_zero = 18'(17'(turn ? (clockwise_zero ? negated_minus : negated_plus)
                               : (clockwise_zero ? sum_minus : sum_plus)));
  assign y_zero = 18'(15'(turn ? (clockwise_zero ? sum_plus : negated_minus)
                               : (clockwise_zero ? negated_plus : sum_minus)));

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_current   <= in_sample;
      sample_previous  <= sample_current;
      x_stage0         <= x_zero;
      y_stage0         <= y_zero;
      clockwise_stage0 <= clockwise_zero;
      angle_stage0     <= {turn, 15'd0} - phase[39:24];
    end
  end

  // ANGLE
  // Each stage keeps its decisions as bits, and the next stage adds their angles, so no angle sum
  // waits for the X and Y chain. Each angle register therefore holds the angle up to the previous
  // stage's last step.
  localparam logic [15:0] ARCTANGENT [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  function automatic logic [15:0] rotation(input int first, input int count, input logic [3:0] clockwise);
    rotation = '0;
    for (int step = 0; step < count; step++) begin
      rotation = clockwise[step] ? rotation + ARCTANGENT[first + step] : rotation - ARCTANGENT[first + step];
    end
  endfunction

  // STEPS 1 TO 3
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic        [2:0]  clockwise_first;
  logic signed [17:0] x_stage1;
  logic signed [17:0] y_stage1;
  logic        [2:0]  clockwise_stage1;
  logic        [15:0] angle_stage1;      // after step 0

  rsmp_cordic_stage #(.FIRST_STEP(1)) u_steps_first (
    .x_in      (x_stage0),
    .y_in      (y_stage0),
    .x_out     (x_first),
    .y_out     (y_first),
    .clockwise (clockwise_first)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage1         <= x_first;
      y_stage1         <= y_first;
      clockwise_stage1 <= clockwise_first;
      angle_stage1     <= angle_stage0 + rotation(0, 1, {3'd0, clockwise_stage0});
    end
  end

  // STEPS 4 TO 6
  logic signed [17:0] x_second;
  logic signed [17:0] y_second;
  logic        [2:0]  clockwise_second;
  logic signed [17:0] x_stage2;
  logic signed [17:0] y_stage2;
  logic        [2:0]  clockwise_stage2;
  logic        [15:0] angle_stage2;      // after step 3

  rsmp_cordic_stage #(.FIRST_STEP(4)) u_steps_second (
    .x_in      (x_stage1),
    .y_in      (y_stage1),
    .x_out     (x_second),
    .y_out     (y_second),
    .clockwise (clockwise_second)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage2         <= x_second;
      y_stage2         <= y_second;
      clockwise_stage2 <= clockwise_second;
      angle_stage2     <= angle_stage1 + rotation(1, 3, {1'b0, clockwise_stage1});
    end
  end

  // STEPS 7 TO 9
  logic signed [17:0] x_third;
  logic signed [17:0] y_third;
  logic        [2:0]  clockwise_third;
  logic signed [17:0] x_stage3;
  logic signed [17:0] y_stage3;
  logic        [2:0]  clockwise_stage3;
  logic        [15:0] angle_stage3;      // after step 6

  rsmp_cordic_stage #(.FIRST_STEP(7)) u_steps_third (
    .x_in      (x_stage2),
    .y_in      (y_stage2),
    .x_out     (x_third),
    .y_out     (y_third),
    .clockwise (clockwise_third)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_stage3         <= x_third;
      y_stage3         <= y_third;
      clockwise_stage3 <= clockwise_third;
      angle_stage3     <= angle_stage2 + rotation(4, 3, {1'b0, clockwise_stage2});
    end
  end

  // STEPS 10 TO 13
  // Before sample 15 the prediction is zero, so the residual is the angle a(m) that seeds the loop.
  // Only the decisions of these steps are used. The angles of steps 7 to 10 are known at the start of
  // the cycle and those of steps 11 to 13 come last, so they are added last.
  logic        [3:0]  clockwise_last;
  logic        [15:0] angle_early;
  logic        [15:0] angle_late;
  logic        [15:0] angle_last;
  logic signed [15:0] error;
  logic signed [15:0] angle_step;   // a(m) - a(m-1) during acquisition

  rsmp_cordic_tail u_steps_last (
    .x_in      (x_stage3),
    .y_in      (y_stage3),
    .clockwise (clockwise_last)
  );

  assign angle_early = angle_stage3 + rotation(7, 4, {clockwise_last[0], clockwise_stage3});
  assign angle_late  = rotation(11, 3, {1'b0, clockwise_last[3:1]});
  assign angle_last  = angle_early + angle_late;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error      <= angle_last;
      angle_step <= angle_early - error + angle_late;
    end
  end

  // ACQUISITION
  logic signed [19:0] angle_sum;
  logic signed [19:0] angle_total;
  logic signed [41:0] seed_frequency;
  logic signed [55:0] sum_extended;
  logic signed [55:0] step_extended;
  logic        [55:0] seed_phase;

  always_ff @(posedge clk) begin
    if (in_valid && accumulate_angle) begin
      angle_sum <= (sample_index == 5'd8) ? 20'(angle_step) : angle_sum + 20'(angle_step);
    end
  end

  assign angle_total    = angle_sum + 20'(angle_step);
  assign seed_frequency = 42'(angle_total) <<< 21;

  // 6 F(15) is taken from both parts of W apart, so the seed phase is one sum and does not wait for
  // the carries of W. W fits 20 bits, so this is exact.
  assign sum_extended  = 56'(angle_sum);
  assign step_extended = 56'(angle_step);
  assign seed_phase    = SEED_ORIGIN + {16'd0, error, 24'd0}
                       + (sum_extended <<< 23) + (sum_extended <<< 22)
                       + (step_extended <<< 23) + (step_extended <<< 22);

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

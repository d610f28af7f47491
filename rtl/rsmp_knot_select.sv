// Knot selector: walks the phase buffer and issues grid points with their knot reads and weights.
module rsmp_knot_select (
  input  logic               clk,
  input  logic               rst_n,

  // stream
  input  logic               stream_start,
  input  logic [31:0]        grid_step,

  // tags as they are written into the phase buffer
  input  logic               tag_written,
  input  logic               tag_locked,

  // phase buffer read port
  output logic               phase_read_enable,
  output logic [8:0]         phase_read_address,
  input  logic [31:0]        phase_read_data,

  // block state from the scheduler
  input  logic [7:0]         blocks_done,
  input  logic               final_done,
  input  logic [7:0]         final_block,
  input  logic [7:0]         final_end,
  input  logic [1:0][7:0]    half_started,
  input  logic [1:0][7:0]    half_written,

  // output FIFO credits
  input  logic [8:0]         free_slots,
  input  logic               point_written,

  // to the lanes: the knot read, then the point three cycles later
  output logic               knot_read_enable,
  output logic [8:0]         knot_read_address,
  output logic [1:0]         knot_read_kind,
  output logic               point_valid,
  output logic signed [17:0] weight0,
  output logic signed [17:0] weight1,
  output logic signed [17:0] weight2,
  output logic signed [17:0] weight3,

  output logic               set_overrun,
  output logic [1:0]         half_busy,    // a knot-buffer half may still be read
  output logic               busy
);

  localparam int QUEUE = 8;
  localparam logic [7:0]  BLOCK_LAST = 8'd223;      // last interval of a normal block
  localparam logic [7:0]  PHASE_LAST = 8'd224;      // last phase of a normal block
  localparam logic [10:0] DISTANCE_LIMIT = 11'd509; // tags written past the next phase read
  localparam int SIDE = 24;
  localparam logic [31:0] STEP_RESET = 32'h0000_2000; // GRID_STEP after reset

  localparam logic [1:0] PAIR_NONE = 2'd0;          // lanes hold no knot of this interval
  localparam logic [1:0] PAIR_LEFT = 2'd1;          // right knot of the lanes' pair is knot i
  localparam logic [1:0] PAIR_BOTH = 2'd2;          // lanes hold knots i and i+1
  localparam logic [1:0] PAIR_SPARE = 2'd3;         // lanes' spare register holds knot i

  localparam logic [1:0] KNOT_SHIFT = 2'd0;         // the pair shifts the new knot in
  localparam logic [1:0] KNOT_SPARE = 2'd1;         // knot 0 of the next block into the spare
  localparam logic [1:0] KNOT_CROSS = 2'd2;         // the pair takes the spare and the new knot

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_RUN,
    READ_STOP,
    READ_DONE
  } read_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_START,
    WALK_ALIGN,
    WALK_FIX,
    WALK_RUN
  } walk_state_t;

  function automatic logic newer(input logic [7:0] candidate, input logic [7:0] reference);
    logic [7:0] distance;
    distance = candidate - reference;
    newer = distance != 8'd0 && !distance[7];
  endfunction

  // Buffer address of offset 0 of a block: 224k mod 512.
  function automatic logic [8:0] block_base(input logic [3:0] block);
    logic [3:0] seven_times;
    seven_times = block * 4'd7;
    block_base = {seven_times, 5'd0};
  endfunction

  read_state_t read_state;
  walk_state_t walk_state;

  // STREAM AND TAG COUNT
  logic       epoch;             // toggles per stream, travels with every slot
  logic       lock_seen;
  logic [7:0] tag_block;         // index of the next tag as block and offset
  logic [7:0] tag_offset;
  logic       lock_now;

  assign lock_now = tag_written && tag_locked && !lock_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      lock_seen <= 1'b0;
      tag_block <= '0;
      tag_offset <= '0;
    end else if (stream_start) begin
      epoch <= !epoch;
      lock_seen <= 1'b0;
      tag_block <= '0;
      tag_offset <= '0;
    end else begin
      if (lock_now) begin
        lock_seen <= 1'b1;
      end
      if (tag_written) begin
        if (tag_offset == BLOCK_LAST) begin
          tag_block <= tag_block + 8'd1;
          tag_offset <= '0;
        end else begin
          tag_offset <= tag_offset + 8'd1;
        end
      end
    end
  end

  // PHASE QUEUE
  logic [31:0] queue_phase [QUEUE];
  logic [31:0] queue_difference [QUEUE];
  logic        queue_positive [QUEUE];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  reserved;         // queue entries plus reads in flight
  logic        head_valid;
  logic [31:0] head_phase;
  logic [31:0] head_difference;
  logic        head_positive;
  logic        pop;
  logic        push;
  logic        issue;
  logic        flush;

  assign head_valid = queue_count != 4'd0;
  assign head_phase = queue_phase[queue_read];
  assign head_difference = queue_difference[queue_read];
  assign head_positive = queue_positive[queue_read];

  // READ PIPELINE
  // The macro drives data in the cycle after the read; it is captured
  // unconditionally and differenced one cycle later.
  logic        read_valid_data;  // macro output valid this cycle
  logic        read_valid_phase; // phase_data holds a requested phase
  logic [31:0] phase_data;
  logic [31:0] phase_previous;
  logic [31:0] phase_difference;

  always_ff @(posedge clk) begin
    phase_data <= phase_read_data;
  end

  assign phase_difference = phase_data - phase_previous;
  assign push = read_valid_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_data <= 1'b0;
      read_valid_phase <= 1'b0;
    end else begin
      read_valid_data <= phase_read_enable && !flush;
      read_valid_phase <= read_valid_data && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_phase) begin
      phase_previous <= phase_data;
    end
    if (push) begin
      queue_phase[queue_write] <= phase_data;
      queue_difference[queue_write] <= phase_difference;
      queue_positive[queue_write] <= phase_difference != '0 && !phase_difference[31];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else if (flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
      reserved <= reserved + {3'd0, issue} - {3'd0, pop};
    end
  end

  // READER
  logic [7:0]         read_block;
  logic [7:0]         read_offset;
  logic               read_at_start;     // next read is the first of a start or resume
  logic               read_at_lock;      // next read is the lock sample
  logic signed [10:0] tag_distance;      // tags written minus the index of the next phase
  logic [7:0]         stop_block;
  logic [7:0]         start_block;       // position of the first phase read
  logic [7:0]         start_offset;
  logic               read_complete;
  logic               read_final;
  logic               read_beyond;
  logic [7:0]         read_last;
  logic [8:0]         translated;
  logic               abandon;
  logic [7:0]         abandon_block;
  logic [10:0]        resume_skip;       // index step from the reader to the resume point

  assign read_complete = newer(blocks_done, read_block);
  assign read_final = final_done && final_block == read_block;
  assign read_beyond = final_done && read_block == final_block + 8'd1;
  assign read_last = read_final ? final_end : PHASE_LAST;
  assign translated = {1'b0, read_offset} + 9'd224;

  assign issue = read_state == READ_RUN && !read_beyond && tag_distance < $signed(DISTANCE_LIMIT)
              && read_complete && reserved < 4'(QUEUE) && !flush;

  always_comb begin
    if (read_block == abandon_block) begin
      resume_skip = 11'd224 - {3'd0, read_offset};
    end else begin
      resume_skip = -{3'd0, read_offset};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_block <= '0;
      read_offset <= '0;
      read_at_start <= 1'b0;
      read_at_lock <= 1'b0;
      tag_distance <= '0;
      stop_block <= '0;
      start_block <= '0;
      start_offset <= '0;
      phase_read_enable <= 1'b0;
      phase_read_address <= '0;
    end else begin
      phase_read_enable <= issue;
      if (issue) begin
        phase_read_address <= block_base(read_block[3:0]) + {1'b0, read_offset};
      end

      if (stream_start) begin
        read_state <= READ_IDLE;
      end else if (lock_now) begin
        read_state <= READ_RUN;
        read_block <= tag_block;
        read_offset <= tag_offset;
        read_at_start <= 1'b1;
        read_at_lock <= 1'b1;
        tag_distance <= 11'sd1;
      end else if (abandon) begin
        read_state <= READ_RUN;
        read_block <= abandon_block + 8'd1;
        read_offset <= '0;
        read_at_start <= 1'b1;
        read_at_lock <= 1'b0;
        tag_distance <= tag_distance + $signed({10'd0, tag_written}) - $signed(resume_skip);
      end else begin
        tag_distance <= tag_distance + $signed({10'd0, tag_written}) - $signed({10'd0, issue});
        if (read_state == READ_RUN) begin
          if (read_beyond) begin
            // A lock sample past offset 223 of the last block is counted in the next block.
            if (read_at_lock && translated < {1'b0, final_end} + 9'd1) begin
              read_block <= final_block;
              read_offset <= translated[7:0];
            end else begin
              read_state <= READ_DONE;
            end
          end else if (tag_distance >= $signed(DISTANCE_LIMIT)) begin
            read_state <= READ_STOP;
            stop_block <= read_block;
          end else if (issue) begin
            read_at_start <= 1'b0;
            read_at_lock <= 1'b0;
            if (read_at_start) begin
              start_block <= read_block;
              start_offset <= read_offset;
            end
            if (read_offset == read_last) begin
              if (read_final) begin
                read_state <= READ_DONE;
              end else begin
                read_block <= read_block + 8'd1;
                read_offset <= 8'd1;
              end
            end else begin
              read_offset <= read_offset + 8'd1;
            end
          end
        end
      end
    end
  end

  // WALK REGISTERS
  logic [31:0] grid;             // G
  logic [31:0] grid_next;        // G + GRID_STEP
  logic [31:0] phase_left;       // phase(i)
  logic [31:0] phase_right;      // phase(i+1)
  logic [31:0] width;            // phase(i+1) - phase(i)
  logic        width_positive;
  logic        right_valid;
  logic [7:0]  walk_block;
  logic [7:0]  walk_offset;
  logic [1:0]  pair;
  logic        resume;
  logic [4:0]  align_count;      // 16: first test, 15..0: steps, 17: closing test
  logic [46:0] align_shift;      // GRID_STEP << align_count
  logic        half_taken;
  logic [7:0]  half_taken_block;
  logic [31:0] walk_step;        // GRID_STEP, one cycle behind the register file
  logic        step_zero;
  logic        credit;

  // GRID STEP COPY
  // The register file sits far from the selector, so the step and its zero
  // test are registered here and the walk sees a write one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_step <= STEP_RESET;
      step_zero <= 1'b0;
    end else begin
      walk_step <= grid_step;
      step_zero <= grid_step == '0;
    end
  end

  // WALK DECISION
  // Every slot carries at most one knot read. The first knot of the next block
  // is read into the lanes' spare register in a slot that has no read of its
  // own, so that a block change costs no slot.
  logic        point_here;
  logic        point_more;
  logic        emit;
  logic        emit_read;
  logic        read_left;
  logic        read_spare;
  logic        spare_ready;
  logic        advance;
  logic        fill;
  logic        walk_final;
  logic        walk_complete;
  logic        next_complete;
  logic        cross_block;
  logic        starved;
  logic        finish;
  logic [31:0] grid_to_right;
  logic [31:0] next_to_right;
  logic [1:0]  pair_after_emit;
  logic [1:0]  pair_at_cross;

  assign grid_to_right = grid - phase_right;
  assign next_to_right = grid_next - phase_right;
  assign walk_final = final_done && final_block == walk_block;
  assign walk_complete = newer(blocks_done, walk_block);
  assign next_complete = newer(blocks_done, walk_block + 8'd1);
  assign cross_block = walk_offset == BLOCK_LAST && !walk_final;
  assign starved = !head_valid && reserved == 4'd0;

  always_comb begin
    point_here = 1'b0;
    point_more = 1'b0;
    emit = 1'b0;
    advance = 1'b0;
    fill = 1'b0;
    finish = 1'b0;
    abandon = 1'b0;
    abandon_block = walk_block;
    if (stream_start) begin
      abandon = 1'b0;
    end else if (walk_state == WALK_RUN) begin
      if (half_taken && half_taken_block == walk_block) begin
        abandon = 1'b1;
      end else if (!right_valid) begin
        fill = head_valid;
        finish = starved && read_state == READ_DONE;
        abandon = starved && read_state == READ_STOP;
        abandon_block = stop_block;
      end else begin
        point_here = width_positive && grid_to_right[31] && !step_zero;
        point_more = next_to_right[31];
        emit = point_here && pair != PAIR_NONE && credit;
        advance = !point_here || (emit && !point_more);
      end
    end else if (walk_state == WALK_START) begin
      finish = starved && read_state == READ_DONE;
      abandon = starved && read_state == READ_STOP;
      abandon_block = stop_block;
    end
  end

  assign emit_read = emit && (pair == PAIR_LEFT || pair == PAIR_SPARE);
  assign read_left = walk_state == WALK_RUN && !stream_start && !abandon && !finish
                  && pair == PAIR_NONE && walk_complete;
  assign read_spare = walk_state == WALK_RUN && !stream_start && !abandon && !finish
                   && !spare_ready && !walk_final && next_complete && !read_left && !emit_read;

  assign pop = (walk_state == WALK_START && head_valid && !stream_start)
            || ((fill || advance) && head_valid);
  assign flush = stream_start || abandon;

  always_comb begin
    if (emit) begin
      pair_after_emit = PAIR_BOTH;
    end else if (read_left) begin
      pair_after_emit = PAIR_LEFT;
    end else begin
      pair_after_emit = pair;
    end
    if (spare_ready || read_spare) begin
      pair_at_cross = PAIR_SPARE;
    end else begin
      pair_at_cross = PAIR_NONE;
    end
  end

  // WALK STATE
  logic [31:0] align_trial;
  logic [31:0] align_test;
  logic [31:0] grid_to_left;
  logic [31:0] close_sum;
  logic [31:0] close_test;

  assign align_trial = grid + align_shift[31:0];
  assign align_test = align_trial - phase_left;
  assign grid_to_left = grid - phase_left;
  assign close_sum = grid + walk_step;
  assign close_test = close_sum - phase_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      right_valid <= 1'b0;
      pair <= PAIR_NONE;
      resume <= 1'b0;
      walk_block <= '0;
      walk_offset <= '0;
      align_count <= '0;
    end else if (stream_start) begin
      walk_state <= WALK_IDLE;
      right_valid <= 1'b0;
      pair <= PAIR_NONE;
    end else if (lock_now) begin
      walk_state <= WALK_START;
      resume <= 1'b0;
      right_valid <= 1'b0;
      pair <= PAIR_NONE;
    end else if (abandon) begin
      walk_state <= WALK_START;
      resume <= 1'b1;
      right_valid <= 1'b0;
      pair <= PAIR_NONE;
    end else if (finish) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_START: begin
          if (head_valid) begin
            walk_block <= start_block;
            walk_offset <= start_offset;
            align_count <= 5'd16;
            walk_state <= resume ? WALK_ALIGN : WALK_FIX;
          end
        end
        WALK_ALIGN: begin
          if (align_count == 5'd16) begin
            if (step_zero || !grid_to_left[31]) begin
              walk_state <= WALK_FIX;
            end else begin
              align_count <= 5'd15;
            end
          end else if (align_count == 5'd17) begin
            if (close_test[31]) begin
              align_count <= 5'd15;
            end else begin
              walk_state <= WALK_FIX;
            end
          end else if (align_count == 5'd0) begin
            align_count <= 5'd17;
          end else begin
            align_count <= align_count - 5'd1;
          end
        end
        WALK_FIX: begin
          walk_state <= WALK_RUN;
        end
        WALK_RUN: begin
          if (fill) begin
            right_valid <= 1'b1;
          end
          if (advance) begin
            right_valid <= head_valid;
            if (cross_block) begin
              walk_block <= walk_block + 8'd1;
              walk_offset <= '0;
              pair <= pair_at_cross;
            end else begin
              walk_offset <= walk_offset + 8'd1;
              pair <= (pair_after_emit == PAIR_BOTH) ? PAIR_LEFT : PAIR_NONE;
            end
          end else begin
            pair <= pair_after_emit;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_ready <= 1'b0;
    end else if (stream_start || lock_now || abandon || (advance && cross_block)) begin
      spare_ready <= 1'b0;
    end else if (read_spare) begin
      spare_ready <= 1'b1;
    end
  end

  // WALK DATA
  // During realignment the count is 16 for the first test, 15 down to 0 for
  // the shifted steps and 17 for the closing test, which repeats the steps
  // while G + GRID_STEP is still below phase(s).
  always_ff @(posedge clk) begin
    if (walk_state == WALK_START && head_valid) begin
      phase_left <= head_phase;
      if (!resume) begin
        grid <= head_phase;
      end
    end

    if (walk_state == WALK_ALIGN) begin
      if (align_count[4]) begin
        align_shift <= {walk_step, 15'd0};
      end else begin
        align_shift <= align_shift >> 1;
        if (align_test[31]) begin
          grid <= align_trial;
        end
      end
      if (align_count == 5'd17 && !close_test[31]) begin
        grid <= close_sum;
      end
    end

    if (walk_state == WALK_FIX) begin
      grid_next <= grid + walk_step;
    end else if (emit) begin
      grid <= grid_next;
      grid_next <= grid_next + walk_step;
    end

    if (fill || advance) begin
      phase_right <= head_phase;
      width <= head_difference;
      width_positive <= head_positive;
    end
    if (advance) begin
      phase_left <= phase_right;
    end
  end

  // HALF CHECK
  // Registered against the block walked one cycle earlier, and used only while
  // that block is still the one walked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_taken <= 1'b0;
      half_taken_block <= '0;
    end else begin
      half_taken <= newer(half_started[walk_block[0]], walk_block);
      half_taken_block <= walk_block;
    end
  end

  // CREDITS
  // A FIFO write is taken off two cycles late, after free_slots has seen it,
  // and the test keeps room for the point that may issue in this cycle.
  logic [8:0] in_flight;
  logic       written_1;
  logic       written_2;
  logic       point_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_1 <= 1'b0;
      written_2 <= 1'b0;
      in_flight <= '0;
      credit <= 1'b0;
    end else begin
      written_1 <= point_written;
      written_2 <= written_1;
      in_flight <= in_flight + {8'd0, emit} - {8'd0, point_dropped} - {8'd0, written_2};
      credit <= free_slots > in_flight + 9'd1;
    end
  end

  // SLOT REGISTER
  // One slot a cycle: a point, a knot read, both, or an overrun marker.
  logic            slot_valid;
  logic            slot_point;
  logic            slot_read;
  logic [1:0]      slot_kind;
  logic            slot_marker;
  logic            slot_boundary;
  logic [8:0]      slot_address;
  logic [7:0]      slot_block;
  logic            slot_epoch;
  logic [31:0]     slot_numerator;
  logic [31:0]     slot_denominator;
  logic            old_stream_open;

  assign old_stream_open = walk_state != WALK_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_point <= 1'b0;
      slot_read <= 1'b0;
      slot_marker <= 1'b0;
      slot_boundary <= 1'b0;
    end else begin
      slot_valid <= stream_start || abandon || read_left || read_spare || emit;
      slot_point <= emit;
      slot_read <= read_left || read_spare || emit_read;
      slot_marker <= abandon || (stream_start && old_stream_open);
      slot_boundary <= stream_start;
    end
  end

  always_ff @(posedge clk) begin
    slot_epoch <= epoch;
    slot_block <= abandon ? abandon_block : walk_block;
    if (read_spare) begin
      slot_kind <= KNOT_SPARE;
      slot_address <= {!walk_block[0], 8'd0};
    end else if (read_left) begin
      slot_kind <= KNOT_SHIFT;
      slot_address <= {walk_block[0], walk_offset};
    end else begin
      slot_kind <= (pair == PAIR_SPARE) ? KNOT_CROSS : KNOT_SHIFT;
      slot_address <= {walk_block[0], walk_offset + 8'd1};
    end
    if (emit) begin
      slot_numerator <= grid - phase_left;
      slot_denominator <= width;
    end else begin
      slot_numerator <= '0;
      slot_denominator <= 32'd1;
    end
  end

  // FRACTION AND WEIGHTS
  logic [SIDE-1:0]    slot_side;
  logic               divided_valid;
  logic [15:0]        divided_fraction;
  logic [SIDE-1:0]    divided_side;
  logic               weighed_valid;
  logic signed [17:0] weighed [4];
  logic [SIDE-1:0]    weighed_side;

  assign slot_side = {slot_point, slot_read, slot_kind, slot_marker, slot_boundary, slot_epoch, slot_block,
                       slot_address};

  rsmp_frac_div #(
    .SIDE (SIDE)
  ) u_frac_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (slot_valid),
    .numerator   (slot_numerator),
    .denominator (slot_denominator),
    .in_side     (slot_side),
    .out_valid   (divided_valid),
    .fraction    (divided_fraction),
    .out_side    (divided_side)
  );

  rsmp_weights #(
    .SIDE (SIDE)
  ) u_weights (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (divided_valid),
    .fraction  (divided_fraction),
    .in_side   (divided_side),
    .out_valid (weighed_valid),
    .weight0   (weighed[0]),
    .weight1   (weighed[1]),
    .weight2   (weighed[2]),
    .weight3   (weighed[3]),
    .out_side  (weighed_side)
  );

  // READ-PORT TEST
  // A point or knot read whose half pass k+2 has begun to write is dropped,
  // in every lane alike. Slots of an earlier stream skip the test. A spare
  // read belongs to the block after the slot's own.
  logic       port_point;
  logic       port_read;
  logic [1:0] port_kind;
  logic       port_marker;
  logic       port_boundary;
  logic       port_epoch;
  logic [7:0] port_block;
  logic [7:0] port_read_block;
  logic [8:0] port_address;
  logic       port_point_taken;
  logic       port_read_taken;
  logic       port_event;
  logic       counted;
  logic [8:0] counted_key;

  assign {port_point, port_read, port_kind, port_marker, port_boundary, port_epoch, port_block,
          port_address} = weighed_side;
  assign port_read_block = (port_kind == KNOT_SPARE) ? port_block + 8'd1 : port_block;
  assign port_point_taken = port_epoch == epoch && newer(half_written[port_block[0]], port_block);
  assign port_read_taken = port_epoch == epoch && newer(half_written[port_read_block[0]], port_read_block);
  assign point_dropped = weighed_valid && port_point && port_point_taken;
  assign port_event = weighed_valid && (port_marker || (port_point && port_point_taken)
                                        || (port_read && port_read_taken));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      knot_read_enable <= 1'b0;
      set_overrun <= 1'b0;
      counted <= 1'b0;
      counted_key <= '0;
    end else begin
      knot_read_enable <= weighed_valid && port_read && !port_read_taken;
      set_overrun <= port_event && !(counted && counted_key == {port_epoch, port_block});
      if (weighed_valid && port_boundary) begin
        counted <= 1'b0;
      end else if (port_event) begin
        counted <= 1'b1;
        counted_key <= {port_epoch, port_block};
      end
    end
  end

  always_ff @(posedge clk) begin
    knot_read_address <= port_address;
    knot_read_kind <= port_kind;
  end

  // POINT DELAY
  // The lanes capture the knot two cycles after the read and shift their pair
  // one cycle later, so the point follows its read by three cycles.
  logic [3:0]         delay_valid;
  logic signed [17:0] delay_weight [4][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= weighed_valid && port_point && !port_point_taken;
      for (int stage = 1; stage < 4; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_weight[0] <= weighed;
    for (int stage = 1; stage < 4; stage++) begin
      delay_weight[stage] <= delay_weight[stage-1];
    end
  end

  assign point_valid = delay_valid[3];
  assign weight0 = delay_weight[3][0];
  assign weight1 = delay_weight[3][1];
  assign weight2 = delay_weight[3][2];
  assign weight3 = delay_weight[3][3];

  // HALF USE
  // The last pass of a stream may follow the pass before it at once, so it
  // waits until the walk and every slot before the read port are out of the
  // half that it rewrites.
  logic [1:0][5:0] parity_count;
  logic [7:0] walk_use_block;
  logic       walk_use;

  assign walk_use_block = (walk_state == WALK_START) ? read_block : walk_block;
  assign walk_use = walk_state != WALK_IDLE && newer(blocks_done, walk_use_block);

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parity_count[half] <= '0;
        half_busy[half] <= 1'b0;
      end else begin
        parity_count[half] <= parity_count[half] + {5'd0, slot_valid && slot_block[0] == 1'(half)}
                            - {5'd0, weighed_valid && port_block[0] == 1'(half)};
        half_busy[half] <= (walk_use && walk_use_block[0] == 1'(half)) || parity_count[half] != 6'd0
                        || (slot_valid && slot_block[0] == 1'(half));
      end
    end
  end

  // ACTIVITY
  logic [5:0] pipe_count;        // slots between the slot register and the read-port test

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_count <= '0;
      busy <= 1'b0;
    end else begin
      pipe_count <= pipe_count + {5'd0, slot_valid} - {5'd0, weighed_valid};
      busy <= walk_state != WALK_IDLE || read_state == READ_RUN || read_state == READ_STOP
           || reserved != 4'd0 || slot_valid || pipe_count != 6'd0 || in_flight != 9'd0
           || knot_read_enable || set_overrun || delay_valid[0] || delay_valid[1] || delay_valid[2]
           || delay_valid[3];
    end
  end

endmodule

// Wimereux-RSMP: reference tracker and cubic-spline resampler.
module rsmp #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                adc_clk,
  input  logic                adc_rst_n,
  input  logic                adc_aux_valid,
  input  logic [11:0]         adc_aux_data,
  input  logic [LANES-1:0]    adc_meas_valid,
  input  logic [12*LANES-1:0] adc_meas_data,

  output logic                out_valid,
  output logic [16*LANES-1:0] out_data,
  input  logic                out_ready,

  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int SIDE = 11;
  localparam logic [3:0] LANE_HOLD = 4'd15;        // evaluator and forward write tails
  localparam logic [2:0] TAIL_HOLD = 3'd7;         // last tags after a stream end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  rsmp_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  // The synchronized reset reaches a release flop in each large unit, which
  // then drives only that unit's flops. Every unit leaves reset in the same
  // cycle, one after core_rst_n.
  logic tracker_rst_n;
  logic sched_rst_n;
  logic select_rst_n;
  logic fifo_rst_n;
  logic top_rst_n;

  rsmp_reset_leaf u_tracker_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (tracker_rst_n)
  );

  rsmp_reset_leaf u_block_sched_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (sched_rst_n)
  );

  rsmp_reset_leaf u_knot_select_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (select_rst_n)
  );

  rsmp_reset_leaf u_out_fifo_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fifo_rst_n)
  );

  rsmp_reset_leaf u_top_reset (
    .clk         (clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (top_rst_n)
  );

  // ADC CROSSING
  logic                word_valid;
  logic [1:0]          word_kind;
  logic [11:0]         word_aux;
  logic [12*LANES-1:0] word_meas;

  rsmp_adc_cdc #(
    .LANES (LANES)
  ) u_adc_cdc (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_aux_valid  (adc_aux_valid),
    .adc_aux_data   (adc_aux_data),
    .adc_meas_valid (adc_meas_valid),
    .adc_meas_data  (adc_meas_data),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_mode      (scan_mode),
    .word_valid     (word_valid),
    .word_kind      (word_kind),
    .word_aux       (word_aux),
    .word_meas      (word_meas)
  );

  // STREAM CONTROL
  logic                word_sample;
  logic                word_break;
  logic                stream_active;
  logic                event_sample;
  logic                event_first;
  logic                event_end;
  logic [11:0]         event_aux;
  logic [12*LANES-1:0] event_meas;
  logic                set_stream_break;
  logic                set_lane_skew;

  assign word_sample = word_valid && word_kind == 2'd0;
  assign word_break = word_valid && word_kind[0];

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      stream_active <= 1'b0;
      event_sample <= 1'b0;
      event_first <= 1'b0;
      event_end <= 1'b0;
      set_stream_break <= 1'b0;
      set_lane_skew <= 1'b0;
    end else begin
      if (word_sample) begin
        stream_active <= 1'b1;
      end else if (word_break) begin
        stream_active <= 1'b0;
      end
      event_sample <= word_sample;
      event_first <= word_sample && !stream_active;
      event_end <= word_break && stream_active;
      set_stream_break <= word_break && stream_active;
      set_lane_skew <= word_valid && word_kind == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (word_sample) begin
      event_aux <= word_aux;
      event_meas <= word_meas;
    end
  end

  // UNIT COPIES
  // The tracker in the west strip and the selector in the east one take
  // stream events of their own, so that no event register is pulled between
  // them and the lanes.
  logic tracker_active;
  logic tracker_sample;
  logic tracker_first;
  logic select_start;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      tracker_active <= 1'b0;
      tracker_sample <= 1'b0;
      tracker_first <= 1'b0;
      select_start <= 1'b0;
    end else begin
      if (word_sample) begin
        tracker_active <= 1'b1;
      end else if (word_break) begin
        tracker_active <= 1'b0;
      end
      tracker_sample <= word_sample;
      tracker_first <= word_sample && !tracker_active;
      select_start <= word_sample && !stream_active;
    end
  end

  // REGISTERS
  logic [31:0] grid_step;
  logic [4:0]  gain_phase;
  logic [4:0]  gain_frequency;
  logic [4:0]  gain_chirp;
  logic        set_overrun;
  logic        point_written;
  logic        tracker_locked;

  rsmp_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_mode        (scan_mode),
    .grid_step        (grid_step),
    .gain_phase       (gain_phase),
    .gain_frequency   (gain_frequency),
    .gain_chirp       (gain_chirp),
    .spare            (),
    .set_lane_skew    (set_lane_skew),
    .set_stream_break (set_stream_break),
    .set_overrun      (set_overrun),
    .point_written    (point_written),
    .locked           (tracker_locked && stream_active),
    .stream_active    (stream_active)
  );

  // TRACKER
  logic       tracker_clk;
  logic [2:0] tracker_hold;
  logic       tag_valid;
  logic [31:0] tag;
  logic [8:0] tag_address;
  logic       tag_locked;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      tracker_hold <= '0;
    end else if (tracker_active || tracker_sample) begin
      tracker_hold <= TAIL_HOLD;
    end else if (tracker_hold != '0) begin
      tracker_hold <= tracker_hold - 3'd1;
    end
  end

  rsmp_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (tracker_active || tracker_sample || tracker_hold != '0),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // LOOP GAIN COPY
  // The gains are copied beside the tracker on the free-running clock, so
  // that the long wire from the register file has a whole cycle. They are
  // written only between streams, so the extra cycle is never seen.
  logic [4:0] tracker_gain_phase;
  logic [4:0] tracker_gain_frequency;
  logic [4:0] tracker_gain_chirp;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      tracker_gain_phase <= 5'd3;
      tracker_gain_frequency <= 5'd7;
      tracker_gain_chirp <= 5'd12;
    end else begin
      tracker_gain_phase <= gain_phase;
      tracker_gain_frequency <= gain_frequency;
      tracker_gain_chirp <= gain_chirp;
    end
  end

  rsmp_tracker u_tracker (
    .clk              (tracker_clk),
    .rst_n            (tracker_rst_n),
    .clear            (tracker_first),
    .in_valid         (tracker_sample),
    .in_sample        (event_aux),
    .gain_phase       (tracker_gain_phase),
    .gain_frequency   (tracker_gain_frequency),
    .gain_chirp       (tracker_gain_chirp),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .tag_address      (tag_address),
    .tag_locked       (tag_locked),
    .locked           (tracker_locked),
    .residual_valid   (),
    .residual         (),
    .residual_address ()
  );

  // PHASE BUFFER
  // The tags cross from the west strip to the phase buffer in the east one
  // through one register stage.
  logic        tag_written;
  logic [31:0] tag_data;
  logic [8:0]  tag_write_address;
  logic        tag_written_locked;
  logic        phase_read_enable;
  logic [8:0]  phase_read_address;
  logic [31:0] phase_read_data;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      tag_written <= 1'b0;
    end else begin
      tag_written <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_data <= tag;
    tag_write_address <= tag_address;
    tag_written_locked <= tag_locked;
  end

  rsmp_sram_512x32 u_phase_buffer (
    .clk           (clk),
    .write_enable  (tag_written),
    .write_address (tag_write_address),
    .write_data    (tag_data),
    .read_enable   (phase_read_enable),
    .read_address  (phase_read_address),
    .read_data     (phase_read_data)
  );

  // SCHEDULER
  logic            pass_written;
  logic [8:0]      forward_address;
  logic            solve_read_enable;
  logic [8:0]      solve_read_address;
  logic            step_valid;
  logic            step_first;
  logic [SIDE-1:0] step_side;
  logic [7:0]      blocks_done;
  logic            final_done;
  logic [7:0]      final_block;
  logic [7:0]      final_end;
  logic [1:0][7:0] half_started;
  logic [1:0][7:0] half_written;
  logic            pass_busy;
  logic [1:0]      half_busy;

  rsmp_block_sched #(
    .SIDE (SIDE)
  ) u_block_sched (
    .clk                (clk),
    .rst_n              (sched_rst_n),
    .sample_valid       (event_sample),
    .sample_first       (event_first),
    .stream_end         (event_end),
    .pass_written       (pass_written),
    .half_busy          (half_busy),
    .forward_address    (forward_address),
    .solve_read_enable  (solve_read_enable),
    .solve_read_address (solve_read_address),
    .step_valid         (step_valid),
    .step_first         (step_first),
    .step_side          (step_side),
    .blocks_done        (blocks_done),
    .final_done         (final_done),
    .final_block        (final_block),
    .final_end          (final_end),
    .half_started       (half_started),
    .half_written       (half_written),
    .pass_busy          (pass_busy)
  );

  // KNOT SELECTOR
  logic               select_clk;
  logic               select_busy;
  logic [2:0]         select_hold;
  logic [8:0]         free_slots;
  logic               knot_read_enable;
  logic [8:0]         knot_read_address;
  logic [1:0]         knot_read_kind;
  logic               point_valid;
  logic signed [17:0] weight0;
  logic signed [17:0] weight1;
  logic signed [17:0] weight2;
  logic signed [17:0] weight3;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      select_hold <= '0;
    end else if (stream_active) begin
      select_hold <= TAIL_HOLD;
    end else if (select_hold != '0) begin
      select_hold <= select_hold - 3'd1;
    end
  end

  rsmp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stream_active || select_busy || select_hold != '0),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  rsmp_knot_select u_knot_select (
    .clk                (select_clk),
    .rst_n              (select_rst_n),
    .stream_start       (select_start),
    .grid_step          (grid_step),
    .tag_written        (tag_written),
    .tag_locked         (tag_written_locked),
    .phase_read_enable  (phase_read_enable),
    .phase_read_address (phase_read_address),
    .phase_read_data    (phase_read_data),
    .blocks_done        (blocks_done),
    .final_done         (final_done),
    .final_block        (final_block),
    .final_end          (final_end),
    .half_started       (half_started),
    .half_written       (half_written),
    .free_slots         (free_slots),
    .point_written      (point_written),
    .knot_read_enable   (knot_read_enable),
    .knot_read_address  (knot_read_address),
    .knot_read_kind     (knot_read_kind),
    .point_valid        (point_valid),
    .weight0            (weight0),
    .weight1            (weight1),
    .weight2            (weight2),
    .weight3            (weight3),
    .set_overrun        (set_overrun),
    .half_busy          (half_busy),
    .busy               (select_busy)
  );

  // LANE CLOCK ENABLE
  // Computed ahead of the broadcast stage and registered with the signals it
  // covers, so that every lane gate opens in the cycle its inputs arrive.
  logic       lane_activity;
  logic [3:0] lane_hold;
  logic       lane_enable;

  assign lane_activity = stream_active || event_sample || event_end || pass_busy || pass_written
                      || solve_read_enable || knot_read_enable || point_valid;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      lane_hold <= '0;
    end else if (lane_activity) begin
      lane_hold <= LANE_HOLD;
    end else if (lane_hold != '0) begin
      lane_hold <= lane_hold - 4'd1;
    end
  end

  assign lane_enable = lane_activity || lane_hold != '0;

  // BROADCAST
  // One register stage per lane pair, placed between the two lanes it feeds.
  logic [PAIRS-1:0]    pair_forward_valid;
  logic                pair_forward_first [PAIRS];
  logic [PAIRS-1:0]    pair_forward_flush;
  logic [8:0]          pair_forward_address [PAIRS];
  logic [PAIRS-1:0]    pair_solve_read_enable;
  logic [8:0]          pair_solve_read_address [PAIRS];
  logic [PAIRS-1:0]    pair_step_valid;
  logic                pair_step_first [PAIRS];
  logic [SIDE-1:0]     pair_step_side [PAIRS];
  logic [PAIRS-1:0]    pair_knot_read_enable;
  logic [8:0]          pair_knot_read_address [PAIRS];
  logic [1:0]          pair_knot_read_kind [PAIRS];
  logic [PAIRS-1:0]    pair_point_valid;
  logic signed [17:0]  pair_weight0 [PAIRS];
  logic signed [17:0]  pair_weight1 [PAIRS];
  logic signed [17:0]  pair_weight2 [PAIRS];
  logic signed [17:0]  pair_weight3 [PAIRS];
  logic [PAIRS-1:0]    pair_lane_enable;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk or negedge top_rst_n) begin
      if (!top_rst_n) begin
        pair_forward_valid[pair] <= 1'b0;
        pair_forward_flush[pair] <= 1'b0;
        pair_solve_read_enable[pair] <= 1'b0;
        pair_step_valid[pair] <= 1'b0;
        pair_knot_read_enable[pair] <= 1'b0;
        pair_point_valid[pair] <= 1'b0;
        pair_lane_enable[pair] <= 1'b0;
      end else begin
        pair_forward_valid[pair] <= event_sample;
        pair_forward_flush[pair] <= event_end;
        pair_solve_read_enable[pair] <= solve_read_enable;
        pair_step_valid[pair] <= step_valid;
        pair_knot_read_enable[pair] <= knot_read_enable;
        pair_point_valid[pair] <= point_valid;
        pair_lane_enable[pair] <= lane_enable;
      end
    end

    always_ff @(posedge clk) begin
      pair_forward_first[pair] <= event_first;
      pair_forward_address[pair] <= forward_address;
      pair_solve_read_address[pair] <= solve_read_address;
      pair_step_first[pair] <= step_first;
      pair_step_side[pair] <= step_side;
      pair_knot_read_address[pair] <= knot_read_address;
      pair_knot_read_kind[pair] <= knot_read_kind;
      pair_weight0[pair] <= weight0;
      pair_weight1[pair] <= weight1;
      pair_weight2[pair] <= weight2;
      pair_weight3[pair] <= weight3;
    end
  end

  // LANES
  logic        lane_out_valid [LANES];
  logic [15:0] lane_out_value [LANES];
  logic        lane_pass_written [LANES];

  // Each lane's sample register is named into the lane, so that it is placed
  // beside forward elimination and the long wire from the west strip ends on
  // a register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] forward_sample;

    always_ff @(posedge clk) begin
      forward_sample <= event_meas[12*lane +: 12];
    end

    logic lane_rst_n;

    rsmp_reset_leaf u_reset_leaf (
      .clk         (clk),
      .reset_in_n  (core_rst_n),
      .scan_mode   (scan_mode),
      .reset_out_n (lane_rst_n)
    );

    rsmp_lane #(
      .SIDE (SIDE)
    ) u_lane (
      .clk                (clk),
      .rst_n              (lane_rst_n),
      .scan_en            (scan_en),
      .lane_enable        (pair_lane_enable[lane/2]),
      .forward_valid      (pair_forward_valid[lane/2]),
      .forward_first      (pair_forward_first[lane/2]),
      .forward_flush      (pair_forward_flush[lane/2]),
      .forward_sample     (forward_sample),
      .forward_address    (pair_forward_address[lane/2]),
      .solve_read_enable  (pair_solve_read_enable[lane/2]),
      .solve_read_address (pair_solve_read_address[lane/2]),
      .step_valid         (pair_step_valid[lane/2]),
      .step_first         (pair_step_first[lane/2]),
      .step_side          (pair_step_side[lane/2]),
      .knot_read_enable   (pair_knot_read_enable[lane/2]),
      .knot_read_address  (pair_knot_read_address[lane/2]),
      .knot_read_kind     (pair_knot_read_kind[lane/2]),
      .point_valid        (pair_point_valid[lane/2]),
      .weight0            (pair_weight0[lane/2]),
      .weight1            (pair_weight1[lane/2]),
      .weight2            (pair_weight2[lane/2]),
      .weight3            (pair_weight3[lane/2]),
      .out_valid          (lane_out_valid[lane]),
      .out_value          (lane_out_value[lane]),
      .pass_written       (lane_pass_written[lane])
    );
  end

  // Every lane runs in lockstep, so lane 0 stands for all in pass completion
  // and point valid.
  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      pass_written <= 1'b0;
    end else begin
      pass_written <= lane_pass_written[0];
    end
  end

  // POINT COLLECTION
  logic [16*LANES-1:0] point_data;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      point_written <= 1'b0;
    end else begin
      point_written <= lane_out_valid[0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_collect
    always_ff @(posedge clk) begin
      point_data[16*lane +: 16] <= lane_out_value[lane];
    end
  end

  // OUTPUT FIFO
  rsmp_out_fifo #(
    .LANES (LANES)
  ) u_out_fifo (
    .clk         (clk),
    .rst_n       (fifo_rst_n),
    .test_enable (scan_en),
    .in_valid    (point_written),
    .in_data     (point_data),
    .free_slots  (free_slots),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

endmodule

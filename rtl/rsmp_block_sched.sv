// Block scheduler: forward write addresses, back-substitution passes and knot-buffer ownership.
module rsmp_block_sched #(
  parameter int SIDE = 11
) (
  input  logic            clk,
  input  logic            rst_n,

  // stream events
  input  logic            sample_valid,
  input  logic            sample_first,
  input  logic            stream_end,

  // lane 0 back-substitution wrote the last knot of a pass
  input  logic            pass_written,

  // the selector may still read a knot-buffer half
  input  logic [1:0]      half_busy,

  // forward elimination, valid in the cycle of the solver's write
  output logic [8:0]      forward_address,

  // back-substitution
  output logic            solve_read_enable,
  output logic [8:0]      solve_read_address,
  output logic            step_valid,
  output logic            step_first,
  output logic [SIDE-1:0] step_side,          // {write, last, knot address}

  // block state for the selector
  output logic [7:0]      blocks_done,
  output logic            final_done,
  output logic [7:0]      final_block,
  output logic [7:0]      final_end,          // offset of sample N-1 in the last block
  output logic [1:0][7:0] half_started,   // newest pass started in each knot-buffer half
  output logic [1:0][7:0] half_written,   // newest pass that has begun writing each half
  output logic            pass_busy
);

  localparam logic [8:0] BLOCK = 9'd224;
  localparam logic [8:0] PASS_READY = 9'd256;
  localparam logic [7:0] KEPT_OFFSET = 8'd224;   // a normal pass writes offsets 224 down to 0
  localparam logic [7:0] NO_BLOCK_EVEN = 8'hFE;  // block -2
  localparam logic [7:0] NO_BLOCK_ODD = 8'hFF;   // block -1

  // WRITE STROBES
  // Sample n is written two cycles after sample n+1 arrives, or after the flush.
  logic strobe;
  logic strobe_1;
  logic strobe_2;
  logic flush_1;
  logic flush_2;

  assign strobe = (sample_valid && !sample_first) || stream_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_1 <= 1'b0;
      strobe_2 <= 1'b0;
      flush_1 <= 1'b0;
      flush_2 <= 1'b0;
    end else begin
      strobe_1 <= strobe;
      strobe_2 <= strobe_1;
      flush_1 <= stream_end;
      flush_2 <= flush_1;
    end
  end

  // FORWARD ADDRESS
  logic [8:0] write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next <= '0;
      forward_address <= '0;
    end else if (sample_first) begin
      write_next <= '0;
    end else if (strobe_1) begin
      forward_address <= write_next;
      write_next <= write_next + 9'd1;
    end
  end

  // PASS START
  logic       pass_running;
  logic [8:0] written;          // samples written less 224 per normal pass started
  logic [8:0] pass_base;        // buffer address of sample 224K
  logic [7:0] next_block;       // K, passes started in this stream
  logic       end_pending;      // the flush write is done and the last pass is owed
  logic       start_normal;
  logic       start_last;
  logic       last_has_interval;

  // The last pass can follow the pass before it at once, so it also waits
  // until the selector has left the half it rewrites.
  assign start_normal = !pass_running && written >= PASS_READY;
  assign start_last = !pass_running && end_pending && written < PASS_READY && !half_busy[next_block[0]];
  assign last_has_interval = next_block != 8'd0 || written >= 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      pass_base <= '0;
      next_block <= '0;
      end_pending <= 1'b0;
    end else if (sample_first) begin
      written <= '0;
      pass_base <= '0;
      next_block <= '0;
      end_pending <= 1'b0;
    end else begin
      if (start_normal) begin
        written <= written + {8'd0, strobe_2} - BLOCK;
        pass_base <= pass_base + BLOCK;
        next_block <= next_block + 8'd1;
      end else if (strobe_2) begin
        written <= written + 9'd1;
      end
      if (flush_2) begin
        end_pending <= 1'b1;
      end else if (start_last) begin
        end_pending <= 1'b0;
      end
    end
  end

  // PASS ENGINE
  // One solve-buffer read a cycle, from the top of the pass down to 224k.
  logic [8:0] pass_address;
  logic [7:0] pass_offset;      // i - 224k of the step being read
  logic [7:0] pass_block;
  logic       pass_write_all;   // last pass: no overlap to discard
  logic       pass_first;
  logic       pass_has_written;
  logic       step_write;

  assign step_write = pass_write_all || pass_offset <= KEPT_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_address <= '0;
      pass_offset <= '0;
      pass_block <= '0;
      pass_write_all <= 1'b0;
      pass_first <= 1'b0;
      pass_has_written <= 1'b0;
    end else if (start_normal) begin
      pass_running <= 1'b1;
      pass_address <= pass_base + 9'd255;
      pass_offset <= 8'd255;
      pass_block <= next_block;
      pass_write_all <= 1'b0;
      pass_first <= 1'b1;
      pass_has_written <= 1'b0;
    end else if (start_last && last_has_interval) begin
      pass_running <= 1'b1;
      pass_address <= pass_base + written - 9'd1;
      pass_offset <= written[7:0] - 8'd1;
      pass_block <= next_block;
      pass_write_all <= 1'b1;
      pass_first <= 1'b1;
      pass_has_written <= 1'b0;
    end else if (pass_running) begin
      pass_first <= 1'b0;
      if (step_write) begin
        pass_has_written <= 1'b1;
      end
      if (pass_offset == 8'd0) begin
        pass_running <= 1'b0;
      end else begin
        pass_address <= pass_address - 9'd1;
        pass_offset <= pass_offset - 8'd1;
      end
    end
  end

  assign solve_read_enable = pass_running;
  assign solve_read_address = pass_address;

  // STEP CONTROL
  // Delayed by the two cycles from the read to the lane's data register.
  logic            step_valid_1;
  logic            step_first_1;
  logic [SIDE-1:0] step_side_1;
  logic [SIDE-1:0] side_now;

  assign side_now = {step_write, pass_offset == 8'd0, pass_block[0], pass_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_1 <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      step_valid_1 <= pass_running;
      step_valid <= step_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    step_first_1 <= pass_first;
    step_side_1 <= side_now;
    step_first <= step_first_1;
    step_side <= step_side_1;
  end

  // HALF OWNERSHIP
  // A pass takes its half when it starts, and writes it from its first kept step on.
  logic start_any;

  assign start_any = start_normal || (start_last && last_has_interval);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_started[0] <= NO_BLOCK_EVEN;
      half_started[1] <= NO_BLOCK_ODD;
      half_written[0] <= NO_BLOCK_EVEN;
      half_written[1] <= NO_BLOCK_ODD;
    end else if (sample_first) begin
      half_started[0] <= NO_BLOCK_EVEN;
      half_started[1] <= NO_BLOCK_ODD;
      half_written[0] <= NO_BLOCK_EVEN;
      half_written[1] <= NO_BLOCK_ODD;
    end else begin
      if (start_any) begin
        half_started[next_block[0]] <= next_block;
      end
      if (pass_running && step_write && !pass_has_written) begin
        half_written[pass_block[0]] <= pass_block;
      end
    end
  end

  // COMPLETION
  logic [1:0] outstanding;      // passes started whose last knot is not yet written
  logic       final_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, start_any} - {1'b0, pass_written};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= '0;
      final_done <= 1'b0;
      final_started <= 1'b0;
      final_block <= '0;
      final_end <= '0;
    end else if (sample_first) begin
      blocks_done <= '0;
      final_done <= 1'b0;
      final_started <= 1'b0;
    end else begin
      if (start_last && last_has_interval) begin
        final_started <= 1'b1;
        final_block <= next_block;
        final_end <= written[7:0] - 8'd1;
      end
      if (pass_written) begin
        blocks_done <= blocks_done + 8'd1;
        if (final_started && blocks_done == final_block) begin
          final_done <= 1'b1;
        end
      end
    end
  end

  assign pass_busy = pass_running || outstanding != 2'd0;

endmodule

`timescale 1ns/1ps

module rsmp_tb;

  import rsmp_tb_pkg::*;

  // SETTINGS
  localparam int WINDOW = 1024;
  localparam real WATCHDOG_NS = 4.0e6;

  localparam int QUIET_CYCLES = 1500;       // clk cycles without out_valid that end a case
  localparam int DRAIN_LIMIT = 60000;       // clk cycles after the stimulus
  localparam int AFTER_RESET_CYCLES = 300;  // adc_clk cycles still offered after a reset in traffic
  localparam int HOLD_OFF_WAIT = 1100;      // adc_clk cycles, covers synchronizer, break word and hold-off

  // stall lengths in clk cycles, just under and just over the overload margin of the workload
  localparam int STALL_AT = 1500;
  localparam int STALL_SHORT = 240;
  localparam int STALL_LONG = 270;

  // A stall across a stream end holds the selector in the block before last while the last normal
  // pass ends, so that the last pass must wait for it to leave that block's half.
  localparam int END_STALL_LEAD = 230;      // adc_clk cycles from the stall to the last sample
  localparam int END_STALL_LENGTH = 560;    // clk cycles

  // Two stalls in overload. The first costs blocks 8 and 9, the second blocks 41 and 42, so that two
  // abandoned blocks in a row differ only in bit 5 of their number.
  localparam int OVERLOAD_STALL_AT = 30;
  localparam int OVERLOAD_AGAIN_AT = 1150;
  localparam int OVERLOAD_STALL = 2500;

  typedef enum int {CHECK_NONE, CHECK_EXACT, CHECK_ORDERED, CHECK_PREFIX} check_t;
  typedef enum int {READY_HIGH, READY_STALL, READY_RANDOM} ready_t;
  typedef enum int {OVERRUN_NEVER, OVERRUN_ALWAYS, OVERRUN_MAYBE, OVERRUN_EACH} overrun_t;
  typedef enum int {DISRUPT_NONE, DISRUPT_CORE, DISRUPT_ADC, DISRUPT_CFG, DISRUPT_ALL, DISRUPT_FROZEN} disrupt_t;

  // DESIGN AND ITS INPUTS
  rsmp_tb_driver driver ();

  // CASE STATE
  logic [31:0] case_grid_step;
  logic [31:0] count_base;

  // RUN STATE
  string test;
  int seed;
  realtime clk_edge_time;
  realtime cfg_edge_time;
  bit core_armed;
  bit cfg_armed;

  check_t check_mode;
  int received;
  int cursor;
  bit diverged;
  bit lost_blocks [int];                    // stream * 65536 + block of every expected point not given
  realtime strict_until;
  int quiet;

  ready_t ready_mode;
  int stall_at;
  int stall_line;                           // stall at this stimulus line instead, where not 0
  int stall_lead;
  int stall_length;
  int stall_left;
  bit stall_taken;
  int again_at;                             // a second stall after this many points, where not 0
  int again_length;
  bit again_taken;
  int burst_left;

  disrupt_t disrupt_kind;
  int disrupt_at;

  int stim_line;
  int stop_line;
  bit configured;
  int offered;
  bit offer_pending;
  realtime first_offer_edge;
  realtime last_offer_edge;

  bit window_on;
  bit window_history [0:WINDOW-1];
  int window_index;
  int window_sum;
  int window_best;

  logic ack_before;
  bit reset_in_cycle;
  bit reset_before;
  bit core_fell_in_cycle;
  bit ack_barred_before;
  logic req_before;
  int reset_recent;
  int core_reset_edges;

  int clk_count;
  int break_count;                          // clk_count at the adc_clk edge that ended a stream, or -1
  bit valids_before;
  int reset_offsets [$];

  // REPORTING
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, WATCHDOG_NS));
  end

  // Offsets keep the three clocks at unrelated phases that move with +seed.
  function automatic real phase_of(input int salt, input real span);
    return span * real'((((longint'(seed) * 7919 + salt * 104729) % 1000) + 1000) % 1000) / 1000.0;
  endfunction

  // A real falling edge on every reset at the start, so that a random start state is cleared at once.
  // Nothing else drives the resets before 0.2 ns, because from a random start a reset already low
  // would give no edge. The simulator clears an asynchronous reset only on its edge or at a clock edge,
  // and a release flop that starts low gives its unit no edge, so the gates are held open for the first
  // clk edges of the reset.
  initial begin
    driver.set_resets(1'b1);
    #0.2;
    driver.set_resets(1'b0);
    driver.scan_en = 1'b1;
    repeat (4) @(posedge driver.clk);
    #(DRIVE_DELAY);
    driver.scan_en = 1'b0;
  end

  // OUTPUT STREAM
  function automatic void take_point(input logic [63:0] data);
    int index;
    case (check_mode)
      CHECK_NONE: begin
        fail($sformatf("case %s: point %016h given where none is expected", driver.case_name, data));
      end
      CHECK_EXACT: begin
        if (cursor >= driver.point_count)
          fail($sformatf("case %s: point %0d is beyond the %0d expected, got %016h", driver.case_name, cursor, driver.point_count, data));
        if (data !== driver.expected[cursor + 1])
          fail($sformatf("case %s: mismatch at point %0d, expected %016h, got %016h", driver.case_name, cursor,
                         driver.expected[cursor + 1], data));
        cursor++;
      end
      CHECK_ORDERED: begin
        index = cursor;
        while (index < driver.point_count && driver.expected[index + 1] !== data) index++;
        if (index >= driver.point_count)
          fail($sformatf("case %s: point %0d (%016h) is not in the expected sequence after point %0d", driver.case_name,
                         received, data, cursor));
        for (int lost = cursor; lost < index; lost++) lost_blocks[driver.point_block(lost)] = 1'b1;
        cursor = index + 1;
      end
      CHECK_PREFIX: begin
        if (!diverged) begin
          if (cursor < driver.point_count && data === driver.expected[cursor + 1]) begin
            cursor++;
          end else if ($realtime < strict_until) begin
            fail($sformatf("case %s: mismatch at point %0d before the reset, expected %016h, got %016h", driver.case_name,
                           cursor, driver.expected[cursor + 1], data));
          end else begin
            diverged = 1'b1;
          end
        end
      end
      default: ;
    endcase
    received++;
  endfunction

  always @(posedge driver.clk) begin
    bit transfer;
    clk_edge_time = $realtime;
    clk_count++;
    transfer = 1'b0;

    if (driver.rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;

    if (core_armed && driver.rst_n === 1'b1) begin
      if ($isunknown(driver.out_valid)) fail("out_valid is unknown");
      if (driver.out_valid === 1'b1 && $isunknown(driver.out_data)) fail("out_data is unknown while out_valid is high");
    end
    if (core_reset_edges > 2 && driver.out_valid !== 1'b0) fail("out_valid is not low while rst_n is low");

    if (driver.rst_n === 1'b1 && driver.out_valid === 1'b1 && driver.out_ready === 1'b1) begin
      take_point(driver.out_data);
      transfer = 1'b1;
    end
    quiet = (driver.out_valid === 1'b1) ? 0 : quiet + 1;

    if (window_on) begin
      window_sum += int'(transfer) - int'(window_history[window_index]);
      window_history[window_index] = transfer;
      window_index = (window_index + 1) % WINDOW;
      if (window_sum > window_best) window_best = window_sum;
    end
  end

  always @(driver.out_valid or driver.out_data) begin
    if (core_armed && driver.rst_n === 1'b1 && $realtime != clk_edge_time)
      fail($sformatf("out_valid or out_data changed %0.3f ns after a clk edge", $realtime - clk_edge_time));
  end

  stable_while_stalled: assert property (@(posedge driver.clk) disable iff (driver.rst_n !== 1'b1)
      (driver.out_valid && !driver.out_ready) |=> (driver.out_valid && $stable(driver.out_data)))
    else fail("out_valid or out_data did not hold while out_ready was low");

  // ADC RESETS AFTER A STREAM END
  // For every ADC reset of a case that follows a stream end, the clk edges from the adc_clk edge that
  // ended the stream to the fall of adc_rst_n.
  always @(posedge driver.adc_clk) begin
    bit high;
    high = driver.adc_aux_valid === 1'b1 && (&driver.adc_meas_valid) === 1'b1;
    if (driver.adc_rst_n === 1'b1 && valids_before && driver.adc_aux_valid === 1'b0 && driver.adc_meas_valid === '0)
      break_count = clk_count;
    if (high) break_count = -1;
    valids_before = high && driver.adc_rst_n === 1'b1;
  end

  always @(negedge driver.adc_rst_n) begin
    if (break_count >= 0 && stim_line > 0) reset_offsets.push_back(clk_count - break_count);
    break_count = -1;
  end

  // out_ready changes a little after each clk edge, so any path from it to out_valid shows above.
  always @(posedge driver.clk) begin
    #(1.0);
    case (ready_mode)
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          driver.out_ready = 1'b0;
        end else if (!stall_taken && (stall_line > 0 ? stim_line >= stall_line : received >= stall_at)) begin
          stall_taken = 1'b1;
          stall_left = stall_length - 1;
          driver.out_ready = 1'b0;
        end else if (stall_taken && !again_taken && again_at > 0 && received >= again_at) begin
          again_taken = 1'b1;
          stall_left = again_length - 1;
          driver.out_ready = 1'b0;
        end else begin
          driver.out_ready = 1'b1;
        end
      end
      READY_RANDOM: begin
        if (burst_left == 0) begin
          driver.out_ready = !driver.out_ready;
          burst_left = driver.out_ready ? 1 + $urandom_range(59) : 1 + $urandom_range(23);
        end
        burst_left--;
      end
      default: driver.out_ready = 1'b1;
    endcase
  end

  // REGISTER PORT CHECKS
  always @(negedge driver.rst_n or negedge driver.cfg_rst_n) reset_in_cycle = 1'b1;
  always @(negedge driver.rst_n) core_fell_in_cycle = 1'b1;

  // The value seen at an edge was set at the edge before, so a rise is judged against the reset window before that.
  always @(posedge driver.cfg_clk) begin
    bit reset_now;
    bit ack_barred;
    cfg_edge_time = $realtime;
    reset_now = reset_in_cycle || driver.rst_n !== 1'b1 || driver.cfg_rst_n !== 1'b1;
    // The request side learns of a core reset at its next edge, so an access finished before the
    // reset may still be acknowledged at the first edge after rst_n falls.
    ack_barred = driver.cfg_rst_n !== 1'b1 || (reset_in_cycle && !core_fell_in_cycle) || (driver.rst_n !== 1'b1 && !core_fell_in_cycle);
    if (cfg_armed) begin
      if ($isunknown(driver.cfg_ack)) fail("cfg_ack is unknown");
      if (driver.cfg_ack === 1'b1 && ack_before === 1'b0) begin
        if (ack_barred_before)
          fail($sformatf("cfg_ack rose at the cfg_clk edge %0.3f ns after a reset was asserted", $realtime - CFG_PERIOD - driver.reset_time));
        if (req_before !== 1'b1) fail("cfg_ack rose without cfg_req");
      end
      if (driver.cfg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1 && !reset_now && reset_recent == 0)
        fail("cfg_ack fell while cfg_req was still high");
      if (driver.cfg_ack !== 1'b1 && driver.cfg_rdata !== 32'h0) fail($sformatf("cfg_rdata is %08h while cfg_ack is low", driver.cfg_rdata));
    end
    ack_before = driver.cfg_ack;
    req_before = driver.cfg_req;
    reset_before = reset_now;
    ack_barred_before = ack_barred;
    reset_in_cycle = 1'b0;
    core_fell_in_cycle = 1'b0;
    if (reset_now) reset_recent = 4;
    else if (reset_recent > 0) reset_recent--;
  end

  always @(driver.cfg_ack or driver.cfg_rdata) begin
    if (cfg_armed && driver.cfg_rst_n === 1'b1 && $realtime != cfg_edge_time)
      fail($sformatf("cfg_ack or cfg_rdata changed %0.3f ns after a cfg_clk edge", $realtime - cfg_edge_time));
  end

  initial begin
    wait (driver.rst_n === 1'b0);
    wait (driver.rst_n === 1'b1);
    repeat (3) @(posedge driver.clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (driver.cfg_rst_n === 1'b0);
    wait (driver.cfg_rst_n === 1'b1);
    repeat (3) @(posedge driver.cfg_clk);
    ack_before = driver.cfg_ack;
    cfg_armed = 1'b1;
  end


  // An offered sample counts as taken at the next edge, so the offer time spans whole ADC periods.
  task automatic next_adc_edge();
    @(posedge driver.adc_clk);
    if (offer_pending) begin
      last_offer_edge = $realtime;
      offer_pending = 1'b0;
    end
    #(DRIVE_DELAY);
  endtask

  task automatic play_stim();
    logic [75:0] word;
    driver.begin_play();
    for (stim_line = 1; stim_line <= driver.stim_count; stim_line++) begin
      next_adc_edge();
      if (stim_line > stop_line) begin
        driver.drive_idle();
        break;
      end
      word = driver.stim[stim_line];
      if (driver.is_sample(word)) begin
        if (!configured) fail($sformatf("case %s: the register writes were not done before the first sample", driver.case_name));
        if (offered == 0) first_offer_edge = $realtime - DRIVE_DELAY;
        offered++;
        offer_pending = 1'b1;
      end
      driver.play_word(word);
    end
    next_adc_edge();
    driver.end_play();
  endtask

  // CASES
  task automatic load_case(input string name);
    driver.load_case(name);
    case_grid_step = GRID_STEP_RESET;
    for (int index = 1; index <= driver.write_count; index++)
      if (driver.writes[index][39:32] == ADDR_GRID_STEP) case_grid_step = driver.writes[index][31:0];
  endtask

  task automatic configure(input bit power_up);
    if (power_up) begin
      driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after power-up");
      driver.expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after power-up");
      count_base = 32'h0;
    end else begin
      driver.write_register(ADDR_GRID_STEP, GRID_STEP_RESET);
      driver.write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
      driver.write_register(ADDR_STATUS, 32'hFFFFFFFF);
      driver.write_register(ADDR_OVERRUN_COUNT, 32'h0);
      driver.expect_register(ADDR_STATUS, 32'h0, "STATUS cleared before the case");
      driver.expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT cleared before the case");
      driver.read_register(ADDR_POINT_COUNT, count_base);
    end
    for (int index = 1; index <= driver.write_count; index++)
      driver.write_register(driver.writes[index][39:32], driver.writes[index][31:0]);
    configured = 1'b1;
  endtask

  // A reset in mid-traffic. A read is raised in the last cfg_clk cycle of the reset and held across its release.
  // The frozen kind stops clk for the whole core reset, which in scan mode must act from the pin alone.
  task automatic disrupt();
    realtime released;
    logic [31:0] data;
    logic [7:0] address;
    bit core;
    bit adc;
    bit configuration;

    core = (disrupt_kind == DISRUPT_CORE || disrupt_kind == DISRUPT_ALL || disrupt_kind == DISRUPT_FROZEN);
    adc = (disrupt_kind == DISRUPT_ADC || disrupt_kind == DISRUPT_ALL);
    configuration = (disrupt_kind == DISRUPT_CFG || disrupt_kind == DISRUPT_ALL);
    address = (disrupt_kind == DISRUPT_CFG) ? ADDR_GRID_STEP : ADDR_STATUS;

    wait (received >= disrupt_at || stim_line > driver.stim_count);
    if (received < disrupt_at)
      fail($sformatf("case %s: %0d points by the end of the stimulus, the reset in traffic waits for %0d", driver.case_name,
                     received, disrupt_at));
    #(0.7 + phase_of(4, CFG_PERIOD));
    fork
      begin
        if (disrupt_kind == DISRUPT_FROZEN) begin
          @(negedge driver.clk);
          driver.clk_stopped = 1'b1;
        end
        if (core) check_mode = CHECK_NONE;
        if (adc) strict_until = $realtime;
        if (core || adc) stop_line = stim_line + 26 + AFTER_RESET_CYCLES;
        if (disrupt_kind == DISRUPT_FROZEN) begin
          #(DRIVE_DELAY);
          if (driver.out_valid !== 1'b1) fail("out_valid is low just before the frozen reset, so the reset shows nothing");
          driver.reset_time = $realtime;
          driver.rst_n = 1'b0;
          #(DRIVE_DELAY);
          if (driver.out_valid !== 1'b0) fail("out_valid did not fall at once when rst_n fell in scan mode");
          #(RESET_LENGTH - DRIVE_DELAY);
          driver.rst_n = 1'b1;
          #(DRIVE_DELAY);
          driver.clk_stopped = 1'b0;
        end else begin
          driver.pulse_resets(core, adc, configuration);
        end
        released = $realtime;
      end
      begin
        #(RESET_LENGTH - CFG_PERIOD);
        @(posedge driver.cfg_clk);
        #(DRIVE_DELAY);
        driver.access_now(1'b0, address, 32'h0, data);
      end
    join
    $display("%0.3f ns: case %s: reset in traffic after %0d points", $realtime, driver.case_name, received);

    if ((core || configuration) && driver.ack_time <= released) fail("a register access was acknowledged before the reset ended");
    if (core && data !== 32'h0) fail($sformatf("STATUS reads %08h just after a core reset", data));
    if (disrupt_kind == DISRUPT_CFG && data !== case_grid_step)
      fail($sformatf("GRID_STEP reads %08h after a configuration reset, expected %08h", data, case_grid_step));
    if (core) begin
      count_base = 32'h0;
      driver.expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after a core reset");
      driver.expect_register(ADDR_GRID_STEP, GRID_STEP_RESET, "GRID_STEP after a core reset");
    end

    // samples offered during and after the reset must not start a stream
    if (core || adc) begin
      wait (stim_line > stop_line || stim_line > driver.stim_count);
      driver.read_register(ADDR_STATUS, data);
      if (data !== (adc && !core ? STREAM_BREAK : 32'h0))
        fail($sformatf("STATUS reads %08h after samples were offered during a reset and its hold-off", data));
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    quiet = 0;
    while (quiet < QUIET_CYCLES || (check_mode == CHECK_EXACT && received < driver.point_count && quiet < 4 * QUIET_CYCLES)) begin
      @(posedge driver.clk);
      waited++;
      if (waited > DRAIN_LIMIT) fail($sformatf("case %s: output still busy %0d cycles after the stimulus", driver.case_name, waited));
    end
    if (check_mode == CHECK_EXACT && received != driver.point_count)
      fail($sformatf("case %s: %0d points given, %0d expected", driver.case_name, received, driver.point_count));
  endtask

  task automatic run_case(input string name, input bit power_up, input check_t mode, input overrun_t overrun_rule);
    logic [31:0] status;
    logic [31:0] overruns;
    logic [31:0] points;
    logic [31:0] delta;

    load_case(name);
    check_mode = mode;
    received = 0;
    cursor = 0;
    diverged = 1'b0;
    strict_until = 0;
    configured = 1'b0;
    offered = 0;
    offer_pending = 1'b0;
    stop_line = driver.stim_count;
    stim_line = 0;
    break_count = -1;
    stall_taken = 1'b0;
    stall_left = 0;
    stall_line = 0;
    again_taken = 1'b0;
    lost_blocks.delete();
    if (stall_lead > 0)
      for (int line = 1; line <= driver.stim_count; line++)
        if (driver.is_sample(driver.stim[line])) stall_line = line - stall_lead;

    // power-up: adc_rst_n low ahead of the case's own flagged cycles, rst_n and cfg_rst_n for the same time
    @(posedge driver.adc_clk);
    #(DRIVE_DELAY);
    driver.drive_idle();
    driver.adc_rst_n = 1'b0;
    if (power_up) begin
      driver.rst_n = 1'b0;
      driver.cfg_rst_n = 1'b0;
    end
    repeat (PREROLL_CYCLES) @(posedge driver.adc_clk);
    #(DRIVE_DELAY);
    driver.rst_n = 1'b1;
    driver.cfg_rst_n = 1'b1;

    fork
      play_stim();
      configure(power_up);
      if (disrupt_kind != DISRUPT_NONE) disrupt();
    join
    drain();

    driver.read_register(ADDR_STATUS, status);
    driver.read_register(ADDR_OVERRUN_COUNT, overruns);
    driver.read_register(ADDR_POINT_COUNT, points);
    delta = points - count_base;
    $display("%0.3f ns: case %s: %0d of %0d points, STATUS %08h, OVERRUN_COUNT %0d, POINT_COUNT %0d", $realtime, name,
             received, driver.point_count, status, overruns, delta);
    if (mode == CHECK_PREFIX) $display("%0.3f ns: case %s: %0d points matched before the first difference", $realtime, name, cursor);

    if (disrupt_kind == DISRUPT_CORE || disrupt_kind == DISRUPT_ALL || disrupt_kind == DISRUPT_FROZEN) begin
      if (status !== 32'h0 || overruns !== 32'h0 || points !== 32'h0)
        fail($sformatf("case %s: registers not cleared by the core reset", name));
    end else if (disrupt_kind == DISRUPT_ADC) begin
      if (status !== STREAM_BREAK) fail($sformatf("case %s: STATUS %08h after an ADC reset, expected %08h", name, status, STREAM_BREAK));
      if (overruns !== 32'h0) fail($sformatf("case %s: OVERRUN_COUNT %0d with out_ready high", name, overruns));
      if (delta !== 32'(received)) fail($sformatf("case %s: POINT_COUNT %0d, %0d points given", name, delta, received));
    end else if (overrun_rule == OVERRUN_NEVER || (overrun_rule == OVERRUN_MAYBE && received == driver.point_count)) begin
      if (received != driver.point_count) fail($sformatf("case %s: %0d points given, %0d expected", name, received, driver.point_count));
      if (status !== driver.status_words[0]) fail($sformatf("case %s: STATUS %08h, expected %08h", name, status, driver.status_words[0]));
      if (overruns !== driver.status_words[1])
        fail($sformatf("case %s: OVERRUN_COUNT %0d, expected %0d", name, overruns, driver.status_words[1]));
      if (delta !== driver.status_words[2]) fail($sformatf("case %s: POINT_COUNT %0d, expected %0d", name, delta, driver.status_words[2]));
    end else begin
      if (received >= driver.point_count) fail($sformatf("case %s: no point was lost to the stall", name));
      if (status !== (driver.status_words[0] | OVERRUN))
        fail($sformatf("case %s: STATUS %08h, expected %08h", name, status, driver.status_words[0] | OVERRUN));
      if (overruns == 32'h0) fail($sformatf("case %s: points were lost but OVERRUN_COUNT is 0", name));
      if (mode == CHECK_ORDERED) begin
        for (int lost = cursor; lost < driver.point_count; lost++) lost_blocks[driver.point_block(lost)] = 1'b1;
        $display("%0.3f ns: case %s: points lost in %0d blocks", $realtime, name, lost_blocks.num());
        if (overruns < 32'(lost_blocks.num()))
          fail($sformatf("case %s: OVERRUN_COUNT %0d, but points were lost in %0d blocks", name, overruns, lost_blocks.num()));
        if (overrun_rule == OVERRUN_EACH && overruns != 32'(lost_blocks.num()))
          fail($sformatf("case %s: OVERRUN_COUNT %0d, expected one for each of the %0d blocks that lost points", name,
                         overruns, lost_blocks.num()));
      end
      if (delta !== 32'(received)) fail($sformatf("case %s: POINT_COUNT %0d, %0d points given", name, delta, received));
    end
    disrupt_kind = DISRUPT_NONE;
  endtask

  // TESTS
  task automatic report_figures();
    real seconds;
    real taken;
    seconds = (last_offer_edge - first_offer_edge) * 1.0e-9;
    taken = real'(offered);
    if (received != driver.point_count) taken = taken * real'(received) / real'(driver.point_count);
    $display("FIGURE lane_msps %0.3f", taken / seconds / 1.0e6);
    $display("FIGURE points_per_cycle %0.4f", real'(window_best) / real'(WINDOW));
  endtask

  task automatic expect_reset_values(input string when);
    driver.expect_register(ADDR_ID, ID_VALUE, {"ID ", when});
    driver.expect_register(ADDR_STATUS, 32'h0, {"STATUS ", when});
    driver.expect_register(ADDR_GRID_STEP, GRID_STEP_RESET, {"GRID_STEP ", when});
    driver.expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, {"LOOP_GAIN ", when});
    driver.expect_register(ADDR_OVERRUN_COUNT, 32'h0, {"OVERRUN_COUNT ", when});
    driver.expect_register(ADDR_POINT_COUNT, 32'h0, {"POINT_COUNT ", when});
    driver.expect_register(ADDR_SPARE, 32'h0, {"SPARE ", when});
  endtask

  task automatic test_registers();
    logic [31:0] patterns [0:3];
    logic [7:0] unmapped [0:9];
    logic [31:0] data;

    patterns = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000};
    unmapped = '{8'h07, 8'h08, 8'h0F, 8'h10, 8'h40, 8'h41, 8'h42, 8'h80, 8'h86, 8'hFF};
    check_mode = CHECK_NONE;
    driver.case_name = "registers";

    #(RESET_LENGTH + 5.3);
    driver.cfg_rst_n = 1'b1;
    driver.rst_n = 1'b1;
    #(13.9);
    driver.adc_rst_n = 1'b1;

    // register checks run during the hold-off after the ADC reset, in which nothing may be flagged
    fork
      begin
        expect_reset_values("after power-up");
        foreach (unmapped[index]) driver.expect_register(unmapped[index], 32'h0, "unmapped address");

        // read-write registers
        foreach (patterns[index]) begin
          driver.write_register(ADDR_GRID_STEP, patterns[index]);
          driver.write_register(ADDR_LOOP_GAIN, ~patterns[index]);
          driver.write_register(ADDR_SPARE, patterns[index] ^ 32'h0F0F0F0F);
          driver.expect_register(ADDR_GRID_STEP, patterns[index], "GRID_STEP read back");
          driver.expect_register(ADDR_LOOP_GAIN, ~patterns[index] & LOOP_GAIN_FIELDS, "LOOP_GAIN read back");
          driver.expect_register(ADDR_SPARE, patterns[index] ^ 32'h0F0F0F0F, "SPARE read back");
        end

        // read-only registers and unmapped writes
        driver.write_register(ADDR_GRID_STEP, 32'h0);
        driver.write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
        driver.write_register(ADDR_SPARE, 32'h13579BDF);
        driver.write_register(ADDR_ID, 32'h0);
        driver.write_register(ADDR_POINT_COUNT, 32'hFFFFFFFF);
        driver.write_register(ADDR_STATUS, 32'h0);
        foreach (unmapped[index]) driver.write_register(unmapped[index], 32'hFFFFFFFF);
        driver.expect_register(ADDR_ID, ID_VALUE, "ID after writes");
        driver.expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after a write");
        driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after a write of 0");
        driver.expect_register(ADDR_GRID_STEP, 32'h0, "GRID_STEP after unmapped writes");
        driver.expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after unmapped writes");
        driver.expect_register(ADDR_SPARE, 32'h13579BDF, "SPARE after unmapped writes");
        foreach (unmapped[index]) driver.expect_register(unmapped[index], 32'h0, "unmapped address after a write");
      end
      begin
        driver.drive_adc(40, 5'b00000);
        driver.drive_adc(100, 5'b11111);
        driver.drive_adc(1, 5'b10101);
        driver.drive_adc(HOLD_OFF_WAIT - 141, 5'b00000);
      end
    join
    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after samples in the hold-off");

    // a stream ended by unequal valids
    fork
      driver.drive_adc(400, 5'b11111);
      begin
        driver.drive_adc(200, 5'b00000);
        driver.read_register(ADDR_STATUS, data);
        if ((data & STREAM_ACTIVE) == 0) fail($sformatf("STATUS %08h during a stream lacks STREAM_ACTIVE", data));
        driver.write_register(ADDR_STATUS, LOCKED | STREAM_ACTIVE);
        driver.read_register(ADDR_STATUS, data);
        if ((data & STREAM_ACTIVE) == 0) fail($sformatf("STATUS %08h: a write cleared STREAM_ACTIVE", data));
      end
    join
    driver.drive_adc(1, 5'b01111);
    driver.drive_adc(1, 5'b00000);
    driver.drive_adc(20, 5'b00000);
    driver.expect_register(ADDR_STATUS, LANE_SKEW | STREAM_BREAK, "STATUS after unequal valids");
    driver.write_register(ADDR_STATUS, LANE_SKEW);
    driver.expect_register(ADDR_STATUS, STREAM_BREAK, "STATUS after clearing LANE_SKEW");
    driver.write_register(ADDR_STATUS, STREAM_BREAK | OVERRUN | 32'h8);
    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing STREAM_BREAK");
    driver.drive_adc(HOLD_OFF_WAIT, 5'b00000);

    // a stream ended by valids low
    driver.drive_adc(300, 5'b11111);
    driver.drive_adc(20, 5'b00000);
    driver.expect_register(ADDR_STATUS, STREAM_BREAK, "STATUS after a stream end");
    driver.write_register(ADDR_STATUS, 32'hFFFFFFFF);
    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");
    driver.drive_adc(HOLD_OFF_WAIT, 5'b00000);

    // a stream that ends while the request of a clearing write is still held
    fork
      begin
        driver.drive_adc(300, 5'b11111);
        driver.drive_adc(20, 5'b00000);
      end
      begin
        repeat (100) @(posedge driver.adc_clk);
        @(posedge driver.cfg_clk);
        #(DRIVE_DELAY);
        driver.access_now(1'b1, ADDR_STATUS, 32'hFFFFFFFF, data, 100);
      end
    join
    driver.expect_register(ADDR_STATUS, STREAM_BREAK, "STATUS after a stream end during a held clearing write");
    driver.write_register(ADDR_STATUS, 32'hFFFFFFFF);
    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");
    driver.drive_adc(HOLD_OFF_WAIT, 5'b00000);

    // unequal valids with no stream running
    driver.drive_adc(1, 5'b11110);
    driver.drive_adc(20, 5'b00000);
    driver.read_register(ADDR_STATUS, data);
    if ((data & (LANE_SKEW | OVERRUN | LOCKED | STREAM_ACTIVE)) !== LANE_SKEW)
      fail($sformatf("STATUS %08h after unequal valids outside a stream", data));
    driver.write_register(ADDR_STATUS, 32'hFFFFFFFF);
    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");

    driver.write_register(ADDR_OVERRUN_COUNT, 32'h1);
    driver.expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
    driver.expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT with GRID_STEP 0");
  endtask

  // One reset, asserted offset cfg_clk cycles after the request, while a write of SPARE or a read of
  // GRID_STEP is carried. An access whose acknowledge came before the release was made before the reset.
  task automatic sweep_point(input int kind, input bit write, input int offset);
    logic [31:0] marker;
    logic [31:0] data;
    realtime released;
    realtime acknowledged;
    bit core;

    core = (kind != 1);
    marker = {8'hC3, 8'(kind), 8'(write), 8'(offset + 100)};
    if (write) driver.write_register(ADDR_SPARE, ~marker);
    else driver.write_register(ADDR_GRID_STEP, marker);

    @(posedge driver.cfg_clk);
    fork
      begin
        #(10.0 * CFG_PERIOD + real'(offset) * CFG_PERIOD + 6.0 + real'(((offset + 20) * 7 + kind * 11 + seed) % 29));
        driver.pulse_resets(core, kind == 2, kind != 0);
        released = $realtime;
      end
      begin
        #(10.0 * CFG_PERIOD + DRIVE_DELAY);
        driver.access_now(write, write ? ADDR_SPARE : ADDR_GRID_STEP, marker, data);
        acknowledged = driver.ack_time;
      end
    join
    repeat (4) @(posedge driver.cfg_clk);

    if (!write) begin
      if (data !== ((core && acknowledged > released) ? GRID_STEP_RESET : marker))
        fail($sformatf("reset kind %0d at cycle %0d of a read: GRID_STEP reads %08h", kind, offset, data));
    end else begin
      driver.expect_register(ADDR_SPARE, (core && acknowledged < released) ? 32'h0 : marker,
                      $sformatf("reset kind %0d at cycle %0d of a write", kind, offset));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    realtime core_release;

    check_mode = CHECK_NONE;
    driver.case_name = "resets";

    // power-up: cfg side first, and a request raised in its first cycle waits for the core
    fork
      begin
        #(RESET_LENGTH + phase_of(5, CFG_PERIOD));
        driver.cfg_rst_n = 1'b1;
      end
      begin
        #(RESET_LENGTH + 17.1);
        driver.adc_rst_n = 1'b1;
      end
      begin
        #(2.0 * RESET_LENGTH + phase_of(6, CFG_PERIOD));
        driver.rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        wait (driver.cfg_rst_n === 1'b1);
        @(posedge driver.cfg_clk);
        #(DRIVE_DELAY);
        driver.access_now(1'b0, ADDR_ID, 32'h0, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h after power-up", data));
        if (driver.ack_time <= core_release) fail("a request was acknowledged while the core was in reset");
      end
    join

    // each reset over every cycle of a register transfer
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = -9; offset <= 11; offset++)
          sweep_point(kind, write[0], offset);
    $display("%0.3f ns: reset sweep over register transfers done", $realtime);

    // resets in traffic, each followed by a case compared in full
    disrupt_kind = DISRUPT_CORE;
    disrupt_at = 600;
    run_case("workload", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
    disrupt_kind = DISRUPT_CFG;
    disrupt_at = 200;
    run_case("gains", 1'b0, CHECK_EXACT, OVERRUN_NEVER);
    disrupt_kind = DISRUPT_ADC;
    disrupt_at = 600;
    run_case("workload", 1'b0, CHECK_PREFIX, OVERRUN_NEVER);
    disrupt_kind = DISRUPT_ALL;
    disrupt_at = 400;
    run_case("workload", 1'b0, CHECK_EXACT, OVERRUN_NEVER);
    run_case("short", 1'b0, CHECK_EXACT, OVERRUN_NEVER);

    test_scan_capture();
  endtask

  // SCAN CAPTURE
  // With the synchronizers bypassed, the write side leaves reset at the first adc_clk edge u with the
  // reset high and writes its break word there, so the hold-off covers edges u+1 to u+1024. A skew at
  // u+1024 must be dropped silently and a sample at u+1025 must start a stream.
  task automatic probe_hold_off(input bit core);
    string what;
    what = core ? "rst_n" : "adc_rst_n";
    driver.write_register(ADDR_STATUS, 32'hFFFFFFFF);
    driver.expect_register(ADDR_STATUS, 32'h0, "STATUS before the hold-off probe");

    @(posedge driver.adc_clk);
    #(5.0);
    driver.reset_time = $realtime;
    if (core) driver.rst_n = 1'b0;
    else driver.adc_rst_n = 1'b0;
    repeat (26) @(posedge driver.adc_clk);
    #(5.0);
    driver.rst_n = 1'b1;
    driver.adc_rst_n = 1'b1;

    driver.drive_adc(1023, 5'b00000);
    driver.drive_adc(1, 5'b00110);
    driver.drive_adc(1, 5'b11111);
    driver.drive_adc(20, 5'b00000);
    driver.expect_register(ADDR_STATUS, STREAM_BREAK,
                    $sformatf("STATUS after a skew and a sample at the end of the hold-off after %s", what));
    driver.drive_adc(HOLD_OFF_WAIT, 5'b00000);
  endtask

  task automatic test_scan_capture();
    logic [31:0] data;
    int slowest;

    // values that the reset must clear
    driver.write_register(ADDR_GRID_STEP, 32'h00003A00);
    driver.write_register(ADDR_LOOP_GAIN, 32'h00050402);
    driver.write_register(ADDR_SPARE, 32'h2468ACE1);
    driver.read_register(ADDR_POINT_COUNT, data);
    if (data == 32'h0) fail("POINT_COUNT is 0 before the scan-mode reset, so the reset shows nothing");

    // every reset with clk stopped, and scan_mode raised while they are low
    @(negedge driver.clk);
    driver.clk_stopped = 1'b1;
    fork
      driver.pulse_resets(1'b1, 1'b1, 1'b1);
      begin
        #(RESET_LENGTH / 2.0);
        driver.scan_mode = 1'b1;
        driver.scan_en = 1'b0;
      end
    join
    #(DRIVE_DELAY);
    driver.clk_stopped = 1'b0;
    expect_reset_values("after a reset with clk stopped, in scan mode");

    // a request held across a configuration reset is as fast as any other
    slowest = 0;
    repeat (8) begin
      driver.read_register(ADDR_ID, data);
      if (driver.ack_cycles > slowest) slowest = driver.ack_cycles;
    end
    @(posedge driver.cfg_clk);
    #(5.0);
    fork
      driver.pulse_resets(1'b0, 1'b0, 1'b1);
      begin
        repeat (8) @(posedge driver.cfg_clk);
        #(DRIVE_DELAY);
        driver.access_now(1'b0, ADDR_SPARE, 32'h0, data);
      end
    join
    if (data !== 32'h0) fail($sformatf("SPARE reads %08h across a configuration reset", data));
    if (driver.ack_cycles > slowest)
      fail($sformatf("the access held across the configuration reset took %0d cfg_clk cycles, others at most %0d",
                     driver.ack_cycles, slowest));

    // end of the hold-off after each reset of the write side
    probe_hold_off(1'b1);
    probe_hold_off(1'b0);
    $display("%0.3f ns: scan-mode reset probes done", $realtime);

    // traffic with a frozen core reset, then clean traffic
    // The stall just before leaves the output FIFO full, so the reset lands while its reads are in flight.
    ready_mode = READY_STALL;
    stall_at = 1200;
    stall_length = 120;
    disrupt_kind = DISRUPT_FROZEN;
    disrupt_at = stall_at + 16;
    run_case("workload", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
    ready_mode = READY_HIGH;
    run_case("gains", 1'b0, CHECK_EXACT, OVERRUN_NEVER);
  endtask

  // Each stream of the case ends with valids low, and an ADC reset follows while the break word is
  // written and its pointer crosses to the core, so the FIFO is empty or about to be. The reset must add
  // no word: every point matches and STATUS shows the one break of each stream.
  task automatic test_adc_reset();
    string offsets;
    bit found;
    reset_offsets.delete();
    run_case("adc_reset", 1'b0, CHECK_EXACT, OVERRUN_NEVER);
    offsets = "";
    foreach (reset_offsets[index]) offsets = {offsets, $sformatf(" %0d", reset_offsets[index])};
    $display("%0.3f ns: case adc_reset: resets at%s clk edges after the stream end", $realtime, offsets);
    for (int edges = 1; edges <= 4; edges++) begin
      found = 1'b0;
      foreach (reset_offsets[index]) found |= reset_offsets[index] == edges;
      if (!found) fail($sformatf("case adc_reset: no ADC reset %0d clk edges after a stream end", edges));
    end
  endtask

  task automatic test_stall(input bit long_stall);
    logic [31:0] data;
    ready_mode = READY_STALL;
    if (!$value$plusargs("stall_at=%d", stall_at)) stall_at = STALL_AT;
    if (!$value$plusargs("stall=%d", stall_length)) stall_length = long_stall ? STALL_LONG : STALL_SHORT;
    if (long_stall) begin
      run_case("workload", 1'b1, CHECK_ORDERED, OVERRUN_ALWAYS);
      driver.read_register(ADDR_STATUS, data);
      driver.write_register(ADDR_STATUS, OVERRUN);
      driver.expect_register(ADDR_STATUS, data & ~OVERRUN, "STATUS after clearing OVERRUN");
      driver.write_register(ADDR_OVERRUN_COUNT, 32'hFFFFFFFF);
      driver.expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
    end else begin
      run_case("workload", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
    end
    $display("%0.3f ns: stall of %0d cycles after %0d points", $realtime, stall_length, stall_at);

    if (long_stall) begin
      if (!$value$plusargs("overload_at=%d", stall_at)) stall_at = OVERLOAD_STALL_AT;
      if (!$value$plusargs("overload_again=%d", again_at)) again_at = OVERLOAD_AGAIN_AT;
      if (!$value$plusargs("overload_stall=%d", stall_length)) stall_length = OVERLOAD_STALL;
      again_length = stall_length;
      run_case("overload", 1'b0, CHECK_ORDERED, OVERRUN_EACH);
      $display("%0.3f ns: stalls of %0d cycles after %0d and %0d points", $realtime, stall_length, stall_at, again_at);
      again_at = 0;
    end

    // a stream that ends during a stall, with nothing lost
    if (!long_stall) begin
      stall_lead = END_STALL_LEAD;
      stall_length = END_STALL_LENGTH;
      run_case("gains", 1'b0, CHECK_EXACT, OVERRUN_NEVER);
      stall_lead = 0;
      $display("%0.3f ns: stall of %0d cycles from %0d adc_clk cycles before the last sample", $realtime, stall_length,
               END_STALL_LEAD);
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    driver.start_clocks(1.0 + phase_of(1, core_period()), 3.1 + phase_of(2, ADC_PERIOD), 7.3 + phase_of(3, CFG_PERIOD));
    driver.drive_quiet();
    core_armed = 1'b0;
    cfg_armed = 1'b0;
    check_mode = CHECK_NONE;
    received = 0;
    quiet = 0;
    ready_mode = READY_HIGH;
    stall_taken = 1'b0;
    stall_left = 0;
    stall_lead = 0;
    stall_line = 0;
    again_at = 0;
    again_taken = 1'b0;
    burst_left = 0;
    disrupt_kind = DISRUPT_NONE;
    window_on = 1'b0;
    window_index = 0;
    window_sum = 0;
    window_best = 0;
    foreach (window_history[index]) window_history[index] = 1'b0;
    ack_before = 1'b0;
    reset_in_cycle = 1'b1;
    reset_before = 1'b1;
    ack_barred_before = 1'b1;
    req_before = 1'b0;
    reset_recent = 4;
    core_reset_edges = 0;
    clk_count = 0;
    break_count = -1;
    valids_before = 1'b0;
    clk_edge_time = 0;
    driver.reset_time = 0;
    cfg_edge_time = 0;
    stim_line = 0;
    stop_line = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);

    case (test)
      "workload": begin
        window_on = 1'b1;
        run_case("workload", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
        report_figures();
      end
      "breaks": begin
        run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
        test_adc_reset();
      end
      "short", "wrap", "gains", "saturate": begin
        run_case(test, 1'b1, CHECK_EXACT, OVERRUN_NEVER);
      end
      "stall_short": test_stall(1'b0);
      "stall_long": test_stall(1'b1);
      "backpressure": begin
        ready_mode = READY_RANDOM;
        run_case("breaks", 1'b1, CHECK_ORDERED, OVERRUN_MAYBE);
        run_case("workload", 1'b1, CHECK_ORDERED, OVERRUN_ALWAYS);
      end
      "registers": test_registers();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase

    pass();
  end

endmodule

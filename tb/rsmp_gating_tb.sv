`timescale 1ns/1ps

module rsmp_gating_tb;

  import rsmp_tb_pkg::*;

  // SETTINGS
  localparam real WATCHDOG_NS = 4.0e5;
  localparam real EDGE_CLEARANCE = 1.0;     // ns from the ADC edges of a timed stream to any clk edge

  localparam int RESET_EDGES = 3;           // clk edges from rst_n rising to the release
  localparam int TRACKER_HOLD = 7;
  localparam int SELECT_HOLD = 7;
  localparam int LANE_HOLD = 15;
  localparam int ARRIVAL_LIMIT = 10;        // clk edges from a sample's ADC edge until every unit has it
  localparam int PERIODIC_LIMIT = 2000;     // longest periodic stream, in adc_clk cycles
  localparam int UNLOCKED_SAMPLES = 60;     // lock needs at least 84
  localparam int UNLOCKED_WAIT = 400;       // clk cycles for the last pass of that stream
  localparam int TAIL_WAIT = 60;            // clk cycles after a break before the tails are judged
  localparam int SETTLE_CYCLES = 1100;      // clk cycles after a break by which an old stream has finished
  localparam int HOLD_OFF_EDGES = 1026;     // ADC edges after a break before the next sample may be written
  localparam int STALL_EVERY = 200;         // out_ready is low for STALL_LENGTH of every STALL_EVERY clk cycles
  localparam int STALL_LENGTH = 24;
  localparam int REPLAY_POINTS = 100;       // points out before the reset in traffic
  localparam int AFTER_RESET_CYCLES = 300;  // adc_clk cycles still offered from that reset on
  localparam int SHIFT_CYCLES = 16;

  // ROLES
  localparam int GATES = 7;
  localparam int GATE_TRACKER = 0;
  localparam int GATE_SELECT = 1;
  localparam int GATE_LANE = 2;             // lanes 0 to 3 follow
  localparam int GATE_QUEUE = 6;
  localparam int LEAVES = 9;

  string gate_names [GATES] = '{"tracker", "selector", "lane 0", "lane 1", "lane 2", "lane 3", "output queue"};
  string gate_paths [GATES] = '{"u_tracker_gate", "u_select_gate", "g_lane[0].*.u_clock_gate", "g_lane[1].*.u_clock_gate",
                                "g_lane[2].*.u_clock_gate", "g_lane[3].*.u_clock_gate", "u_out_fifo.u_queue_gate"};
  string leaf_paths [LEAVES] = '{"u_tracker_reset", "u_block_sched_reset", "u_knot_select_reset", "u_out_fifo_reset",
                                 "u_top_reset", "g_lane[0].u_reset_leaf", "g_lane[1].u_reset_leaf",
                                 "g_lane[2].u_reset_leaf", "g_lane[3].u_reset_leaf"};

  // DESIGN AND ITS INPUTS
  rsmp_tb_driver driver ();

  // CASE STATE
  int first_line;

  // RUN STATE
  string phase;
  int cycle;
  realtime clk_edge_time;

  int gate_slot [GATES];
  int leaf_slot [LEAVES];
  bit leaves_seen;

  int seen [GATES];
  bit passed [GATES];
  bit passed_before [GATES];
  int runs [GATES];
  int run_edges [GATES];
  int first_edge [GATES];
  int last_edge [GATES];

  bit idle;
  int idle_from;
  int window_low;
  int window_high;
  bit queue_armed;
  bit valid_before;                         // out_valid in the cycle before
  bit valid_earlier;                        // and in the one before that
  bit stalls_on;

  bit tracking;
  bit streaming;
  int start_cycle;
  int break_cycle;

  bit playing;
  int play_first;
  int play_last;

  int received;
  bit compare_on;
  int compare_limit;
  int stop_line;
  int stim_line;

  // REPORTING
  function automatic void fail(input string message);
    rsmp_tb_pkg::fail($sformatf("%s: %s", phase, message));
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
  end

  always @(posedge driver.clk) begin
    cycle++;
    clk_edge_time = $realtime;
  end

  // Time from the last clk edge before a future time, for a clock that runs without a stop.
  function automatic real clk_phase(input realtime at);
    real offset;
    offset = at - clk_edge_time;
    while (offset >= driver.clk_period) offset -= driver.clk_period;
    return offset;
  endfunction

  // Distance from a future time to the nearest clk edge.
  function automatic real clk_clearance(input realtime at);
    real offset;
    offset = clk_phase(at);
    return (offset < driver.clk_period - offset) ? offset : driver.clk_period - offset;
  endfunction

  // PROBE ROLES
  function automatic string instance_of(input int slot);
    string path;
    path = rsmp_gating_pkg::paths[slot];
    path = path.substr(0, path.len() - 16);
    return path;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (text.len() < tail.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // A path below dut matches "head.*.tail" with any instances between head and tail.
  function automatic bit path_matches(input string path, input string pattern);
    string head;
    string tail;
    int star;
    star = -1;
    for (int index = 0; index + 2 < pattern.len(); index++)
      if (pattern.substr(index, index + 2) == ".*.") star = index;
    if (star < 0) return ends_with(path, {".dut.", pattern});
    head = {".dut.", pattern.substr(0, star)};
    tail = pattern.substr(star + 2, pattern.len() - 1);
    for (int index = 0; index + head.len() <= path.len(); index++)
      if (path.substr(index, index + head.len() - 1) == head) return ends_with(path, tail);
    return 1'b0;
  endfunction

  task automatic find_probes();
    int wrappers;
    int leaves;
    string path;
    bit is_cell;
    bit known;

    wrappers = 0;
    leaves = 0;
    foreach (gate_slot[index]) gate_slot[index] = -1;
    foreach (leaf_slot[index]) leaf_slot[index] = -1;

    for (int slot = 0; slot < rsmp_gating_pkg::count; slot++) begin
      path = instance_of(slot);
      is_cell = ends_with(path, ".u_cell");
      if (is_cell) path = path.substr(0, path.len() - 8);
      known = 1'b0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (path_matches(path, gate_paths[gate])) begin
          known = 1'b1;
          if (!is_cell) begin
            wrappers++;
          end else if (gate_slot[gate] >= 0) begin
            fail($sformatf("two clock gates answer to the %s: %s", gate_names[gate], path));
          end else begin
            gate_slot[gate] = slot;
          end
        end
      end
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (path_matches(path, leaf_paths[leaf])) begin
          known = 1'b1;
          if (leaf_slot[leaf] >= 0) fail($sformatf("two release flops answer to %s", leaf_paths[leaf]));
          leaf_slot[leaf] = slot;
          leaves++;
        end
      end
      if (!known) fail($sformatf("%s is neither a listed clock gate nor a listed release flop", path));
    end

    foreach (gate_slot[gate])
      if (gate_slot[gate] < 0) fail($sformatf("no clock gate found for the %s (%s)", gate_names[gate], gate_paths[gate]));

    // Only the flattened netlist lacks the gate wrappers, and with them the release flops.
    if (wrappers == GATES && leaves == LEAVES) begin
      leaves_seen = 1'b1;
    end else if (wrappers == 0 && leaves == 0) begin
      leaves_seen = 1'b0;
      $display("note: the design is flattened, so the release flops cannot be watched and only the clock gates are checked");
    end else begin
      fail($sformatf("found %0d gate wrappers and %0d release flops, expected %0d and %0d", wrappers, leaves, GATES, LEAVES));
    end
  endtask

  // RESET RELEASE
  function automatic void expect_leaves(input logic value, input string when);
    if (!leaves_seen) return;
    foreach (leaf_slot[leaf])
      if (rsmp_gating_pkg::level[leaf_slot[leaf]] !== value)
        fail($sformatf("%s: %s is %b, expected %b", when, leaf_paths[leaf], rsmp_gating_pkg::level[leaf_slot[leaf]], value));
  endfunction

  function automatic void expect_rise_at(input realtime at, input string when);
    realtime risen;
    if (!leaves_seen) return;
    foreach (leaf_slot[leaf]) begin
      risen = rsmp_gating_pkg::rise_time[leaf_slot[leaf]];
      if (risen != at)
        fail($sformatf("%s: %s rose at %0.3f ns, expected %0.3f ns", when, leaf_paths[leaf], risen, at));
    end
  endfunction

  always @(negedge driver.rst_n) begin
    #(0.1);
    expect_leaves(1'b0, "asynchronous assertion of rst_n");
  end

  // Every release flop must rise at the third clk edge after rst_n, or with the pin in scan mode.
  always @(posedge driver.rst_n) begin
    realtime risen;
    risen = $realtime;
    if (driver.scan_mode === 1'b1) begin
      #(0.1);
      expect_leaves(1'b1, "rst_n rising in scan mode");
      expect_rise_at(risen, "rst_n rising in scan mode");
    end else begin
      if (clk_clearance(risen) < 0.5) fail("rst_n rose within 0.5 ns of a clk edge");
      for (int edge_count = 1; edge_count < RESET_EDGES; edge_count++) begin
        @(posedge driver.clk);
        #(0.1);
        expect_leaves(1'b0, $sformatf("%0d clk edges after rst_n rose", edge_count));
      end
      @(posedge driver.clk);
      #(0.1);
      expect_leaves(1'b1, $sformatf("%0d clk edges after rst_n rose", RESET_EDGES));
      expect_rise_at(clk_edge_time, "release");
      $display("%0.3f ns: %s: every release flop rose at the clk edge of %0.3f ns", $realtime, phase, clk_edge_time);
    end
  end

  // CLOCK GATES
  // A gate passes a rising edge when its enable was high in the cycle before. Each gate's edge count is
  // read in the middle of the cycle, so passed[] tells whether the edge that opened the cycle came through.
  task automatic clear_runs();
    foreach (runs[gate]) begin
      runs[gate] = 0;
      run_edges[gate] = 0;
      first_edge[gate] = -1;
      last_edge[gate] = -1;
    end
  endtask

  always @(negedge driver.clk) begin
    int count;
    if (rsmp_gating_pkg::count > 0 && gate_slot[0] >= 0) begin
      foreach (gate_slot[gate]) begin
        count = rsmp_gating_pkg::rises[gate_slot[gate]];
        passed_before[gate] = passed[gate];
        passed[gate] = (count != seen[gate]);
        seen[gate] = count;
        if (passed[gate]) begin
          if (!passed_before[gate]) runs[gate]++;
          if (first_edge[gate] < 0) first_edge[gate] = cycle;
          last_edge[gate] = cycle;
          run_edges[gate]++;
        end
      end

      // idle
      if (idle && cycle >= idle_from)
        foreach (passed[gate])
          if (passed[gate]) fail($sformatf("the %s clock passed clk edge %0d while the block is idle", gate_names[gate], cycle));

      // a running stream
      if (cycle >= window_low && cycle <= window_high)
        for (int gate = GATE_TRACKER; gate < GATE_QUEUE; gate++)
          if (!passed[gate]) fail($sformatf("the %s clock missed clk edge %0d while a stream runs", gate_names[gate], cycle));

      // output queue
      // A point enters the queue at the edge after its read is captured, so a read in flight reaches
      // the queue within two cycles. An edge with out_valid low before and after it has no cause.
      if (queue_armed) begin
        if (valid_before && !passed[GATE_QUEUE])
          fail($sformatf("the output queue clock missed clk edge %0d with a point in the queue", cycle));
        if (driver.out_valid === 1'b1 && !valid_before && !(passed[GATE_QUEUE] && passed_before[GATE_QUEUE]))
          fail($sformatf("the output queue clock missed an edge of the read that filled the queue at clk edge %0d", cycle));
        if (passed_before[GATE_QUEUE] && !valid_earlier && !valid_before && driver.out_valid !== 1'b1)
          fail($sformatf("the output queue clock passed clk edge %0d with the queue empty and no read in flight", cycle - 1));
      end
      valid_earlier = valid_before;
      valid_before = (driver.out_valid === 1'b1);
    end
  end

  task automatic start_idle(input int after);
    idle_from = cycle + after;
    idle = 1'b1;
  endtask

  task automatic expect_run(input int gate, input int edges, input int earliest, input int latest);
    if (runs[gate] != 1 || run_edges[gate] != edges)
      fail($sformatf("the %s clock gave %0d runs of %0d edges in all, expected one run of %0d", gate_names[gate],
                     runs[gate], run_edges[gate], edges));
    if (first_edge[gate] < earliest || first_edge[gate] > latest)
      fail($sformatf("the %s clock started at clk edge %0d, expected %0d to %0d", gate_names[gate], first_edge[gate],
                     earliest, latest));
  endtask

  // OUTPUT STREAM
  always @(posedge driver.clk) begin
    if (driver.rst_n === 1'b1 && driver.out_valid === 1'b1 && driver.out_ready === 1'b1 && compare_on) begin
      if (received >= compare_limit) fail($sformatf("point %0d (%016h) where none is expected", received, driver.out_data));
      if (driver.out_data !== driver.expected[received + 1])
        fail($sformatf("mismatch at point %0d, expected %016h, got %016h", received, driver.expected[received + 1], driver.out_data));
      received++;
    end
  end

  always @(posedge driver.clk) begin
    #(1.0);
    driver.out_ready = !(stalls_on && (cycle % STALL_EVERY) < STALL_LENGTH);
  end

  // Called at each adc_clk edge with the values that the edge samples. The stream's first sample word and
  // its break word are written at these edges, and take the same path through the crossing.
  task automatic note_adc_edge();
    bit all_high;
    bit all_low;
    all_high = driver.adc_aux_valid === 1'b1 && (&driver.adc_meas_valid) === 1'b1 && driver.adc_rst_n === 1'b1;
    all_low = driver.adc_aux_valid === 1'b0 && driver.adc_meas_valid === '0;
    if (tracking && !streaming && all_high) begin
      streaming = 1'b1;
      idle = 1'b0;
      start_cycle = cycle;
      window_low = start_cycle + ARRIVAL_LIMIT;
      window_high = 1 << 30;
    end else if (tracking && streaming && all_low) begin
      streaming = 1'b0;
      break_cycle = cycle;
      window_high = break_cycle;
    end
  endtask

  task automatic play(input int first, input int last);
    driver.begin_play();
    for (stim_line = first; stim_line <= last && stim_line <= stop_line; stim_line++) begin
      @(posedge driver.adc_clk);
      note_adc_edge();
      #(DRIVE_DELAY);
      driver.play_word(driver.stim[stim_line]);
    end
    @(posedge driver.adc_clk);
    note_adc_edge();
    #(DRIVE_DELAY);
    driver.end_play();
  endtask


  // A process of its own plays the stimulus while the test goes on. A fork did the same, but Verilator's
  // build with split C++ functions, which the mutant check uses, then failed to compile.
  initial begin
    forever begin
      wait (playing);
      play(play_first, play_last);
      playing = 1'b0;
    end
  end

  task automatic start_play(input int first, input int last);
    play_first = first;
    play_last = last;
    playing = 1'b1;
  endtask

  // CASE
  task automatic load_case(input string name);
    driver.load_case(name);
    if (driver.point_count < 1) fail($sformatf("case %s has no point", name));
    first_line = 0;
    for (int line = driver.stim_count; line >= 1; line--)
      if (driver.is_sample(driver.stim[line])) first_line = line;
    if (first_line == 0) fail($sformatf("case %s has no sample", name));
  endtask

  // TESTS
  // A case stream from power-up, with short output stalls. The tracker's activity is the stream itself,
  // so its clock runs from the first sample to the break word and then for its hold alone.
  task automatic run_case_stream();
    phase = "case stream";
    clear_runs();
    tracking = 1'b1;
    stalls_on = 1'b1;
    received = 0;
    compare_limit = driver.point_count;

    repeat (PREROLL_CYCLES) @(posedge driver.adc_clk);
    @(posedge driver.clk);
    #(3.3);
    driver.cfg_rst_n = 1'b1;
    driver.rst_n = 1'b1;
    repeat (RESET_EDGES) @(posedge driver.clk);
    start_idle(1);
    queue_armed = 1'b1;

    start_play(1, driver.stim_count);
    for (int index = 1; index <= driver.write_count; index++) driver.write_register(driver.writes[index][39:32], driver.writes[index][31:0]);
    if (streaming) fail("the stream started before the register writes were done");
    wait (streaming);
    wait (!streaming);
    repeat (TAIL_WAIT) @(posedge driver.clk);
    if (runs[GATE_TRACKER] != 1)
      fail($sformatf("the tracker clock gave %0d runs for one stream, expected one", runs[GATE_TRACKER]));
    while (cycle < break_cycle + SETTLE_CYCLES) @(posedge driver.clk);
    if (received != driver.point_count) fail($sformatf("%0d points out by the idle check, expected %0d", received, driver.point_count));
    start_idle(1);
    wait (!playing);
    stalls_on = 1'b0;
    $display("%0.3f ns: %s: %0d points, stream of %0d clk edges", $realtime, phase, received, break_cycle - start_cycle);
  endtask

  // Waits for an adc_clk edge after which the next few edges all lie clear of clk edges.
  task automatic wait_clear_edges(input int edges);
    bit clear;
    forever begin
      @(posedge driver.adc_clk);
      clear = 1'b1;
      for (int index = 1; index <= edges; index++)
        if (clk_clearance($realtime + index * ADC_PERIOD) < EDGE_CLEARANCE) clear = 1'b0;
      if (clear) break;
    end
  endtask

  // Plays the case's first samples as a stream of its own, starting at an adc_clk edge clear of clk.
  task automatic play_stream(input int samples);
    if (first_line + samples > driver.stim_count) fail($sformatf("the case is too short for a stream of %0d samples", samples));
    tracking = 1'b1;

    // play applies its first line after the next edge, so the samples start two edges on
    wait_clear_edges(4);
    clear_runs();
    play(first_line, first_line + samples - 1);
    @(posedge driver.adc_clk);
    note_adc_edge();
    if (streaming) fail("the stream did not end");
  endtask

  task automatic settle();
    while (cycle < break_cycle + SETTLE_CYCLES) @(posedge driver.clk);
    start_idle(1);
    repeat (HOLD_OFF_EDGES) @(posedge driver.adc_clk);
  endtask

  // The crossing adds a latency of its own to every word, which no check may assume. A stream
  // whose length is a whole number of clk periods starts and ends at the same phase of the two clocks, so
  // its break word reaches the core exactly that many clk edges after its first sample, whatever the
  // latency. The tracker's clock must then run for the stream and its hold alone.
  task automatic periodic_stream();
    longint adc_ps;
    longint clk_ps;
    int samples;
    int span;
    phase = "periodic stream";
    adc_ps = longint'($floor(ADC_PERIOD * 1000.0 + 0.5));
    clk_ps = longint'($floor(driver.clk_period * 1000.0 + 0.5));
    samples = 0;
    for (int count = 1; count <= PERIODIC_LIMIT && samples == 0; count++)
      if ((count * adc_ps) % clk_ps == 0) samples = count;
    if (samples == 0) fail($sformatf("no stream of %0d adc_clk cycles or fewer spans whole clk periods", PERIODIC_LIMIT));
    span = int'(samples * adc_ps / clk_ps);

    // The stream is cut short of the case, so its last block differs and its points are not compared.
    compare_on = 1'b0;
    play_stream(samples);
    if (break_cycle - start_cycle != span)
      fail($sformatf("the periodic stream took %0d clk edges, expected %0d", break_cycle - start_cycle, span));
    repeat (TAIL_WAIT) @(posedge driver.clk);
    expect_run(GATE_TRACKER, span + TRACKER_HOLD, start_cycle + 1, start_cycle + ARRIVAL_LIMIT);
    $display("%0.3f ns: %s: %0d samples, %0d clk edges, tracker clock %0d edges", $realtime, phase, samples, span,
             run_edges[GATE_TRACKER]);
    settle();
    compare_on = 1'b1;
    compare_limit = 0;
  endtask

  // A stream too short to lock has no block for the selector, so the selector's activity is the stream
  // alone, as the tracker's is. A lane runs on through the last pass and its own hold.
  task automatic unlocked_stream();
    phase = "unlocked stream";
    compare_limit = 0;
    play_stream(UNLOCKED_SAMPLES);
    repeat (UNLOCKED_WAIT) @(posedge driver.clk);
    expect_run(GATE_TRACKER, run_edges[GATE_TRACKER], start_cycle + 1, start_cycle + ARRIVAL_LIMIT);
    expect_run(GATE_SELECT, run_edges[GATE_TRACKER], first_edge[GATE_TRACKER], first_edge[GATE_TRACKER]);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_run(GATE_LANE + lane, run_edges[GATE_LANE], first_edge[GATE_LANE], first_edge[GATE_LANE]);
      if (last_edge[GATE_LANE + lane] < last_edge[GATE_TRACKER] + 1 + LANE_HOLD - TRACKER_HOLD)
        fail($sformatf("the %s clock stopped at clk edge %0d, before the stream end and its hold", gate_names[GATE_LANE + lane],
                       last_edge[GATE_LANE + lane]));
    end
    if (runs[GATE_QUEUE] != 0) fail($sformatf("the output queue clock ran %0d times with no point", runs[GATE_QUEUE]));
    $display("%0.3f ns: %s: tracker and selector %0d edges, lanes %0d", $realtime, phase, run_edges[GATE_TRACKER],
             run_edges[GATE_LANE]);
    settle();
  endtask

  // A stream of one sample has no interval, no pass and no point, so a lane's activity is the stream and
  // its end, one cycle after the tracker's. The selector may stay busy with the stream's start.
  // The sample's edge is placed at a given distance before the next clk edge, so that the two probes see
  // the crossing at different phases.
  task automatic probe_tails(input int number, input real nearest, input real farthest);
    int tracker_edges;
    real ahead;
    phase = $sformatf("one-sample stream %0d", number);
    tracking = 1'b1;

    forever begin
      @(posedge driver.adc_clk);
      ahead = driver.clk_period - clk_phase($realtime + ADC_PERIOD);
      if (ahead >= nearest && ahead <= farthest) break;
    end
    #(DRIVE_DELAY);
    driver.adc_aux_valid = 1'b1;
    driver.adc_meas_valid = '1;
    driver.adc_aux_data = 12'($urandom);
    driver.adc_meas_data = 48'({$urandom, $urandom});
    clear_runs();

    @(posedge driver.adc_clk);
    note_adc_edge();
    #(DRIVE_DELAY);
    driver.drive_idle();
    @(posedge driver.adc_clk);
    note_adc_edge();
    if (streaming) fail("the stream did not end");

    repeat (TAIL_WAIT) @(posedge driver.clk);
    tracker_edges = run_edges[GATE_TRACKER];
    if (tracker_edges < 1 + TRACKER_HOLD || tracker_edges > 2 + TRACKER_HOLD)
      fail($sformatf("the tracker clock gave %0d edges for a stream of one adc_clk cycle", tracker_edges));
    expect_run(GATE_TRACKER, tracker_edges, start_cycle + 1, start_cycle + ARRIVAL_LIMIT);
    if (runs[GATE_SELECT] != 1 || first_edge[GATE_SELECT] != first_edge[GATE_TRACKER]
        || last_edge[GATE_SELECT] < last_edge[GATE_TRACKER] - TRACKER_HOLD + SELECT_HOLD)
      fail($sformatf("the selector clock gave %0d runs from clk edge %0d to %0d, the tracker one from %0d to %0d",
                     runs[GATE_SELECT], first_edge[GATE_SELECT], last_edge[GATE_SELECT], first_edge[GATE_TRACKER],
                     last_edge[GATE_TRACKER]));
    for (int lane = 0; lane < LANES; lane++)
      expect_run(GATE_LANE + lane, tracker_edges - TRACKER_HOLD + 1 + LANE_HOLD, start_cycle + 1, start_cycle + ARRIVAL_LIMIT);
    if (runs[GATE_QUEUE] != 0) fail($sformatf("the output queue clock ran %0d times with no point", runs[GATE_QUEUE]));
    $display("%0.3f ns: %s: tracker %0d, selector %0d, lane %0d edges", $realtime, phase, tracker_edges,
             run_edges[GATE_SELECT], run_edges[GATE_LANE]);

    start_idle(0);
    repeat (HOLD_OFF_EDGES) @(posedge driver.adc_clk);
  endtask

  // The case's stream again, with a core reset once points flow. The ADC side is cleared too and starts its
  // hold-off, so from the release on nothing may run although samples are still offered.
  task automatic reset_in_traffic();
    phase = "reset in traffic";
    tracking = 1'b1;
    received = 0;
    compare_limit = driver.point_count;
    stop_line = driver.stim_count;
    start_play(first_line, driver.stim_count);
    wait (received >= REPLAY_POINTS || !playing);
    if (received < REPLAY_POINTS) fail($sformatf("only %0d points from the replayed stream", received));
    @(posedge driver.clk);
    #(3.3);
    tracking = 1'b0;
    queue_armed = 1'b0;
    window_high = cycle;
    stop_line = stim_line + AFTER_RESET_CYCLES;
    driver.rst_n = 1'b0;
    #(RESET_LENGTH);
    driver.rst_n = 1'b1;
    repeat (RESET_EDGES) @(posedge driver.clk);
    compare_limit = received;
    start_idle(1);
    repeat (4) @(posedge driver.clk);
    queue_armed = 1'b1;
    wait (!playing);
    streaming = 1'b0;
    repeat (200) @(posedge driver.clk);
    $display("%0.3f ns: %s: reset after %0d points, idle since", $realtime, phase, REPLAY_POINTS);
  endtask

  // In shift every gate is transparent, and the release flops follow rst_n from the pin in scan mode.
  task automatic scan_checks();
    phase = "scan";
    queue_armed = 1'b0;
    idle = 1'b0;
    @(posedge driver.clk);
    #(1.0);
    driver.scan_en = 1'b1;
    @(posedge driver.clk);
    window_low = cycle + 1;
    window_high = cycle + SHIFT_CYCLES;
    clear_runs();
    repeat (SHIFT_CYCLES) @(posedge driver.clk);
    #(1.0);
    driver.scan_en = 1'b0;
    #(driver.clk_period);
    if (runs[GATE_QUEUE] != 1 || run_edges[GATE_QUEUE] < SHIFT_CYCLES)
      fail($sformatf("the output queue clock gave %0d edges in %0d shift cycles", run_edges[GATE_QUEUE], SHIFT_CYCLES));
    start_idle(1);
    repeat (32) @(posedge driver.clk);
    idle = 1'b0;

    driver.scan_mode = 1'b1;
    #(3.3);
    driver.rst_n = 1'b0;
    #(RESET_LENGTH);
    driver.rst_n = 1'b1;
    repeat (8) @(posedge driver.clk);
    driver.scan_mode = 1'b0;
    $display("%0.3f ns: %s: gates open in shift, release flops bypassed in scan mode", $realtime, phase);
  endtask

  // MAIN
  initial begin
    // Fixed phases, 0.812 ns apart, so that no clk edge ever meets an adc_clk edge in the same picosecond.
    driver.start_clocks(8.013, 8.825, 17.3);
    driver.set_resets(1'b0);
    driver.drive_quiet();
    cycle = 0;
    clk_edge_time = 0;
    phase = "power-up";
    idle = 1'b0;
    idle_from = 0;
    window_low = 1 << 30;
    window_high = -1;
    queue_armed = 1'b0;
    stalls_on = 1'b0;
    tracking = 1'b0;
    streaming = 1'b0;
    received = 0;
    compare_on = 1'b1;
    compare_limit = 0;
    stop_line = STIM_DEPTH;
    playing = 1'b0;
    foreach (seen[gate]) begin
      seen[gate] = 0;
      passed[gate] = 1'b0;
      passed_before[gate] = 1'b0;
    end
    valid_before = 1'b0;
    valid_earlier = 1'b0;
    foreach (gate_slot[gate]) gate_slot[gate] = -1;
    clear_runs();

    #(1.0);
    find_probes();
    foreach (gate_slot[gate]) seen[gate] = rsmp_gating_pkg::rises[gate_slot[gate]];
    load_case("gains");

    run_case_stream();
    periodic_stream();
    unlocked_stream();
    probe_tails(0, 6.5, 8.5);
    probe_tails(1, 3.5, 5.0);
    reset_in_traffic();
    scan_checks();

    pass();
  end

endmodule

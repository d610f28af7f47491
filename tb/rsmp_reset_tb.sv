`timescale 1ns/1ps

module rsmp_reset_tb;

  import rsmp_tb_pkg::*;

  // SETTINGS
  localparam real WATCHDOG_NS = 2.0e5;

  localparam int POINTS_BEFORE_RESETS = 64;
  localparam int SETTLE_CYCLES = 200;       // clk cycles between the resets in traffic
  localparam int DRAIN_CYCLES = 2000;       // clk cycles after the stimulus
  localparam int STALL_EVERY = 50;          // out_ready is low for STALL_LENGTH of every STALL_EVERY cycles
  localparam int STALL_LENGTH = 7;

  // DESIGN AND ITS INPUTS
  rsmp_tb_driver driver ();

  // DAMAGED RESET
  // Holds the output FIFO's reset input inactive, as if out_valid and its queue had no reset.
`ifdef SKIP_RESET_OUT_FIFO
  initial force driver.dut.u_out_fifo.rst_n = 1'b1;
`endif

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the bench is still running after %0.0f ns", WATCHDOG_NS);
    report();
    $finish;
  end

  // X CHECKS
  // Each output is sampled at both edges of its clock from the first release of its domain's reset on,
  // later resets included. out_data counts only while out_valid is high.
  typedef enum int {OUT_VALID, SCAN_OUT, OUT_DATA, CFG_ACK, CFG_RDATA, WATCHED} watched_t;

  string watched_name [WATCHED] = '{"out_valid", "scan_out", "out_data", "cfg_ack", "cfg_rdata"};
  string watched_rule [WATCHED] = '{"after rst_n", "after rst_n", "while out_valid", "after cfg_rst_n", "after cfg_rst_n"};
  int samples [WATCHED];
  int unknown [WATCHED];
  realtime first_unknown [WATCHED];

  bit core_released;
  bit cfg_released;
  int idle_samples;
  int idle_data_unknown;
  int points;
  int clk_cycles;

  function automatic void tally(input watched_t which, input bit is_unknown);
    samples[which]++;
    if (is_unknown) begin
      if (unknown[which] == 0) first_unknown[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  always @(posedge driver.clk or negedge driver.clk) begin
    if (core_released) begin
      tally(OUT_VALID, $isunknown(driver.out_valid));
      tally(SCAN_OUT, $isunknown(driver.scan_out));
      if (driver.out_valid === 1'b1) begin
        tally(OUT_DATA, $isunknown(driver.out_data));
      end else begin
        idle_samples++;
        if ($isunknown(driver.out_data)) idle_data_unknown++;
      end
    end
  end

  always @(posedge driver.cfg_clk or negedge driver.cfg_clk) begin
    if (cfg_released) begin
      tally(CFG_ACK, $isunknown(driver.cfg_ack));
      tally(CFG_RDATA, $isunknown(driver.cfg_rdata));
    end
  end

  // OUTPUT STREAM
  always @(posedge driver.clk) begin
    if (driver.rst_n === 1'b1 && driver.out_valid === 1'b1 && driver.out_ready === 1'b1) points++;
    clk_cycles++;
  end

  always @(posedge driver.clk) begin
    #(DRIVE_DELAY);
    driver.out_ready = (clk_cycles % STALL_EVERY) >= STALL_LENGTH;
  end

  // TRACKER LOOP LATENCY
  // The tracker's own assertion bounds it. The same count is kept here, so that the run prints the
  // longest one: at each loop update, the clk cycles back to the arrival of the sixth sample before.
  localparam int LOOP_WINDOW = 16;

  logic [LOOP_WINDOW-1:0] arrivals;
  int loop_updates;
  int loop_longest;

  always @(posedge driver.dut.u_tracker.clk) begin
    int seen;
    int back;
    if (driver.dut.u_tracker.rst_n !== 1'b1) begin
      arrivals = '0;
    end else begin
      if (driver.dut.u_tracker.loop_update === 1'b1) begin
        seen = 0;
        back = 0;
        while (seen < 6 && back < LOOP_WINDOW) begin
          seen += int'(arrivals[back]);
          back++;
        end
        loop_updates++;
        if (back > loop_longest) loop_longest = back;
      end
      arrivals = {arrivals[LOOP_WINDOW-2:0], driver.dut.u_tracker.in_valid === 1'b1};
    end
  end

  // REGISTER ACCESS
  // A request that gets no acknowledge is dropped after the limit, because an X on cfg_ack is
  // counted by the checks above and must not hang the bench.
  task automatic register_traffic();
    logic [31:0] data;
    driver.read_register(ADDR_ID, data);
    driver.read_register(ADDR_STATUS, data);
    driver.write_register(ADDR_GRID_STEP, GRID_STEP_RESET);
    driver.read_register(ADDR_GRID_STEP, data);
    driver.read_register(ADDR_POINT_COUNT, data);
  endtask

  // ADC LANES
  bit stim_done;

  // Cycles that the case flags for an ADC reset are played as idle, because this bench drives the resets itself.
  task automatic play_stim();
    logic [75:0] word;
    driver.begin_play();
    for (int line = 1; line <= driver.stim_count; line++) begin
      @(posedge driver.adc_clk);
      #(DRIVE_DELAY);
      word = driver.stim[line];
      driver.play_word(word[STIM_RESET] ? '0 : word);
    end
    @(posedge driver.adc_clk);
    #(DRIVE_DELAY);
    driver.end_play();
    stim_done = 1'b1;
  endtask

  // RESETS
  // One domain at a time while points flow, the configuration reset in the middle of a read. Without
  // points they come at the end of the stimulus.
  task automatic resets_in_traffic();
    logic [31:0] data;
    register_traffic();
    wait (points >= POINTS_BEFORE_RESETS || stim_done);
    $display("%0.3f ns: core reset after %0d points", $realtime, points);
    driver.pulse_resets(1'b1, 1'b0, 1'b0);
    repeat (SETTLE_CYCLES) @(posedge driver.clk);
    $display("%0.3f ns: ADC reset", $realtime);
    driver.pulse_resets(1'b0, 1'b1, 1'b0);
    repeat (SETTLE_CYCLES) @(posedge driver.clk);
    $display("%0.3f ns: configuration reset during a read", $realtime);
    fork
      driver.read_register(ADDR_STATUS, data);
      begin
        @(posedge driver.cfg_clk);
        #(5.0);
        driver.pulse_resets(1'b0, 1'b0, 1'b1);
      end
    join
    register_traffic();
  endtask

  // SEQUENCE
  initial begin
    driver.start_clocks(1.3, 4.1, 17.9);
    driver.give_up = 1'b1;
    driver.set_resets(1'b1);
    driver.drive_quiet();

    $readmemh("stimulus.hex", driver.stim);
    driver.stim_count = int'(driver.stim[0]);
    if (driver.stim_count < 1 || driver.stim_count > STIM_DEPTH) $fatal(1, "stimulus.hex holds %0d cycles", driver.stim_count);

    // power-up: every reset low together for the shortest time allowed
    #(1.0);
    driver.pulse_resets(1'b1, 1'b1, 1'b1);
    core_released = 1'b1;
    cfg_released = 1'b1;
    $display("%0.3f ns: resets released", $realtime);

    fork
      play_stim();
      resets_in_traffic();
    join
    repeat (DRAIN_CYCLES) @(posedge driver.clk);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    bit failed;
    failed = 1'b0;
    $display("%0d points taken, %0d clk cycles", points, clk_cycles);
    if (loop_updates > 0) $display("FIGURE tracker_loop_cycles %0d over %0d loop updates", loop_longest, loop_updates);
    for (int index = 0; index < WATCHED; index++) begin
      failed |= unknown[index] != 0 || samples[index] == 0;
      if (samples[index] == 0)
        $display("XCHECK FAIL %s %s: never sampled", watched_name[index], watched_rule[index]);
      else if (unknown[index] > 0)
        $display("XCHECK FAIL %s %s: %0d samples, %0d X or Z, the first at %0.3f ns", watched_name[index],
                 watched_rule[index], samples[index], unknown[index], first_unknown[index]);
      else
        $display("XCHECK PASS %s %s: %0d samples, none X or Z", watched_name[index], watched_rule[index],
                 samples[index]);
    end
    $display("XCHECK NOTE out_data while idle: %0d samples, %0d X or Z (the prefetch entries have no reset)",
             idle_samples, idle_data_unknown);
    if (failed) begin
      $error("an output is X or Z after its reset, or was never sampled");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
  endtask

endmodule

`timescale 1ns/1ps

module rsmp_reset_tb;

  // SETTINGS
  localparam int LANES = 4;
  localparam int STIM_DEPTH = 32768;

  localparam real CLK_PERIOD = 9.62;
  localparam real ADC_PERIOD = 12.5;
  localparam real CFG_PERIOD = 40.0;
  localparam real RESET_LENGTH = 320.0;     // the shortest reset allowed
  localparam real DRIVE_DELAY = 2.0;
  localparam real WATCHDOG_NS = 2.0e5;

  localparam int HANDSHAKE_LIMIT = 64;      // cfg_clk cycles
  localparam int POINTS_BEFORE_RESETS = 64;
  localparam int SETTLE_CYCLES = 200;       // clk cycles between the resets in traffic
  localparam int DRAIN_CYCLES = 2000;       // clk cycles after the stimulus
  localparam int STALL_EVERY = 50;          // out_ready is low for STALL_LENGTH of every STALL_EVERY cycles
  localparam int STALL_LENGTH = 7;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_GRID_STEP = 8'h02;
  localparam logic [7:0] ADDR_POINT_COUNT = 8'h05;

  // PORTS
  logic                  clk;
  logic                  rst_n;
  logic                  adc_clk;
  logic                  adc_rst_n;
  logic                  adc_aux_valid;
  logic [11:0]           adc_aux_data;
  logic [LANES-1:0]      adc_meas_valid;
  logic [12*LANES-1:0]   adc_meas_data;
  logic                  out_valid;
  logic [16*LANES-1:0]   out_data;
  logic                  out_ready;
  logic                  cfg_clk;
  logic                  cfg_rst_n;
  logic                  cfg_req;
  logic                  cfg_write;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ack;
  logic [31:0]           cfg_rdata;
  logic                  scan_mode;
  logic                  scan_en;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  rsmp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .adc_aux_valid  (adc_aux_valid),
    .adc_aux_data   (adc_aux_data),
    .adc_meas_valid (adc_meas_valid),
    .adc_meas_data  (adc_meas_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // DAMAGED RESET
  // Holds the output FIFO's reset input inactive, as if out_valid and its queue had no reset.
`ifdef SKIP_RESET_OUT_FIFO
  initial force dut.u_out_fifo.rst_n = 1'b1;
`endif

  // CLOCKS
  initial begin
    clk = 1'b0;
    #(1.3);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    adc_clk = 1'b0;
    #(4.1);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(17.9);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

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

  always @(posedge clk or negedge clk) begin
    if (core_released) begin
      tally(OUT_VALID, $isunknown(out_valid));
      tally(SCAN_OUT, $isunknown(scan_out));
      if (out_valid === 1'b1) begin
        tally(OUT_DATA, $isunknown(out_data));
      end else begin
        idle_samples++;
        if ($isunknown(out_data)) idle_data_unknown++;
      end
    end
  end

  always @(posedge cfg_clk or negedge cfg_clk) begin
    if (cfg_released) begin
      tally(CFG_ACK, $isunknown(cfg_ack));
      tally(CFG_RDATA, $isunknown(cfg_rdata));
    end
  end

  // OUTPUT STREAM
  always @(posedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) points++;
    clk_cycles++;
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    out_ready = (clk_cycles % STALL_EVERY) >= STALL_LENGTH;
  end

  // TRACKER LOOP LATENCY
  // The tracker's own assertion bounds it. The same count is kept here, so that the run prints the
  // longest one: at each loop update, the clk cycles back to the arrival of the sixth sample before.
  localparam int LOOP_WINDOW = 16;

  logic [LOOP_WINDOW-1:0] arrivals;
  int loop_updates;
  int loop_longest;

  always @(posedge dut.u_tracker.clk) begin
    int seen;
    int back;
    if (dut.u_tracker.rst_n !== 1'b1) begin
      arrivals = '0;
    end else begin
      if (dut.u_tracker.loop_update === 1'b1) begin
        seen = 0;
        back = 0;
        while (seen < 6 && back < LOOP_WINDOW) begin
          seen += int'(arrivals[back]);
          back++;
        end
        loop_updates++;
        if (back > loop_longest) loop_longest = back;
      end
      arrivals = {arrivals[LOOP_WINDOW-2:0], dut.u_tracker.in_valid === 1'b1};
    end
  end

  // REGISTER ACCESS
  // A request that gets no acknowledge is dropped after the limit, because an X on cfg_ack is
  // counted by the checks above and must not hang the bench.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int cycles;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'h0;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < HANDSHAKE_LIMIT);
  endtask

  task automatic register_traffic();
    access(1'b0, ADDR_ID, 32'h0);
    access(1'b0, ADDR_STATUS, 32'h0);
    access(1'b1, ADDR_GRID_STEP, 32'h0000_2000);
    access(1'b0, ADDR_GRID_STEP, 32'h0);
    access(1'b0, ADDR_POINT_COUNT, 32'h0);
  endtask

  // ADC LANES
  logic [75:0] stim [0:STIM_DEPTH];
  int stim_count;
  bit stim_done;

  task automatic drive_idle();
    adc_aux_valid = 1'b0;
    adc_meas_valid = '0;
    adc_aux_data = '0;
    adc_meas_data = '0;
  endtask

  // Cycles that the case flags for an ADC reset are played as idle, because this bench drives the resets itself.
  task automatic play_stim();
    logic [75:0] word;
    for (int line = 1; line <= stim_count; line++) begin
      @(posedge adc_clk);
      #(DRIVE_DELAY);
      word = stim[line];
      if (word[72]) begin
        drive_idle();
      end else begin
        adc_aux_valid = word[64];
        adc_meas_valid = word[68 +: LANES];
        adc_aux_data = word[59:48];
        adc_meas_data = word[47:0];
      end
    end
    @(posedge adc_clk);
    #(DRIVE_DELAY);
    drive_idle();
    stim_done = 1'b1;
  endtask

  // RESETS
  task automatic pulse_resets(input bit core, input bit adc, input bit configuration);
    if (core) rst_n = 1'b0;
    if (adc) adc_rst_n = 1'b0;
    if (configuration) cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (core) rst_n = 1'b1;
    if (adc) adc_rst_n = 1'b1;
    if (configuration) cfg_rst_n = 1'b1;
  endtask

  // One domain at a time while points flow, the configuration reset in the middle of a read. Without
  // points they come at the end of the stimulus.
  task automatic resets_in_traffic();
    register_traffic();
    wait (points >= POINTS_BEFORE_RESETS || stim_done);
    $display("%0.3f ns: core reset after %0d points", $realtime, points);
    pulse_resets(1'b1, 1'b0, 1'b0);
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("%0.3f ns: ADC reset", $realtime);
    pulse_resets(1'b0, 1'b1, 1'b0);
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("%0.3f ns: configuration reset during a read", $realtime);
    fork
      access(1'b0, ADDR_STATUS, 32'h0);
      begin
        @(posedge cfg_clk);
        #(5.0);
        pulse_resets(1'b0, 1'b0, 1'b1);
      end
    join
    register_traffic();
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    drive_idle();

    $readmemh("stimulus.hex", stim);
    stim_count = int'(stim[0]);
    if (stim_count < 1 || stim_count > STIM_DEPTH) $fatal(1, "stimulus.hex holds %0d cycles", stim_count);

    // power-up: every reset low together for the shortest time allowed
    #(1.0);
    pulse_resets(1'b1, 1'b1, 1'b1);
    core_released = 1'b1;
    cfg_released = 1'b1;
    $display("%0.3f ns: resets released", $realtime);

    fork
      play_stim();
      resets_in_traffic();
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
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

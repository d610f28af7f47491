`timescale 1ns/1ps

module rsmp_tb;

  // SETTINGS
  localparam int LANES = 4;
  localparam int STIM_DEPTH = 32768;
  localparam int POINT_DEPTH = 65536;
  localparam int WRITE_DEPTH = 64;
  localparam int WINDOW = 1024;

  localparam real ADC_PERIOD = 12.5;
  localparam real CFG_PERIOD = 40.0;
  localparam real RESET_LENGTH = 320.0;
  localparam real DRIVE_DELAY = 2.0;
  localparam real WATCHDOG_NS = 4.0e6;

  localparam int HANDSHAKE_LIMIT = 64;      // cfg_clk cycles
  localparam int PREROLL_CYCLES = 26;       // adc_clk cycles, at least the minimum reset
  localparam int QUIET_CYCLES = 1500;       // clk cycles without out_valid that end a case
  localparam int DRAIN_LIMIT = 60000;       // clk cycles after the stimulus
  localparam int AFTER_RESET_CYCLES = 300;  // adc_clk cycles still offered after a reset in traffic
  localparam int HOLD_OFF_WAIT = 1100;      // adc_clk cycles, covers synchronizer, break word and hold-off

  // stall lengths in clk cycles, just under and just over the overload margin of the workload
  localparam int STALL_AT = 1500;
  localparam int STALL_SHORT = 240;
  localparam int STALL_LONG = 270;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_GRID_STEP = 8'h02;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h03;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h04;
  localparam logic [7:0] ADDR_POINT_COUNT = 8'h05;
  localparam logic [7:0] ADDR_SPARE = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h52534D50;
  localparam logic [31:0] GRID_STEP_RESET = 32'h00002000;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h000C0703;
  localparam logic [31:0] LOOP_GAIN_FIELDS = 32'h001F1F1F;
  localparam logic [31:0] STATUS_FIELDS = 32'h00000307;

  localparam logic [31:0] LANE_SKEW = 32'h001;
  localparam logic [31:0] STREAM_BREAK = 32'h002;
  localparam logic [31:0] OVERRUN = 32'h004;
  localparam logic [31:0] LOCKED = 32'h100;
  localparam logic [31:0] STREAM_ACTIVE = 32'h200;

  typedef enum int {CHECK_NONE, CHECK_EXACT, CHECK_ORDERED, CHECK_PREFIX} check_t;
  typedef enum int {READY_HIGH, READY_STALL, READY_RANDOM} ready_t;
  typedef enum int {OVERRUN_NEVER, OVERRUN_ALWAYS, OVERRUN_MAYBE} overrun_t;
  typedef enum int {DISRUPT_NONE, DISRUPT_CORE, DISRUPT_ADC, DISRUPT_CFG, DISRUPT_ALL, DISRUPT_FROZEN} disrupt_t;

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

  // CASE DATA
  logic [75:0] stim [0:STIM_DEPTH];
  logic [63:0] expected [0:POINT_DEPTH];
  logic [39:0] writes [0:WRITE_DEPTH];
  logic [31:0] status_words [0:2];

  string case_name;
  int stim_count;
  int point_count;
  int write_count;
  logic [31:0] case_grid_step;
  logic [31:0] count_base;

  // RUN STATE
  string test;
  int seed;
  real clk_period;
  realtime clk_edge_time;
  realtime cfg_edge_time;
  bit clk_stopped;
  bit core_armed;
  bit cfg_armed;

  check_t check_mode;
  int received;
  int cursor;
  bit diverged;
  realtime strict_until;
  int quiet;

  ready_t ready_mode;
  int stall_at;
  int stall_length;
  int stall_left;
  bit stall_taken;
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

  realtime ack_time;
  int ack_cycles;
  realtime reset_time;
  logic ack_before;
  bit reset_in_cycle;
  bit reset_before;
  bit core_fell_in_cycle;
  bit ack_barred_before;
  logic req_before;
  int reset_recent;
  int core_reset_edges;

  // REPORTING
  function automatic void fail(input string message);
    $display("%0.3f ns: ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, WATCHDOG_NS));
  end

  // Offsets keep the three clocks at unrelated phases that move with +seed.
  function automatic real phase_of(input int salt, input real span);
    return span * real'((((longint'(seed) * 7919 + salt * 104729) % 1000) + 1000) % 1000) / 1000.0;
  endfunction

  // A real falling edge on every reset at the start, so that a random start state is cleared at once.
  initial begin
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    clk_stopped = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 9.62;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    #(1.0 + phase_of(1, clk_period));
    forever begin
      clk = !clk_stopped;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    adc_clk = 1'b0;
    #(3.1 + phase_of(2, ADC_PERIOD));
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(7.3 + phase_of(3, CFG_PERIOD));
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // OUTPUT STREAM
  function automatic void take_point(input logic [63:0] data);
    int index;
    case (check_mode)
      CHECK_NONE: begin
        fail($sformatf("case %s: point %016h given where none is expected", case_name, data));
      end
      CHECK_EXACT: begin
        if (cursor >= point_count)
          fail($sformatf("case %s: point %0d is beyond the %0d expected, got %016h", case_name, cursor, point_count, data));
        if (data !== expected[cursor + 1])
          fail($sformatf("case %s: mismatch at point %0d, expected %016h, got %016h", case_name, cursor,
                         expected[cursor + 1], data));
        cursor++;
      end
      CHECK_ORDERED: begin
        index = cursor;
        while (index < point_count && expected[index + 1] !== data) index++;
        if (index >= point_count)
          fail($sformatf("case %s: point %0d (%016h) is not in the expected sequence after point %0d", case_name,
                         received, data, cursor));
        cursor = index + 1;
      end
      CHECK_PREFIX: begin
        if (!diverged) begin
          if (cursor < point_count && data === expected[cursor + 1]) begin
            cursor++;
          end else if ($realtime < strict_until) begin
            fail($sformatf("case %s: mismatch at point %0d before the reset, expected %016h, got %016h", case_name,
                           cursor, expected[cursor + 1], data));
          end else begin
            diverged = 1'b1;
          end
        end
      end
      default: ;
    endcase
    received++;
  endfunction

  always @(posedge clk) begin
    bit transfer;
    clk_edge_time = $realtime;
    transfer = 1'b0;

    if (rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;

    if (core_armed && rst_n === 1'b1) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid === 1'b1 && $isunknown(out_data)) fail("out_data is unknown while out_valid is high");
    end
    if (core_reset_edges > 2 && out_valid !== 1'b0) fail("out_valid is not low while rst_n is low");

    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      take_point(out_data);
      transfer = 1'b1;
    end
    quiet = (out_valid === 1'b1) ? 0 : quiet + 1;

    if (window_on) begin
      window_sum += int'(transfer) - int'(window_history[window_index]);
      window_history[window_index] = transfer;
      window_index = (window_index + 1) % WINDOW;
      if (window_sum > window_best) window_best = window_sum;
    end
  end

  always @(out_valid or out_data) begin
    if (core_armed && rst_n === 1'b1 && $realtime != clk_edge_time)
      fail($sformatf("out_valid or out_data changed %0.3f ns after a clk edge", $realtime - clk_edge_time));
  end

  stable_while_stalled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (out_valid && !out_ready) |=> (out_valid && $stable(out_data)))
    else fail("out_valid or out_data did not hold while out_ready was low");

  // out_ready changes a little after each clk edge, so any path from it to out_valid shows above.
  always @(posedge clk) begin
    #(1.0);
    case (ready_mode)
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else if (!stall_taken && received >= stall_at) begin
          stall_taken = 1'b1;
          stall_left = stall_length - 1;
          out_ready = 1'b0;
        end else begin
          out_ready = 1'b1;
        end
      end
      READY_RANDOM: begin
        if (burst_left == 0) begin
          out_ready = !out_ready;
          burst_left = out_ready ? 1 + $urandom_range(59) : 1 + $urandom_range(23);
        end
        burst_left--;
      end
      default: out_ready = 1'b1;
    endcase
  end

  // REGISTER PORT CHECKS
  always @(negedge rst_n or negedge cfg_rst_n) reset_in_cycle = 1'b1;
  always @(negedge rst_n) core_fell_in_cycle = 1'b1;

  // The value seen at an edge was set at the edge before, so a rise is judged against the reset window before that.
  always @(posedge cfg_clk) begin
    bit reset_now;
    bit ack_barred;
    cfg_edge_time = $realtime;
    reset_now = reset_in_cycle || rst_n !== 1'b1 || cfg_rst_n !== 1'b1;
    // The request side learns of a core reset at its next edge, so an access finished before the
    // reset may still be acknowledged at the first edge after rst_n falls.
    ack_barred = cfg_rst_n !== 1'b1 || (reset_in_cycle && !core_fell_in_cycle) || (rst_n !== 1'b1 && !core_fell_in_cycle);
    if (cfg_armed) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && ack_before === 1'b0) begin
        if (ack_barred_before)
          fail($sformatf("cfg_ack rose at the cfg_clk edge %0.3f ns after a reset was asserted", $realtime - CFG_PERIOD - reset_time));
        if (req_before !== 1'b1) fail("cfg_ack rose without cfg_req");
      end
      if (cfg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1 && !reset_now && reset_recent == 0)
        fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0) fail($sformatf("cfg_rdata is %08h while cfg_ack is low", cfg_rdata));
    end
    ack_before = cfg_ack;
    req_before = cfg_req;
    reset_before = reset_now;
    ack_barred_before = ack_barred;
    reset_in_cycle = 1'b0;
    core_fell_in_cycle = 1'b0;
    if (reset_now) reset_recent = 4;
    else if (reset_recent > 0) reset_recent--;
  end

  always @(cfg_ack or cfg_rdata) begin
    if (cfg_armed && cfg_rst_n === 1'b1 && $realtime != cfg_edge_time)
      fail($sformatf("cfg_ack or cfg_rdata changed %0.3f ns after a cfg_clk edge", $realtime - cfg_edge_time));
  end

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (3) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (cfg_rst_n === 1'b0);
    wait (cfg_rst_n === 1'b1);
    repeat (3) @(posedge cfg_clk);
    ack_before = cfg_ack;
    cfg_armed = 1'b1;
  end

  // REGISTER ACCESS
  // The request is raised at once, so the caller places it in the cfg_clk cycle it wants. A hold keeps
  // cfg_req high for that many cfg_clk cycles after cfg_ack, which the handshake allows.
  task automatic access_now(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int hold = 0);
    int cycles;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'h0;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) fail($sformatf("no cfg_ack for the access to 0x%02h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    ack_time = $realtime;
    ack_cycles = cycles;
    if (!write && $isunknown(read_data)) fail($sformatf("read of 0x%02h returned %08h", address, read_data));
    repeat (hold) begin
      @(posedge cfg_clk);
      if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack fell while cfg_req was held for the access to 0x%02h", address));
    end
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) fail($sformatf("cfg_ack stayed high after the access to 0x%02h", address));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    access_now(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    access_now(1'b0, address, 32'h0, data);
    if (address == ADDR_STATUS && (data & ~STATUS_FIELDS) != 0)
      fail($sformatf("STATUS reads %08h, with reserved bits set", data));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // RESETS
  task automatic pulse_resets(input bit core, input bit adc, input bit configuration);
    reset_time = $realtime;
    if (core) rst_n = 1'b0;
    if (adc) adc_rst_n = 1'b0;
    if (configuration) cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (core) rst_n = 1'b1;
    if (adc) adc_rst_n = 1'b1;
    if (configuration) cfg_rst_n = 1'b1;
  endtask

  // ADC LANES
  task automatic drive_idle();
    adc_aux_valid = 1'b0;
    adc_meas_valid = '0;
    adc_aux_data = '0;
    adc_meas_data = '0;
  endtask

  task automatic drive_adc(input int cycles, input logic [LANES:0] valids);
    repeat (cycles) begin
      @(posedge adc_clk);
      #(DRIVE_DELAY);
      adc_aux_valid = valids[0];
      adc_meas_valid = valids[LANES:1];
      adc_aux_data = 12'($urandom);
      adc_meas_data = 48'({$urandom, $urandom});
    end
  endtask

  // A flagged cycle has adc_rst_n low at its edge: it falls 10 ns after the edge before the first flagged
  // cycle and rises 5 ns after the last flagged edge, so a run of 26 flagged cycles is exactly 320 ns.
  task automatic play_stim();
    logic [75:0] word;
    bit flagged_before;
    flagged_before = (adc_rst_n === 1'b0);
    for (stim_line = 1; stim_line <= stim_count; stim_line++) begin
      @(posedge adc_clk);
      if (offer_pending) begin
        last_offer_edge = $realtime;
        offer_pending = 1'b0;
      end
      #(DRIVE_DELAY);
      if (stim_line > stop_line) begin
        drive_idle();
        break;
      end
      word = stim[stim_line];
      adc_aux_valid = word[64];
      adc_meas_valid = word[68 +: LANES];
      adc_aux_data = word[59:48];
      adc_meas_data = word[47:0];
      if (word[64] && (&word[68 +: LANES]) && !word[72]) begin
        if (!configured) fail($sformatf("case %s: the register writes were not done before the first sample", case_name));
        if (offered == 0) first_offer_edge = $realtime - DRIVE_DELAY;
        offered++;
        offer_pending = 1'b1;
      end
      if (flagged_before && !word[72]) begin
        #(5.0 - DRIVE_DELAY);
        adc_rst_n = 1'b1;
      end else if (!flagged_before && word[72]) begin
        #(10.0 - DRIVE_DELAY);
        adc_rst_n = 1'b0;
      end
      flagged_before = word[72];
    end
    @(posedge adc_clk);
    if (offer_pending) begin
      last_offer_edge = $realtime;
      offer_pending = 1'b0;
    end
    #(DRIVE_DELAY);
    drive_idle();
    if (flagged_before) begin
      #(5.0 - DRIVE_DELAY);
      adc_rst_n = 1'b1;
    end
  endtask

  // CASES
  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    case_name = name;
    stim[0] = '0;
    expected[0] = '0;
    writes[0] = '0;
    $readmemh({path, ".stim"}, stim);
    $readmemh({path, ".exp"}, expected);
    $readmemh({path, ".cfg"}, writes);
    $readmemh({path, ".sts"}, status_words);
    stim_count = int'(stim[0]);
    point_count = int'(expected[0]);
    write_count = int'(writes[0]);
    if (stim_count < 1 || stim_count > STIM_DEPTH) fail($sformatf("case %s: %0d stimulus cycles", name, stim_count));
    if (point_count < 0 || point_count > POINT_DEPTH) fail($sformatf("case %s: %0d expected points", name, point_count));
    if (write_count < 0 || write_count > WRITE_DEPTH) fail($sformatf("case %s: %0d register writes", name, write_count));
    if (status_words[2] !== 32'(point_count))
      fail($sformatf("case %s: the expected POINT_COUNT %08h disagrees with %0d points", name, status_words[2], point_count));
    case_grid_step = GRID_STEP_RESET;
    for (int index = 1; index <= write_count; index++)
      if (writes[index][39:32] == ADDR_GRID_STEP) case_grid_step = writes[index][31:0];
  endtask

  task automatic configure(input bit power_up);
    if (power_up) begin
      expect_register(ADDR_STATUS, 32'h0, "STATUS after power-up");
      expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after power-up");
      count_base = 32'h0;
    end else begin
      write_register(ADDR_GRID_STEP, GRID_STEP_RESET);
      write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
      write_register(ADDR_STATUS, 32'hFFFFFFFF);
      write_register(ADDR_OVERRUN_COUNT, 32'h0);
      expect_register(ADDR_STATUS, 32'h0, "STATUS cleared before the case");
      expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT cleared before the case");
      read_register(ADDR_POINT_COUNT, count_base);
    end
    for (int index = 1; index <= write_count; index++)
      write_register(writes[index][39:32], writes[index][31:0]);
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

    wait (received >= disrupt_at || stim_line > stim_count);
    if (received < disrupt_at)
      fail($sformatf("case %s: %0d points by the end of the stimulus, the reset in traffic waits for %0d", case_name,
                     received, disrupt_at));
    #(0.7 + phase_of(4, CFG_PERIOD));
    fork
      begin
        if (disrupt_kind == DISRUPT_FROZEN) begin
          @(negedge clk);
          clk_stopped = 1'b1;
        end
        if (core) check_mode = CHECK_NONE;
        if (adc) strict_until = $realtime;
        if (core || adc) stop_line = stim_line + 26 + AFTER_RESET_CYCLES;
        if (disrupt_kind == DISRUPT_FROZEN) begin
          #(DRIVE_DELAY);
          if (out_valid !== 1'b1) fail("out_valid is low just before the frozen reset, so the reset shows nothing");
          reset_time = $realtime;
          rst_n = 1'b0;
          #(DRIVE_DELAY);
          if (out_valid !== 1'b0) fail("out_valid did not fall at once when rst_n fell in scan mode");
          #(RESET_LENGTH - DRIVE_DELAY);
          rst_n = 1'b1;
          #(DRIVE_DELAY);
          clk_stopped = 1'b0;
        end else begin
          pulse_resets(core, adc, configuration);
        end
        released = $realtime;
      end
      begin
        #(RESET_LENGTH - CFG_PERIOD);
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        access_now(1'b0, address, 32'h0, data);
      end
    join
    $display("%0.3f ns: case %s: reset in traffic after %0d points", $realtime, case_name, received);

    if ((core || configuration) && ack_time <= released) fail("a register access was acknowledged before the reset ended");
    if (core && data !== 32'h0) fail($sformatf("STATUS reads %08h just after a core reset", data));
    if (disrupt_kind == DISRUPT_CFG && data !== case_grid_step)
      fail($sformatf("GRID_STEP reads %08h after a configuration reset, expected %08h", data, case_grid_step));
    if (core) begin
      count_base = 32'h0;
      expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after a core reset");
      expect_register(ADDR_GRID_STEP, GRID_STEP_RESET, "GRID_STEP after a core reset");
    end

    // samples offered during and after the reset must not start a stream
    if (core || adc) begin
      wait (stim_line > stop_line || stim_line > stim_count);
      read_register(ADDR_STATUS, data);
      if (data !== (adc && !core ? STREAM_BREAK : 32'h0))
        fail($sformatf("STATUS reads %08h after samples were offered during a reset and its hold-off", data));
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    quiet = 0;
    while (quiet < QUIET_CYCLES || (check_mode == CHECK_EXACT && received < point_count && quiet < 4 * QUIET_CYCLES)) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) fail($sformatf("case %s: output still busy %0d cycles after the stimulus", case_name, waited));
    end
    if (check_mode == CHECK_EXACT && received != point_count)
      fail($sformatf("case %s: %0d points given, %0d expected", case_name, received, point_count));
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
    stop_line = stim_count;
    stim_line = 0;
    stall_taken = 1'b0;
    stall_left = 0;

    // power-up: adc_rst_n low ahead of the case's own flagged cycles, rst_n and cfg_rst_n for the same time
    @(posedge adc_clk);
    #(DRIVE_DELAY);
    drive_idle();
    adc_rst_n = 1'b0;
    if (power_up) begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end
    repeat (PREROLL_CYCLES) @(posedge adc_clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    fork
      play_stim();
      configure(power_up);
      if (disrupt_kind != DISRUPT_NONE) disrupt();
    join
    drain();

    read_register(ADDR_STATUS, status);
    read_register(ADDR_OVERRUN_COUNT, overruns);
    read_register(ADDR_POINT_COUNT, points);
    delta = points - count_base;
    $display("%0.3f ns: case %s: %0d of %0d points, STATUS %08h, OVERRUN_COUNT %0d, POINT_COUNT %0d", $realtime, name,
             received, point_count, status, overruns, delta);
    if (mode == CHECK_PREFIX) $display("%0.3f ns: case %s: %0d points matched before the first difference", $realtime, name, cursor);

    if (disrupt_kind == DISRUPT_CORE || disrupt_kind == DISRUPT_ALL || disrupt_kind == DISRUPT_FROZEN) begin
      if (status !== 32'h0 || overruns !== 32'h0 || points !== 32'h0)
        fail($sformatf("case %s: registers not cleared by the core reset", name));
    end else if (disrupt_kind == DISRUPT_ADC) begin
      if (status !== STREAM_BREAK) fail($sformatf("case %s: STATUS %08h after an ADC reset, expected %08h", name, status, STREAM_BREAK));
      if (overruns !== 32'h0) fail($sformatf("case %s: OVERRUN_COUNT %0d with out_ready high", name, overruns));
      if (delta !== 32'(received)) fail($sformatf("case %s: POINT_COUNT %0d, %0d points given", name, delta, received));
    end else if (overrun_rule == OVERRUN_NEVER || (overrun_rule == OVERRUN_MAYBE && received == point_count)) begin
      if (received != point_count) fail($sformatf("case %s: %0d points given, %0d expected", name, received, point_count));
      if (status !== status_words[0]) fail($sformatf("case %s: STATUS %08h, expected %08h", name, status, status_words[0]));
      if (overruns !== status_words[1])
        fail($sformatf("case %s: OVERRUN_COUNT %0d, expected %0d", name, overruns, status_words[1]));
      if (delta !== status_words[2]) fail($sformatf("case %s: POINT_COUNT %0d, expected %0d", name, delta, status_words[2]));
    end else begin
      if (received >= point_count) fail($sformatf("case %s: no point was lost to the stall", name));
      if (status !== (status_words[0] | OVERRUN))
        fail($sformatf("case %s: STATUS %08h, expected %08h", name, status, status_words[0] | OVERRUN));
      if (overruns == 32'h0) fail($sformatf("case %s: points were lost but OVERRUN_COUNT is 0", name));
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
    if (received != point_count) taken = taken * real'(received) / real'(point_count);
    $display("FIGURE lane_msps %0.3f", taken / seconds / 1.0e6);
    $display("FIGURE points_per_cycle %0.4f", real'(window_best) / real'(WINDOW));
  endtask

  task automatic test_registers();
    logic [31:0] patterns [0:3];
    logic [7:0] unmapped [0:9];
    logic [31:0] data;

    patterns = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000};
    unmapped = '{8'h07, 8'h08, 8'h0F, 8'h10, 8'h40, 8'h41, 8'h42, 8'h80, 8'h86, 8'hFF};
    check_mode = CHECK_NONE;
    case_name = "registers";

    #(RESET_LENGTH + 5.3);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    #(13.9);
    adc_rst_n = 1'b1;

    // register checks run during the hold-off after the ADC reset, in which nothing may be flagged
    fork
      begin
        // reset values
        expect_register(ADDR_ID, ID_VALUE, "ID");
        expect_register(ADDR_STATUS, 32'h0, "STATUS reset value");
        expect_register(ADDR_GRID_STEP, GRID_STEP_RESET, "GRID_STEP reset value");
        expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN reset value");
        expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT reset value");
        expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT reset value");
        expect_register(ADDR_SPARE, 32'h0, "SPARE reset value");
        foreach (unmapped[index]) expect_register(unmapped[index], 32'h0, "unmapped address");

        // read-write registers
        foreach (patterns[index]) begin
          write_register(ADDR_GRID_STEP, patterns[index]);
          write_register(ADDR_LOOP_GAIN, ~patterns[index]);
          write_register(ADDR_SPARE, patterns[index] ^ 32'h0F0F0F0F);
          expect_register(ADDR_GRID_STEP, patterns[index], "GRID_STEP read back");
          expect_register(ADDR_LOOP_GAIN, ~patterns[index] & LOOP_GAIN_FIELDS, "LOOP_GAIN read back");
          expect_register(ADDR_SPARE, patterns[index] ^ 32'h0F0F0F0F, "SPARE read back");
        end

        // read-only registers and unmapped writes
        write_register(ADDR_GRID_STEP, 32'h0);
        write_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET);
        write_register(ADDR_SPARE, 32'h13579BDF);
        write_register(ADDR_ID, 32'h0);
        write_register(ADDR_POINT_COUNT, 32'hFFFFFFFF);
        write_register(ADDR_STATUS, 32'h0);
        foreach (unmapped[index]) write_register(unmapped[index], 32'hFFFFFFFF);
        expect_register(ADDR_ID, ID_VALUE, "ID after writes");
        expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after a write");
        expect_register(ADDR_STATUS, 32'h0, "STATUS after a write of 0");
        expect_register(ADDR_GRID_STEP, 32'h0, "GRID_STEP after unmapped writes");
        expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after unmapped writes");
        expect_register(ADDR_SPARE, 32'h13579BDF, "SPARE after unmapped writes");
        foreach (unmapped[index]) expect_register(unmapped[index], 32'h0, "unmapped address after a write");
      end
      begin
        drive_adc(40, 5'b00000);
        drive_adc(100, 5'b11111);
        drive_adc(1, 5'b10101);
        drive_adc(HOLD_OFF_WAIT - 141, 5'b00000);
      end
    join
    expect_register(ADDR_STATUS, 32'h0, "STATUS after samples in the hold-off");

    // a stream ended by unequal valids
    fork
      drive_adc(400, 5'b11111);
      begin
        drive_adc(200, 5'b00000);
        read_register(ADDR_STATUS, data);
        if ((data & STREAM_ACTIVE) == 0) fail($sformatf("STATUS %08h during a stream lacks STREAM_ACTIVE", data));
        write_register(ADDR_STATUS, LOCKED | STREAM_ACTIVE);
        read_register(ADDR_STATUS, data);
        if ((data & STREAM_ACTIVE) == 0) fail($sformatf("STATUS %08h: a write cleared STREAM_ACTIVE", data));
      end
    join
    drive_adc(1, 5'b01111);
    drive_adc(1, 5'b00000);
    drive_adc(20, 5'b00000);
    expect_register(ADDR_STATUS, LANE_SKEW | STREAM_BREAK, "STATUS after unequal valids");
    write_register(ADDR_STATUS, LANE_SKEW);
    expect_register(ADDR_STATUS, STREAM_BREAK, "STATUS after clearing LANE_SKEW");
    write_register(ADDR_STATUS, STREAM_BREAK | OVERRUN | 32'h8);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing STREAM_BREAK");
    drive_adc(HOLD_OFF_WAIT, 5'b00000);

    // a stream ended by valids low
    drive_adc(300, 5'b11111);
    drive_adc(20, 5'b00000);
    expect_register(ADDR_STATUS, STREAM_BREAK, "STATUS after a stream end");
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");
    drive_adc(HOLD_OFF_WAIT, 5'b00000);

    // a stream that ends while the request of a clearing write is still held
    fork
      begin
        drive_adc(300, 5'b11111);
        drive_adc(20, 5'b00000);
      end
      begin
        repeat (100) @(posedge adc_clk);
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        access_now(1'b1, ADDR_STATUS, 32'hFFFFFFFF, data, 100);
      end
    join
    expect_register(ADDR_STATUS, STREAM_BREAK, "STATUS after a stream end during a held clearing write");
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");
    drive_adc(HOLD_OFF_WAIT, 5'b00000);

    // unequal valids with no stream running
    drive_adc(1, 5'b11110);
    drive_adc(20, 5'b00000);
    read_register(ADDR_STATUS, data);
    if ((data & (LANE_SKEW | OVERRUN | LOCKED | STREAM_ACTIVE)) !== LANE_SKEW)
      fail($sformatf("STATUS %08h after unequal valids outside a stream", data));
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");

    write_register(ADDR_OVERRUN_COUNT, 32'h1);
    expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
    expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT with GRID_STEP 0");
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
    if (write) write_register(ADDR_SPARE, ~marker);
    else write_register(ADDR_GRID_STEP, marker);

    @(posedge cfg_clk);
    fork
      begin
        #(10.0 * CFG_PERIOD + real'(offset) * CFG_PERIOD + 6.0 + real'(((offset + 20) * 7 + kind * 11 + seed) % 29));
        pulse_resets(core, kind == 2, kind != 0);
        released = $realtime;
      end
      begin
        #(10.0 * CFG_PERIOD + DRIVE_DELAY);
        access_now(write, write ? ADDR_SPARE : ADDR_GRID_STEP, marker, data);
        acknowledged = ack_time;
      end
    join
    repeat (4) @(posedge cfg_clk);

    if (!write) begin
      if (data !== ((core && acknowledged > released) ? GRID_STEP_RESET : marker))
        fail($sformatf("reset kind %0d at cycle %0d of a read: GRID_STEP reads %08h", kind, offset, data));
    end else begin
      expect_register(ADDR_SPARE, (core && acknowledged < released) ? 32'h0 : marker,
                      $sformatf("reset kind %0d at cycle %0d of a write", kind, offset));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    realtime core_release;

    check_mode = CHECK_NONE;
    case_name = "resets";

    // power-up: cfg side first, and a request raised in its first cycle waits for the core
    fork
      begin
        #(RESET_LENGTH + phase_of(5, CFG_PERIOD));
        cfg_rst_n = 1'b1;
      end
      begin
        #(RESET_LENGTH + 17.1);
        adc_rst_n = 1'b1;
      end
      begin
        #(2.0 * RESET_LENGTH + phase_of(6, CFG_PERIOD));
        rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        wait (cfg_rst_n === 1'b1);
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        access_now(1'b0, ADDR_ID, 32'h0, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h after power-up", data));
        if (ack_time <= core_release) fail("a request was acknowledged while the core was in reset");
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
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS before the hold-off probe");

    @(posedge adc_clk);
    #(5.0);
    reset_time = $realtime;
    if (core) rst_n = 1'b0;
    else adc_rst_n = 1'b0;
    repeat (26) @(posedge adc_clk);
    #(5.0);
    rst_n = 1'b1;
    adc_rst_n = 1'b1;

    drive_adc(1023, 5'b00000);
    drive_adc(1, 5'b00110);
    drive_adc(1, 5'b11111);
    drive_adc(20, 5'b00000);
    expect_register(ADDR_STATUS, STREAM_BREAK,
                    $sformatf("STATUS after a skew and a sample at the end of the hold-off after %s", what));
    drive_adc(HOLD_OFF_WAIT, 5'b00000);
  endtask

  task automatic test_scan_capture();
    logic [31:0] data;
    int slowest;

    // values that the reset must clear
    write_register(ADDR_GRID_STEP, 32'h00003A00);
    write_register(ADDR_LOOP_GAIN, 32'h00050402);
    write_register(ADDR_SPARE, 32'h2468ACE1);
    read_register(ADDR_POINT_COUNT, data);
    if (data == 32'h0) fail("POINT_COUNT is 0 before the scan-mode reset, so the reset shows nothing");

    // every reset with clk stopped, and scan_mode raised while they are low
    @(negedge clk);
    clk_stopped = 1'b1;
    fork
      pulse_resets(1'b1, 1'b1, 1'b1);
      begin
        #(RESET_LENGTH / 2.0);
        scan_mode = 1'b1;
        scan_en = 1'b0;
      end
    join
    #(DRIVE_DELAY);
    clk_stopped = 1'b0;
    expect_register(ADDR_ID, ID_VALUE, "ID in scan mode");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a reset with clk stopped");
    expect_register(ADDR_GRID_STEP, GRID_STEP_RESET, "GRID_STEP after a reset with clk stopped");
    expect_register(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN after a reset with clk stopped");
    expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a reset with clk stopped");
    expect_register(ADDR_POINT_COUNT, 32'h0, "POINT_COUNT after a reset with clk stopped");
    expect_register(ADDR_SPARE, 32'h0, "SPARE after a reset with clk stopped");

    // a request held across a configuration reset is as fast as any other
    slowest = 0;
    repeat (8) begin
      read_register(ADDR_ID, data);
      if (ack_cycles > slowest) slowest = ack_cycles;
    end
    @(posedge cfg_clk);
    #(5.0);
    fork
      pulse_resets(1'b0, 1'b0, 1'b1);
      begin
        repeat (8) @(posedge cfg_clk);
        #(DRIVE_DELAY);
        access_now(1'b0, ADDR_SPARE, 32'h0, data);
      end
    join
    if (data !== 32'h0) fail($sformatf("SPARE reads %08h across a configuration reset", data));
    if (ack_cycles > slowest)
      fail($sformatf("the access held across the configuration reset took %0d cfg_clk cycles, others at most %0d",
                     ack_cycles, slowest));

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

  task automatic test_stall(input bit long_stall);
    logic [31:0] data;
    ready_mode = READY_STALL;
    if (!$value$plusargs("stall_at=%d", stall_at)) stall_at = STALL_AT;
    if (!$value$plusargs("stall=%d", stall_length)) stall_length = long_stall ? STALL_LONG : STALL_SHORT;
    if (long_stall) begin
      run_case("workload", 1'b1, CHECK_ORDERED, OVERRUN_ALWAYS);
      read_register(ADDR_STATUS, data);
      write_register(ADDR_STATUS, OVERRUN);
      expect_register(ADDR_STATUS, data & ~OVERRUN, "STATUS after clearing OVERRUN");
      write_register(ADDR_OVERRUN_COUNT, 32'hFFFFFFFF);
      expect_register(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
    end else begin
      run_case("workload", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
    end
    $display("%0.3f ns: stall of %0d cycles after %0d points", $realtime, stall_length, stall_at);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    out_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    core_armed = 1'b0;
    cfg_armed = 1'b0;
    check_mode = CHECK_NONE;
    received = 0;
    quiet = 0;
    ready_mode = READY_HIGH;
    stall_taken = 1'b0;
    stall_left = 0;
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
    clk_edge_time = 0;
    reset_time = 0;
    cfg_edge_time = 0;
    stim_line = 0;
    stop_line = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);

    case (test)
      "workload": begin
        window_on = 1'b1;
        run_case("workload", 1'b1, CHECK_EXACT, OVERRUN_NEVER);
        report_figures();
      end
      "breaks", "short", "wrap", "gains", "saturate": begin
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

    $display("BENCH PASS");
    $finish;
  end

endmodule

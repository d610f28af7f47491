`timescale 1ns/1ps

module rsmp_tb_driver;

  import rsmp_tb_pkg::*;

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

  rsmp dut (.*);

  // CLOCKS
  real clk_period = CLK_PERIOD;
  bit  clk_stopped = 1'b0;

  rsmp_tb_clock core_clock (.stop(clk_stopped), .clock(clk));
  rsmp_tb_clock adc_clock (.stop(1'b0), .clock(adc_clk));
  rsmp_tb_clock cfg_clock (.stop(1'b0), .clock(cfg_clk));

  task automatic start_clocks(input real clk_offset, input real adc_offset, input real cfg_offset);
    clk_period = core_period();
    core_clock.start(clk_period, clk_offset);
    adc_clock.start(ADC_PERIOD, adc_offset);
    cfg_clock.start(CFG_PERIOD, cfg_offset);
  endtask

  // IDLE INPUTS
  task automatic drive_idle();
    adc_aux_valid = 1'b0;
    adc_meas_valid = '0;
    adc_aux_data = '0;
    adc_meas_data = '0;
  endtask

  task automatic drive_quiet();
    out_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
  endtask

  // RESETS
  realtime reset_time;

  task automatic set_resets(input logic level);
    rst_n = level;
    adc_rst_n = level;
    cfg_rst_n = level;
  endtask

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
  // cycle (2 ns where that cycle is marked early) and rises 5 ns after the last flagged edge, so a run of
  // 26 flagged cycles is exactly 320 ns. A word is played DRIVE_DELAY after the edge that opens its cycle.
  bit reset_flagged = 1'b0;

  task automatic begin_play();
    reset_flagged = (adc_rst_n === 1'b0);
  endtask

  task automatic play_word(input logic [75:0] word);
    adc_aux_valid = word[STIM_AUX_VALID];
    adc_meas_valid = word[STIM_MEAS_VALID +: LANES];
    adc_aux_data = word[STIM_AUX_DATA +: 12];
    adc_meas_data = word[12*LANES-1:0];
    if (reset_flagged && !word[STIM_RESET]) begin
      #(5.0 - DRIVE_DELAY);
      adc_rst_n = 1'b1;
    end else if (!reset_flagged && word[STIM_RESET]) begin
      #(word[STIM_RESET_EARLY] ? 0.0 : 10.0 - DRIVE_DELAY);
      adc_rst_n = 1'b0;
    end
    reset_flagged = word[STIM_RESET];
  endtask

  task automatic end_play();
    drive_idle();
    if (reset_flagged) begin
      #(5.0 - DRIVE_DELAY);
      adc_rst_n = 1'b1;
      reset_flagged = 1'b0;
    end
  endtask

  function automatic bit is_sample(input logic [75:0] word);
    return word[STIM_AUX_VALID] && (&word[STIM_MEAS_VALID +: LANES]) && !word[STIM_RESET];
  endfunction

  // REGISTER ACCESS
  // The request is raised at once, so the caller places it in the cfg_clk cycle it wants. A hold keeps
  // cfg_req high for that many cfg_clk cycles after cfg_ack, which the handshake allows. With
  // give_up set, a handshake that stalls is dropped after the limit instead of failing the run.
  bit      give_up = 1'b0;
  realtime ack_time;
  int      ack_cycles;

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
      if (cycles >= HANDSHAKE_LIMIT && give_up) break;
      if (cycles > HANDSHAKE_LIMIT) fail($sformatf("no cfg_ack for the access to 0x%02h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    ack_time = $realtime;
    ack_cycles = cycles;
    if (!write && !give_up && $isunknown(read_data)) fail($sformatf("read of 0x%02h returned %08h", address, read_data));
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
      if (cycles >= HANDSHAKE_LIMIT && give_up) break;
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
    if (address == ADDR_STATUS && !give_up && (data & ~STATUS_FIELDS) != 0)
      fail($sformatf("STATUS reads %08h, with reserved bits set", data));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // CASES
  // Each file of a case holds its word count first.
  logic [75:0] stim [0:STIM_DEPTH];
  logic [63:0] expected [0:POINT_DEPTH];
  logic [39:0] writes [0:WRITE_DEPTH];
  logic [31:0] status_words [0:2];

  string case_name;
  int    stim_count;
  int    point_count;
  int    write_count;

  // Stream and interval of every expected point, and each stream's length, from the model's trace.
  logic [39:0]  trace [0:POINT_DEPTH];
  logic [159:0] streams [0:STREAM_DEPTH];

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
    trace[0] = '0;
    streams[0] = '0;
    $readmemh({path, ".trace"}, trace);
    $readmemh({path, ".streams"}, streams);
    stim_count = int'(stim[0]);
    point_count = int'(expected[0]);
    write_count = int'(writes[0]);
    if (stim_count < 1 || stim_count > STIM_DEPTH) fail($sformatf("case %s: %0d stimulus cycles", name, stim_count));
    if (point_count < 0 || point_count > POINT_DEPTH) fail($sformatf("case %s: %0d expected points", name, point_count));
    if (write_count < 0 || write_count > WRITE_DEPTH) fail($sformatf("case %s: %0d register writes", name, write_count));
    if (status_words[2] !== 32'(point_count))
      fail($sformatf("case %s: the expected POINT_COUNT %08h disagrees with %0d points", name, status_words[2], point_count));
    if (int'(trace[0]) != point_count) fail($sformatf("case %s: %0d trace lines for %0d points", name, int'(trace[0]), point_count));
    if (int'(streams[0]) < 1 || int'(streams[0]) > STREAM_DEPTH) fail($sformatf("case %s: %0d streams", name, int'(streams[0])));
  endtask

  // Stream and block of expected point number point (from 0), as stream * 65536 + block. Block k
  // serves intervals 224k to 224k+223, and the last pass's block every interval after the last normal
  // pass.
  function automatic int point_block(input int point);
    int stream;
    int interval;
    int length;
    int passes;
    stream = int'(trace[point + 1][39:32]);
    interval = int'(trace[point + 1][31:16]);
    if (stream >= int'(streams[0])) fail($sformatf("case %s: point %0d lies in stream %0d of %0d", case_name, point, stream, int'(streams[0])));
    length = int'(streams[stream + 1][127:96]);
    passes = (length < PASS_LENGTH) ? 0 : (length - PASS_LENGTH) / BLOCK + 1;
    return stream * 65536 + ((interval / BLOCK < passes) ? interval / BLOCK : passes);
  endfunction

endmodule

`timescale 1ns/1ps

package rsmp_tb_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int BLOCK = 224;                // intervals of a normal block
  localparam int PASS_LENGTH = 256;
  localparam int STIM_DEPTH = 32768;
  localparam int STREAM_DEPTH = 16;
  localparam int POINT_DEPTH = 65536;
  localparam int WRITE_DEPTH = 64;

  // TIMING
  localparam real CLK_PERIOD = 9.62;
  localparam real ADC_PERIOD = 12.5;
  localparam real CFG_PERIOD = 40.0;
  localparam real RESET_LENGTH = 320.0;     // the shortest reset allowed
  localparam real DRIVE_DELAY = 2.0;        // ns from a clock edge to the inputs it launches
  localparam int HANDSHAKE_LIMIT = 64;      // cfg_clk cycles
  localparam int PREROLL_CYCLES = 26;       // adc_clk cycles, at least the minimum reset

  // STIMULUS WORD
  localparam int STIM_AUX_DATA = 48;
  localparam int STIM_AUX_VALID = 64;
  localparam int STIM_MEAS_VALID = 68;
  localparam int STIM_RESET = 72;
  localparam int STIM_RESET_EARLY = 73;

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

  // REPORTING
  // The simulator ends the run only at the end of the time step, so the process that failed may still
  // reach the end of its test, which then must not claim a pass.
  bit failed = 1'b0;

  function automatic void fail(input string message);
    $display("%0.3f ns: ERROR %s", $realtime, message);
    if (!failed) $display("BENCH FAIL");
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void pass();
    if (!failed) $display("BENCH PASS");
    $finish;
  endfunction

  // Core clock period of the run; sign-off gives it as +period_ns.
  function automatic real core_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = CLK_PERIOD;
    return period;
  endfunction

endpackage

`timescale 1ns/1ps

module rsmp_scan_tb;

  localparam real PERIOD = 40.0;
  localparam int DEPTH = 4096;

  logic        shift_clock;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        out_valid;
  logic [63:0] out_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic [15:0] pattern [0:DEPTH];      // word 0 holds the number of shift cycles
  logic [15:0] observed [0:DEPTH-1];
  int cycles;

  // Resets stay inactive: in scan mode they come straight from the pins.
  rsmp dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .adc_clk        (shift_clock),
    .adc_rst_n      (1'b1),
    .adc_aux_valid  (1'b0),
    .adc_aux_data   (12'd0),
    .adc_meas_valid (4'd0),
    .adc_meas_data  (48'd0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (1'b1),
    .cfg_clk        (shift_clock),
    .cfg_rst_n      (1'b1),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (8'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    shift_clock = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      shift_clock = ~shift_clock;
    end
  end

  // SHIFT
  // Bits go in and come out at the falling edge, half a period from the capturing edge, so the
  // output taken while bit n goes in is the bit that went in as many cycles earlier as the chain has flops.
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $readmemh("pattern.hex", pattern);
    cycles = int'(pattern[0]);
    if (cycles < 1 || cycles > DEPTH) $fatal(1, "pattern.hex asks for %0d shift cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle + 1];
    end
    $writememb("observed.bin", observed, 0, cycles - 1);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule

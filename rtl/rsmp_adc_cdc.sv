// Crossing of the ADC samples from adc_clk into the core clock.
module rsmp_adc_cdc #(
  parameter int LANES = 4
) (
  // ADC side
  input  logic                  adc_clk,
  input  logic                  adc_rst_n,
  input  logic                  adc_aux_valid,
  input  logic [11:0]           adc_aux_data,
  input  logic [LANES-1:0]      adc_meas_valid,
  input  logic [12*LANES-1:0]   adc_meas_data,

  // core side
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  output logic                  word_valid,
  output logic [1:0]            word_kind,
  output logic [11:0]           word_aux,
  output logic [12*LANES-1:0]   word_meas
);

  localparam int WIDTH = 2 + 12 + 12 * LANES;
  localparam int DEPTH = 8;
  localparam int POINTER = 4;              // three address bits and a wrap bit
  localparam logic [10:0] HOLD_OFF = 11'd1024;

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_BREAK = 2'd1;
  localparam logic [1:0] KIND_SKEW = 2'd3;

  // WRITE SIDE RESETS
  logic adc_reset_n;                       // adc_rst_n on adc_clk
  logic core_reset_n;                      // core reset on adc_clk
  logic write_reset_n;

  rsmp_reset_sync u_adc_reset (
    .clk         (adc_clk),
    .reset_in_n  (adc_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (adc_reset_n)
  );

  rsmp_reset_sync u_core_reset (
    .clk         (adc_clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  assign write_reset_n = adc_reset_n && core_reset_n;

  // EDGE CLASSIFICATION
  logic all_high;
  logic all_low;

  assign all_high = adc_aux_valid && (&adc_meas_valid);
  assign all_low = !adc_aux_valid && !(|adc_meas_valid);

  // WRITE-SIDE STATE
  logic        armed;                      // the break word of the last reset is out
  logic        running;
  logic [10:0] hold_count;
  logic        write_now;
  logic [1:0]  write_kind;

  always_comb begin
    write_now = 1'b0;
    write_kind = KIND_BREAK;
    if (!armed) begin
      write_now = 1'b1;
    end else if (hold_count != '0) begin
      write_now = 1'b0;
    end else if (all_high) begin
      write_now = 1'b1;
      write_kind = KIND_SAMPLE;
    end else if (!all_low) begin
      write_now = 1'b1;
      write_kind = KIND_SKEW;
    end else if (running) begin
      write_now = 1'b1;
    end
  end

  always_ff @(posedge adc_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      hold_count <= '0;
    end else begin
      armed <= 1'b1;
      if (write_now && write_kind[0]) begin
        running <= 1'b0;
        hold_count <= HOLD_OFF;
      end else begin
        if (write_now) begin
          running <= 1'b1;
        end
        if (hold_count != '0) begin
          hold_count <= hold_count - 1'b1;
        end
      end
    end
  end

  // WRITE STAGE
  // The FIFO pointer survives an ADC reset, so its enable comes from a flop
  // that samples the reset as data instead of being cleared by it. An ADC
  // reset that lands near an edge then either commits the word decided at
  // that edge or drops it, but never updates half of the pointer.
  logic             write_request;
  logic [WIDTH-1:0] write_word;

  always_ff @(posedge adc_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= write_now && write_reset_n;
    end
  end

  always_ff @(posedge adc_clk) begin
    write_word <= {write_kind, adc_aux_data, adc_meas_data};
  end

  // FIFO STORAGE AND WRITE POINTER
  logic [WIDTH-1:0]   storage [DEPTH];
  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] write_binary_next;

  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge adc_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_request) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (write_request) begin
      storage[write_binary[POINTER-2:0]] <= write_word;
    end
  end

  // READ SIDE
  // The reader takes one word a cycle, faster than the 80 MS/s writer, so
  // the FIFO cannot fill and the writer has no full check.
  logic [POINTER-1:0] write_gray_core;
  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] read_gray;
  logic               not_empty;
  logic [WIDTH-1:0]   read_word;

  rsmp_sync #(
    .WIDTH (POINTER)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign read_gray = read_binary ^ (read_binary >> 1);
  assign not_empty = write_gray_core != read_gray;
  assign read_word = storage[read_binary[POINTER-2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= not_empty;
      if (not_empty) begin
        read_binary <= read_binary + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (not_empty) begin
      {word_kind, word_aux, word_meas} <= read_word;
    end
  end

endmodule

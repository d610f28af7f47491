// Output FIFO of 256 points in SRAM with a flop prefetch queue.
module rsmp_out_fifo #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic [16*LANES-1:0] in_data,
  output logic [8:0]          free_slots,
  output logic                out_valid,
  output logic [16*LANES-1:0] out_data,
  input  logic                out_ready
);

  localparam int WIDTH = 16 * LANES;
  localparam int MACROS = (LANES + 1) / 2;
  localparam int QUEUE = 4;
  localparam logic [2:0] QUEUE_LIMIT = 3'(QUEUE);
  localparam logic [8:0] CAPACITY = 9'd256;

  // SRAM WRITE AND READ POINTERS
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       sram_not_empty;
  logic       read_issue;

  assign sram_not_empty = write_pointer != read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // MACROS
  // A read is issued only for an entry written in an earlier cycle, and a
  // write never meets a stored entry because free_slots keeps the total at
  // 256 or below, so the two ports never share an address in one cycle.
  logic [32*MACROS-1:0] write_data;
  logic [32*MACROS-1:0] read_data;

  assign write_data = {{(32 * MACROS - WIDTH){1'b0}}, in_data};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rsmp_sram_256x32 u_sram (
      .clk           (clk),
      .write_enable  (in_valid),
      .write_address (write_pointer[7:0]),
      .write_data    (write_data[32*m +: 32]),
      .read_enable   (read_issue),
      .read_address  (read_pointer[7:0]),
      .read_data     (read_data[32*m +: 32])
    );
  end

  // READ CAPTURE
  // Taken at every edge with nothing in front, because the macro holds its
  // read data only until the rising edge after the read.
  logic                 read_pending;  // read issued, data at the next edge
  logic                 capture_valid;
  logic [32*MACROS-1:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      capture_valid <= read_pending;
    end
  end

  // QUEUE CLOCK GATE
  // The capture and queue registers need the clock only while a read is in
  // flight or the queue holds a point. The enable comes from flops alone, so
  // out_ready reaches no gate either.
  logic queue_clk;

  rsmp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (read_pending || capture_valid || out_valid),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    capture_data <= read_data;
  end

  // PREFETCH QUEUE
  // Entry 0 drives out_data. A read is issued only if the queue has room for
  // it and for both reads in flight without counting this cycle's transfer,
  // so out_ready reaches no macro pin. Four entries keep one point a cycle.
  logic [WIDTH-1:0] entry [QUEUE];
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic [2:0]       queue_committed;
  logic             pop;

  assign pop = out_valid && out_ready;
  assign queue_committed = queue_count + read_pending + capture_valid;
  assign read_issue = sram_not_empty && queue_committed < QUEUE_LIMIT;
  assign queue_count_next = queue_count + capture_valid - pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      out_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      out_valid <= queue_count_next != '0;
    end
  end

  // Each entry shifts down on a transfer and takes the captured word at the
  // first free place.
  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (pop) begin
        if (capture_valid && 3'(i) == queue_count - 3'd1) begin
          entry[i] <= capture_data[WIDTH-1:0];
        end else if (i < QUEUE - 1) begin
          entry[i] <= entry[i+1];
        end
      end else if (capture_valid && 3'(i) == queue_count) begin
        entry[i] <= capture_data[WIDTH-1:0];
      end
    end
  end

  assign out_data = entry[0];

  // FREE SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= CAPACITY;
    end else begin
      free_slots <= free_slots - in_valid + pop;
    end
  end

endmodule

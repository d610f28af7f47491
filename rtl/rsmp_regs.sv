// Register file and its four-phase port from cfg_clk.
module rsmp_regs (
  // configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic [31:0] grid_step,
  output logic [4:0]  gain_phase,
  output logic [4:0]  gain_frequency,
  output logic [4:0]  gain_chirp,
  output logic [31:0] spare,
  input  logic        set_lane_skew,
  input  logic        set_stream_break,
  input  logic        set_overrun,
  input  logic        point_written,
  input  logic        locked,
  input  logic        stream_active
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_GRID_STEP = 8'h02;
  localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h03;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_POINT_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_SPARE = 8'h06;

  localparam logic [31:0] DESIGN_ID = 32'h5253_4D50;

  // RESETS
  logic cfg_reset_n;                 // own reset of the request side
  logic core_reset_cfg_n;            // core reset on cfg_clk
  logic cfg_reset_core_n;            // configuration reset on clk

  rsmp_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (cfg_reset_n)
  );

  rsmp_reset_sync u_core_reset_cfg (
    .clk         (cfg_clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_cfg_n)
  );

  rsmp_reset_sync u_cfg_reset_core (
    .clk         (clk),
    .reset_in_n  (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (cfg_reset_core_n)
  );

  // REQUEST SIDE
  // The core reset clears this side at a cfg_clk edge, so that cfg_ack never
  // changes between edges because of it. core_clear samples it in one flop,
  // so that cfg_ack and cfg_rdata clear at the same edge.
  logic        core_clear;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_cfg;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_wdata;
  logic [31:0] read_data;
  logic        start;

  rsmp_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_cfg)
  );

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      core_clear <= 1'b0;
    end else begin
      core_clear <= !core_reset_cfg_n;
    end
  end

  assign start = cfg_req && !request && !cfg_ack && !acknowledge_cfg && core_reset_cfg_n;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (core_clear) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (cfg_ack && !cfg_req) begin
        request <= 1'b0;
      end

      if (request && acknowledge_cfg && !cfg_ack) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end else if (!request && !acknowledge_cfg && cfg_ack) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= '0;
      end
    end
  end

  // The core side reads these only while request is high, and they are
  // kept through a reset so that a write under way cannot change.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_write <= cfg_write;
      held_address <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // CORE SIDE HANDSHAKE
  logic request_core;
  logic access;                      // one cycle: the access is made at its end
  logic access_write;
  logic access_read;

  rsmp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  // access samples the configuration reset as data and is cleared only by
  // the core reset, so that a configuration reset near a clk edge either
  // makes the whole write or none of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= request_core && !acknowledge && !access && cfg_reset_core_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!cfg_reset_core_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  assign access_write = access && held_write;
  assign access_read = access && !held_write;

  // REGISTER FILE
  logic [2:0]  status_sticky;        // LANE_SKEW, STREAM_BREAK, OVERRUN
  logic [15:0] overrun_count;
  logic [31:0] point_count;
  logic [2:0]  status_set;
  logic [2:0]  status_clear;

  assign status_set = {set_overrun, set_stream_break, set_lane_skew};
  assign status_clear = (access_write && held_address == ADDRESS_STATUS) ? held_wdata[2:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_step <= 32'h0000_2000;
      gain_phase <= 5'd3;
      gain_frequency <= 5'd7;
      gain_chirp <= 5'd12;
      spare <= '0;
    end else if (access_write) begin
      case (held_address)
        ADDRESS_GRID_STEP: begin
          grid_step <= held_wdata;
        end
        ADDRESS_LOOP_GAIN: begin
          gain_phase <= held_wdata[4:0];
          gain_frequency <= held_wdata[12:8];
          gain_chirp <= held_wdata[20:16];
        end
        ADDRESS_SPARE: begin
          spare <= held_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Setting wins over a write of 1 in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (access_write && held_address == ADDRESS_OVERRUN_COUNT) begin
      overrun_count <= {15'd0, set_overrun};
    end else if (set_overrun && overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= '0;
    end else if (point_written) begin
      point_count <= point_count + 1'b1;
    end
  end

  // READ DATA
  // Reads see the values before the updates of their own cycle.
  logic [31:0] read_value;

  always_comb begin
    case (held_address)
      ADDRESS_ID: read_value = DESIGN_ID;
      ADDRESS_STATUS: read_value = {22'd0, stream_active, locked, 5'd0, status_sticky};
      ADDRESS_GRID_STEP: read_value = grid_step;
      ADDRESS_LOOP_GAIN: read_value = {11'd0, gain_chirp, 3'd0, gain_frequency, 3'd0, gain_phase};
      ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
      ADDRESS_POINT_COUNT: read_value = point_count;
      ADDRESS_SPARE: read_value = spare;
      default: read_value = '0;
    endcase
  end

  // read_data has no reset, so that a core reset just after an access
  // cannot change it while the request side is taking it.
  always_ff @(posedge clk) begin
    if (access_read) begin
      read_data <= read_value;
    end else if (access_write) begin
      read_data <= '0;
    end
  end

endmodule

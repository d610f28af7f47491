`timescale 1ns/1ps

module rsmp_gating_probe (
  input logic watched
);

  int index = -1;

  initial index = rsmp_gating_pkg::enrol($sformatf("%m"), watched);

  always @(watched) begin
    if (index >= 0) rsmp_gating_pkg::note(index, watched);
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_1 rsmp_gating_probe u_gating_probe (.watched(GCLK));
bind rsmp_clock_gate rsmp_gating_probe u_gating_probe (.watched(gated_clk));
bind rsmp_reset_leaf rsmp_gating_probe u_gating_probe (.watched(reset_out_n));

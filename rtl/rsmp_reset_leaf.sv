// Local release stage of the core reset, placed beside the unit that it resets.
module rsmp_reset_leaf (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic release_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_n <= 1'b0;
    end else begin
      release_n <= 1'b1;
    end
  end

  // Scan drives every reset from its pin.
  assign reset_out_n = scan_mode ? reset_in_n : release_n;

endmodule

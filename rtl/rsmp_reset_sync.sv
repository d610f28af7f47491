// Reset synchronizer with asynchronous assertion and two-edge release.
module rsmp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic capture;
  logic release_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      capture <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_n <= capture;
    end
  end

  // Scan drives every reset from its pin.
  assign reset_out_n = scan_mode ? reset_in_n : release_n;

endmodule

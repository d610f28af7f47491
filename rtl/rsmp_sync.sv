// Two-stage synchronizer for levels and Gray-coded pointers.
module rsmp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;     // first stage, may go metastable

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      data_out <= '0;
    end else begin
      capture <= data_in;
      data_out <= capture;
    end
  end

endmodule

`timescale 1ns/1ps

module rsmp_tb_clock (
  input  logic stop,                        // holds the clock low from its next rising edge
  output logic clock
);

  real period = 10.0;
  real offset = 0.0;
  bit  running = 1'b0;

  task automatic start(input real new_period, input real new_offset);
    period = new_period;
    offset = new_offset;
    running = 1'b1;
  endtask

  initial begin
    clock = 1'b0;
    wait (running);
    #(offset);
    forever begin
      clock = !stop;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  end

endmodule

`timescale 1ns/1ps

// Each probe enrols under its own hierarchical name, so the white-box bench finds the release flops
// and clock gates without naming paths inside dut. A flattened netlist keeps only the gate cells.
package rsmp_gating_pkg;

  localparam int SLOTS = 32;

  int      count;
  string   paths [SLOTS];
  logic    level [SLOTS];
  int      rises [SLOTS];
  realtime rise_time [SLOTS];

  function automatic int enrol(input string path, input logic value);
    if (count >= SLOTS) return -1;
    paths[count] = path;
    level[count] = value;
    rises[count] = 0;
    rise_time[count] = 0;
    count++;
    return count - 1;
  endfunction

  function automatic void note(input int index, input logic value);
    level[index] = value;
    if (value === 1'b1) begin
      rises[index]++;
      rise_time[index] = $realtime;
    end
  endfunction

endpackage

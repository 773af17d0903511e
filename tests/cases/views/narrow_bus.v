// Netlist ports of a small block, against which narrow_bus.lef and
// narrow_bus.lib are wrong: data is one bit short and ready is an input in
// the LEF, and the Liberty's data bus is three bits wide.
module slx_top (clk_core, data, ready);
  input clk_core;
  input [3:0] data;
  output ready;
endmodule

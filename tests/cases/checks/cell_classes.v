// Synthesized netlist of the small layout in cell_classes.def: one inverter.
module cpr (eq_data, dm_data);
  input [0:0] eq_data;
  output [0:0] dm_data;
  wire net1;
  INVx1_ASAP7_75t_R _1_ (.A(net1), .Y(dm_data[0]));
endmodule

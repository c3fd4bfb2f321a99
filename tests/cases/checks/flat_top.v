module flat_top (clk, eq_data, dm_data);
  input clk;
  input eq_data;
  output dm_data;
  wire clk_leaf;
  wire late0;
  wire late1;
  wire held;
  wire turned;
  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R hold0 (.A(eq_data), .Y(late0));
  BUFx2_ASAP7_75t_R hold1 (.A(late0), .Y(late1));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_leaf), .D(late1), .QN(held));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_leaf), .D(held), .QN(turned));
  BUFx2_ASAP7_75t_R out_buffer (.A(turned), .Y(dm_data));
endmodule

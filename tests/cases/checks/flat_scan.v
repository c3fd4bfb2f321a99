module flat_scan (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire clk_leaf;
  wire enable;
  wire chain_in;
  wire held;
  wire turned;
  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  BUFx2_ASAP7_75t_R chain_buffer (.A(scan_in), .Y(chain_in));
  SDFHx1_ASAP7_75t_R first (.CLK(clk_leaf), .D(turned), .SE(enable), .SI(chain_in), .QN(held));
  SDFHx1_ASAP7_75t_R second (.CLK(clk_leaf), .D(held), .SE(enable), .SI(held), .QN(turned));
  BUFx2_ASAP7_75t_R out_buffer (.A(turned), .Y(scan_out));
endmodule

// Hardened block for scan_shift_block_bypassed.v: two chains of two flops, both intact.
module scan_leaf (clk, scan_en, scan_in, scan_out, data);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  wire a0, a1, b0, b1, c0;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(c0));
  SDFHx1_ASAP7_75t_L \chain0/first (.CLK(c0), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \chain0/second (.CLK(c0), .D(data), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L \chain1/first (.CLK(c0), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L \chain1/second (.CLK(c0), .D(data), .SE(scan_en), .SI(b0), .QN(b1));
  fakeram_256x64 bank (.clk(c0), .addr_in({a0, b0}), .rd_out());
  BUFx2_ASAP7_75t_L out0 (.A(a1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L out1 (.A(b1), .Y(scan_out[1]));
endmodule

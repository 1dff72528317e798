// Deliberately broken: chain 0 is cut between its second and third flop.
module scan_block (clk, scan_en, scan_in, scan_out, data);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  wire a0, a1, a2, b0, b1, c0, c1;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(c0));
  BUFx4_ASAP7_75t_SL clock_buffer2 (.A(c0), .Y(c1));
  SDFHx1_ASAP7_75t_L \chain0/first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \chain0/second (.CLK(c1), .D(data), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R \chain0/third (.CLK(c0), .D(data), .SE(scan_en), .SI(data), .QN(a2));
  SDFHx1_ASAP7_75t_L \chain1/first (.CLK(c1), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L \chain1/second (.CLK(clk), .D(data), .SE(scan_en), .SI(b0), .QN(b1));
  fakeram_256x64 bank (.clk(clk), .addr_in({a0, a1}), .rd_out());
  BUFx2_ASAP7_75t_L out0 (.A(a2), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L out1 (.A(b1), .Y(scan_out[1]));
endmodule

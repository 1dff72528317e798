// Deliberately broken: the block's scan_in[1] is still on the port net, so chain 2 skips its top flop.
module scan_parent (clk, ctl_clk, scan_en, scan_in, scan_out, data);
  input clk;
  input ctl_clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data;
  wire t0, t1, t2;
  SDFHx1_ASAP7_75t_L \control/first (.CLK(ctl_clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(t0));
  SDFHx1_ASAP7_75t_L \segment1/first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(t1));
  SDFHx1_ASAP7_75t_L \segment2/first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(t2));
  scan_leaf u_leaf (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[2], t1}), .scan_out(scan_out[2:1]),
    .data(data));
  BUFx2_ASAP7_75t_L out0 (.A(t0), .Y(scan_out[0]));
endmodule

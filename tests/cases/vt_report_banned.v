// Deliberately bad input for the Vt report: it holds an xp33 gate, an SLVT flop and a small clock buffer.
module vt_report_banned (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire clk_buffered;
  wire clk_inverted;
  wire nand_out;
  wire q_n;
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  CKINVDCx5p33_ASAP7_75t_L clock_inverter (.A(clk_buffered), .Y(clk_inverted));
  NAND2xp33_ASAP7_75t_R data_gate (.A(a), .B(b), .Y(nand_out));
  DFFHQNx1_ASAP7_75t_SL data_flop (.CLK(clk_inverted), .D(nand_out), .QN(q_n));
  INVx2_ASAP7_75t_L output_inverter (.A(q_n), .Y(q));
endmodule

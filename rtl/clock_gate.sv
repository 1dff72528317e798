// Integrated clock gate, open while the domain is in reset
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule

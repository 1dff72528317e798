// Simulation model of the kit macro fakeregfile_64x64 (ports as in its LEF and Liberty views).
// A read of a row that is written on the same edge returns the old contents.
module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input rclk;
  input wclk;
  input ren_in;
  input wen_in;
  input [5:0] raddr_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] rows [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      rows[waddr_in] <= (wdata_in & wmask_in) | (rows[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= rows[raddr_in];
  end

endmodule

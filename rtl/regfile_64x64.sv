// 64 x 64 register file, one read and one write port, read data in the cycle after the address
module regfile_64x64 (
  input  logic clk,
  input  logic write,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic read,
  input  logic [5:0] read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 memory (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read),
    .wen_in(write),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule

// Two-stage reset synchronizer, asynchronous assertion and synchronous release
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};
  end

  assign reset = stage[1];

endmodule

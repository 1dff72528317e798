// Core reset staging after the synchronizer

module reset_pipeline (
  input  logic       clk,
  input  logic       reset,
  output logic [1:0] reset_stage,
  output logic       in_reset
);

  always_ff @(posedge clk) begin
    reset_stage[0] <= reset;
    reset_stage[1] <= reset_stage[0];
  end

  // The synchronizer output asserts asynchronously, so it closes the ports
  // until the staged copy has caught up.
  assign in_reset = reset | reset_stage[1];

endmodule

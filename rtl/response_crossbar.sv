// Response channel registers between the slices and the top units; the floorplan places them where
// the slice 3 buses turn the notch corner
module response_crossbar (
  input  logic                  clk,
  input  logic                  reset,

  // slice outputs
  input  logic [3:0]            slice_off_valid,
  input  logic [3:0][31:0]      slice_off_data,
  input  logic [3:0]            slice_off_vbit,
  input  logic [3:0]            slice_val_valid,
  input  logic [3:0][31:0]      slice_val_data,
  input  logic [3:0]            slice_val_vbit,
  input  logic [3:0][5:0]       slice_val_tag,
  input  logic [3:0][1:0]       slice_val_lane,
  input  logic [3:0]            slice_credit,

  // to the offset builder
  output logic [3:0]            off_valid,
  output logic [3:0][31:0]      off_data,
  output logic [3:0]            off_vbit,

  // to the reorder buffer
  output logic [3:0]            val_valid,
  output logic [3:0][31:0]      val_data,
  output logic [3:0]            val_vbit,
  output logic [3:0][5:0]       val_tag,
  output logic [3:0][1:0]       val_lane,

  // to the request crossbar
  output logic [3:0]            credit_return
);

  always_ff @(posedge clk) begin
    if (reset) begin
      off_valid <= '0;
      val_valid <= '0;
      credit_return <= '0;
    end else begin
      off_valid <= slice_off_valid;
      val_valid <= slice_val_valid;
      credit_return <= slice_credit;
    end
  end

  always_ff @(posedge clk) begin
    off_data <= slice_off_data;
    off_vbit <= slice_off_vbit;
    val_data <= slice_val_data;
    val_vbit <= slice_val_vbit;
    val_tag <= slice_val_tag;
    val_lane <= slice_val_lane;
  end

endmodule

// Bad case for scripts/request_latency: response_crossbar with two more registers on slice 3's value responses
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

  // slice 3 repeater stages at the notch corner
  logic [1:0]        corner_valid;
  logic [1:0][31:0]  corner_data;
  logic [1:0]        corner_vbit;
  logic [1:0][5:0]   corner_tag;
  logic [1:0][1:0]   corner_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_valid <= '0;
    end else begin
      corner_valid <= {corner_valid[0], slice_val_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    corner_data <= {corner_data[0], slice_val_data[3]};
    corner_vbit <= {corner_vbit[0], slice_val_vbit[3]};
    corner_tag <= {corner_tag[0], slice_val_tag[3]};
    corner_lane <= {corner_lane[0], slice_val_lane[3]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      off_valid <= '0;
      val_valid <= '0;
      credit_return <= '0;
    end else begin
      off_valid <= slice_off_valid;
      val_valid <= {corner_valid[1], slice_val_valid[2:0]};
      credit_return <= slice_credit;
    end
  end

  always_ff @(posedge clk) begin
    off_data <= slice_off_data;
    off_vbit <= slice_off_vbit;
    val_data <= {corner_data[1], slice_val_data[2:0]};
    val_vbit <= {corner_vbit[1], slice_val_vbit[2:0]};
    val_tag <= {corner_tag[1], slice_val_tag[2:0]};
    val_lane <= {corner_lane[1], slice_val_lane[2:0]};
  end

endmodule

// Request crossbar with one channel register per slice. Each slice gets at most one offset of a
// group and the value lanes whose index is its own mod 4. Credits count the free request-queue
// entries of each slice.

module request_crossbar (
  input  logic                   clk,
  input  logic                   reset,

  // offset-lane slot register
  input  logic                   slot_read,
  input  logic [10:0]            slot_index,
  input  logic [14:0]            slot_vindex,
  input  logic [2:0]             slot_lanes,

  // value-lane register
  input  logic [3:0]             lane_valid,
  input  logic [3:0][1:0]        lane_slice,
  input  logic [3:0][9:0]        lane_index,
  input  logic [3:0][12:0]       lane_vindex,
  input  logic [3:0][5:0]        lane_tag,

  // credits returned by the slices, registered at the top
  input  logic [3:0]             credit_return,
  output logic                   value_credit_ok,

  // slice channels
  output logic [3:0]             off_req_valid,
  output logic [3:0][8:0]        off_req_index,
  output logic [3:0][12:0]       off_req_vindex,
  output logic [3:0][3:0]        val_req_valid,
  output logic [3:0][3:0][9:0]   val_req_index,
  output logic [3:0][3:0][12:0]  val_req_vindex,
  output logic [3:0][3:0][5:0]   val_req_tag
);

  localparam int CREDIT_WIDTH = $clog2(gather_pkg::REQUEST_QUEUE_DEPTH + 1);

  // The expander's decision and its register both lie ahead of the count. Each holds at most two
  // requests for one slice, one from each of the two ranges that a group can span, so four credits
  // cover them and the queue can fill to its depth.
  localparam int CREDIT_RESERVE = 4;

  logic [3:0][CREDIT_WIDTH-1:0] credit;
  logic [3:0][CREDIT_WIDTH-1:0] credit_next;
  logic [3:0][2:0]              issued;
  logic [3:0][3:0]              lane_hit;
  logic [3:0]                   slice_ok;

  // routing
  for (genvar slice = 0; slice < 4; slice++) begin : route
    for (genvar lane = 0; lane < 4; lane++) begin : lane_route
      assign lane_hit[slice][lane] = lane_valid[lane] && (lane_slice[lane] == 2'(slice));
    end
    assign issued[slice] = 3'(lane_hit[slice][0]) + 3'(lane_hit[slice][1])
                           + 3'(lane_hit[slice][2]) + 3'(lane_hit[slice][3]);
  end

  // channel registers
  // Offset j of a group sits in slice (index + j) mod 4. A slice below the group's first slice
  // holds a later offset, in the next local word.
  always_ff @(posedge clk) begin
    if (reset) begin
      off_req_valid <= '0;
      val_req_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        off_req_valid[slice] <= slot_read && ({1'b0, 2'(slice) - slot_index[1:0]} < slot_lanes);
        val_req_valid[slice] <= lane_hit[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      off_req_index[slice] <= slot_index[10:2] + 9'(2'(slice) < slot_index[1:0]);
      off_req_vindex[slice] <= slot_vindex[14:2] + 13'(2'(slice) < slot_vindex[1:0]);
      val_req_index[slice] <= lane_index;
      val_req_vindex[slice] <= lane_vindex;
      val_req_tag[slice] <= lane_tag;
    end
  end

  // The reserve rests on at most two requests a slice in a cycle.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int slice = 0; slice < 4; slice++)
        assert (issued[slice] <= 3'd2);
    end
  end

  // credits
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_next[slice] = credit[slice] - CREDIT_WIDTH'(issued[slice]) + CREDIT_WIDTH'(credit_return[slice]);
      slice_ok[slice] = (credit_next[slice] >= CREDIT_WIDTH'(CREDIT_RESERVE));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= CREDIT_WIDTH'(gather_pkg::REQUEST_QUEUE_DEPTH);
      end
      value_credit_ok <= 1'b1;
    end else begin
      credit <= credit_next;
      value_credit_ok <= &slice_ok;
    end
  end

endmodule

// Bad case for scripts/queue_fill: slice_value_lane whose credit register resets to 1, so every
// reset hands the request crossbar one credit more than the queue holds
// Value read lane: grants the queue head to the value bank and returns the registered response.
// The head is granted every cycle unless its validity word misses the lane's cache while the offset
// lane holds the validity bank; it then waits one cycle at the head. Each grant returns one credit
// to the request crossbar.
module slice_value_lane
  import gather_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,
  input  logic head_valid,
  input  logic [VALIDITY_INDEX_WIDTH-1:0] head_vindex,
  input  logic [1:0] head_word_lane,
  input  logic [TAG_WIDTH-1:0] head_tag,
  input  logic [LANE_WIDTH-1:0] head_lane,
  input  logic validity_busy,
  input  logic [VALUE_WORD_WIDTH-1:0] bank_data,
  input  logic [VALIDITY_WORD_WIDTH-1:0] validity_data,
  output logic grant,
  output logic credit,
  output logic response_valid,
  output logic [ELEMENT_WIDTH-1:0] response_data,
  output logic response_vbit,
  output logic [TAG_WIDTH-1:0] response_tag,
  output logic [LANE_WIDTH-1:0] response_lane
);

  // Grant
  logic validity_hit;
  logic bit_value;

  slice_validity_cache validity_cache (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush(flush),
    .lookup(grant),
    .vindex(head_vindex),
    .bank_data(validity_data),
    .hit(validity_hit),
    .bit_value(bit_value)
  );

  assign grant = head_valid && (validity_hit || !validity_busy);

  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b1;
    else
      credit <= grant;
  end

  // Read stage
  logic read_valid;
  logic [1:0] read_word_lane;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [LANE_WIDTH-1:0] read_lane;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= grant;
  end

  always_ff @(posedge clk) begin
    read_word_lane <= head_word_lane;
    read_tag <= head_tag;
    read_lane <= head_lane;
  end

  // Response register
  logic response_clk;

  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= read_valid;
  end

  clock_gate response_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .reset(reset),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= bank_data[read_word_lane*ELEMENT_WIDTH +: ELEMENT_WIDTH];
    response_vbit <= bit_value;
    response_tag <= read_tag;
    response_lane <= read_lane;
  end

endmodule

// Offset read lane with a fixed latency of three cycles from the slice port.
// The input register drives the offset bank directly and claims the validity bank whenever its
// cached validity word misses, because this lane has priority there. The response register takes
// the 32-bit half of the bank word and the bit from the cache.
module slice_offset_lane
  import gather_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,
  input  logic request_valid,
  input  logic [OFFSET_INDEX_WIDTH-1:0] request_index,
  input  logic [VALIDITY_INDEX_WIDTH-1:0] request_vindex,
  output logic bank_read,
  output logic [BANK_ADDRESS_WIDTH-1:0] bank_address,
  input  logic [OFFSET_WORD_WIDTH-1:0] bank_data,
  output logic validity_read,
  output logic [BANK_ADDRESS_WIDTH-1:0] validity_address,
  input  logic [VALIDITY_WORD_WIDTH-1:0] validity_data,
  output logic response_valid,
  output logic [ELEMENT_WIDTH-1:0] response_data,
  output logic response_vbit
);

  // Input register
  logic input_valid;
  logic [OFFSET_INDEX_WIDTH-1:0] input_index;
  logic [VALIDITY_INDEX_WIDTH-1:0] input_vindex;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    input_index <= request_index;
    input_vindex <= request_vindex;
  end

  // Bank reads
  logic validity_hit;
  logic bit_value;

  slice_validity_cache validity_cache (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush(flush),
    .lookup(input_valid),
    .vindex(input_vindex),
    .bank_data(validity_data),
    .hit(validity_hit),
    .bit_value(bit_value)
  );

  assign bank_read = input_valid;
  assign bank_address = input_index[OFFSET_INDEX_WIDTH-1:1];
  assign validity_read = input_valid && !validity_hit;
  assign validity_address = input_vindex[VALIDITY_INDEX_WIDTH-1:5];

  // Read stage
  logic read_valid;
  logic read_upper;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    read_upper <= input_index[0];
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
    response_data <= read_upper ? bank_data[63:32] : bank_data[31:0];
    response_vbit <= bit_value;
  end

endmodule

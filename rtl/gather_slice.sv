// Gather slice: a quarter of the chunk in three banks, with an offset lane and a value lane.
// Fill beats are packed into whole bank words. Offset requests read the offset bank with a fixed
// latency of three cycles, and value requests pass through the request queue, whose head drives the
// value bank pins directly. The two lanes share the validity bank, where the offset lane has priority.
module gather_slice
  import gather_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,
  input  logic fill_valid,
  input  logic [FILL_ADDRESS_WIDTH-1:0] fill_addr,
  input  logic [SLICE_FILL_WIDTH-1:0] fill_data,
  input  logic off_req_valid,
  input  logic [OFFSET_INDEX_WIDTH-1:0] off_req_index,
  input  logic [VALIDITY_INDEX_WIDTH-1:0] off_req_vindex,
  input  logic [LANE_COUNT-1:0] val_req_valid,
  input  logic [LANE_COUNT*VALUE_INDEX_WIDTH-1:0] val_req_index,
  input  logic [LANE_COUNT*VALIDITY_INDEX_WIDTH-1:0] val_req_vindex,
  input  logic [LANE_COUNT*TAG_WIDTH-1:0] val_req_tag,
  input  logic [LANE_COUNT*LANE_WIDTH-1:0] val_req_lane,
  output logic val_credit,
  output logic off_rsp_valid,
  output logic [ELEMENT_WIDTH-1:0] off_rsp_data,
  output logic off_rsp_vbit,
  output logic val_rsp_valid,
  output logic [ELEMENT_WIDTH-1:0] val_rsp_data,
  output logic val_rsp_vbit,
  output logic [TAG_WIDTH-1:0] val_rsp_tag,
  output logic [LANE_WIDTH-1:0] val_rsp_lane
);

  // Scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // Reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Fill
  // The four slices are identical, so the top hands each one its own bits of the beat. For slice s,
  // fill_data[31:0] is beat lane s (beat bits 32s+31:32s) and fill_data[32+m] is beat bit 4m+s, which
  // makes a validity beat one whole validity word.
  logic fill_active;
  logic fill_offset_write;
  logic [BANK_ADDRESS_WIDTH-1:0] fill_offset_address;
  logic [OFFSET_WORD_WIDTH-1:0] fill_offset_data;
  logic fill_validity_write;
  logic [BANK_ADDRESS_WIDTH-1:0] fill_validity_address;
  logic [VALIDITY_WORD_WIDTH-1:0] fill_validity_data;
  logic fill_value_write;
  logic [BANK_ADDRESS_WIDTH-1:0] fill_value_address;
  logic [VALUE_WORD_WIDTH-1:0] fill_value_data;

  slice_fill_writer fill_writer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_address(fill_addr),
    .fill_element(fill_data[ELEMENT_WIDTH-1:0]),
    .fill_validity(fill_data[ELEMENT_WIDTH +: VALIDITY_WORD_WIDTH]),
    .active(fill_active),
    .offset_write(fill_offset_write),
    .offset_address(fill_offset_address),
    .offset_data(fill_offset_data),
    .validity_write(fill_validity_write),
    .validity_address(fill_validity_address),
    .validity_data(fill_validity_data),
    .value_write(fill_value_write),
    .value_address(fill_value_address),
    .value_data(fill_value_data)
  );

  // Offset lane
  logic offset_read;
  logic [BANK_ADDRESS_WIDTH-1:0] offset_read_address;
  logic [OFFSET_WORD_WIDTH-1:0] offset_bank_data;
  logic offset_validity_read;
  logic [BANK_ADDRESS_WIDTH-1:0] offset_validity_address;
  logic [VALIDITY_WORD_WIDTH-1:0] validity_bank_data;

  slice_offset_lane offset_lane (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush(fill_active),
    .request_valid(off_req_valid),
    .request_index(off_req_index),
    .request_vindex(off_req_vindex),
    .bank_read(offset_read),
    .bank_address(offset_read_address),
    .bank_data(offset_bank_data),
    .validity_read(offset_validity_read),
    .validity_address(offset_validity_address),
    .validity_data(validity_bank_data),
    .response_valid(off_rsp_valid),
    .response_data(off_rsp_data),
    .response_vbit(off_rsp_vbit)
  );

  // Value lane
  logic head_valid;
  value_request_t head;
  logic grant;
  logic [VALUE_WORD_WIDTH-1:0] value_bank_data;

  slice_request_queue request_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_valid(val_req_valid),
    .request_index(val_req_index),
    .request_vindex(val_req_vindex),
    .request_tag(val_req_tag),
    .request_lane(val_req_lane),
    .grant(grant),
    .head_valid(head_valid),
    .head(head)
  );

  slice_value_lane value_lane (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush(fill_active),
    .head_valid(head_valid),
    .head_vindex(head.vindex),
    .head_word_lane(head.index[1:0]),
    .head_tag(head.tag),
    .head_lane(head.lane),
    .validity_busy(offset_validity_read),
    .bank_data(value_bank_data),
    .validity_data(validity_bank_data),
    .grant(grant),
    .credit(val_credit),
    .response_valid(val_rsp_valid),
    .response_data(val_rsp_data),
    .response_vbit(val_rsp_vbit),
    .response_tag(val_rsp_tag),
    .response_lane(val_rsp_lane)
  );

  // Bank pins
  // Fill beats and requests never meet, so the fill input register alone selects the address. The
  // value lane reads the value and validity banks for every head, granted or not, to keep its
  // grant logic off the macro pins.
  logic offset_enable;
  logic [BANK_ADDRESS_WIDTH-1:0] offset_address;
  logic value_enable;
  logic [BANK_ADDRESS_WIDTH-1:0] value_address;
  logic validity_enable;
  logic [BANK_ADDRESS_WIDTH-1:0] validity_address;

  assign offset_enable = fill_offset_write || offset_read;
  assign offset_address = fill_active ? fill_offset_address : offset_read_address;

  assign value_enable = fill_value_write || head_valid;
  assign value_address = fill_active ? fill_value_address : head.index[VALUE_INDEX_WIDTH-1:2];

  assign validity_enable = fill_validity_write || offset_validity_read || head_valid;

  always_comb begin
    if (fill_active)
      validity_address = fill_validity_address;
    else if (offset_validity_read)
      validity_address = offset_validity_address;
    else
      validity_address = head.vindex[VALIDITY_INDEX_WIDTH-1:5];
  end

  // Banks
  sram_256x64 offset_bank (
    .clk(clk),
    .enable(offset_enable),
    .write(fill_offset_write),
    .address(offset_address),
    .write_data(fill_offset_data),
    .read_data(offset_bank_data)
  );

  sram_256x128 value_bank (
    .clk(clk),
    .enable(value_enable),
    .write(fill_value_write),
    .address(value_address),
    .write_data(fill_value_data),
    .read_data(value_bank_data)
  );

  sram_256x32 validity_bank (
    .clk(clk),
    .enable(validity_enable),
    .write(fill_validity_write),
    .address(validity_address),
    .write_data(fill_validity_data),
    .read_data(validity_bank_data)
  );

endmodule

// Fill beats of one slice, packed into whole bank words.
// The banks have no write mask, so we hold the lower lanes of a word in gated registers and write
// the word on the beat that brings its last lane: every second offset beat, every fourth value
// beat and every validity beat. The bank pins take the word straight from these registers.
module slice_fill_writer
  import gather_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic fill_valid,
  input  logic [FILL_ADDRESS_WIDTH-1:0] fill_address,
  input  logic [ELEMENT_WIDTH-1:0] fill_element,
  input  logic [VALIDITY_WORD_WIDTH-1:0] fill_validity,
  output logic active,
  output logic offset_write,
  output logic [BANK_ADDRESS_WIDTH-1:0] offset_address,
  output logic [OFFSET_WORD_WIDTH-1:0] offset_data,
  output logic validity_write,
  output logic [BANK_ADDRESS_WIDTH-1:0] validity_address,
  output logic [VALIDITY_WORD_WIDTH-1:0] validity_data,
  output logic value_write,
  output logic [BANK_ADDRESS_WIDTH-1:0] value_address,
  output logic [VALUE_WORD_WIDTH-1:0] value_data
);

  // Input register
  logic beat_valid;
  logic [FILL_ADDRESS_WIDTH-1:0] beat_address;
  logic [ELEMENT_WIDTH-1:0] beat_element;
  logic [VALIDITY_WORD_WIDTH-1:0] beat_validity;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= fill_valid;
  end

  always_ff @(posedge clk) begin
    beat_address <= fill_address;
    beat_element <= fill_element;
    beat_validity <= fill_validity;
  end

  // Beat decode (0x300 to 0x3FF is reserved and dropped)
  logic offset_beat;
  logic validity_beat;
  logic value_beat;

  assign offset_beat = beat_valid && beat_address[10:9] == 2'b00;
  assign validity_beat = beat_valid && beat_address[10:8] == 3'b010;
  assign value_beat = beat_valid && beat_address[10];

  // Lower lanes of the open words
  logic [3:0] hold_enable;
  logic [3:0] hold_clk;
  logic [ELEMENT_WIDTH-1:0] offset_low;
  logic [ELEMENT_WIDTH-1:0] value_low [3];

  assign hold_enable[0] = offset_beat && !beat_address[0];
  for (genvar position = 0; position < 3; position++) begin : value_hold
    assign hold_enable[position + 1] = value_beat && beat_address[1:0] == 2'(position);
  end

  for (genvar group = 0; group < 4; group++) begin : hold_gate
    clock_gate gate (
      .clk(clk),
      .enable(hold_enable[group]),
      .scan_en(scan_en),
      .reset(reset),
      .gated_clk(hold_clk[group])
    );
  end

  always_ff @(posedge hold_clk[0]) begin
    offset_low <= beat_element;
  end

  for (genvar position = 0; position < 3; position++) begin : value_low_register
    logic [ELEMENT_WIDTH-1:0] stored;

    always_ff @(posedge hold_clk[position + 1]) begin
      stored <= beat_element;
    end

    assign value_low[position] = stored;
  end

  // Bank writes
  assign active = beat_valid;

  assign offset_write = offset_beat && beat_address[0];
  assign offset_address = beat_address[8:1];
  assign offset_data = {beat_element, offset_low};

  assign validity_write = validity_beat;
  assign validity_address = beat_address[7:0];
  assign validity_data = beat_validity;

  assign value_write = value_beat && beat_address[1:0] == 2'd3;
  assign value_address = beat_address[9:2];
  assign value_data = {beat_element, value_low[2], value_low[1], value_low[0]};

endmodule

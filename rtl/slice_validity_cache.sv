// One-word validity cache of a read lane.
// A lookup that misses reads the validity bank in the same cycle, takes the new word address at
// once and the word itself from the bank in the next cycle, so a following lookup of the same word
// hits. The bit of a lookup comes out one cycle later, from the bank when it missed.
module slice_validity_cache
  import gather_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,
  input  logic lookup,
  input  logic [VALIDITY_INDEX_WIDTH-1:0] vindex,
  input  logic [VALIDITY_WORD_WIDTH-1:0] bank_data,
  output logic hit,
  output logic bit_value
);

  localparam int BIT_SELECT_WIDTH = $clog2(VALIDITY_WORD_WIDTH);

  logic cached;
  logic [BANK_ADDRESS_WIDTH-1:0] cached_address;
  logic [VALIDITY_WORD_WIDTH-1:0] cached_word;
  logic refill;
  logic refill_pending;
  logic [BIT_SELECT_WIDTH-1:0] bit_select;
  logic word_clk;

  // Lookup
  assign hit = cached && cached_address == vindex[VALIDITY_INDEX_WIDTH-1:BIT_SELECT_WIDTH];
  assign refill = lookup && !hit;

  // Word address
  always_ff @(posedge clk) begin
    if (reset || flush)
      cached <= 1'b0;
    else if (refill)
      cached <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (refill)
      cached_address <= vindex[VALIDITY_INDEX_WIDTH-1:BIT_SELECT_WIDTH];
  end

  // Word from the bank
  always_ff @(posedge clk) begin
    if (reset)
      refill_pending <= 1'b0;
    else
      refill_pending <= refill;
  end

  clock_gate word_gate (
    .clk(clk),
    .enable(refill_pending),
    .scan_en(scan_en),
    .reset(reset),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    cached_word <= bank_data;
  end

  // Bit of the previous lookup
  always_ff @(posedge clk) begin
    bit_select <= vindex[BIT_SELECT_WIDTH-1:0];
  end

  assign bit_value = refill_pending ? bank_data[bit_select] : cached_word[bit_select];

endmodule

// Sizes and field widths of the gather engine
package gather_pkg;

  // Sizing, frozen after the first synthesis
  localparam int REQUEST_QUEUE_DEPTH = 48;
  localparam int COMBINER_ROWS = 16;

  // Chunk layout
  localparam int SLICE_COUNT = 4;
  localparam int LANE_COUNT = 4;
  localparam int ELEMENT_WIDTH = 32;
  localparam int FILL_ADDRESS_WIDTH = 11;
  localparam int FILL_DATA_WIDTH = 128;
  localparam int SLICE_FILL_WIDTH = 64;

  // Slice banks
  localparam int BANK_ADDRESS_WIDTH = 8;
  localparam int OFFSET_WORD_WIDTH = 64;
  localparam int VALUE_WORD_WIDTH = 128;
  localparam int VALIDITY_WORD_WIDTH = 32;

  // Local indexes inside a slice
  localparam int OFFSET_INDEX_WIDTH = 9;
  localparam int VALUE_INDEX_WIDTH = 10;
  localparam int VALIDITY_INDEX_WIDTH = 13;

  // Reorder buffer position of a value request
  localparam int TAG_WIDTH = 6;
  localparam int LANE_WIDTH = 2;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [LANE_WIDTH-1:0] lane;
    logic [VALIDITY_INDEX_WIDTH-1:0] vindex;
    logic [VALUE_INDEX_WIDTH-1:0] index;
  } value_request_t;

endpackage

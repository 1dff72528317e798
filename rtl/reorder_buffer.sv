// Reorder buffer for value responses. The combiner puts the four lanes of each output row together
// and writes only complete rows into three 64x64 register files side by side, one 192-bit row per
// tag. Rows are read in tag order while the output packer has room.

module reorder_buffer (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // row commands from the expander register
  input  logic [3:0]                            issue_valid,
  input  logic [3:0][5:0]                       issue_tag,
  input  logic                                  open_valid,
  input  logic [5:0]                            open_tag,
  input  logic                                  close_valid,
  input  logic [$clog2(gather_pkg::COMBINER_ROWS)-1:0] close_slot,
  input  logic                                  close_last,
  output logic [gather_pkg::COMBINER_ROWS-1:0]  slot_busy,
  output logic                                  rows_full,
  output logic                                  values_idle,

  // value responses
  input  logic [3:0]                            response_valid,
  input  logic [3:0][31:0]                      response_data,
  input  logic [3:0]                            response_vbit,
  input  logic [3:0][5:0]                       response_tag,
  input  logic [3:0][1:0]                       response_lane,

  // rows to the output packer
  input  logic                                  read_allowed,
  output logic                                  read_issued,
  output logic                                  row_valid,
  output logic [3:0][31:0]                      row_data,
  output logic [3:0]                            row_vbit,
  output logic [3:0]                            row_mask,
  output logic                                  row_last
);

  localparam int SLOT_BITS = $clog2(gather_pkg::COMBINER_ROWS);

  // Two row opens can be on their way past the full flag: the one in the expander register and
  // the one being decided.
  localparam int ROWS_FULL_LEVEL = 62;

  logic                 write_valid;
  logic [5:0]           write_tag;
  logic [3:0][31:0]     write_data;
  logic [3:0]           write_vbit;
  logic [3:0]           write_mask;
  logic                 write_last;
  logic [2:0][63:0]     write_word;
  logic [2:0][63:0]     read_word;

  logic [63:0]          row_written;
  logic [5:0]           read_pointer;
  logic [6:0]           rows_used;
  logic [6:0]           rows_used_next;
  logic [7:0]           outstanding;
  logic [7:0]           outstanding_next;
  logic [2:0]           issue_count;
  logic [2:0]           response_count;

  reorder_combiner combiner (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_last(close_last),
    .slot_busy(slot_busy),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_vbit(response_vbit),
    .response_tag(response_tag),
    .response_lane(response_lane),
    .oldest_slot(read_pointer[SLOT_BITS-1:0]),
    .write_valid(write_valid),
    .write_tag(write_tag),
    .write_data(write_data),
    .write_vbit(write_vbit),
    .write_mask(write_mask),
    .write_last(write_last)
  );

  // row macros
  assign write_word[0] = {write_data[1], write_data[0]};
  assign write_word[1] = {write_data[3], write_data[2]};
  assign write_word[2] = {55'b0, write_last, write_mask, write_vbit};

  for (genvar macro = 0; macro < 3; macro++) begin : row_macro
    regfile_64x64 rows (
      .clk(clk),
      .write(write_valid),
      .write_address(write_tag),
      .write_data(write_word[macro]),
      .read(read_issued),
      .read_address(read_pointer),
      .read_data(read_word[macro])
    );
  end

  // in-order read
  assign read_issued = row_written[read_pointer] & read_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_written <= '0;
      read_pointer <= '0;
      row_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        row_written[write_tag] <= 1'b1;
      end
      if (read_issued) begin
        row_written[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      row_valid <= read_issued;
    end
  end

  assign row_data[0] = read_word[0][31:0];
  assign row_data[1] = read_word[0][63:32];
  assign row_data[2] = read_word[1][31:0];
  assign row_data[3] = read_word[1][63:32];
  assign row_vbit = read_word[2][3:0];
  assign row_mask = read_word[2][7:4];
  assign row_last = read_word[2][8];

  // row occupancy
  assign rows_used_next = rows_used + 7'(open_valid) - 7'(read_issued);

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_used <= '0;
      rows_full <= 1'b0;
    end else begin
      rows_used <= rows_used_next;
      rows_full <= (rows_used_next >= 7'(ROWS_FULL_LEVEL));
    end
  end

  // outstanding value reads
  always_comb begin
    issue_count = '0;
    response_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      issue_count = issue_count + 3'(issue_valid[lane]);
      response_count = response_count + 3'(response_valid[lane]);
    end
  end

  assign outstanding_next = outstanding + 8'(issue_count) - 8'(response_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      values_idle <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      values_idle <= (outstanding_next == '0);
    end
  end

endmodule

// Range expander. The offset side splits each level range into groups of up to four consecutive
// offsets, one group a cycle, so no slice sees two offsets in a cycle. The value side issues up to
// four consecutive leaves a cycle in output order, from the current leaf range and the next one,
// and fills reorder rows lane by lane. We open a row only while its combiner slot is free and the
// row macros have room, and close it once we know whether the job ends with it.

module range_expander (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // level records from the sequencer
  input  logic                                  record_valid,
  input  logic                                  record_null,
  input  logic                                  record_start,
  input  logic                                  record_end,
  input  logic [10:0]                           record_index,
  input  logic [14:0]                           record_vindex,
  input  logic [11:0]                           record_count,
  input  logic                                  record_parity,
  input  logic                                  record_output,
  input  logic                                  record_leaf,
  input  logic                                  record_marker,
  output logic                                  record_taken,

  // offset-lane slot register
  input  logic                                  output_credit_ok,
  output logic                                  slot_valid,
  output logic                                  slot_read,
  output logic [10:0]                           slot_index,
  output logic [14:0]                           slot_vindex,
  output logic [2:0]                            slot_lanes,
  output logic                                  slot_first,
  output logic                                  slot_last,
  output logic                                  slot_null,
  output logic                                  slot_start,
  output logic                                  slot_end,
  output logic                                  slot_parity,
  output logic                                  slot_output,

  // leaf ranges from the offset builder
  input  logic                                  range_push,
  input  logic [11:0]                           range_value_start,
  input  logic [14:0]                           range_valid_start,
  input  logic [12:0]                           range_count,
  input  logic                                  range_job_end,
  input  logic                                  range_release,
  input  logic                                  range_take,
  input  logic                                  range_return,
  output logic                                  range_space,

  // value-lane register
  input  logic                                  value_credit_ok,
  input  logic [gather_pkg::COMBINER_ROWS-1:0]  slot_busy,
  input  logic                                  rows_full,
  output logic [3:0]                            lane_valid,
  output logic [3:0][1:0]                       lane_slice,
  output logic [3:0][9:0]                       lane_index,
  output logic [3:0][12:0]                      lane_vindex,
  output logic [3:0][5:0]                       lane_tag,
  output logic                                  open_valid,
  output logic [5:0]                            open_tag,
  output logic                                  close_valid,
  output logic [$clog2(gather_pkg::COMBINER_ROWS)-1:0] close_slot,
  output logic                                  close_last,
  output logic                                  release_marker
);

  localparam int SLOT_BITS = $clog2(gather_pkg::COMBINER_ROWS);
  localparam int RECORD_FIFO_DEPTH = 8;
  localparam int RANGE_FIFO_DEPTH = 8;
  localparam int RECORD_WIDTH = 45;
  localparam int RANGE_WIDTH = 42;

  // Offset side

  logic                     head_valid;
  logic [RECORD_WIDTH-1:0]  head_data;
  logic                     head_null;
  logic                     head_start;
  logic                     head_end;
  logic [10:0]              head_index;
  logic [14:0]              head_vindex;
  logic [11:0]              head_count;
  logic                     head_parity;
  logic                     head_output;
  logic                     head_leaf;
  logic                     head_marker;

  logic                     group_active;
  logic [10:0]              group_index;
  logic [14:0]              group_vindex;
  logic [11:0]              group_remaining;

  logic [10:0]              current_index;
  logic [14:0]              current_vindex;
  logic [11:0]              current_remaining;
  logic                     current_range;
  logic                     current_read;
  logic                     current_last;
  logic [2:0]               current_lanes;
  logic                     needs_output;
  logic                     needs_range;
  logic                     slot_go;

  logic [4:0]               range_credit;
  logic [4:0]               range_credit_next;
  logic                     range_ok;
  logic [1:0]               range_pop_count;

  stream_fifo #(
    .WIDTH(RECORD_WIDTH),
    .DEPTH(RECORD_FIFO_DEPTH)
  ) record_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(record_valid),
    .push_data({record_null, record_start, record_end, record_index, record_vindex, record_count,
                record_parity, record_output, record_leaf, record_marker}),
    .pop(record_taken),
    .head_valid(head_valid),
    .head_data(head_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign {head_null, head_start, head_end, head_index, head_vindex, head_count,
          head_parity, head_output, head_leaf, head_marker} = head_data;

  // current group
  assign current_index = group_active ? group_index : head_index;
  assign current_vindex = group_active ? group_vindex : head_vindex;
  assign current_remaining = group_active ? group_remaining : head_count;
  assign current_range = ~head_null & ~head_start & ~head_end;
  // A range of n elements reads n + 1 offsets, so a continuation group can have nothing left beyond
  // its one offset.
  assign current_read = current_range & (group_active | (head_count != '0));
  assign current_last = (current_remaining < 12'd4);
  assign current_lanes = current_last ? (current_remaining[2:0] + 3'd1) : 3'd4;

  // A leaf range reserves its range FIFO entry with its first group, and the job's last pass end
  // reserves the entry of the job end marker.
  assign needs_output = head_output & (current_read | head_end);
  assign needs_range = (head_leaf & current_read & ~group_active) | (head_end & head_marker);
  assign range_ok = (range_credit >= 5'd2);
  assign slot_go = head_valid & (~needs_output | output_credit_ok) & (~needs_range | range_ok);
  assign record_taken = slot_go & (~current_read | current_last);

  // group progress
  always_ff @(posedge clk) begin
    if (reset) begin
      group_active <= 1'b0;
    end else if (slot_go) begin
      group_active <= current_read & ~current_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_go) begin
      group_index <= current_index + 11'd4;
      group_vindex <= current_vindex + 15'd4;
      group_remaining <= current_remaining - 12'd4;
    end
  end

  // slot register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_read <= 1'b0;
      slot_output <= 1'b0;
    end else begin
      slot_valid <= slot_go;
      slot_read <= slot_go & current_read;
      slot_output <= slot_go & needs_output;
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= current_index;
    slot_vindex <= current_vindex;
    slot_lanes <= current_read ? current_lanes : 3'd0;
    slot_first <= ~group_active;
    slot_last <= ~current_read | current_last;
    slot_null <= head_null;
    slot_start <= head_start;
    slot_end <= head_end;
    slot_parity <= head_parity;
  end

  // range FIFO credit
  assign range_credit_next = range_credit
                             - 5'(slot_go & needs_range)
                             - 5'(range_take)
                             + 5'(range_pop_count)
                             + 5'(range_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      range_credit <= 5'(RANGE_FIFO_DEPTH);
      range_space <= 1'b1;
    end else begin
      range_credit <= range_credit_next;
      range_space <= (range_credit_next >= 5'd2);
    end
  end

  // Value side

  logic [1:0]                   fifo_valid;
  logic [1:0][RANGE_WIDTH-1:0]  fifo_data;

  // window entries: current range (head) and the next one
  logic          current_valid;
  logic          current_marker;
  logic          current_release;
  logic [11:0]   current_value;
  logic [14:0]   current_valid_index;
  logic [12:0]   current_count;
  logic [9:0]    current_value_high;
  logic [12:0]   current_valid_high;

  logic          next_valid;
  logic          next_marker;
  logic          next_release;
  logic [11:0]   next_value;
  logic [14:0]   next_valid_index;
  logic [12:0]   next_count;
  logic [9:0]    next_value_high;
  logic [12:0]   next_valid_high;

  logic [1:0]    fifo_release;
  logic [1:0]    fifo_marker;
  logic [1:0][12:0] fifo_count;
  logic [1:0][14:0] fifo_valid_index;
  logic [1:0][11:0] fifo_value;

  logic [1:0]    position;
  logic [5:0]    tag;
  logic [5:0]    tag_next_row;
  logic          pending_close;
  logic [SLOT_BITS-1:0] pending_slot;

  logic [2:0]    available;
  logic          current_is_range;
  logic          next_is_range;
  logic          current_small;
  logic [2:0]    take_current;
  logic [2:0]    room_after;
  logic          use_next;
  logic          next_small;
  logic [2:0]    take_next;
  logic          next_done;
  logic [2:0]    take_total;
  logic [2:0]    position_sum;
  logic [5:0]    open_candidate;
  logic          row_ok;
  logic          issue;
  logic          marker_needs_row;
  logic          marker_go;
  logic          current_consumed;
  logic [3:0]    wrapped_lanes;

  // advanced copies of the window entries
  logic [11:0]   current_value_advanced;
  logic [14:0]   current_valid_advanced;
  logic [12:0]   current_count_advanced;
  logic [11:2]   current_value_ahead;
  logic [14:2]   current_valid_ahead;
  logic [11:0]   next_value_advanced;
  logic [14:0]   next_valid_advanced;
  logic [12:0]   next_count_advanced;
  logic [11:2]   next_value_ahead;
  logic [14:2]   next_valid_ahead;

  range_fifo #(
    .WIDTH(RANGE_WIDTH),
    .DEPTH(RANGE_FIFO_DEPTH)
  ) leaf_ranges (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(range_push),
    .push_data({range_release, range_job_end, range_count, range_valid_start, range_value_start}),
    .pop_count(range_pop_count),
    .head_valid(fifo_valid),
    .head_data(fifo_data)
  );

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      {fifo_release[entry], fifo_marker[entry], fifo_count[entry], fifo_valid_index[entry],
       fifo_value[entry]} = fifo_data[entry];
    end
  end

  // lane counts
  assign available = 3'd4 - {1'b0, position};
  assign current_is_range = current_valid & ~current_marker;
  assign next_is_range = next_valid & ~next_marker;
  assign current_small = (current_count <= {10'b0, available});
  assign take_current = current_small ? current_count[2:0] : available;
  assign room_after = available - take_current;
  assign use_next = current_is_range & current_small & next_is_range & (room_after != 3'd0);
  assign next_small = (next_count <= {10'b0, room_after});
  assign take_next = use_next ? (next_small ? next_count[2:0] : room_after) : 3'd0;
  assign next_done = use_next & next_small;
  assign take_total = take_current + take_next;
  assign position_sum = {1'b0, position} + take_total;

  // row resources
  // A new row is tag when the current row is empty and tag + 1 otherwise. Both are checked before
  // the lane count is known, which only holds back an issue that ends inside the current row.
  assign open_candidate = (position == 2'd0) ? tag : tag_next_row;
  assign row_ok = ~rows_full & ~slot_busy[open_candidate[SLOT_BITS-1:0]];
  assign issue = current_is_range & value_credit_ok & row_ok;
  assign marker_needs_row = (position == 2'd0) & ~pending_close;
  assign marker_go = current_valid & current_marker & (~marker_needs_row | row_ok);
  assign current_consumed = (issue & current_small) | marker_go | ~current_valid;

  // window advance
  assign current_value_advanced = current_value + 12'(available);
  assign current_valid_advanced = current_valid_index + 15'(available);
  assign current_count_advanced = current_count - 13'(available);
  assign current_value_ahead = 10'((current_value + 12'(available) + 12'd4) >> 2);
  assign current_valid_ahead = 13'((current_valid_index + 15'(available) + 15'd4) >> 2);
  assign next_value_advanced = next_value + 12'(take_next);
  assign next_valid_advanced = next_valid_index + 15'(take_next);
  assign next_count_advanced = next_count - 13'(take_next);
  assign next_value_ahead = 10'((next_value + 12'(take_next) + 12'd4) >> 2);
  assign next_valid_ahead = 13'((next_valid_index + 15'(take_next) + 15'd4) >> 2);

  always_comb begin
    if (!current_consumed) begin
      range_pop_count = (!next_valid && fifo_valid[0]) ? 2'd1 : 2'd0;
    end else if (next_valid && !next_done) begin
      range_pop_count = fifo_valid[0] ? 2'd1 : 2'd0;
    end else begin
      range_pop_count = 2'(fifo_valid[0]) + 2'(fifo_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (!current_consumed) begin
      if (!next_valid) begin
        next_valid <= fifo_valid[0];
      end
    end else if (next_valid && !next_done) begin
      current_valid <= 1'b1;
      next_valid <= fifo_valid[0];
    end else begin
      current_valid <= fifo_valid[0];
      next_valid <= fifo_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!current_consumed) begin
      if (issue) begin
        current_value <= current_value_advanced;
        current_valid_index <= current_valid_advanced;
        current_count <= current_count_advanced;
        current_value_high <= current_value_ahead;
        current_valid_high <= current_valid_ahead;
      end
      if (!next_valid) begin
        next_marker <= fifo_marker[0];
        next_release <= fifo_release[0];
        next_value <= fifo_value[0];
        next_valid_index <= fifo_valid_index[0];
        next_count <= fifo_count[0];
        next_value_high <= fifo_value[0][11:2] + 10'd1;
        next_valid_high <= fifo_valid_index[0][14:2] + 13'd1;
      end
    end else if (next_valid && !next_done) begin
      current_marker <= next_marker;
      current_release <= next_release;
      current_value <= next_value_advanced;
      current_valid_index <= next_valid_advanced;
      current_count <= next_count_advanced;
      current_value_high <= next_value_ahead;
      current_valid_high <= next_valid_ahead;
      next_marker <= fifo_marker[0];
      next_release <= fifo_release[0];
      next_value <= fifo_value[0];
      next_valid_index <= fifo_valid_index[0];
      next_count <= fifo_count[0];
      next_value_high <= fifo_value[0][11:2] + 10'd1;
      next_valid_high <= fifo_valid_index[0][14:2] + 13'd1;
    end else begin
      current_marker <= fifo_marker[0];
      current_release <= fifo_release[0];
      current_value <= fifo_value[0];
      current_valid_index <= fifo_valid_index[0];
      current_count <= fifo_count[0];
      current_value_high <= fifo_value[0][11:2] + 10'd1;
      current_valid_high <= fifo_valid_index[0][14:2] + 13'd1;
      next_marker <= fifo_marker[1];
      next_release <= fifo_release[1];
      next_value <= fifo_value[1];
      next_valid_index <= fifo_valid_index[1];
      next_count <= fifo_count[1];
      next_value_high <= fifo_value[1][11:2] + 10'd1;
      next_valid_high <= fifo_valid_index[1][14:2] + 13'd1;
    end
  end

  // row position and tags
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      tag <= '0;
      tag_next_row <= 6'd1;
      pending_close <= 1'b0;
    end else if (issue) begin
      position <= position_sum[1:0];
      if (position_sum[2]) begin
        tag <= tag_next_row;
        tag_next_row <= tag_next_row + 6'd1;
      end
      pending_close <= (position_sum == 3'd4);
    end else if (marker_go) begin
      position <= '0;
      if (position != 2'd0 || marker_needs_row) begin
        tag <= tag_next_row;
        tag_next_row <= tag_next_row + 6'd1;
      end
      pending_close <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && position_sum == 3'd4) begin
      pending_slot <= tag[SLOT_BITS-1:0];
    end
  end

  // lanes below the fill position belong to the next row
  assign wrapped_lanes = (4'b0001 << position) - 4'b0001;

  // lane register
  // Lane q takes output position q of the row, so it holds element (q - position) mod 4 of this
  // cycle's run: the current range first, then the next one.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_select
    logic [1:0]  step;
    logic        from_current;
    logic [1:0]  offset;
    logic [2:0]  low;
    logic [9:0]  index_next;
    logic [12:0] vindex_next;

    assign step = 2'(lane) - position;
    assign from_current = ({1'b0, step} < take_current);
    assign offset = from_current ? step : (step - take_current[1:0]);
    assign low = from_current ? ({1'b0, current_value[1:0]} + {1'b0, offset})
                              : ({1'b0, next_value[1:0]} + {1'b0, offset});

    always_comb begin
      if (from_current) begin
        index_next = low[2] ? current_value_high : current_value[11:2];
        vindex_next = low[2] ? current_valid_high : current_valid_index[14:2];
      end else begin
        index_next = low[2] ? next_value_high : next_value[11:2];
        vindex_next = low[2] ? next_valid_high : next_valid_index[14:2];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= issue && ({1'b0, step} < take_total);
      end
    end

    always_ff @(posedge clk) begin
      lane_slice[lane] <= low[1:0];
      lane_index[lane] <= index_next;
      lane_vindex[lane] <= vindex_next;
      lane_tag[lane] <= wrapped_lanes[lane] ? tag_next_row : tag;
    end
  end

  // row commands
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      close_valid <= 1'b0;
      release_marker <= 1'b0;
    end else begin
      open_valid <= (issue && (position == 2'd0 || position_sum > 3'd4))
                    || (marker_go && marker_needs_row);
      close_valid <= (issue && (pending_close || position_sum > 3'd4)) || marker_go;
      release_marker <= marker_go & current_release;
    end
  end

  always_ff @(posedge clk) begin
    open_tag <= open_candidate;
    close_last <= marker_go;
    if (pending_close) begin
      close_slot <= pending_slot;
    end else begin
      close_slot <= tag[SLOT_BITS-1:0];
    end
  end

endmodule

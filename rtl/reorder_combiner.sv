// Open reorder rows, held in flops until every requested lane has answered. A row lives in the slot
// of its tag (tag mod COMBINER_ROWS), and the expander opens it only while that slot is free, so
// every response finds its row. We write a row to the macros once it is closed and complete,
// oldest first from the read pointer, two cycles after it is picked.

module reorder_combiner (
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

  // value responses
  input  logic [3:0]                            response_valid,
  input  logic [3:0][31:0]                      response_data,
  input  logic [3:0]                            response_vbit,
  input  logic [3:0][5:0]                       response_tag,
  input  logic [3:0][1:0]                       response_lane,

  // write priority starts at the oldest row
  input  logic [$clog2(gather_pkg::COMBINER_ROWS)-1:0] oldest_slot,

  // row write
  output logic                                  write_valid,
  output logic [5:0]                            write_tag,
  output logic [3:0][31:0]                      write_data,
  output logic [3:0]                            write_vbit,
  output logic [3:0]                            write_mask,
  output logic                                  write_last
);

  localparam int SLOTS = gather_pkg::COMBINER_ROWS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Slot state is kept in unpacked arrays, which every simulator indexes by a loop variable. The row
  // storage only reads through them: each lane of each slot is stored in a generate block on its own
  // gated clock, as the stream FIFO's entries are, so that no reading of the RTL takes it for a memory.
  logic [SLOTS-1:0]      slot_closed;
  logic [SLOTS-1:0]      slot_last;
  logic [5:0]            slot_tag [SLOTS];
  logic [3:0]            slot_issued [SLOTS];
  logic [3:0]            slot_arrived [SLOTS];
  logic [31:0]           slot_data [SLOTS][4];
  logic [3:0]            slot_vbit [SLOTS];

  logic [5:0]            issue_tag_lane [4];
  logic [5:0]            response_tag_source [4];
  logic [1:0]            response_lane_source [4];
  logic [31:0]           response_data_source [4];

  logic [SLOTS-1:0]      open_hit;
  logic [SLOTS-1:0]      close_hit;
  logic [3:0]            issue_hit [SLOTS];
  logic [3:0]            response_hit [SLOTS];
  logic [31:0]           response_select_data [SLOTS][4];
  logic [3:0]            response_select_vbit [SLOTS];

  logic [SLOTS-1:0]      complete;
  logic [SLOTS-1:0]      upper;
  logic [SLOTS-1:0]      complete_upper;
  logic [SLOTS-1:0]      first_upper;
  logic [SLOTS-1:0]      first_any;
  logic                  found_upper;
  logic                  found_any;
  logic [SLOTS-1:0]      pick;
  logic                  pick_valid;
  logic [SLOTS-1:0]      picked;
  logic                  picked_valid;
  logic [5:0]            picked_tag;
  logic [3:0][31:0]      picked_data;
  logic [3:0]            picked_vbit;
  logic [3:0]            picked_mask;
  logic                  picked_last;

  for (genvar lane = 0; lane < 4; lane++) begin : port_lane
    assign issue_tag_lane[lane] = issue_tag[lane];
    assign response_tag_source[lane] = response_tag[lane];
    assign response_lane_source[lane] = response_lane[lane];
    assign response_data_source[lane] = response_data[lane];
  end

  // command and response decode
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      open_hit[slot] = open_valid && (open_tag[SLOT_BITS-1:0] == SLOT_BITS'(slot));
      close_hit[slot] = close_valid && (close_slot == SLOT_BITS'(slot));
      for (int lane = 0; lane < 4; lane++) begin
        issue_hit[slot][lane] = issue_valid[lane] && (issue_tag_lane[lane][SLOT_BITS-1:0] == SLOT_BITS'(slot));
        response_hit[slot][lane] = 1'b0;
        response_select_data[slot][lane] = '0;
        response_select_vbit[slot][lane] = 1'b0;
        for (int source = 0; source < 4; source++) begin
          if (response_valid[source]
              && (response_tag_source[source][SLOT_BITS-1:0] == SLOT_BITS'(slot))
              && (response_lane_source[source] == 2'(lane))) begin
            response_hit[slot][lane] = 1'b1;
            response_select_data[slot][lane] = response_select_data[slot][lane] | response_data_source[source];
            response_select_vbit[slot][lane] = response_select_vbit[slot][lane] | response_vbit[source];
          end
        end
      end
    end
  end

  // slot state
  // A slot is opened only while it is free and picked only while it is busy, so the two never
  // meet. A null row is opened and closed in the same cycle, hence close after open.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      slot_closed <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_issued[slot] <= '0;
        slot_arrived[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (open_hit[slot]) begin
          slot_busy[slot] <= 1'b1;
          slot_closed[slot] <= 1'b0;
          slot_issued[slot] <= issue_hit[slot];
          slot_arrived[slot] <= '0;
        end else begin
          if (pick[slot]) begin
            slot_busy[slot] <= 1'b0;
          end
          slot_issued[slot] <= slot_issued[slot] | issue_hit[slot];
          slot_arrived[slot] <= slot_arrived[slot] | response_hit[slot];
        end
        if (close_hit[slot]) begin
          slot_closed[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (open_hit[slot]) begin
        slot_tag[slot] <= open_tag;
      end
      if (close_hit[slot]) begin
        slot_last[slot] <= close_last;
      end
    end
  end

  // row storage, one clock gate a lane of a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_bank
    for (genvar lane = 0; lane < 4; lane++) begin : lane_bank
      logic lane_clk;

      clock_gate gate (
        .clk(clk),
        .enable(response_hit[slot][lane]),
        .scan_en(scan_en),
        .reset(1'b0),
        .gated_clk(lane_clk)
      );

      logic [31:0] stored_data;
      logic        stored_vbit;

      always_ff @(posedge lane_clk) begin
        stored_data <= response_select_data[slot][lane];
        stored_vbit <= response_select_vbit[slot][lane];
      end

      assign slot_data[slot][lane] = stored_data;
      assign slot_vbit[slot][lane] = stored_vbit;
    end
  end

  // complete rows
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      complete[slot] = slot_busy[slot] && slot_closed[slot] && (slot_arrived[slot] == slot_issued[slot]);
      upper[slot] = (SLOT_BITS'(slot) >= oldest_slot);
    end
  end

  assign complete_upper = complete & upper;

  // oldest complete row first, wrapping at the top slot
  always_comb begin
    found_upper = 1'b0;
    found_any = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_upper[slot] = complete_upper[slot] && !found_upper;
      first_any[slot] = complete[slot] && !found_any;
      found_upper = found_upper | complete_upper[slot];
      found_any = found_any | complete[slot];
    end
    pick = found_upper ? first_upper : first_any;
    pick_valid = found_any;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    picked <= pick;
  end

  // write register
  // The picked slot is free again from the next cycle, but a row opened there gets its first
  // response six cycles later at the earliest, so its data is still the picked row's here.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= picked_valid;
    end
  end

  always_comb begin
    picked_tag = '0;
    picked_data = '0;
    picked_vbit = '0;
    picked_mask = '0;
    picked_last = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (picked[slot]) begin
        picked_tag = picked_tag | slot_tag[slot];
        picked_mask = picked_mask | slot_issued[slot];
        picked_last = picked_last | slot_last[slot];
        for (int lane = 0; lane < 4; lane++) begin
          if (slot_issued[slot][lane]) begin
            picked_data[lane] = picked_data[lane] | slot_data[slot][lane];
            picked_vbit[lane] = picked_vbit[lane] | slot_vbit[slot][lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= picked_tag;
    write_data <= picked_data;
    write_vbit <= picked_vbit;
    write_mask <= picked_mask;
    write_last <= picked_last;
  end

endmodule

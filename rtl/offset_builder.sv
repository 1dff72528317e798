// Offset builder. Offset-lane answers return in order, five cycles after the expander register, so a
// delay line carries each slot's description alongside. We clamp the offsets, make them
// non-decreasing with a running maximum, and turn them into prefix sums against the level's running
// base and into child ranges. Level 0 output offsets wait in the queue with the child ranges until
// the batch's end is known, because off_tdest[2] must be right on the packet's first beat.

module offset_builder (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // offset-lane slot register
  input  logic                  slot_valid,
  input  logic                  slot_read,
  input  logic [1:0]            slot_rotation,
  input  logic [2:0]            slot_lanes,
  input  logic                  slot_first,
  input  logic                  slot_last,
  input  logic                  slot_null,
  input  logic                  slot_start,
  input  logic                  slot_end,
  input  logic                  slot_parity,

  // offset responses, one per slice
  input  logic [3:0][31:0]      response_data,
  input  logic [3:0]            response_vbit,

  // pass descriptors
  input  logic                  desc_write,
  input  logic                  desc_finish,
  input  logic                  desc_parity,
  input  logic [1:0]            desc_level,
  input  logic                  desc_last_level,
  input  logic                  desc_first_batch,
  input  logic                  desc_last_batch,
  input  logic                  desc_chunk_last,
  input  logic [12:0]           desc_clamp_limit,
  input  logic [11:0]           desc_value_base,
  input  logic [14:0]           desc_leaf_valid_base,
  output logic [1:0]            desc_busy,

  // level queue ports
  output logic [1:0]            queue_enable,
  output logic [1:0]            queue_write,
  output logic [1:0][7:0]       queue_address,
  output logic [1:0][63:0]      queue_write_data,
  // Bits 63:59 of a queue entry are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           queue_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // leaf ranges
  output logic                  range_push,
  output logic [11:0]           range_value_start,
  output logic [14:0]           range_valid_start,
  output logic [12:0]           range_count,
  output logic                  range_job_end,
  output logic                  range_release,
  output logic                  range_take,
  output logic                  range_return,
  input  logic                  range_space,

  // output offsets
  input  logic                  output_credit_ok,
  output logic                  output_take,
  output logic                  element_valid,
  output logic [2:0]            element_count,
  output logic [3:0][31:0]      element_data,
  output logic [3:0]            element_vbit,
  output logic                  element_end,
  output logic [1:0]            element_level,
  output logic                  element_last_batch,
  output logic                  element_job_end,

  output logic                  clamp_event
);

  // Expander register to response channel register: request channel, slice input, bank, slice
  // response, response channel.
  localparam int SLOT_DELAY = 5;

  // slot description
  typedef struct packed {
    logic       valid;
    logic       read;
    logic [1:0] rotation;
    logic [2:0] lanes;
    logic       first;
    logic       last;
    logic       null_row;
    logic       start;
    logic       finish;
    logic       parity;
  } slot_t;

  // pass descriptor
  typedef struct packed {
    logic [1:0]  level;
    logic        last_level;
    logic        first_batch;
    logic [12:0] clamp_limit;
    logic [11:0] value_base;
    logic [14:0] leaf_valid_base;
  } desc_t;

  slot_t                 slot_in;
  slot_t [SLOT_DELAY:1]  slot_delay;
  desc_t [1:0]           desc;
  logic [1:0]            pass_last_batch;
  logic [1:0]            pass_chunk_last;

  // slot delay line

  always_comb begin
    slot_in.valid = slot_valid;
    slot_in.read = slot_read;
    slot_in.rotation = slot_rotation;
    slot_in.lanes = slot_lanes;
    slot_in.first = slot_first;
    slot_in.last = slot_last;
    slot_in.null_row = slot_null;
    slot_in.start = slot_start;
    slot_in.finish = slot_end;
    slot_in.parity = slot_parity;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_delay <= '0;
    end else begin
      slot_delay[1] <= slot_in;
      for (int stage = 2; stage <= SLOT_DELAY; stage++) begin
        slot_delay[stage] <= slot_delay[stage-1];
      end
    end
  end

  // descriptors

  logic [1:0] desc_release;
  desc_t      desc_in;

  always_comb begin
    desc_in.level = desc_level;
    desc_in.last_level = desc_last_level;
    desc_in.first_batch = desc_first_batch;
    desc_in.clamp_limit = desc_clamp_limit;
    desc_in.value_base = desc_value_base;
    desc_in.leaf_valid_base = desc_leaf_valid_base;
  end

  for (genvar parity = 0; parity < 2; parity++) begin : desc_bank
    logic desc_clk;
    desc_t stored;

    clock_gate gate (
      .clk(clk),
      .enable(desc_write && desc_parity == 1'(parity)),
      .scan_en(scan_en),
      .reset(1'b0),
      .gated_clk(desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      stored <= desc_in;
    end

    assign desc[parity] = stored;
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if ((desc_write || desc_finish) && desc_parity == 1'(parity)) begin
        pass_last_batch[parity] <= desc_last_batch;
        pass_chunk_last[parity] <= desc_chunk_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_busy <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (desc_write && desc_parity == 1'(parity)) begin
          desc_busy[parity] <= 1'b1;
        end else if (desc_release[parity]) begin
          desc_busy[parity] <= 1'b0;
        end
      end
    end
  end

  // stage 1: lane alignment and clamp to the next level's count

  slot_t             slot_1;
  logic [3:0][12:0]  clamped_1;
  logic [3:0]        vbit_1;
  logic              clamp_1;
  logic [12:0]       limit_1;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t             desc_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]       lane_data_1 [4];
  logic [3:0]        lane_over_1;
  logic              clamp_hit_1;

  assign desc_1 = slot_delay[SLOT_DELAY].parity ? desc[1] : desc[0];
  assign limit_1 = desc_1.clamp_limit;

  always_comb begin
    clamp_hit_1 = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data_1[lane] = response_data[2'(lane) + slot_delay[SLOT_DELAY].rotation];
      lane_over_1[lane] = (lane_data_1[lane][31:13] != '0) || (lane_data_1[lane][12:0] > limit_1);
      if (lane_over_1[lane] && (3'(lane) < slot_delay[SLOT_DELAY].lanes)) begin
        clamp_hit_1 = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_1 <= '0;
    end else begin
      slot_1 <= slot_delay[SLOT_DELAY];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      clamped_1[lane] <= lane_over_1[lane] ? limit_1 : lane_data_1[lane][12:0];
      vbit_1[lane] <= response_vbit[2'(lane) + slot_delay[SLOT_DELAY].rotation];
    end
    clamp_1 <= clamp_hit_1 && slot_delay[SLOT_DELAY].read;
  end

  // stage 2: running maximum across the group's lanes

  slot_t             slot_2;
  logic [3:0][12:0]  clamped_2;
  logic [3:0][12:0]  maximum_2;
  logic [12:0]       maximum_all_2;
  logic [3:0]        vbit_2;
  logic              clamp_2;
  logic [3:0]        greater_equal [4];
  logic [3:0][12:0]  maximum_1;
  logic [3:0]        selected [4];

  // Lane a is the maximum of lanes 0..j when it beats every lower lane and ties or beats every
  // higher one, so exactly one lane is selected for each prefix.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        greater_equal[a][b] = (clamped_1[a] >= clamped_1[b]);
      end
    end
    for (int prefix = 0; prefix < 4; prefix++) begin
      maximum_1[prefix] = '0;
      selected[prefix] = '0;
      for (int a = 0; a < 4; a++) begin
        selected[prefix][a] = (a <= prefix);
        for (int b = 0; b < 4; b++) begin
          if (b < a && greater_equal[b][a]) begin
            selected[prefix][a] = 1'b0;
          end
          if (b > a && b <= prefix && !greater_equal[a][b]) begin
            selected[prefix][a] = 1'b0;
          end
        end
        if (selected[prefix][a]) begin
          maximum_1[prefix] = maximum_1[prefix] | clamped_1[a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_2 <= '0;
    end else begin
      slot_2 <= slot_1;
    end
  end

  always_ff @(posedge clk) begin
    clamped_2 <= clamped_1;
    maximum_2 <= maximum_1;
    maximum_all_2 <= maximum_1[2'(slot_1.lanes - 3'd1)];
    vbit_2 <= vbit_1;
    clamp_2 <= clamp_1;
  end

  // stage 3: carry from the previous group, lengths since the carry

  // Each stage carries the whole slot and descriptor, and the late stages use only part of them.
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t             slot_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][12:0]  clamped_3;
  logic [3:0][12:0]  offset_3;
  logic [3:0][12:0]  length_sum_3;
  logic [12:0]       length_all_3;
  logic [3:0]        element_vbit_3;
  logic [12:0]       range_start_3;
  logic [12:0]       range_end_3;
  logic              clamp_3;

  logic [12:0]       carry;
  logic              carry_vbit;
  logic [12:0]       range_start;
  logic [12:0]       carry_in;
  logic [13:0]       difference [4];
  logic [13:0]       difference_all;
  logic [12:0]       carry_next;

  // The first group of a range starts from its own first offset, later groups from the last
  // offset of the group before.
  assign carry_in = slot_2.first ? clamped_2[0] : carry;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      difference[lane] = {1'b0, maximum_2[lane]} - {1'b0, carry_in};
    end
    difference_all = {1'b0, maximum_all_2} - {1'b0, carry_in};
    carry_next = difference_all[13] ? carry_in : maximum_all_2;
  end

  always_ff @(posedge clk) begin
    if (slot_2.read) begin
      carry <= carry_next;
      carry_vbit <= vbit_2[2'(slot_2.lanes - 3'd1)];
      if (slot_2.first) begin
        range_start <= clamped_2[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_3 <= '0;
    end else begin
      slot_3 <= slot_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      length_sum_3[lane] <= difference[lane][13] ? 13'd0 : difference[lane][12:0];
      offset_3[lane] <= difference[lane][13] ? carry_in : maximum_2[lane];
    end
    length_all_3 <= difference_all[13] ? 13'd0 : difference_all[12:0];
    element_vbit_3[0] <= carry_vbit;
    element_vbit_3[3:1] <= vbit_2[2:0];
    clamped_3 <= clamped_2;
    range_start_3 <= slot_2.first ? clamped_2[0] : range_start;
    range_end_3 <= carry_next;
    clamp_3 <= clamp_2;
  end

  // stage 4: running base, queue entries, leaf ranges, output offsets

  /* verilator lint_off UNUSEDSIGNAL */
  desc_t             desc_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              level_zero_3;
  logic              last_batch_3;
  logic              chunk_last_3;
  logic              leaf_level_3;
  logic [2:0]        count_3;
  logic [3:0][12:0]  element_sum_3;
  logic [3:0]        element_valid_3;
  logic [12:0]       child_start_3;
  logic [12:0]       child_end_3;
  logic              child_3;
  logic              clamp_order_3;

  logic [31:0]       base;
  logic [3:0][31:0]  saved_base;
  logic [31:0]       restart_base;
  logic [8:0]        entry_index;

  assign desc_3 = slot_3.parity ? desc[1] : desc[0];
  assign last_batch_3 = pass_last_batch[slot_3.parity];
  assign chunk_last_3 = pass_chunk_last[slot_3.parity];
  assign level_zero_3 = (desc_3.level == 2'd0);
  assign leaf_level_3 = desc_3.last_level & ~level_zero_3;
  assign restart_base = desc_3.first_batch ? 32'd0 : saved_base[desc_3.level];

  // elements of the slot, from lane 0
  // In a range's first group lane 0 is the range start and no element of its own.
  always_comb begin
    element_sum_3 = '0;
    element_valid_3 = '0;
    count_3 = '0;
    if (slot_3.read && slot_3.first) begin
      count_3 = slot_3.lanes - 3'd1;
      for (int lane = 0; lane < 3; lane++) begin
        element_sum_3[lane] = length_sum_3[lane + 1];
        element_valid_3[lane] = element_vbit_3[lane + 1];
      end
    end else if (slot_3.read) begin
      count_3 = slot_3.lanes;
      element_sum_3 = length_sum_3;
      element_valid_3 = element_vbit_3;
    end else if (slot_3.null_row) begin
      count_3 = 3'd1;
    end
  end

  // A clamp against the previous offset shows as a lane whose offset moved up.
  always_comb begin
    clamp_order_3 = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (slot_3.read && (3'(lane) < slot_3.lanes) && (offset_3[lane] != clamped_3[lane])) begin
        clamp_order_3 = 1'b1;
      end
    end
  end

  // child range of a finished range, empty for an empty range or a null row
  assign child_3 = slot_3.valid & ((slot_3.read & slot_3.last) | (~slot_3.read & ~slot_3.start & ~slot_3.finish));
  assign child_start_3 = slot_3.read ? range_start_3 : 13'd0;
  assign child_end_3 = slot_3.read ? range_end_3 : 13'd0;

  // running base per level, kept across the batches of a job
  always_ff @(posedge clk) begin
    if (slot_3.valid && slot_3.start) begin
      base <= restart_base;
    end else if (slot_3.read) begin
      base <= base + 32'(length_all_3);
    end
  end

  for (genvar level = 0; level < 4; level++) begin : saved_base_bank
    logic saved_clk;

    clock_gate gate (
      .clk(clk),
      .enable(slot_3.valid && slot_3.finish && desc_3.level == 2'(level)),
      .scan_en(scan_en),
      .reset(1'b0),
      .gated_clk(saved_clk)
    );

    always_ff @(posedge saved_clk) begin
      saved_base[level] <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_index <= '0;
    end else if (slot_3.valid && slot_3.start) begin
      entry_index <= '0;
    end else if (child_3 && !leaf_level_3) begin
      entry_index <= entry_index + 9'd1;
    end
  end

  // level 0 emission from queue 0

  logic        emit_active;
  logic        emit_parity;
  logic [8:0]  emit_index;
  logic [8:0]  emit_count;
  logic        emit_go;
  logic        emit_end_go;
  logic        emit_leaf;
  logic        emit_read_1;
  logic        emit_read_2;
  logic        emit_end_1;
  logic        emit_end_2;
  logic        emit_start;
  logic        emit_last_batch;
  logic        emit_chunk_last;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t       desc_emit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] emit_child_start;
  logic [12:0] emit_child_end;

  assign desc_emit = emit_parity ? desc[1] : desc[0];
  assign emit_last_batch = pass_last_batch[emit_parity];
  assign emit_chunk_last = pass_chunk_last[emit_parity];
  assign emit_leaf = desc_emit.last_level;
  assign emit_start = slot_3.valid & slot_3.finish & level_zero_3;
  assign emit_go = emit_active & (emit_index != emit_count) & output_credit_ok & (~emit_leaf | range_space);
  assign emit_end_go = emit_active & (emit_index == emit_count) & output_credit_ok
                       & (~(emit_leaf & emit_last_batch) | range_space);

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_active <= 1'b0;
    end else if (emit_start) begin
      emit_active <= 1'b1;
    end else if (emit_end_go) begin
      emit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_start) begin
      emit_parity <= slot_3.parity;
      emit_index <= '0;
      emit_count <= entry_index;
    end else if (emit_go) begin
      emit_index <= emit_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_read_1 <= 1'b0;
      emit_read_2 <= 1'b0;
      emit_end_1 <= 1'b0;
      emit_end_2 <= 1'b0;
    end else begin
      emit_read_1 <= emit_go;
      emit_read_2 <= emit_read_1;
      emit_end_1 <= emit_end_go;
      emit_end_2 <= emit_end_1;
    end
  end

  assign emit_child_start = queue_read_data[12:0];
  assign emit_child_end = queue_read_data[25:13];

  // output registers

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      desc_release[parity] = (slot_3.valid && slot_3.finish && !level_zero_3 && slot_3.parity == 1'(parity))
                             || (emit_end_2 && emit_parity == 1'(parity));
    end
  end

  // queue ports
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_enable[0] <= 1'b0;
      queue_write <= '0;
    end else begin
      for (int queue = 0; queue < 2; queue++) begin
        queue_write[queue] <= child_3 && !leaf_level_3 && (desc_3.level[0] == 1'(queue));
      end
      queue_enable[0] <= (child_3 && !leaf_level_3 && !desc_3.level[0]) || emit_go;
    end
  end

  // Queue 1 is only ever written here, so its enable is its write.
  assign queue_enable[1] = queue_write[1];

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2; queue++) begin
      queue_address[queue] <= emit_go ? emit_index[7:0] : entry_index[7:0];
      queue_write_data[queue] <= {5'b0, element_valid_3[0], base + 32'(element_sum_3[0]), child_end_3, child_start_3};
    end
  end

  // leaf ranges
  // Every leaf range that reads offsets holds a range FIFO entry from its first group on. An empty
  // child range is not pushed, so it hands its entry back instead.
  always_ff @(posedge clk) begin
    if (reset) begin
      range_push <= 1'b0;
      range_take <= 1'b0;
      range_return <= 1'b0;
    end else begin
      range_push <= (child_3 && leaf_level_3 && (child_end_3 != child_start_3))
                    || (slot_3.valid && slot_3.finish && leaf_level_3 && last_batch_3)
                    || (emit_read_2 && (emit_child_end != emit_child_start))
                       && desc_emit.last_level
                    || (emit_end_2 && desc_emit.last_level && emit_last_batch);
      range_take <= (emit_go && emit_leaf) || (emit_end_go && emit_leaf && emit_last_batch);
      range_return <= (emit_read_2 && desc_emit.last_level && (emit_child_end == emit_child_start))
                      || (child_3 && leaf_level_3 && slot_3.read && (child_end_3 == child_start_3));
    end
  end

  always_ff @(posedge clk) begin
    if (emit_read_2 || emit_end_2) begin
      range_value_start <= desc_emit.value_base + emit_child_start[11:0];
      range_valid_start <= desc_emit.leaf_valid_base + 15'(emit_child_start);
      range_count <= emit_child_end - emit_child_start;
      range_job_end <= emit_end_2;
      range_release <= emit_chunk_last;
    end else begin
      range_value_start <= desc_3.value_base + child_start_3[11:0];
      range_valid_start <= desc_3.leaf_valid_base + 15'(child_start_3);
      range_count <= child_end_3 - child_start_3;
      range_job_end <= slot_3.finish;
      range_release <= chunk_last_3;
    end
  end

  // output offsets
  always_ff @(posedge clk) begin
    if (reset) begin
      element_valid <= 1'b0;
      output_take <= 1'b0;
      clamp_event <= 1'b0;
    end else begin
      element_valid <= (slot_3.valid && !level_zero_3 && (slot_3.read || slot_3.finish))
                       || emit_read_2 || emit_end_2;
      output_take <= emit_go || emit_end_go;
      clamp_event <= (clamp_3 || clamp_order_3) && slot_3.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_read_2 || emit_end_2) begin
      element_count <= emit_read_2 ? 3'd1 : 3'd0;
      element_data <= {96'b0, queue_read_data[57:26]};
      element_vbit <= {3'b0, queue_read_data[58]};
      element_end <= emit_end_2;
      element_level <= 2'd0;
      element_last_batch <= emit_last_batch;
      element_job_end <= desc_emit.last_level & emit_last_batch;
    end else begin
      element_count <= slot_3.finish ? 3'd0 : count_3;
      for (int lane = 0; lane < 4; lane++) begin
        element_data[lane] <= base + 32'(element_sum_3[lane]);
      end
      element_vbit <= element_valid_3;
      element_end <= slot_3.finish;
      element_level <= desc_3.level;
      element_last_batch <= last_batch_3;
      element_job_end <= desc_3.last_level & last_batch_3;
    end
  end

endmodule

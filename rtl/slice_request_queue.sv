// Value request queue of one slice: up to four requests in and one out a cycle, in arrival order.
// We keep a circular buffer with one-hot pointers. The requests of a cycle are packed and rotated
// onto four bank buses so that entry e always loads from bus e mod 4 through its own clock gate, and
// no entry needs a four-way write mux. While the queue is empty the head comes from the input
// register, but every request is written all the same, so a head that is not granted simply stays.
module slice_request_queue
  import gather_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [LANE_COUNT-1:0] request_valid,
  input  logic [LANE_COUNT*VALUE_INDEX_WIDTH-1:0] request_index,
  input  logic [LANE_COUNT*VALIDITY_INDEX_WIDTH-1:0] request_vindex,
  input  logic [LANE_COUNT*TAG_WIDTH-1:0] request_tag,
  input  logic [LANE_COUNT*LANE_WIDTH-1:0] request_lane,
  input  logic grant,
  output logic head_valid,
  output value_request_t head
);

  localparam int DEPTH = REQUEST_QUEUE_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // A depth that is not a multiple of four shifts the bank of a request that wraps past the last
  // entry, so entries 0 to 2 then take a second bus rotated by this amount.
  localparam int WRAP_SHIFT = (4 - DEPTH % 4) % 4;

  // Input register
  logic [LANE_COUNT-1:0] input_valid;
  value_request_t [LANE_COUNT-1:0] input_request;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= '0;
    else
      input_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANE_COUNT; j++) begin
      input_request[j] <= {
        request_tag[j*TAG_WIDTH +: TAG_WIDTH],
        request_lane[j*LANE_WIDTH +: LANE_WIDTH],
        request_vindex[j*VALIDITY_INDEX_WIDTH +: VALIDITY_INDEX_WIDTH],
        request_index[j*VALUE_INDEX_WIDTH +: VALUE_INDEX_WIDTH]
      };
    end
  end

  // Rank of each request among the valid ones
  logic [1:0] rank [LANE_COUNT];
  logic [2:0] arrivals;
  logic [4:0] arrivals_select;

  always_comb begin
    rank[0] = 2'd0;
    for (int j = 1; j < LANE_COUNT; j++)
      rank[j] = rank[j-1] + 2'(input_valid[j-1]);
  end

  assign arrivals = 3'(rank[3]) + 3'(input_valid[3]);

  always_comb begin
    for (int k = 0; k <= 4; k++)
      arrivals_select[k] = arrivals == 3'(k);
  end

  // Bank buses
  logic [DEPTH-1:0] write_pointer;
  logic [1:0] write_phase;
  value_request_t [3:0] bank_request;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_request[b] = '0;
      for (int j = 0; j < LANE_COUNT; j++)
        if (input_valid[j] && rank[j] + write_phase == 2'(b))
          bank_request[b] = bank_request[b] | input_request[j];
    end
  end

  // Entry writes
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  value_request_t [DEPTH-1:0] entry_request;
  value_request_t [DEPTH-1:0] entries;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = 1'b0;
      for (int k = 0; k < 4; k++)
        entry_write[e] = entry_write[e] | (write_pointer[(e + DEPTH - k) % DEPTH] && arrivals > 3'(k));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    if (WRAP_SHIFT != 0 && e < 3) begin : wrap_bus
      value_request_t wrap_request;

      always_comb begin
        wrap_request = '0;
        for (int j = 0; j < LANE_COUNT; j++)
          if (input_valid[j] && rank[j] + write_phase + 2'(WRAP_SHIFT) == 2'(e))
            wrap_request = wrap_request | input_request[j];
      end

      assign entry_request[e] = |write_pointer[e:0] ? bank_request[e] : wrap_request;
    end else begin : bank_bus
      assign entry_request[e] = bank_request[e % 4];
    end

    clock_gate gate (
      .clk(clk),
      .enable(entry_write[e]),
      .scan_en(scan_en),
      .reset(reset),
      .gated_clk(entry_clk[e])
    );

    value_request_t stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry_request[e];
    end

    assign entries[e] = stored;
  end

  // Write pointer
  logic [DEPTH-1:0] write_pointer_next;
  logic write_wrap;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_pointer_next[e] = 1'b0;
      for (int k = 0; k <= 4; k++)
        write_pointer_next[e] = write_pointer_next[e] | (write_pointer[(e + DEPTH - k) % DEPTH] && arrivals_select[k]);
    end
  end

  always_comb begin
    write_wrap = 1'b0;
    for (int k = 1; k <= 4; k++)
      write_wrap = write_wrap | (write_pointer[DEPTH - k] && arrivals >= 3'(k));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      write_phase <= 2'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_phase <= write_phase + arrivals[1:0] + (write_wrap ? 2'(WRAP_SHIFT) : 2'd0);
    end
  end

  // Head
  logic [DEPTH-1:0] read_pointer;
  logic empty;
  value_request_t queue_head;
  value_request_t bypass_request;

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < DEPTH; e++)
      if (read_pointer[e])
        queue_head = queue_head | entries[e];
  end

  always_comb begin
    bypass_request = '0;
    for (int j = 0; j < LANE_COUNT; j++)
      if (input_valid[j] && rank[j] == 2'd0)
        bypass_request = bypass_request | input_request[j];
  end

  assign head_valid = !empty || |input_valid;
  assign head = empty ? bypass_request : queue_head;

  // Occupancy
  // The count takes each grant one cycle late, so that the late grant only selects the empty flag.
  logic granted;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_arrived;

  assign count_arrived = count - COUNT_WIDTH'(granted) + COUNT_WIDTH'(arrivals);

  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= 1'b0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      granted <= grant;
      count <= count_arrived;
      empty <= grant ? count_arrived == COUNT_WIDTH'(1) : count_arrived == '0;
    end
  end

  // Read pointer
  // The grant moves the pointer through a clock gate rather than a hold mux on every pointer bit.
  logic read_clk;

  clock_gate read_gate (
    .clk(clk),
    .enable(grant),
    .scan_en(scan_en),
    .reset(reset),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset)
      read_pointer <= DEPTH'(1);
    else
      read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
  end

  // The request crossbar holds back requests beyond the credits, so the queue never overflows.
  // The checks start after the first reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (int'(count) - int'(granted) + int'(arrivals) <= DEPTH);
      assert (head_valid || !grant);
    end
  end

endmodule

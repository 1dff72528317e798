// Request-to-combiner latency probe of gather_engine, run around the top-level bench by scripts/request_latency

// Latch open while CLK is low, as the kit cell
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

// Value requests of one slice at its queue input register and at the queue head
module request_latency_slice_watch
  import gather_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic reset,
  input  longint unsigned cycle,
  input  int events,
  input  logic [LANE_COUNT-1:0] input_valid,
  input  value_request_t [LANE_COUNT-1:0] input_request,
  input  logic empty,
  input  logic head_valid,
  input  value_request_t head,
  input  logic grant,
  input  logic validity_busy
);

  int arrivals;

  always_comb begin
    arrivals = 0;
    for (int j = 0; j < LANE_COUNT; j++)
      arrivals += int'(input_valid[j]);
  end

  // Lines are sampled on the edge that ends the cycle they name
  always @(posedge clk) begin
    if (!reset && events != 0) begin
      for (int j = 0; j < LANE_COUNT; j++)
        if (input_valid[j])
          $fdisplay(events, "arrive %0d %0d %0d %0d %0d %0d", cycle, SLICE, input_request[j].tag,
                    input_request[j].lane, empty, arrivals);
      if (head_valid && !grant)
        $fdisplay(events, "wait %0d %0d %0d %0d %0d", cycle, SLICE, head.tag, head.lane, validity_busy);
    end
  end

endmodule

module request_latency_probe;

  gather_engine_tb bench ();

  int events = 0;
  longint unsigned cycle = 0;
  string events_path;

  initial begin
    if (!$value$plusargs("events=%s", events_path))
      events_path = "request_latency_events.txt";
    events = $fopen(events_path, "w");
    if (events == 0)
      $fatal(1, "cannot open %s", events_path);
  end

  final begin
    if (events != 0)
      $fclose(events);
  end

  always @(posedge bench.clk)
    cycle <= cycle + 1;

  // Expander lane register and combiner response port
  logic reset;
  logic [3:0] lane_valid;
  logic [3:0][1:0] lane_slice;
  logic [3:0][5:0] lane_tag;
  logic [3:0] response_valid;
  logic [3:0][5:0] response_tag;
  logic [3:0][1:0] response_lane;

  assign reset = bench.dut.reset;
  assign lane_valid = bench.dut.expander.lane_valid;
  assign lane_slice = bench.dut.expander.lane_slice;
  assign lane_tag = bench.dut.expander.lane_tag;
  assign response_valid = bench.dut.reorder.combiner.response_valid;
  assign response_tag = bench.dut.reorder.combiner.response_tag;
  assign response_lane = bench.dut.reorder.combiner.response_lane;

  // A response on the combiner port is in the combiner register from the next cycle
  always @(posedge bench.clk) begin
    if (events != 0) begin
      if (reset) begin
        $fdisplay(events, "reset %0d", cycle);
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_valid[lane]) begin
            int shared;
            shared = 0;
            for (int other = 0; other < 4; other++)
              shared += int'(lane_valid[other] && lane_slice[other] == lane_slice[lane]);
            $fdisplay(events, "issue %0d %0d %0d %0d %0d", cycle, lane_slice[lane], lane_tag[lane], lane, shared);
          end
        end
        for (int source = 0; source < 4; source++)
          if (response_valid[source])
            $fdisplay(events, "store %0d %0d %0d %0d", cycle + 1, source, response_tag[source],
                      response_lane[source]);
      end
    end
  end

  // Slices
  request_latency_slice_watch #(.SLICE(0)) slice_0 (
    .clk(bench.clk),
    .reset(reset),
    .cycle(cycle),
    .events(events),
    .input_valid(bench.dut.u_slice_0.request_queue.input_valid),
    .input_request(bench.dut.u_slice_0.request_queue.input_request),
    .empty(bench.dut.u_slice_0.request_queue.empty),
    .head_valid(bench.dut.u_slice_0.head_valid),
    .head(bench.dut.u_slice_0.head),
    .grant(bench.dut.u_slice_0.grant),
    .validity_busy(bench.dut.u_slice_0.offset_validity_read)
  );

  request_latency_slice_watch #(.SLICE(1)) slice_1 (
    .clk(bench.clk),
    .reset(reset),
    .cycle(cycle),
    .events(events),
    .input_valid(bench.dut.u_slice_1.request_queue.input_valid),
    .input_request(bench.dut.u_slice_1.request_queue.input_request),
    .empty(bench.dut.u_slice_1.request_queue.empty),
    .head_valid(bench.dut.u_slice_1.head_valid),
    .head(bench.dut.u_slice_1.head),
    .grant(bench.dut.u_slice_1.grant),
    .validity_busy(bench.dut.u_slice_1.offset_validity_read)
  );

  request_latency_slice_watch #(.SLICE(2)) slice_2 (
    .clk(bench.clk),
    .reset(reset),
    .cycle(cycle),
    .events(events),
    .input_valid(bench.dut.u_slice_2.request_queue.input_valid),
    .input_request(bench.dut.u_slice_2.request_queue.input_request),
    .empty(bench.dut.u_slice_2.request_queue.empty),
    .head_valid(bench.dut.u_slice_2.head_valid),
    .head(bench.dut.u_slice_2.head),
    .grant(bench.dut.u_slice_2.grant),
    .validity_busy(bench.dut.u_slice_2.offset_validity_read)
  );

  request_latency_slice_watch #(.SLICE(3)) slice_3 (
    .clk(bench.clk),
    .reset(reset),
    .cycle(cycle),
    .events(events),
    .input_valid(bench.dut.u_slice_3.request_queue.input_valid),
    .input_request(bench.dut.u_slice_3.request_queue.input_request),
    .empty(bench.dut.u_slice_3.request_queue.empty),
    .head_valid(bench.dut.u_slice_3.head_valid),
    .head(bench.dut.u_slice_3.head),
    .grant(bench.dut.u_slice_3.grant),
    .validity_busy(bench.dut.u_slice_3.offset_validity_read)
  );

endmodule

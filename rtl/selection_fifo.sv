// Selection pin registers and input FIFO; sel_tready is a flop

module selection_fifo (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          in_reset,

  // selection port
  input  logic          sel_tvalid,
  output logic          sel_tready,
  input  logic [127:0]  sel_tdata,
  // One bit of each byte group is enough, because a group is all ones or all zeros.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   sel_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          sel_tlast,
  input  logic          sel_tuser,

  // head beat
  output logic          head_valid,
  output logic [127:0]  head_data,
  output logic [3:0]    head_lanes,
  output logic          head_last,
  output logic          head_user,
  input  logic          pop
);

  localparam int DEPTH = 2;
  localparam int WIDTH = 134;

  logic          ready;
  logic          accept;
  logic          pin_valid;
  logic [127:0]  pin_data;
  logic [3:0]    pin_lanes;
  logic          pin_last;
  logic          pin_user;
  logic [1:0]    count;
  logic [2:0]    held_next;

  assign sel_tready = ready & ~in_reset;
  assign accept = sel_tvalid & sel_tready;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  logic pin_clk;

  clock_gate pin_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .reset(1'b0),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= sel_tdata;
    pin_lanes <= {sel_tkeep[12], sel_tkeep[8], sel_tkeep[4], sel_tkeep[0]};
    pin_last <= sel_tlast;
    pin_user <= sel_tuser;
  end

  stream_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) beats (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(pin_valid),
    .push_data({pin_user, pin_last, pin_lanes, pin_data}),
    .pop(pop),
    .head_valid(head_valid),
    .head_data({head_user, head_last, head_lanes, head_data}),
    .count(count)
  );

  // ready for the next cycle while the FIFO and the pin register together have a free place
  assign held_next = 3'(count) + 3'(pin_valid) + 3'(accept) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
    end else begin
      ready <= (held_next < 3'(DEPTH));
    end
  end

endmodule

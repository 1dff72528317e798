// Leaf range FIFO with its two oldest entries visible, so the expander can take up to two a cycle
module range_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic [1:0]                 pop_count,
  output logic [1:0]                 head_valid,
  output logic [1:0][WIDTH-1:0]      head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer_next;
  logic [POINTER_WIDTH:0]      count;

  assign read_pointer_next = read_pointer + 1'b1;

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_pointer + POINTER_WIDTH'(pop_count);
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop_count);
    end
  end

  // storage, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_bank
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(entry)),
      .scan_en(scan_en),
      .reset(1'b0),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  assign head_valid[0] = (count != '0);
  assign head_valid[1] = (count > (POINTER_WIDTH+1)'(1));
  assign head_data[0] = entries[read_pointer];
  assign head_data[1] = entries[read_pointer_next];

endmodule

// Leaf range FIFO with its two oldest entries visible, so the expander can take up to two a cycle
module range_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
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

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid[0] = (count != '0);
  assign head_valid[1] = (count > (POINTER_WIDTH+1)'(1));
  assign head_data[0] = entries[read_pointer];
  assign head_data[1] = entries[read_pointer_next];

endmodule

// Output packer. Output offsets are packed into beats from lane 0, and a full beat is held back until
// one more element of its packet arrives or the packet ends, so off_tlast always lands on the
// packet's last beat. Reorder rows are already value beats and pass a small FIFO. Both streams leave
// through skid registers.

module output_packer (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  in_reset,

  // output offsets
  input  logic                  element_valid,
  input  logic [2:0]            element_count,
  input  logic [3:0][31:0]      element_data,
  input  logic [3:0]            element_vbit,
  input  logic                  element_end,
  input  logic [1:0]            element_level,
  input  logic                  element_last_batch,
  input  logic                  element_job_end,

  // beat FIFO reservations
  input  logic                  expander_take,
  input  logic                  builder_take,
  output logic                  output_credit_ok,

  // value rows
  input  logic                  read_issued,
  output logic                  read_allowed,
  input  logic                  row_valid,
  input  logic [3:0][31:0]      row_data,
  input  logic [3:0]            row_vbit,
  input  logic [3:0]            row_mask,
  input  logic                  row_last,

  // offsets stream
  output logic                  off_tvalid,
  input  logic                  off_tready,
  output logic [127:0]          off_tdata,
  output logic [15:0]           off_tkeep,
  output logic [3:0]            off_tuser,
  output logic [2:0]            off_tdest,
  output logic                  off_tlast,

  // values stream
  output logic                  val_tvalid,
  input  logic                  val_tready,
  output logic [127:0]          val_tdata,
  output logic [15:0]           val_tkeep,
  output logic [3:0]            val_tuser,
  output logic                  val_tlast,

  // accepted beats, one cycle late
  output logic                  off_beat_accepted,
  output logic                  val_beat_accepted,
  output logic                  off_job_done,
  output logic                  val_job_done
);

  localparam int BEAT_FIFO_DEPTH = 8;
  localparam int ROW_FIFO_DEPTH = 4;
  localparam int BEAT_WIDTH = 141;
  localparam int ROW_WIDTH = 137;

  // offset packing

  logic [2:0]        hold_count;
  logic [3:0][31:0]  hold_data;
  logic [3:0]        hold_vbit;
  logic [3:0]        element_present;
  logic [3:0]        hold_present;
  logic [3:0]        hold_next_present;
  logic [3:0]        total;
  logic              beat_write;
  logic [3:0][31:0]  beat_data;
  logic [3:0]        beat_vbit;
  logic [3:0]        beat_mask;
  logic [3:0][31:0]  hold_next_data;
  logic [3:0]        hold_next_vbit;
  logic [2:0]        hold_next_count;
  logic [2:0]        element_dest;

  logic                    beat_head_valid;
  logic [BEAT_WIDTH-1:0]   beat_head;
  logic                    beat_pop;
  logic                    off_in_ready;
  logic                    off_out_valid;
  logic [BEAT_WIDTH-1:0]   off_out;
  logic                    off_out_job_end;
  logic                    off_out_last;
  logic [3:0]              off_out_mask;

  logic [4:0]              output_credit;
  logic [4:0]              output_credit_next;
  logic                    output_unused;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      element_present[lane] = (3'(lane) < element_count);
      hold_present[lane] = (3'(lane) < hold_count);
    end
  end

  assign total = 4'(hold_count) + 4'(element_valid ? element_count : 3'd0);
  assign beat_write = element_valid & (element_end | (total >= 4'd5));
  assign element_dest = {element_last_batch, element_level};

  // The beat takes the held elements first, then incoming ones. What is left of the incoming
  // elements after a beat starts at incoming lane 4 - hold_count.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (hold_present[lane]) begin
        beat_data[lane] = hold_data[lane];
        beat_vbit[lane] = hold_vbit[lane];
      end else begin
        beat_data[lane] = element_present[2'(3'(lane) - hold_count)] ? element_data[2'(3'(lane) - hold_count)] : '0;
        beat_vbit[lane] = element_present[2'(3'(lane) - hold_count)] & element_vbit[2'(3'(lane) - hold_count)];
      end
      beat_mask[lane] = element_end ? hold_present[lane] : 1'b1;
    end
    if (beat_write && !element_end) begin
      hold_next_count = 3'(total - 4'd4);
      for (int lane = 0; lane < 4; lane++) begin
        hold_next_data[lane] = element_data[2'(3'd4 - hold_count + 3'(lane))];
        hold_next_vbit[lane] = element_vbit[2'(3'd4 - hold_count + 3'(lane))];
      end
    end else if (element_end) begin
      hold_next_count = '0;
      hold_next_data = beat_data;
      hold_next_vbit = beat_vbit;
    end else begin
      hold_next_count = 3'(total);
      hold_next_data = beat_data;
      hold_next_vbit = beat_vbit;
    end
    for (int lane = 0; lane < 4; lane++) begin
      hold_next_present[lane] = (3'(lane) < hold_next_count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (element_valid) begin
      hold_count <= hold_next_count;
    end
  end

  logic hold_clk;

  clock_gate hold_gate (
    .clk(clk),
    .enable(element_valid),
    .scan_en(scan_en),
    .reset(1'b0),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      hold_data[lane] <= hold_next_present[lane] ? hold_next_data[lane] : '0;
      hold_vbit[lane] <= hold_next_present[lane] & hold_next_vbit[lane];
    end
  end

  stream_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(BEAT_FIFO_DEPTH)
  ) beat_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(beat_write),
    .push_data({element_job_end & element_end, element_dest, element_end, beat_mask, beat_vbit, beat_data}),
    .pop(beat_pop),
    .head_valid(beat_head_valid),
    .head_data(beat_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign beat_pop = beat_head_valid & off_in_ready;

  // Every reservation brings one input cycle here. One that writes no beat returns its entry at
  // once, and one that writes a beat returns it when the beat leaves the FIFO.
  assign output_unused = element_valid & ~beat_write;
  assign output_credit_next = output_credit
                              - 5'(expander_take)
                              - 5'(builder_take)
                              + 5'(beat_pop)
                              + 5'(output_unused);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_credit <= 5'(BEAT_FIFO_DEPTH);
      output_credit_ok <= 1'b1;
    end else begin
      output_credit <= output_credit_next;
      output_credit_ok <= (output_credit_next >= 5'd2);
    end
  end

  stream_skid_buffer #(
    .WIDTH(BEAT_WIDTH)
  ) off_port (
    .clk(clk),
    .reset(reset),
    .in_valid(beat_head_valid),
    .in_ready(off_in_ready),
    .in_data(beat_head),
    .out_valid(off_out_valid),
    .out_ready(off_tready),
    .out_data(off_out)
  );

  // The port register's data has no reset, so tlast is masked by valid to keep it known after reset.
  assign {off_out_job_end, off_tdest, off_out_last, off_out_mask, off_tuser, off_tdata} = off_out;
  assign off_tvalid = off_out_valid & ~in_reset;
  assign off_tlast = off_out_valid & off_out_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      off_tkeep[4*lane +: 4] = {4{off_out_mask[lane]}};
    end
  end

  // value rows

  logic [2:0]             row_credit;
  logic                   row_head_valid;
  logic [ROW_WIDTH-1:0]   row_head;
  logic                   row_pop;
  logic                   val_in_ready;
  logic                   val_out_valid;
  logic [ROW_WIDTH-1:0]   val_out;
  logic [3:0]             val_out_mask;
  logic                   val_out_last;

  stream_fifo #(
    .WIDTH(ROW_WIDTH),
    .DEPTH(ROW_FIFO_DEPTH)
  ) row_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(row_valid),
    .push_data({row_last, row_mask, row_vbit, row_data}),
    .pop(row_pop),
    .head_valid(row_head_valid),
    .head_data(row_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign row_pop = row_head_valid & val_in_ready;
  assign read_allowed = (row_credit != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_credit <= 3'(ROW_FIFO_DEPTH);
    end else begin
      row_credit <= row_credit - 3'(read_issued) + 3'(row_pop);
    end
  end

  stream_skid_buffer #(
    .WIDTH(ROW_WIDTH)
  ) val_port (
    .clk(clk),
    .reset(reset),
    .in_valid(row_head_valid),
    .in_ready(val_in_ready),
    .in_data(row_head),
    .out_valid(val_out_valid),
    .out_ready(val_tready),
    .out_data(val_out)
  );

  assign {val_out_last, val_out_mask, val_tuser, val_tdata} = val_out;
  assign val_tvalid = val_out_valid & ~in_reset;
  assign val_tlast = val_out_valid & val_out_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      val_tkeep[4*lane +: 4] = {4{val_out_mask[lane]}};
    end
  end

  // accepted beats

  always_ff @(posedge clk) begin
    if (reset) begin
      off_beat_accepted <= 1'b0;
      val_beat_accepted <= 1'b0;
      off_job_done <= 1'b0;
      val_job_done <= 1'b0;
    end else begin
      off_beat_accepted <= off_tvalid & off_tready;
      val_beat_accepted <= val_tvalid & val_tready;
      off_job_done <= off_tvalid & off_tready & off_out_job_end;
      val_job_done <= val_tvalid & val_tready & val_tlast;
    end
  end

endmodule

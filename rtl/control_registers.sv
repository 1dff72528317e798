// AXI4-Lite slave on ctl_clk that holds the job configuration and reads back
// the status and event counters kept in the clk domain. A write is carried out
// once both its address and its data have been taken, in either order, and is
// then answered on B. A read registers its address and loads the read data one
// cycle later, which is where the clk-domain status is captured.

module control_registers (
  input  logic             ctl_clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_reset,

  // write address
  input  logic             axil_awvalid,
  output logic             axil_awready,
  // Address bits 1:0 are ignored because every register is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */

  // write data
  input  logic             axil_wvalid,
  output logic             axil_wready,
  // Byte strobes are ignored and no register field reaches above bit 14.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */

  // write response
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,

  // read address
  input  logic             axil_arvalid,
  output logic             axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  // read data
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  // configuration
  output logic             config_enable,
  output logic [1:0]       config_levels,
  output logic [3:0][10:0] config_offset_base,
  output logic [3:0][11:0] config_count,
  output logic [3:0][14:0] config_valid_base,
  output logic [11:0]      config_value_base,
  output logic [12:0]      config_leaf_count,
  output logic [14:0]      config_leaf_valid_base,
  output logic             clear_errors,
  output logic             clear_counters,
  // CLEAR bit 2 as the write decode itself, high for the one ctl_clk cycle of the commit
  output logic             release_request,

  // status from clk flops
  input  logic             status_offset_clamp,
  input  logic             status_row_range,
  input  logic             status_busy,
  input  logic             loaded,
  input  logic             filling,
  input  logic             released,
  input  logic [31:0]      job_count,
  input  logic [31:0]      off_beat_count,
  input  logic [31:0]      val_beat_count
);

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_LEVELS = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_CLEAR = 8'h10;
  localparam logic [7:0] ADDR_JOB_COUNT = 8'h14;
  localparam logic [7:0] ADDR_OFF_BEAT_COUNT = 8'h18;
  localparam logic [7:0] ADDR_VAL_BEAT_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_LEVEL_OFFSET_BASE = 8'h20;
  localparam logic [7:0] ADDR_LEVEL_COUNT = 8'h24;
  localparam logic [7:0] ADDR_LEVEL_VALID_BASE = 8'h28;
  localparam logic [7:0] ADDR_LEAF_VALUE_BASE = 8'h60;
  localparam logic [7:0] ADDR_LEAF_COUNT = 8'h64;
  localparam logic [7:0] ADDR_LEAF_VALID_BASE = 8'h68;
  localparam int LEVEL_STRIDE_WORDS = 4;

  localparam logic [31:0] ID_VALUE = 32'h5447_4532;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  logic        write_address_ready;
  logic        write_data_ready;
  logic        write_response_valid;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        write_response_accept;
  logic        write_commit;
  logic [7:2]  write_word;
  logic [14:0] write_data;

  logic        read_address_ready;
  logic        read_pending;
  logic        read_data_valid;
  logic        read_address_accept;
  logic        read_response_accept;
  logic [7:2]  read_word;
  logic [31:0] read_data;
  logic [31:0] read_value;

  logic [3:0][10:3] offset_base;
  logic [3:0][14:7] valid_base;
  logic [11:4]      value_base;
  logic [14:7]      leaf_valid_base;

  // handshakes, closed in reset
  assign axil_awready = write_address_ready & ~in_reset;
  assign axil_wready = write_data_ready & ~in_reset;
  assign axil_bvalid = write_response_valid & ~in_reset;
  assign axil_bresp = RESPONSE_OKAY;
  assign axil_arready = read_address_ready & ~in_reset;
  assign axil_rvalid = read_data_valid & ~in_reset;
  assign axil_rdata = read_data;
  assign axil_rresp = RESPONSE_OKAY;

  assign write_address_accept = axil_awvalid & axil_awready;
  assign write_data_accept = axil_wvalid & axil_wready;
  assign write_response_accept = axil_bvalid & axil_bready;
  assign read_address_accept = axil_arvalid & axil_arready;
  assign read_response_accept = axil_rvalid & axil_rready;

  // Address and data stay held until B is taken, so the write is committed
  // in the single cycle after the later of the two has arrived.
  assign write_commit = ~write_address_ready & ~write_data_ready & ~write_response_valid;

  // write channel
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      write_address_ready <= 1'b1;
      write_data_ready <= 1'b1;
      write_response_valid <= 1'b0;
    end else if (write_response_accept) begin
      write_address_ready <= 1'b1;
      write_data_ready <= 1'b1;
      write_response_valid <= 1'b0;
    end else begin
      if (write_address_accept) begin
        write_address_ready <= 1'b0;
      end
      if (write_data_accept) begin
        write_data_ready <= 1'b0;
      end
      if (write_commit) begin
        write_response_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_address_accept) begin
      write_word <= axil_awaddr[7:2];
    end
    if (write_data_accept) begin
      write_data <= axil_wdata[14:0];
    end
  end

  // configuration registers
  // The one-word and two-bit fields keep a load enable. Every wider field has a clock gate, which the
  // control reset opens so that the field is cleared.
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      config_enable <= 1'b0;
      config_levels <= '0;
    end else if (write_commit) begin
      if (write_word == ADDR_CONTROL[7:2]) begin
        config_enable <= write_data[0];
      end
      if (write_word == ADDR_LEVELS[7:2]) begin
        config_levels <= write_data[1:0];
      end
    end
  end

  logic [3:0] offset_base_clk;
  logic [3:0] count_clk;
  logic [3:0] valid_base_clk;
  logic       value_base_clk;
  logic       leaf_count_clk;
  logic       leaf_valid_base_clk;

  for (genvar level = 0; level < 4; level++) begin : level_fields
    clock_gate offset_base_gate (
      .clk(ctl_clk),
      .enable(write_commit && write_word == ADDR_LEVEL_OFFSET_BASE[7:2] + 6'(LEVEL_STRIDE_WORDS * level)),
      .scan_en(scan_en),
      .reset(reset),
      .gated_clk(offset_base_clk[level])
    );

    clock_gate count_gate (
      .clk(ctl_clk),
      .enable(write_commit && write_word == ADDR_LEVEL_COUNT[7:2] + 6'(LEVEL_STRIDE_WORDS * level)),
      .scan_en(scan_en),
      .reset(reset),
      .gated_clk(count_clk[level])
    );

    clock_gate valid_base_gate (
      .clk(ctl_clk),
      .enable(write_commit && write_word == ADDR_LEVEL_VALID_BASE[7:2] + 6'(LEVEL_STRIDE_WORDS * level)),
      .scan_en(scan_en),
      .reset(reset),
      .gated_clk(valid_base_clk[level])
    );

    always_ff @(posedge offset_base_clk[level]) begin
      offset_base[level] <= reset ? '0 : write_data[10:3];
    end

    always_ff @(posedge count_clk[level]) begin
      config_count[level] <= reset ? '0 : write_data[11:0];
    end

    always_ff @(posedge valid_base_clk[level]) begin
      valid_base[level] <= reset ? '0 : write_data[14:7];
    end
  end

  clock_gate value_base_gate (
    .clk(ctl_clk),
    .enable(write_commit && write_word == ADDR_LEAF_VALUE_BASE[7:2]),
    .scan_en(scan_en),
    .reset(reset),
    .gated_clk(value_base_clk)
  );

  clock_gate leaf_count_gate (
    .clk(ctl_clk),
    .enable(write_commit && write_word == ADDR_LEAF_COUNT[7:2]),
    .scan_en(scan_en),
    .reset(reset),
    .gated_clk(leaf_count_clk)
  );

  clock_gate leaf_valid_base_gate (
    .clk(ctl_clk),
    .enable(write_commit && write_word == ADDR_LEAF_VALID_BASE[7:2]),
    .scan_en(scan_en),
    .reset(reset),
    .gated_clk(leaf_valid_base_clk)
  );

  always_ff @(posedge value_base_clk) begin
    value_base <= reset ? '0 : write_data[11:4];
  end

  always_ff @(posedge leaf_count_clk) begin
    config_leaf_count <= reset ? '0 : write_data[12:0];
  end

  always_ff @(posedge leaf_valid_base_clk) begin
    leaf_valid_base <= reset ? '0 : write_data[14:7];
  end

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      config_offset_base[level] = {offset_base[level], 3'b000};
      config_valid_base[level] = {valid_base[level], 7'b0000000};
    end
  end

  assign config_value_base = {value_base, 4'b0000};
  assign config_leaf_valid_base = {leaf_valid_base, 7'b0000000};

  // CLEAR pulses
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      clear_errors <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      clear_errors <= write_commit & (write_word == ADDR_CLEAR[7:2]) & write_data[0];
      clear_counters <= write_commit & (write_word == ADDR_CLEAR[7:2]) & write_data[1];
    end
  end

  // CLEAR bit 2 goes to the clk domain as the decode itself, without a register, and is dropped
  // by the control reset as bits 0 and 1 are: ctl_clk is divided from clk and synchronous, so the
  // fill router sees it for two clk cycles and decides once, in the cycle after them.
  assign release_request = write_commit & (write_word == ADDR_CLEAR[7:2]) & write_data[2] & ~reset;

  // read select
  // The status inputs come from clk flops with one clk period to read_data,
  // so they go through the final case only and not the level chain above it.
  always_comb begin
    read_value = '0;
    for (int level = 0; level < 4; level++) begin
      if (read_word == ADDR_LEVEL_OFFSET_BASE[7:2] + 6'(LEVEL_STRIDE_WORDS * level)) begin
        read_value = 32'(config_offset_base[level]);
      end
      if (read_word == ADDR_LEVEL_COUNT[7:2] + 6'(LEVEL_STRIDE_WORDS * level)) begin
        read_value = 32'(config_count[level]);
      end
      if (read_word == ADDR_LEVEL_VALID_BASE[7:2] + 6'(LEVEL_STRIDE_WORDS * level)) begin
        read_value = 32'(config_valid_base[level]);
      end
    end
    case (read_word)
      ADDR_ID[7:2]: read_value = ID_VALUE;
      ADDR_CONTROL[7:2]: read_value = 32'(config_enable);
      ADDR_LEVELS[7:2]: read_value = 32'(config_levels);
      ADDR_STATUS[7:2]: read_value = 32'({released, filling, loaded, status_busy, status_row_range, status_offset_clamp});
      ADDR_JOB_COUNT[7:2]: read_value = job_count;
      ADDR_OFF_BEAT_COUNT[7:2]: read_value = off_beat_count;
      ADDR_VAL_BEAT_COUNT[7:2]: read_value = val_beat_count;
      ADDR_LEAF_VALUE_BASE[7:2]: read_value = 32'(config_value_base);
      ADDR_LEAF_COUNT[7:2]: read_value = 32'(config_leaf_count);
      ADDR_LEAF_VALID_BASE[7:2]: read_value = 32'(config_leaf_valid_base);
      default: ;
    endcase
  end

  // read channel
  always_ff @(posedge ctl_clk) begin
    if (reset) begin
      read_address_ready <= 1'b1;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else if (read_response_accept) begin
      read_address_ready <= 1'b1;
      read_data_valid <= 1'b0;
    end else if (read_address_accept) begin
      read_address_ready <= 1'b0;
      read_pending <= 1'b1;
    end else if (read_pending) begin
      read_pending <= 1'b0;
      read_data_valid <= 1'b1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_address_accept) begin
      read_word <= axil_araddr[7:2];
    end
  end

  logic read_data_clk;

  clock_gate read_data_gate (
    .clk(ctl_clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .reset(1'b0),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_value;
  end

endmodule

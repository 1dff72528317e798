// Four-state reset bench of gather_engine for Icarus Verilog, and a model of the kit clock gate

`timescale 1ns/1ps

// Latch open while CLK is low, as the kit cell
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module reset_xcheck_tb;

  localparam integer CORE_RESET_CYCLES = 4;
  localparam integer CONTROL_RESET_CYCLES = 4;
  localparam integer SETTLE_CYCLES = 8;
  localparam integer WATCH_CYCLES = 64;
  localparam integer CONTROLS = 11;

  reg clk = 1'b0;
  reg ctl_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ctl_rst_n = 1'b1;

  // Valids and readies low, data unknown
  reg sel_tvalid = 1'b0;
  reg [127:0] sel_tdata = 'x;
  reg [15:0] sel_tkeep = 'x;
  reg sel_tlast = 1'bx;
  reg sel_tuser = 1'bx;
  reg fill_valid = 1'b0;
  reg [10:0] fill_addr = 'x;
  reg [127:0] fill_data = 'x;
  reg fill_last = 1'bx;
  reg off_tready = 1'b0;
  reg val_tready = 1'b0;
  reg axil_awvalid = 1'b0;
  reg [7:0] axil_awaddr = 'x;
  reg axil_wvalid = 1'b0;
  reg [31:0] axil_wdata = 'x;
  reg [3:0] axil_wstrb = 'x;
  reg axil_bready = 1'b0;
  reg axil_arvalid = 1'b0;
  reg [7:0] axil_araddr = 'x;
  reg axil_rready = 1'b0;
  reg scan_en = 1'b0;
  reg [8:0] scan_in = 'x;

  wire sel_tready;
  wire fill_ready;
  wire off_tvalid;
  wire [127:0] off_tdata;
  wire [15:0] off_tkeep;
  wire [3:0] off_tuser;
  wire [2:0] off_tdest;
  wire off_tlast;
  wire val_tvalid;
  wire [127:0] val_tdata;
  wire [15:0] val_tkeep;
  wire [3:0] val_tuser;
  wire val_tlast;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [8:0] scan_out;

  gather_engine dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .sel_tvalid(sel_tvalid),
    .sel_tready(sel_tready),
    .sel_tdata(sel_tdata),
    .sel_tkeep(sel_tkeep),
    .sel_tlast(sel_tlast),
    .sel_tuser(sel_tuser),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .off_tvalid(off_tvalid),
    .off_tready(off_tready),
    .off_tdata(off_tdata),
    .off_tkeep(off_tkeep),
    .off_tuser(off_tuser),
    .off_tdest(off_tdest),
    .off_tlast(off_tlast),
    .val_tvalid(val_tvalid),
    .val_tready(val_tready),
    .val_tdata(val_tdata),
    .val_tkeep(val_tkeep),
    .val_tuser(val_tuser),
    .val_tlast(val_tlast),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core ports first, then the AXI4-Lite ports
  wire [CONTROLS-1:0] controls = {
    sel_tready, fill_ready, off_tvalid, off_tlast, val_tvalid, val_tlast,
    axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid
  };

  function [8*16-1:0] control_name(input integer index);
    case (index)
      10: control_name = "sel_tready";
      9: control_name = "fill_ready";
      8: control_name = "off_tvalid";
      7: control_name = "off_tlast";
      6: control_name = "val_tvalid";
      5: control_name = "val_tlast";
      4: control_name = "axil_awready";
      3: control_name = "axil_wready";
      2: control_name = "axil_bvalid";
      1: control_name = "axil_arready";
      default: control_name = "axil_rvalid";
    endcase
  endfunction

  // The tlast outputs carry no closing rule in reset
  localparam [CONTROLS-1:0] CLOSED_IN_CORE_RESET = 11'b111_0100_0000;
  localparam [CONTROLS-1:0] CLOSED_IN_CONTROL_RESET = 11'b000_0001_1111;

  // ctl_clk rises on every second rising edge of clk, starting with the first in phase 0
  always #0.5555 clk = ~clk;
  always @(posedge clk)
    ctl_clk <= ~ctl_clk;

  integer cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  integer phase;
  integer errors = 0;
  integer first_bad [0:CONTROLS-1];
  integer bad_cycles [0:CONTROLS-1];
  reg [CONTROLS-1:0] closed;
  integer index;
  integer output_index;

  // In reset only the closed ports are judged, and they must be low
  task check_outputs(input in_reset, input [CONTROLS-1:0] must_be_low, input [8*24-1:0] stage);
    for (output_index = 0; output_index < CONTROLS; output_index = output_index + 1) begin
      if (!in_reset && controls[output_index] !== 1'b0 && controls[output_index] !== 1'b1
          || must_be_low[output_index] && controls[output_index] !== 1'b0) begin
        if (bad_cycles[output_index] == 0) begin
          first_bad[output_index] = cycle;
          $display("cycle %0d (%0s): %0s = %b", cycle, stage, control_name(output_index), controls[output_index]);
        end
        bad_cycles[output_index] = bad_cycles[output_index] + 1;
        errors = errors + 1;
      end
    end
  endtask

  integer control_edges = 0;
  always @(posedge ctl_clk)
    control_edges <= control_edges + 1;

  integer core_edges;
  integer control_start;

  initial begin
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    ctl_clk = phase[0];
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_bad[index] = 0;
      bad_cycles[index] = 0;
    end

    // Both resets before the first clock edge, each released on a clk falling edge after its
    // minimum number of rising edges
    #0.001;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    control_start = control_edges;
    closed = CLOSED_IN_CORE_RESET | CLOSED_IN_CONTROL_RESET;
    core_edges = 0;
    while (!rst_n || !ctl_rst_n) begin
      @(posedge clk);
      core_edges = core_edges + 1;
      #0.1;
      check_outputs(1'b1, closed, "in reset");
      @(negedge clk);
      if (core_edges == CORE_RESET_CYCLES) begin
        rst_n = 1'b1;
        closed = closed & ~CLOSED_IN_CORE_RESET;
        $display("rst_n released at cycle %0d", cycle);
      end
      if (control_edges - control_start == CONTROL_RESET_CYCLES && !ctl_rst_n) begin
        ctl_rst_n = 1'b1;
        closed = closed & ~CLOSED_IN_CONTROL_RESET;
        $display("ctl_rst_n released at cycle %0d", cycle);
      end
    end

    // Two ctl_clk edges through the synchronizer, then the settling time
    repeat (4 + SETTLE_CYCLES) @(negedge clk);
    $display("outputs judged from cycle %0d for %0d cycles", cycle, WATCH_CYCLES);
    repeat (WATCH_CYCLES) begin
      @(posedge clk);
      #0.1;
      check_outputs(1'b0, {CONTROLS{1'b0}}, "after reset");
    end

    for (index = CONTROLS - 1; index >= 0; index = index - 1)
      if (bad_cycles[index] != 0)
        $display("%0s: %0d bad cycles from cycle %0d", control_name(index), bad_cycles[index], first_bad[index]);
    if (errors == 0)
      $display("RESET XCHECK PASS phase %0d", phase);
    else
      $display("RESET XCHECK FAIL phase %0d: %0d bad samples", phase, errors);
    $finish;
  end

endmodule

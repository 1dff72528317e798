// Gather engine top level: resets, control registers, fill router, job pipeline, level queues and
// the four gather slices

module gather_engine (
  input  logic          clk,
  input  logic          ctl_clk,
  input  logic          rst_n,
  input  logic          ctl_rst_n,

  // selection input
  input  logic          sel_tvalid,
  output logic          sel_tready,
  input  logic [127:0]  sel_tdata,
  input  logic [15:0]   sel_tkeep,
  input  logic          sel_tlast,
  input  logic          sel_tuser,

  // chunk fill
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [10:0]   fill_addr,
  input  logic [127:0]  fill_data,
  input  logic          fill_last,

  // offsets output
  output logic          off_tvalid,
  input  logic          off_tready,
  output logic [127:0]  off_tdata,
  output logic [15:0]   off_tkeep,
  output logic [3:0]    off_tuser,
  output logic [2:0]    off_tdest,
  output logic          off_tlast,

  // values output
  output logic          val_tvalid,
  input  logic          val_tready,
  output logic [127:0]  val_tdata,
  output logic [15:0]   val_tkeep,
  output logic [3:0]    val_tuser,
  output logic          val_tlast,

  // AXI4-Lite
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [7:0]    axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  // scan
  input  logic          scan_en,
  // Chain 0 is stitched in the flow, so its input is open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  localparam int SLOT_BITS = $clog2(gather_pkg::COMBINER_ROWS);

  // resets

  logic       core_reset_sync;
  logic [1:0] reset_stage;
  logic       in_reset;
  logic       reset;
  logic       control_reset;

  reset_synchronizer core_reset_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .reset(core_reset_sync)
  );

  reset_pipeline core_reset_pipeline (
    .clk(clk),
    .reset(core_reset_sync),
    .reset_stage(reset_stage),
    .in_reset(in_reset)
  );

  assign reset = reset_stage[1];

  reset_synchronizer control_reset_synchronizer (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .reset(control_reset)
  );

  // control registers

  logic             config_enable;
  logic [1:0]       config_levels;
  logic [3:0][10:0] config_offset_base;
  logic [3:0][11:0] config_count;
  logic [3:0][14:0] config_valid_base;
  logic [11:0]      config_value_base;
  logic [12:0]      config_leaf_count;
  logic [14:0]      config_leaf_valid_base;
  logic             clear_errors;
  logic             clear_counters;
  logic             status_offset_clamp;
  logic             status_row_range;
  logic             status_busy;
  logic [31:0]      job_count;
  logic [31:0]      off_beat_count;
  logic [31:0]      val_beat_count;
  logic             chunk_loaded;
  logic             loaded;
  logic             chunk_release;
  logic             filling;
  logic             release_request;
  logic             released;
  logic             job_start;

  control_registers registers (
    .ctl_clk(ctl_clk),
    .reset(control_reset),
    .scan_en(scan_en),
    .in_reset(control_reset),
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
    .config_enable(config_enable),
    .config_levels(config_levels),
    .config_offset_base(config_offset_base),
    .config_count(config_count),
    .config_valid_base(config_valid_base),
    .config_value_base(config_value_base),
    .config_leaf_count(config_leaf_count),
    .config_leaf_valid_base(config_leaf_valid_base),
    .clear_errors(clear_errors),
    .clear_counters(clear_counters),
    .release_request(release_request),
    .status_offset_clamp(status_offset_clamp),
    .status_row_range(status_row_range),
    .status_busy(status_busy),
    .loaded(loaded),
    .filling(filling),
    .released(released),
    .job_count(job_count),
    .off_beat_count(off_beat_count),
    .val_beat_count(val_beat_count)
  );

  // fill

  logic [3:0]        fill_valid_slice;
  logic [3:0][10:0]  fill_addr_slice;
  logic [3:0][63:0]  fill_data_slice;

  fill_router fill (
    .clk(clk),
    .reset(reset),
    .in_reset(in_reset),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .chunk_release(chunk_release),
    .chunk_loaded(chunk_loaded),
    .loaded(loaded),
    .filling(filling),
    .release_request(release_request),
    .status_busy(status_busy),
    .job_start(job_start),
    .clear_errors(clear_errors),
    .released(released),
    .fill_valid_slice(fill_valid_slice),
    .fill_addr_slice(fill_addr_slice),
    .fill_data_slice(fill_data_slice)
  );

  // level sequencer

  logic             clamp_event;
  logic             off_beat_accepted;
  logic             val_beat_accepted;
  logic             off_job_done;
  logic             val_job_done;
  logic             release_marker;
  logic             values_idle;

  logic             record_valid;
  logic             record_null;
  logic             record_start;
  logic             record_end;
  logic [10:0]      record_index;
  logic [14:0]      record_vindex;
  logic [11:0]      record_count;
  logic             record_parity;
  logic             record_output;
  logic             record_leaf;
  logic             record_marker;
  logic             record_taken;

  logic             desc_write;
  logic             desc_finish;
  logic             desc_parity;
  logic [1:0]       desc_level;
  logic             desc_last_level;
  logic             desc_first_batch;
  logic             desc_last_batch;
  logic             desc_chunk_last;
  logic [12:0]      desc_clamp_limit;
  logic [11:0]      desc_value_base;
  logic [14:0]      desc_leaf_valid_base;
  logic [1:0]       desc_busy;

  logic [1:0]       sequencer_queue_enable;
  logic [7:0]       sequencer_queue_address;
  logic [1:0][63:0] queue_read_data;

  level_sequencer sequencer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_reset(in_reset),
    .sel_tvalid(sel_tvalid),
    .sel_tready(sel_tready),
    .sel_tdata(sel_tdata),
    .sel_tkeep(sel_tkeep),
    .sel_tlast(sel_tlast),
    .sel_tuser(sel_tuser),
    .chunk_loaded(chunk_loaded),
    .chunk_release(chunk_release),
    .job_start(job_start),
    .config_enable(config_enable),
    .config_levels(config_levels),
    .config_offset_base(config_offset_base),
    .config_count(config_count),
    .config_valid_base(config_valid_base),
    .config_value_base(config_value_base),
    .config_leaf_count(config_leaf_count),
    .config_leaf_valid_base(config_leaf_valid_base),
    .clear_errors(clear_errors),
    .clear_counters(clear_counters),
    .status_offset_clamp(status_offset_clamp),
    .status_row_range(status_row_range),
    .status_busy(status_busy),
    .job_count(job_count),
    .off_beat_count(off_beat_count),
    .val_beat_count(val_beat_count),
    .clamp_event(clamp_event),
    .off_beat_accepted(off_beat_accepted),
    .val_beat_accepted(val_beat_accepted),
    .off_job_done(off_job_done),
    .val_job_done(val_job_done),
    .release_marker(release_marker),
    .values_idle(values_idle),
    .record_valid(record_valid),
    .record_null(record_null),
    .record_start(record_start),
    .record_end(record_end),
    .record_index(record_index),
    .record_vindex(record_vindex),
    .record_count(record_count),
    .record_parity(record_parity),
    .record_output(record_output),
    .record_leaf(record_leaf),
    .record_marker(record_marker),
    .record_taken(record_taken),
    .desc_write(desc_write),
    .desc_finish(desc_finish),
    .desc_parity(desc_parity),
    .desc_level(desc_level),
    .desc_last_level(desc_last_level),
    .desc_first_batch(desc_first_batch),
    .desc_last_batch(desc_last_batch),
    .desc_chunk_last(desc_chunk_last),
    .desc_clamp_limit(desc_clamp_limit),
    .desc_value_base(desc_value_base),
    .desc_leaf_valid_base(desc_leaf_valid_base),
    .desc_busy(desc_busy),
    .queue_enable(sequencer_queue_enable),
    .queue_address(sequencer_queue_address),
    .queue_read_data(queue_read_data)
  );

  // range expander

  logic             output_credit_ok;
  logic             slot_valid;
  logic             slot_read;
  logic [10:0]      slot_index;
  logic [14:0]      slot_vindex;
  logic [2:0]       slot_lanes;
  logic             slot_first;
  logic             slot_last;
  logic             slot_null;
  logic             slot_start;
  logic             slot_end;
  logic             slot_parity;
  logic             slot_output;

  logic             range_push;
  logic [11:0]      range_value_start;
  logic [14:0]      range_valid_start;
  logic [12:0]      range_count;
  logic             range_job_end;
  logic             range_release;
  logic             range_take;
  logic             range_return;
  logic             range_space;

  logic                                 value_credit_ok;
  logic [gather_pkg::COMBINER_ROWS-1:0] slot_busy;
  logic                                 rows_full;
  logic [3:0]                           lane_valid;
  logic [3:0][1:0]                      lane_slice;
  logic [3:0][9:0]                      lane_index;
  logic [3:0][12:0]                     lane_vindex;
  logic [3:0][5:0]                      lane_tag;
  logic                                 open_valid;
  logic [5:0]                           open_tag;
  logic                                 close_valid;
  logic [SLOT_BITS-1:0]                 close_slot;
  logic                                 close_last;

  range_expander expander (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_null(record_null),
    .record_start(record_start),
    .record_end(record_end),
    .record_index(record_index),
    .record_vindex(record_vindex),
    .record_count(record_count),
    .record_parity(record_parity),
    .record_output(record_output),
    .record_leaf(record_leaf),
    .record_marker(record_marker),
    .record_taken(record_taken),
    .output_credit_ok(output_credit_ok),
    .slot_valid(slot_valid),
    .slot_read(slot_read),
    .slot_index(slot_index),
    .slot_vindex(slot_vindex),
    .slot_lanes(slot_lanes),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_null(slot_null),
    .slot_start(slot_start),
    .slot_end(slot_end),
    .slot_parity(slot_parity),
    .slot_output(slot_output),
    .range_push(range_push),
    .range_value_start(range_value_start),
    .range_valid_start(range_valid_start),
    .range_count(range_count),
    .range_job_end(range_job_end),
    .range_release(range_release),
    .range_take(range_take),
    .range_return(range_return),
    .range_space(range_space),
    .value_credit_ok(value_credit_ok),
    .slot_busy(slot_busy),
    .rows_full(rows_full),
    .lane_valid(lane_valid),
    .lane_slice(lane_slice),
    .lane_index(lane_index),
    .lane_vindex(lane_vindex),
    .lane_tag(lane_tag),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_last(close_last),
    .release_marker(release_marker)
  );

  // request crossbar and slices

  logic [3:0]            credit_return;
  logic [3:0]            off_req_valid;
  logic [3:0][8:0]       off_req_index;
  logic [3:0][12:0]      off_req_vindex;
  logic [3:0][3:0]       val_req_valid;
  logic [3:0][3:0][9:0]  val_req_index;
  logic [3:0][3:0][12:0] val_req_vindex;
  logic [3:0][3:0][5:0]  val_req_tag;

  logic [3:0]            slice_credit;
  logic [3:0]            slice_off_valid;
  logic [3:0][31:0]      slice_off_data;
  logic [3:0]            slice_off_vbit;
  logic [3:0]            slice_val_valid;
  logic [3:0][31:0]      slice_val_data;
  logic [3:0]            slice_val_vbit;
  logic [3:0][5:0]       slice_val_tag;
  logic [3:0][1:0]       slice_val_lane;

  request_crossbar requests (
    .clk(clk),
    .reset(reset),
    .slot_read(slot_read),
    .slot_index(slot_index),
    .slot_vindex(slot_vindex),
    .slot_lanes(slot_lanes),
    .lane_valid(lane_valid),
    .lane_slice(lane_slice),
    .lane_index(lane_index),
    .lane_vindex(lane_vindex),
    .lane_tag(lane_tag),
    .credit_return(credit_return),
    .value_credit_ok(value_credit_ok),
    .off_req_valid(off_req_valid),
    .off_req_index(off_req_index),
    .off_req_vindex(off_req_vindex),
    .val_req_valid(val_req_valid),
    .val_req_index(val_req_index),
    .val_req_vindex(val_req_vindex),
    .val_req_tag(val_req_tag)
  );

  gather_slice u_slice_0 (
    .clk(clk),
    .rst_n(~reset_stage[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[2:1]),
    .scan_out(scan_out[2:1]),
    .fill_valid(fill_valid_slice[0]),
    .fill_addr(fill_addr_slice[0]),
    .fill_data(fill_data_slice[0]),
    .off_req_valid(off_req_valid[0]),
    .off_req_index(off_req_index[0]),
    .off_req_vindex(off_req_vindex[0]),
    .val_req_valid(val_req_valid[0]),
    .val_req_index(val_req_index[0]),
    .val_req_vindex(val_req_vindex[0]),
    .val_req_tag(val_req_tag[0]),
    .val_req_lane(8'b11_10_01_00),
    .val_credit(slice_credit[0]),
    .off_rsp_valid(slice_off_valid[0]),
    .off_rsp_data(slice_off_data[0]),
    .off_rsp_vbit(slice_off_vbit[0]),
    .val_rsp_valid(slice_val_valid[0]),
    .val_rsp_data(slice_val_data[0]),
    .val_rsp_vbit(slice_val_vbit[0]),
    .val_rsp_tag(slice_val_tag[0]),
    .val_rsp_lane(slice_val_lane[0])
  );

  gather_slice u_slice_1 (
    .clk(clk),
    .rst_n(~reset_stage[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[4:3]),
    .scan_out(scan_out[4:3]),
    .fill_valid(fill_valid_slice[1]),
    .fill_addr(fill_addr_slice[1]),
    .fill_data(fill_data_slice[1]),
    .off_req_valid(off_req_valid[1]),
    .off_req_index(off_req_index[1]),
    .off_req_vindex(off_req_vindex[1]),
    .val_req_valid(val_req_valid[1]),
    .val_req_index(val_req_index[1]),
    .val_req_vindex(val_req_vindex[1]),
    .val_req_tag(val_req_tag[1]),
    .val_req_lane(8'b11_10_01_00),
    .val_credit(slice_credit[1]),
    .off_rsp_valid(slice_off_valid[1]),
    .off_rsp_data(slice_off_data[1]),
    .off_rsp_vbit(slice_off_vbit[1]),
    .val_rsp_valid(slice_val_valid[1]),
    .val_rsp_data(slice_val_data[1]),
    .val_rsp_vbit(slice_val_vbit[1]),
    .val_rsp_tag(slice_val_tag[1]),
    .val_rsp_lane(slice_val_lane[1])
  );

  gather_slice u_slice_2 (
    .clk(clk),
    .rst_n(~reset_stage[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[6:5]),
    .scan_out(scan_out[6:5]),
    .fill_valid(fill_valid_slice[2]),
    .fill_addr(fill_addr_slice[2]),
    .fill_data(fill_data_slice[2]),
    .off_req_valid(off_req_valid[2]),
    .off_req_index(off_req_index[2]),
    .off_req_vindex(off_req_vindex[2]),
    .val_req_valid(val_req_valid[2]),
    .val_req_index(val_req_index[2]),
    .val_req_vindex(val_req_vindex[2]),
    .val_req_tag(val_req_tag[2]),
    .val_req_lane(8'b11_10_01_00),
    .val_credit(slice_credit[2]),
    .off_rsp_valid(slice_off_valid[2]),
    .off_rsp_data(slice_off_data[2]),
    .off_rsp_vbit(slice_off_vbit[2]),
    .val_rsp_valid(slice_val_valid[2]),
    .val_rsp_data(slice_val_data[2]),
    .val_rsp_vbit(slice_val_vbit[2]),
    .val_rsp_tag(slice_val_tag[2]),
    .val_rsp_lane(slice_val_lane[2])
  );

  gather_slice u_slice_3 (
    .clk(clk),
    .rst_n(~reset_stage[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:7]),
    .scan_out(scan_out[8:7]),
    .fill_valid(fill_valid_slice[3]),
    .fill_addr(fill_addr_slice[3]),
    .fill_data(fill_data_slice[3]),
    .off_req_valid(off_req_valid[3]),
    .off_req_index(off_req_index[3]),
    .off_req_vindex(off_req_vindex[3]),
    .val_req_valid(val_req_valid[3]),
    .val_req_index(val_req_index[3]),
    .val_req_vindex(val_req_vindex[3]),
    .val_req_tag(val_req_tag[3]),
    .val_req_lane(8'b11_10_01_00),
    .val_credit(slice_credit[3]),
    .off_rsp_valid(slice_off_valid[3]),
    .off_rsp_data(slice_off_data[3]),
    .off_rsp_vbit(slice_off_vbit[3]),
    .val_rsp_valid(slice_val_valid[3]),
    .val_rsp_data(slice_val_data[3]),
    .val_rsp_vbit(slice_val_vbit[3]),
    .val_rsp_tag(slice_val_tag[3]),
    .val_rsp_lane(slice_val_lane[3])
  );

  assign scan_out[0] = 1'b0;

  // response crossbar

  // The offset lane answers with fixed latency, so its valid bits carry nothing the slot delay
  // line does not already know.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        off_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][31:0]  off_data;
  logic [3:0]        off_vbit;
  logic [3:0]        val_valid;
  logic [3:0][31:0]  val_data;
  logic [3:0]        val_vbit;
  logic [3:0][5:0]   val_tag;
  logic [3:0][1:0]   val_lane;

  response_crossbar responses (
    .clk(clk),
    .reset(reset),
    .slice_off_valid(slice_off_valid),
    .slice_off_data(slice_off_data),
    .slice_off_vbit(slice_off_vbit),
    .slice_val_valid(slice_val_valid),
    .slice_val_data(slice_val_data),
    .slice_val_vbit(slice_val_vbit),
    .slice_val_tag(slice_val_tag),
    .slice_val_lane(slice_val_lane),
    .slice_credit(slice_credit),
    .off_valid(off_valid),
    .off_data(off_data),
    .off_vbit(off_vbit),
    .val_valid(val_valid),
    .val_data(val_data),
    .val_vbit(val_vbit),
    .val_tag(val_tag),
    .val_lane(val_lane),
    .credit_return(credit_return)
  );

  // offset builder and level queues

  logic [1:0]       builder_queue_enable;
  logic [1:0]       builder_queue_write;
  logic [1:0][7:0]  builder_queue_address;
  logic [1:0][63:0] builder_queue_write_data;
  logic             builder_take;
  logic             element_valid;
  logic [2:0]       element_count;
  logic [3:0][31:0] element_data;
  logic [3:0]       element_vbit;
  logic             element_end;
  logic [1:0]       element_level;
  logic             element_last_batch;
  logic             element_job_end;

  offset_builder builder (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_read(slot_read),
    .slot_rotation(slot_index[1:0]),
    .slot_lanes(slot_lanes),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_null(slot_null),
    .slot_start(slot_start),
    .slot_end(slot_end),
    .slot_parity(slot_parity),
    .response_data(off_data),
    .response_vbit(off_vbit),
    .desc_write(desc_write),
    .desc_finish(desc_finish),
    .desc_parity(desc_parity),
    .desc_level(desc_level),
    .desc_last_level(desc_last_level),
    .desc_first_batch(desc_first_batch),
    .desc_last_batch(desc_last_batch),
    .desc_chunk_last(desc_chunk_last),
    .desc_clamp_limit(desc_clamp_limit),
    .desc_value_base(desc_value_base),
    .desc_leaf_valid_base(desc_leaf_valid_base),
    .desc_busy(desc_busy),
    .queue_enable(builder_queue_enable),
    .queue_write(builder_queue_write),
    .queue_address(builder_queue_address),
    .queue_write_data(builder_queue_write_data),
    .queue_read_data(queue_read_data[0]),
    .range_push(range_push),
    .range_value_start(range_value_start),
    .range_valid_start(range_valid_start),
    .range_count(range_count),
    .range_job_end(range_job_end),
    .range_release(range_release),
    .range_take(range_take),
    .range_return(range_return),
    .range_space(range_space),
    .output_credit_ok(output_credit_ok),
    .output_take(builder_take),
    .element_valid(element_valid),
    .element_count(element_count),
    .element_data(element_data),
    .element_vbit(element_vbit),
    .element_end(element_end),
    .element_level(element_level),
    .element_last_batch(element_last_batch),
    .element_job_end(element_job_end),
    .clamp_event(clamp_event)
  );

  // The sequencer reads a queue only while the builder leaves it alone.
  for (genvar queue = 0; queue < 2; queue++) begin : level_queue
    sram_256x64 ranges (
      .clk(clk),
      .enable(sequencer_queue_enable[queue] | builder_queue_enable[queue]),
      .write(builder_queue_write[queue]),
      .address(sequencer_queue_enable[queue] ? sequencer_queue_address : builder_queue_address[queue]),
      .write_data(builder_queue_write_data[queue]),
      .read_data(queue_read_data[queue])
    );
  end

  // reorder buffer and output packer

  logic              read_allowed;
  logic              read_issued;
  logic              row_valid;
  logic [3:0][31:0]  row_data;
  logic [3:0]        row_vbit;
  logic [3:0]        row_mask;
  logic              row_last;

  reorder_buffer reorder (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_valid(lane_valid),
    .issue_tag(lane_tag),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_last(close_last),
    .slot_busy(slot_busy),
    .rows_full(rows_full),
    .values_idle(values_idle),
    .response_valid(val_valid),
    .response_data(val_data),
    .response_vbit(val_vbit),
    .response_tag(val_tag),
    .response_lane(val_lane),
    .read_allowed(read_allowed),
    .read_issued(read_issued),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_vbit(row_vbit),
    .row_mask(row_mask),
    .row_last(row_last)
  );

  output_packer packer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_reset(in_reset),
    .element_valid(element_valid),
    .element_count(element_count),
    .element_data(element_data),
    .element_vbit(element_vbit),
    .element_end(element_end),
    .element_level(element_level),
    .element_last_batch(element_last_batch),
    .element_job_end(element_job_end),
    .expander_take(slot_output),
    .builder_take(builder_take),
    .output_credit_ok(output_credit_ok),
    .read_issued(read_issued),
    .read_allowed(read_allowed),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_vbit(row_vbit),
    .row_mask(row_mask),
    .row_last(row_last),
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
    .off_beat_accepted(off_beat_accepted),
    .val_beat_accepted(val_beat_accepted),
    .off_job_done(off_job_done),
    .val_job_done(val_job_done)
  );

endmodule

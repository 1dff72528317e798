// Self-checking testbench of gather_engine

module gather_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gather_model_pkg::*;
  import gather_bench_pkg::*;

  localparam longint unsigned WATCHDOG_CYCLES = 100000;
  localparam bit [31:0] ENGINE_ID = 32'h5447_4532;

  // Register map
  localparam bit [7:0] REGISTER_ID = 8'h00;
  localparam bit [7:0] REGISTER_CONTROL = 8'h04;
  localparam bit [7:0] REGISTER_LEVELS = 8'h08;
  localparam bit [7:0] REGISTER_STATUS = 8'h0C;
  localparam bit [7:0] REGISTER_CLEAR = 8'h10;
  localparam bit [7:0] REGISTER_JOB_COUNT = 8'h14;
  localparam bit [7:0] REGISTER_OFF_BEAT_COUNT = 8'h18;
  localparam bit [7:0] REGISTER_VAL_BEAT_COUNT = 8'h1C;
  localparam bit [7:0] REGISTER_LEVEL_FIRST = 8'h20;
  localparam bit [7:0] REGISTER_LEAF_VALUE_BASE = 8'h60;
  localparam bit [7:0] REGISTER_LEAF_COUNT = 8'h64;
  localparam bit [7:0] REGISTER_LEAF_VALID_BASE = 8'h68;

  // CLEAR and STATUS bits
  localparam bit [31:0] CLEAR_ERRORS = 32'h1;
  localparam bit [31:0] CLEAR_COUNTERS = 32'h2;
  localparam bit [31:0] CLEAR_RELEASE = 32'h4;
  localparam bit [31:0] STATUS_BUSY = 32'h4;
  localparam bit [31:0] STATUS_LOADED = 32'h8;
  localparam bit [31:0] STATUS_FILLING = 32'h10;
  localparam bit [31:0] STATUS_RELEASED = 32'h20;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;


  // Ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic sel_tvalid = 1'b0;
  logic sel_tready;
  logic [127:0] sel_tdata = '0;
  logic [15:0] sel_tkeep = '0;
  logic sel_tlast = 1'b0;
  logic sel_tuser = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [10:0] fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic fill_last = 1'b0;
  logic off_tvalid;
  logic off_tready = 1'b0;
  logic [127:0] off_tdata;
  logic [15:0] off_tkeep;
  logic [3:0] off_tuser;
  logic [2:0] off_tdest;
  logic off_tlast;
  logic val_tvalid;
  logic val_tready = 1'b0;
  logic [127:0] val_tdata;
  logic [15:0] val_tkeep;
  logic [3:0] val_tuser;
  logic val_tlast;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [7:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [7:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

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

  // Clocks: ctl_clk rises on every second rising edge of clk
  real period_ns = 1.111;
  int unsigned clock_high_ps = 555;
  int unsigned clock_low_ps = 556;

  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clock_high_ps = $rtoi(period_ns * 500.0);
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    forever begin
      #(clock_low_ps * 1ps);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(clock_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Run state
  string test_name = "";
  bit failed = 1'b0;
  bit core_checks_armed = 1'b0;
  bit ctl_checks_armed = 1'b0;
  bit monitors_armed = 1'b0;
  int unsigned core_epoch = 0;
  int unsigned ctl_epoch = 0;

  random_source random = new(64'd1);
  random_source gap_random = new(64'd2);
  random_source ready_random = new(64'd3);
  random_source axil_random = new(64'd4);

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void step(string what);
    $display("[%0d] %s", cycle, what);
  endfunction

  // Scoreboard
  offset_beat_t expected_offsets [$];
  int unsigned expected_offset_jobs [$];
  value_beat_t expected_values [$];
  int unsigned expected_value_jobs [$];
  int unsigned job_generation [$];
  int unsigned jobs_submitted = 0;
  int unsigned chunk_last_jobs = 0;
  int unsigned fills_completed = 0;
  bit [1:0] expected_errors = '0;
  bit expected_released = 1'b0;
  int unsigned offset_beats_seen = 0;
  int unsigned value_beats_seen = 0;
  int unsigned jobs_seen = 0;
  bit hold_active = 1'b0;
  int unsigned hold_from_job = 0;

  // Measurements
  bit measuring = 1'b0;
  longint first_selection_cycle = -1;
  longint last_value_cycle = -1;
  longint measured_leaves = 0;
  bit peak_active = 1'b0;
  bit peak_history [64] = '{default: 1'b0};
  int unsigned peak_position = 0;
  int unsigned peak_sum = 0;
  int unsigned peak_max = 0;
  bit latency_armed = 1'b0;
  longint job_accept_cycle = -1;
  longint first_offset_valid_cycle = -1;
  longint first_value_valid_cycle = -1;
  longint first_fill_accept_cycle = -1;
  longint first_selection_accept_cycle = -1;
  longint last_fill_accept_cycle = -1;
  int unsigned fill_beats_accepted = 0;
  int unsigned selection_beats_accepted = 0;

  // Selection driver
  selection_beat_t selection_queue [$];
  bit selection_pending = 1'b0;

  always @(negedge clk) begin : selection_driver
    if (selection_queue.size() == 0) begin
      sel_tvalid = 1'b0;
    end else if (!selection_pending && selection_queue[0].gap != 0) begin
      selection_queue[0].gap = selection_queue[0].gap - 1;
      sel_tvalid = 1'b0;
    end else begin
      sel_tvalid = 1'b1;
      sel_tdata = selection_queue[0].data;
      sel_tkeep = selection_queue[0].keep;
      sel_tlast = selection_queue[0].last;
      sel_tuser = selection_queue[0].user;
    end
  end

  always @(posedge clk) begin : selection_monitor
    if (sel_tvalid && sel_tready) begin
      if (selection_queue.size() != 0)
        void'(selection_queue.pop_front());
      selection_pending = 1'b0;
      selection_beats_accepted++;
      if (first_selection_accept_cycle < 0)
        first_selection_accept_cycle = cycle;
      if (measuring && first_selection_cycle < 0)
        first_selection_cycle = cycle;
      if (sel_tlast && latency_armed)
        job_accept_cycle = cycle;
    end else begin
      selection_pending = sel_tvalid;
    end
  end

  // Fill driver
  fill_beat_t fill_queue [$];
  bit fill_pending = 1'b0;

  always @(negedge clk) begin : fill_driver
    if (fill_queue.size() == 0) begin
      fill_valid = 1'b0;
    end else if (!fill_pending && fill_queue[0].gap != 0) begin
      fill_queue[0].gap = fill_queue[0].gap - 1;
      fill_valid = 1'b0;
    end else begin
      fill_valid = 1'b1;
      fill_addr = fill_queue[0].address;
      fill_data = fill_queue[0].data;
      fill_last = fill_queue[0].last;
    end
  end

  always @(posedge clk) begin : fill_monitor
    if (fill_valid && fill_ready) begin
      if (fill_queue.size() != 0)
        void'(fill_queue.pop_front());
      fill_pending = 1'b0;
      fill_beats_accepted++;
      if (first_fill_accept_cycle < 0)
        first_fill_accept_cycle = cycle;
      if (fill_last) begin
        fills_completed++;
        last_fill_accept_cycle = cycle;
      end
    end else begin
      fill_pending = fill_valid;
    end
  end

  // Output ready
  int off_ready_mode = READY_ALWAYS;
  int val_ready_mode = READY_ALWAYS;
  int unsigned off_ready_percent = 100;
  int unsigned val_ready_percent = 100;

  always @(negedge clk) begin : ready_driver
    case (off_ready_mode)
      READY_ALWAYS: off_tready = 1'b1;
      READY_RANDOM: off_tready = ready_random.chance(off_ready_percent);
      default: off_tready = 1'b0;
    endcase
    case (val_ready_mode)
      READY_ALWAYS: val_tready = 1'b1;
      READY_RANDOM: val_tready = ready_random.chance(val_ready_percent);
      default: val_tready = 1'b0;
    endcase
  end

  // Watchdog, with what was still outstanding
  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: no verdict after %0d cycles; %0d selection and %0d fill beats to send, %0d offset and %0d value beats expected",
                   WATCHDOG_CYCLES, selection_queue.size(), fill_queue.size(), expected_offsets.size(),
                   expected_values.size()));
  end

  // Output monitors
  function automatic void check_job_may_run(int unsigned job, string stream);
    if (fills_completed < job_generation[job])
      fail($sformatf("job %0d sent %s before its chunk was loaded (%0d of %0d loads done)",
                     job, stream, fills_completed, job_generation[job]));
    if (hold_active && job >= hold_from_job)
      fail($sformatf("job %0d sent %s while it had to wait", job, stream));
  endfunction

  function automatic void check_offset_beat(offset_beat_t seen);
    offset_beat_t expected;
    int unsigned job;
    if (expected_offsets.size() == 0) begin
      fail({"offset beat with no job outstanding: ", gather_model::offset_text(seen)});
      return;
    end
    expected = expected_offsets.pop_front();
    job = expected_offset_jobs.pop_front();
    check_job_may_run(job, "offsets");
    if (seen !== expected)
      fail($sformatf("job %0d offset beat mismatch\n  seen     %s\n  expected %s", job,
                     gather_model::offset_text(seen), gather_model::offset_text(expected)));
    offset_beats_seen++;
  endfunction

  function automatic void check_value_beat(value_beat_t seen);
    value_beat_t expected;
    int unsigned job;
    if (expected_values.size() == 0) begin
      fail({"value beat with no job outstanding: ", gather_model::value_text(seen)});
      return;
    end
    expected = expected_values.pop_front();
    job = expected_value_jobs.pop_front();
    check_job_may_run(job, "values");
    if (seen !== expected)
      fail($sformatf("job %0d value beat mismatch\n  seen     %s\n  expected %s", job,
                     gather_model::value_text(seen), gather_model::value_text(expected)));
    value_beats_seen++;
    if (seen.last)
      jobs_seen++;
  endfunction

  bit offset_stalled = 1'b0;
  offset_beat_t offset_stalled_beat;
  int unsigned offset_stalled_epoch = 0;

  always @(posedge clk) begin : offset_monitor
    offset_beat_t seen;
    seen = {off_tdata, off_tkeep, off_tuser, off_tdest, off_tlast};
    if (monitors_armed && rst_n) begin
      if (offset_stalled && offset_stalled_epoch == core_epoch) begin
        if (!off_tvalid)
          fail("off_tvalid fell before the beat was accepted");
        else if (seen !== offset_stalled_beat)
          fail("offsets stream changed while stalled");
      end
      if (off_tvalid && off_tready)
        check_offset_beat(seen);
      if (latency_armed && off_tvalid && first_offset_valid_cycle < 0)
        first_offset_valid_cycle = cycle;
      offset_stalled = off_tvalid && !off_tready;
      offset_stalled_beat = seen;
      offset_stalled_epoch = core_epoch;
    end else begin
      offset_stalled = 1'b0;
    end
  end

  bit value_stalled = 1'b0;
  value_beat_t value_stalled_beat;
  int unsigned value_stalled_epoch = 0;

  always @(posedge clk) begin : value_monitor
    value_beat_t seen;
    bit accepted;
    seen = {val_tdata, val_tkeep, val_tuser, val_tlast};
    accepted = val_tvalid && val_tready;
    if (monitors_armed && rst_n) begin
      if (value_stalled && value_stalled_epoch == core_epoch) begin
        if (!val_tvalid)
          fail("val_tvalid fell before the beat was accepted");
        else if (seen !== value_stalled_beat)
          fail("values stream changed while stalled");
      end
      if (accepted) begin
        check_value_beat(seen);
        if (measuring) begin
          measured_leaves += val_tkeep[0] + val_tkeep[4] + val_tkeep[8] + val_tkeep[12];
          last_value_cycle = cycle;
        end
      end
      if (latency_armed && val_tvalid && first_value_valid_cycle < 0)
        first_value_valid_cycle = cycle;
      value_stalled = val_tvalid && !val_tready;
      value_stalled_beat = seen;
      value_stalled_epoch = core_epoch;
    end else begin
      value_stalled = 1'b0;
    end
    if (peak_active) begin
      peak_sum = peak_sum - peak_history[peak_position] + accepted;
      peak_history[peak_position] = accepted;
      peak_position = (peak_position + 1) % 64;
      if (peak_sum > peak_max)
        peak_max = peak_sum;
    end
  end

  // Ports must be closed while their domain is in reset
  always @(posedge clk) begin : core_reset_check
    if (core_checks_armed && !rst_n) begin
      if (sel_tready)
        fail("sel_tready high during core reset");
      if (fill_ready)
        fail("fill_ready high during core reset");
      if (off_tvalid)
        fail("off_tvalid high during core reset");
      if (val_tvalid)
        fail("val_tvalid high during core reset");
    end
  end

  // After a release the ports open within six clk or four ctl_clk cycles, and take a transfer at once
  int unsigned core_closed_edges = 0;
  int unsigned core_reopen_max = 0;
  bit core_reopening = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin : core_reopen_check
    if (!rst_n) begin
      core_reset_seen = 1'b1;
      core_reopening = 1'b0;
      core_closed_edges = 0;
    end else if (core_reset_seen) begin
      core_reset_seen = 1'b0;
      core_reopening = 1'b1;
    end
    if (core_reopening && core_checks_armed) begin
      core_closed_edges++;
      if (sel_tready && fill_ready) begin
        core_reopening = 1'b0;
        if (core_closed_edges - 1 > core_reopen_max)
          core_reopen_max = core_closed_edges - 1;
      end else if (core_closed_edges >= 7) begin
        fail($sformatf("sel_tready %0d and fill_ready %0d still low seven clk cycles after rst_n rose",
                       sel_tready, fill_ready));
      end
    end
  end

  int unsigned control_edges = 0;
  int unsigned control_first_offer = 0;
  int unsigned control_reopen_max = 0;
  bit control_reopening = 1'b0;
  bit control_reset_seen = 1'b0;

  always @(posedge ctl_clk) begin : control_reopen_check
    if (!ctl_rst_n) begin
      control_reset_seen = 1'b1;
      control_reopening = 1'b0;
      control_edges = 0;
      control_first_offer = 0;
    end else if (control_reset_seen) begin
      control_reset_seen = 1'b0;
      control_reopening = 1'b1;
    end
    if (control_reopening && ctl_checks_armed) begin
      control_edges++;
      if ((axil_arvalid || axil_awvalid || axil_wvalid) && control_first_offer == 0)
        control_first_offer = control_edges;
      if ((axil_arvalid && axil_arready) || (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready)) begin
        control_reopening = 1'b0;
        if (control_first_offer <= 5 && control_edges - 1 > control_reopen_max)
          control_reopen_max = control_edges - 1;
      end else if (control_edges >= 5 && (axil_arvalid || axil_awvalid || axil_wvalid)) begin
        fail("first AXI4-Lite access after the control reset not accepted five ctl_clk cycles after the release");
      end
    end
  end

  // AXI4-Lite protocol
  int unsigned write_addresses_seen = 0;
  int unsigned write_data_seen = 0;
  int unsigned write_responses_seen = 0;
  int unsigned read_addresses_seen = 0;
  int unsigned read_responses_seen = 0;
  bit read_stalled = 1'b0;
  bit [31:0] read_stalled_data;
  bit write_response_stalled = 1'b0;

  always @(posedge ctl_clk) begin : axil_monitor
    if (ctl_checks_armed && !ctl_rst_n) begin
      if (axil_awready || axil_wready || axil_arready)
        fail("AXI4-Lite ready high during control reset");
      if (axil_bvalid || axil_rvalid)
        fail("AXI4-Lite response valid during control reset");
    end
    if (ctl_checks_armed && ctl_rst_n) begin
      if (axil_bvalid && (write_responses_seen >= write_addresses_seen || write_responses_seen >= write_data_seen))
        fail("write response without an accepted write");
      if (axil_rvalid && read_responses_seen >= read_addresses_seen)
        fail("read response without an accepted read");
      if (write_response_stalled && !axil_bvalid)
        fail("axil_bvalid fell before the response was accepted");
      if (read_stalled && (!axil_rvalid || axil_rdata !== read_stalled_data))
        fail("read response changed before it was accepted");
      if (axil_bvalid && axil_bready) begin
        write_responses_seen++;
        if (axil_bresp != 2'b00)
          fail($sformatf("write response %0d, not OKAY", axil_bresp));
      end
      if (axil_rvalid && axil_rready) begin
        read_responses_seen++;
        if (axil_rresp != 2'b00)
          fail($sformatf("read response %0d, not OKAY", axil_rresp));
      end
      if (axil_awvalid && axil_awready)
        write_addresses_seen++;
      if (axil_wvalid && axil_wready)
        write_data_seen++;
      if (axil_arvalid && axil_arready)
        read_addresses_seen++;
      write_response_stalled = axil_bvalid && !axil_bready;
      read_stalled = axil_rvalid && !axil_rready;
      read_stalled_data = axil_rdata;
    end else begin
      write_response_stalled = 1'b0;
      read_stalled = 1'b0;
    end
  end

  // AXI4-Lite master: inputs change on the clk falling edge inside the high phase of ctl_clk,
  // and a control reset after a request was issued aborts it
  int unsigned axil_epoch = 0;

  task automatic ctl_drive_point();
    do @(negedge clk); while (ctl_clk !== 1'b1);
  endtask

  task automatic align_to_ctl(bit level);
    do @(negedge clk); while (ctl_clk !== level);
  endtask

  task automatic axil_address(input bit [7:0] address, input bit read, input int unsigned delay, output bit accepted);
    int unsigned waited;
    accepted = 1'b0;
    waited = 0;
    repeat (delay + 1)
      ctl_drive_point();
    if (axil_epoch != ctl_epoch)
      return;
    if (read) begin
      axil_araddr = address;
      axil_arvalid = 1'b1;
    end else begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
    end
    while (!accepted) begin
      @(posedge ctl_clk);
      if (axil_epoch != ctl_epoch)
        return;
      if (read ? axil_arready : axil_awready)
        accepted = 1'b1;
      else if (++waited > 200)
        fail($sformatf("AXI4-Lite %s address %h not accepted", read ? "read" : "write", address));
    end
    ctl_drive_point();
    if (read) begin
      axil_arvalid = 1'b0;
      axil_araddr = axil_random.next();
    end else begin
      axil_awvalid = 1'b0;
      axil_awaddr = axil_random.next();
    end
  endtask

  task automatic axil_data(input bit [31:0] data, input int unsigned delay, output bit accepted);
    int unsigned waited;
    accepted = 1'b0;
    waited = 0;
    repeat (delay + 1)
      ctl_drive_point();
    if (axil_epoch != ctl_epoch)
      return;
    axil_wdata = data;
    axil_wstrb = axil_random.next();
    axil_wvalid = 1'b1;
    while (!accepted) begin
      @(posedge ctl_clk);
      if (axil_epoch != ctl_epoch)
        return;
      if (axil_wready)
        accepted = 1'b1;
      else if (++waited > 200)
        fail("AXI4-Lite write data not accepted");
    end
    ctl_drive_point();
    axil_wvalid = 1'b0;
    axil_wdata = axil_random.next();
  endtask

  task automatic axil_response(input bit read, input int unsigned delay, output bit [31:0] data, output bit received);
    int unsigned waited;
    received = 1'b0;
    data = '0;
    waited = 0;
    if (read)
      axil_rready = (delay == 0);
    else
      axil_bready = (delay == 0);
    while (!received) begin
      @(posedge ctl_clk);
      if (axil_epoch != ctl_epoch)
        return;
      if (read ? (axil_rvalid && axil_rready) : (axil_bvalid && axil_bready)) begin
        received = 1'b1;
        data = axil_rdata;
      end else if (++waited > 200) begin
        fail($sformatf("no AXI4-Lite %s response", read ? "read" : "write"));
      end
      ctl_drive_point();
      if (axil_epoch != ctl_epoch)
        return;
      if (delay > 0)
        delay--;
      if (read)
        axil_rready = !received && delay == 0;
      else
        axil_bready = !received && delay == 0;
    end
  endtask

  // The first request after a control reset goes out at once, to time the reopening of the port
  bit axil_prompt = 1'b0;

  function automatic int unsigned axil_delay();
    if (axil_prompt)
      return 0;
    return axil_random.chance(25) ? axil_random.between(1, 3) : 0;
  endfunction

  // One request at a time, served by the master process so that its code exists once
  localparam int AXIL_WRITE = 1;
  localparam int AXIL_READ = 2;
  localparam int AXIL_WRITE_ADDRESS = 3;
  localparam int AXIL_WRITE_DATA = 4;
  localparam int AXIL_WRITE_NO_RESPONSE = 5;
  localparam int AXIL_READ_NO_RESPONSE = 6;

  int axil_kind = 0;
  bit [7:0] axil_request_address = '0;
  bit [31:0] axil_request_data = '0;
  int unsigned axil_requests = 0;
  int unsigned axil_served = 0;
  bit axil_done = 1'b0;
  bit [31:0] axil_result = '0;

  initial begin : axil_master
    bit address_done;
    bit data_done;
    bit done;
    bit [31:0] data;
    forever begin
      while (axil_served == axil_requests)
        @(negedge clk);
      done = 1'b0;
      data = '0;
      case (axil_kind)
        AXIL_WRITE, AXIL_WRITE_NO_RESPONSE: begin
          fork
            axil_address(axil_request_address, 1'b0, axil_delay(), address_done);
            axil_data(axil_request_data, axil_delay(), data_done);
          join
          if (address_done && data_done) begin
            if (axil_kind == AXIL_WRITE)
              axil_response(1'b0, axil_delay(), data, done);
            else
              done = 1'b1;
          end
        end
        AXIL_READ, AXIL_READ_NO_RESPONSE: begin
          axil_address(axil_request_address, 1'b1, axil_delay(), address_done);
          if (address_done) begin
            if (axil_kind == AXIL_READ)
              axil_response(1'b1, axil_delay(), data, done);
            else
              done = 1'b1;
          end
        end
        AXIL_WRITE_ADDRESS: axil_address(axil_request_address, 1'b0, 0, done);
        AXIL_WRITE_DATA: axil_data(axil_request_data, 0, done);
        default: fail("unknown AXI4-Lite request");
      endcase
      axil_done = done;
      axil_result = data;
      axil_prompt = 1'b0;
      axil_served = axil_requests;
    end
  end

  task automatic axil_start(int kind, bit [7:0] address, bit [31:0] data = '0);
    axil_kind = kind;
    axil_epoch = ctl_epoch;
    axil_request_address = address;
    axil_request_data = data;
    axil_requests++;
  endtask

  task automatic axil_finish(output bit done, output bit [31:0] data);
    while (axil_served != axil_requests)
      @(negedge clk);
    done = axil_done;
    data = axil_result;
  endtask

  // Registers
  bit [31:0] register_shadow [64];

  function automatic bit [31:0] register_mask(bit [7:0] address);
    if (address == REGISTER_CONTROL)
      return 32'h1;
    if (address == REGISTER_LEVELS)
      return 32'h3;
    if (address >= REGISTER_LEVEL_FIRST && address < REGISTER_LEAF_VALUE_BASE) begin
      case (address[3:0])
        4'h0: return 32'h7F8;
        4'h4: return 32'hFFF;
        4'h8: return 32'h7F80;
        default: return 32'h0;
      endcase
    end
    if (address == REGISTER_LEAF_VALUE_BASE)
      return 32'hFF0;
    if (address == REGISTER_LEAF_COUNT)
      return 32'h1FFF;
    if (address == REGISTER_LEAF_VALID_BASE)
      return 32'h7F80;
    return 32'h0;
  endfunction

  task automatic finish_write(bit [7:0] address, bit [31:0] data);
    bit done;
    bit [31:0] unused;
    axil_finish(done, unused);
    if (!done)
      fail($sformatf("write of %h to %h did not complete", data, address));
    if (register_mask(address) != 0)
      register_shadow[address[7:2]] = data & register_mask(address);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    axil_start(AXIL_WRITE, address, data);
    finish_write(address, data);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit done;
    axil_start(AXIL_READ, address);
    axil_finish(done, data);
    if (!done)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Every read-write register against what was last written
  task automatic expect_configuration_now(string what);
    for (int address = 0; address < 'h70; address += 4)
      if (register_mask(address) != 0)
        expect_register(address, register_shadow[address / 4], what);
  endtask

  task automatic program_column_now(column_config column, bit enable = 1'b1);
    write_register(REGISTER_LEVELS, column.levels - 1);
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (level < column.levels) begin
        write_register(REGISTER_LEVEL_FIRST + 16 * level, column.offset_base[level]);
        write_register(REGISTER_LEVEL_FIRST + 16 * level + 4, column.count[level]);
        write_register(REGISTER_LEVEL_FIRST + 16 * level + 8, column.valid_base[level]);
      end else begin
        write_register(REGISTER_LEVEL_FIRST + 16 * level, random.next());
        write_register(REGISTER_LEVEL_FIRST + 16 * level + 4, random.next());
      end
    end
    write_register(REGISTER_LEAF_VALUE_BASE, column.value_base);
    write_register(REGISTER_LEAF_COUNT, column.leaf_count);
    write_register(REGISTER_LEAF_VALID_BASE, column.leaf_valid_base);
    write_register(REGISTER_CONTROL, enable);
  endtask

  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] status;
    read_register(REGISTER_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  // Quiet engine: no job, no fill, error bits as the jobs so far
  task automatic expect_idle_status_now(bit loaded, string what);
    wait_cycles(16);
    expect_status({26'b0, expected_released, 1'b0, loaded, 1'b0, expected_errors}, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_counters_now(string what);
    wait_cycles(4);
    expect_register(REGISTER_JOB_COUNT, jobs_seen, {what, " JOB_COUNT"});
    expect_register(REGISTER_OFF_BEAT_COUNT, offset_beats_seen, {what, " OFF_BEAT_COUNT"});
    expect_register(REGISTER_VAL_BEAT_COUNT, value_beats_seen, {what, " VAL_BEAT_COUNT"});
  endtask

  task automatic clear_errors();
    write_register(REGISTER_CLEAR, 32'h1);
    wait_cycles(8);
    expected_errors = '0;
    expected_released = 1'b0;
  endtask

  task automatic clear_counters();
    write_register(REGISTER_CLEAR, 32'h2);
    wait_cycles(8);
    offset_beats_seen = 0;
    value_beats_seen = 0;
    jobs_seen = 0;
  endtask

  // Jobs queued after a release that acts need the next fill
  function automatic void note_release();
    chunk_last_jobs++;
    expected_released = 1'b1;
  endfunction

  // CLEAR with its address and data offered together, started on a ctl_clk rising edge. Counting
  // that edge's clk cycle as cycle 0, the handshake is on the edge that ends cycle 3 and the commit
  // cycle covers clk cycles 4 and 5. The release is decided in cycle 6, the first in which bits 0
  // and 1 act. A control reset on the way ends the write without a response.
  localparam int COMMIT_END_CYCLE = 5;
  localparam int RELEASE_CYCLE = 6;
  longint anchor_cycle = -1;

  task automatic anchored_clear(bit [31:0] data);
    int unsigned epoch;
    int unsigned waited;
    epoch = ctl_epoch;
    ctl_drive_point();
    anchor_cycle = cycle;
    ctl_drive_point();
    if (ctl_epoch != epoch)
      return;
    if (!axil_awready || !axil_wready)
      fail("AXI4-Lite write channels not ready for a timed CLEAR");
    axil_awaddr = REGISTER_CLEAR;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = axil_random.next();
    axil_wvalid = 1'b1;
    ctl_drive_point();
    if (ctl_epoch != epoch)
      return;
    axil_awvalid = 1'b0;
    axil_awaddr = axil_random.next();
    axil_wvalid = 1'b0;
    axil_wdata = axil_random.next();
    axil_bready = 1'b1;
    waited = 0;
    while (!axil_bvalid) begin
      ctl_drive_point();
      if (ctl_epoch != epoch)
        return;
      if (++waited > 20)
        fail("no response to a timed CLEAR");
    end
    ctl_drive_point();
    axil_bready = 1'b0;
  endtask

  // Resets, applied on a clk falling edge
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_epoch++;
    selection_queue.delete();
    fill_queue.delete();
    expected_offsets.delete();
    expected_offset_jobs.delete();
    expected_values.delete();
    expected_value_jobs.delete();
    expected_errors = '0;
    expected_released = 1'b0;
    offset_beats_seen = 0;
    value_beats_seen = 0;
    jobs_seen = 0;
    fills_completed = 0;
    chunk_last_jobs = 0;
    hold_active = 1'b0;
  endtask

  task automatic assert_control_reset();
    ctl_rst_n = 1'b0;
    ctl_epoch++;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_prompt = 1'b1;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    foreach (register_shadow[index])
      register_shadow[index] = '0;
    write_addresses_seen = 0;
    write_data_seen = 0;
    write_responses_seen = 0;
    read_addresses_seen = 0;
    read_responses_seen = 0;
  endtask

  task automatic core_reset(int unsigned length = 4);
    assert_core_reset();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // Length in ctl_clk cycles
  task automatic control_reset(int unsigned length = 4);
    assert_control_reset();
    wait_cycles(2 * length);
    ctl_rst_n = 1'b1;
  endtask

  task automatic both_resets(int unsigned core_length = 4, int unsigned control_length = 4);
    assert_core_reset();
    assert_control_reset();
    for (int unsigned step = 1; step <= 2 * control_length || step <= core_length; step++) begin
      @(negedge clk);
      if (step == core_length)
        rst_n = 1'b1;
      if (step == 2 * control_length)
        ctl_rst_n = 1'b1;
    end
  endtask

  task automatic wait_core_open(string what);
    int unsigned waited;
    waited = 0;
    while (!sel_tready) begin
      @(negedge clk);
      if (++waited > 64)
        fail({what, ": sel_tready still low 64 cycles after the core reset"});
    end
  endtask

  // Waiting
  task automatic wait_cycles(int unsigned count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_load_done(string what, int unsigned timeout = 30000);
    longint unsigned start;
    start = cycle;
    while (fill_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: chunk load stalled with %0d beats left", what, fill_queue.size()));
    end
  endtask

  task automatic wait_jobs_done(string what, int unsigned timeout = 25000);
    longint unsigned start;
    start = cycle;
    while (expected_offsets.size() != 0 || expected_values.size() != 0 || selection_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: jobs stalled with %0d selection, %0d offset and %0d value beats outstanding",
                       what, selection_queue.size(), expected_offsets.size(), expected_values.size()));
    end
  endtask

  // Until this many more value beats have been accepted
  task automatic wait_value_beats(int unsigned count, int unsigned timeout = 20000);
    int unsigned target;
    longint unsigned start;
    target = value_beats_seen + count;
    start = cycle;
    while (value_beats_seen < target) begin
      @(negedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%0d value beats did not come", count));
    end
  endtask

  // Stimulus
  task automatic queue_load(chunk_image chunk, fill_plan plan, int unsigned gap_percent = 0,
                            int unsigned pause_beat = 0, int unsigned pause_cycles = 0);
    fill_queue = {fill_queue, plan.beats(chunk, gap_random, gap_percent, pause_beat, pause_cycles)};
  endtask

  task automatic load_chunk(chunk_image chunk, fill_plan plan, int unsigned gap_percent = 0);
    queue_load(chunk, plan, gap_percent);
    wait_load_done("load");
  endtask

  function automatic fill_plan whole_plan(bit reserved = 1'b0);
    fill_plan plan = new();
    plan.mark_whole(reserved);
    return plan;
  endfunction

  function automatic fill_plan column_plan(column_config column);
    fill_plan plan = new();
    plan.mark_column(column);
    return plan;
  endfunction

  task automatic submit_job(chunk_image chunk, column_config column, int unsigned rows [$], bit chunk_last = 1'b0,
                            int lane_mode = LANES_PACKED, int unsigned gap_percent = 0);
    job_result result;
    int unsigned job;
    result = gather_model::run(chunk, column, rows);
    job = jobs_submitted;
    jobs_submitted++;
    job_generation.push_back(1 + chunk_last_jobs);
    if (chunk_last)
      chunk_last_jobs++;
    foreach (result.offset_beats[index]) begin
      expected_offsets.push_back(result.offset_beats[index]);
      expected_offset_jobs.push_back(job);
    end
    foreach (result.value_beats[index]) begin
      expected_values.push_back(result.value_beats[index]);
      expected_value_jobs.push_back(job);
    end
    expected_errors |= {result.row_range, result.offset_clamp};

    selection_queue = {selection_queue,
                       selection_builder::beats(rows, chunk_last, lane_mode, gap_percent, random, gap_random)};
  endtask

  typedef int unsigned row_list_t [$];

  function automatic row_list_t ascending_rows(int unsigned row_count, int unsigned percent);
    row_list_t rows;
    for (int unsigned row = 0; row < row_count; row++)
      if (random.chance(percent))
        rows.push_back(row);
    return rows;
  endfunction

  // Any order, repeats, and a share of rows beyond N_0
  function automatic row_list_t random_rows(int unsigned count, int unsigned row_count, int unsigned null_percent);
    row_list_t rows;
    for (int unsigned index = 0; index < count; index++) begin
      if (random.chance(null_percent))
        rows.push_back(random.chance(50) ? row_count + random.below(8) : random.next());
      else
        rows.push_back(random.below(row_count));
    end
    return rows;
  endfunction

  function automatic row_list_t row_range(int unsigned first, int unsigned count, int unsigned step = 1);
    row_list_t rows;
    for (int unsigned index = 0; index < count; index++)
      rows.push_back(first + index * step);
    return rows;
  endfunction

  // A whole round on a small column: load its words, run jobs, check counters and status
  task automatic verify_round_now(chunk_image chunk, column_config column, int unsigned jobs, string what,
                              bit load_queued = 1'b0);
    if (!load_queued)
      queue_load(chunk, column_plan(column), 10);
    for (int job = 0; job < jobs; job++)
      submit_job(chunk, column, random_rows(random.between(1, 12), column.count[0], 5), job == jobs - 1,
                 random.chance(30) ? LANES_SPARSE : LANES_PACKED, 10);
    wait_load_done(what);
    wait_jobs_done(what);
    expect_idle_status_now(1'b0, what);
    expect_counters_now(what);
  endtask

  function automatic column_config small_column(chunk_image chunk, int unsigned levels, int unsigned rows,
                                                int unsigned offset_start, int unsigned value_start);
    column_config column = new();
    column_shape shape = new(levels);
    for (int level = 0; level < MAX_LEVELS; level++) begin
      shape.minimum[level] = 0;
      shape.maximum[level] = 4;
    end
    shape.add_random_rows(random, rows, 1024, 512);
    column_builder::place(column, shape, offset_start, random.below(64) * 128, value_start, random.below(200) * 128);
    column_builder::write(chunk, column, shape, random, 80);
    return column;
  endfunction


  // Register-heavy tasks run in one process, so that their code is not repeated at every call
  localparam int SERVICE_PROGRAM = 1;
  localparam int SERVICE_IDLE_STATUS = 2;
  localparam int SERVICE_COUNTERS = 3;
  localparam int SERVICE_CONFIGURATION = 4;
  localparam int SERVICE_VERIFY_ROUND = 5;
  localparam int SERVICE_AFTER_CORE_RESET = 6;
  localparam int SERVICE_AFTER_CONTROL_RESET = 7;

  int service_command = 0;
  string service_what = "";
  column_config service_column;
  chunk_image service_chunk;
  bit service_flag = 1'b0;
  int unsigned service_count = 0;
  int unsigned service_requests = 0;
  int unsigned service_served = 0;

  initial begin : service_process
    forever begin
      while (service_served == service_requests)
        @(negedge clk);
      case (service_command)
        SERVICE_PROGRAM: program_column_now(service_column, service_flag);
        SERVICE_IDLE_STATUS: expect_idle_status_now(service_flag, service_what);
        SERVICE_COUNTERS: expect_counters_now(service_what);
        SERVICE_CONFIGURATION: expect_configuration_now(service_what);
        SERVICE_VERIFY_ROUND: verify_round_now(service_chunk, service_column, service_count, service_what, service_flag);
        SERVICE_AFTER_CORE_RESET: after_core_reset_now(service_chunk, service_column, service_what, service_flag);
        SERVICE_AFTER_CONTROL_RESET: after_control_reset_now(service_what);
        default: fail("unknown service request");
      endcase
      service_served = service_requests;
    end
  end

  task automatic service(int command, string what, column_config column = null, chunk_image chunk = null,
                         bit flag = 1'b0, int unsigned count = 0);
    service_command = command;
    service_what = what;
    service_column = column;
    service_chunk = chunk;
    service_flag = flag;
    service_count = count;
    service_requests++;
    while (service_served != service_requests)
      @(negedge clk);
  endtask

  task automatic program_column(column_config column, bit enable = 1'b1);
    service(SERVICE_PROGRAM, "", column, null, enable);
  endtask

  task automatic expect_idle_status(bit loaded, string what);
    service(SERVICE_IDLE_STATUS, what, null, null, loaded);
  endtask

  task automatic expect_counters(string what);
    service(SERVICE_COUNTERS, what);
  endtask

  task automatic expect_configuration(string what);
    service(SERVICE_CONFIGURATION, what);
  endtask

  task automatic verify_round(chunk_image chunk, column_config column, int unsigned jobs, string what,
                              bit load_queued = 1'b0);
    service(SERVICE_VERIFY_ROUND, what, column, chunk, load_queued, jobs);
  endtask

  task automatic after_core_reset(chunk_image chunk, column_config column, string what, bit load_queued = 1'b0);
    service(SERVICE_AFTER_CORE_RESET, what, column, chunk, load_queued);
  endtask

  task automatic after_control_reset(string what);
    service(SERVICE_AFTER_CONTROL_RESET, what);
  endtask

  // Workload: three offset levels, lengths 1 to 8, the value array filled, half of the rows selected
  task automatic test_workload();
    chunk_image chunk = new();
    column_config column = new();
    column_shape shape = new(3);
    longint cycles;
    real figure;

    column_builder::scramble(chunk, random);
    shape.add_random_rows(random, 4096, VALUE_ENTRIES, OFFSET_ENTRIES);
    column_builder::place(column, shape, 0, 0, 0, 4096);
    column_builder::write(chunk, column, shape, random, 90);
    $display("workload column: %0d rows, %s", column.count[0], column.describe());
    program_column(column);
    load_chunk(chunk, whole_plan());
    expect_idle_status(1'b1, "after the load");

    measuring = 1'b1;
    for (int job = 0; job < 12; job++)
      submit_job(chunk, column, ascending_rows(column.count[0], 50));
    wait_jobs_done("workload");
    measuring = 1'b0;

    cycles = last_value_cycle - first_selection_cycle + 1;
    figure = real'(measured_leaves) / real'(cycles);
    $display("workload: %0d jobs, %0d leaf values in %0d cycles", jobs_submitted, measured_leaves, cycles);
    $display("FIGURE leaf_per_cycle %0.3f", figure);
    expect_counters("workload");
    expect_idle_status(1'b1, "workload");
  endtask

  // Cycles from the accepted tlast beat of a job on an idle engine to its first output beats
  task automatic measure_latency(chunk_image chunk, column_config column, int unsigned rows [$], string what,
                                 output int unsigned offset_latency, output int unsigned value_latency);
    expect_register(REGISTER_CONTROL, 32'h1, {what, ": ENABLE before the job"});
    expect_status(32'h8, 32'h1C, {what, ": idle engine with the chunk loaded"});
    latency_armed = 1'b1;
    job_accept_cycle = -1;
    first_offset_valid_cycle = -1;
    first_value_valid_cycle = -1;
    submit_job(chunk, column, rows);
    wait_jobs_done(what);
    latency_armed = 1'b0;
    if (job_accept_cycle < 0 || first_offset_valid_cycle < job_accept_cycle || first_value_valid_cycle < job_accept_cycle)
      fail($sformatf("latency %s: tlast accepted at cycle %0d, first offset beat at %0d, first value beat at %0d",
                     what, job_accept_cycle, first_offset_valid_cycle, first_value_valid_cycle));
    offset_latency = first_offset_valid_cycle - job_accept_cycle;
    value_latency = first_value_valid_cycle - job_accept_cycle;
    $display("latency %s: %0d cycles to the first offset beat, %0d to the first value beat", what,
             offset_latency, value_latency);
    wait_cycles(20);
  endtask

  // Latency table of the interface, in clk cycles
  localparam int unsigned FIRST_OFFSET_LATENCY = 25;
  localparam int unsigned FIRST_VALUE_LATENCY = 37;
  localparam int unsigned DEEP_FIRST_OFFSET_LATENCY = 25;
  localparam int unsigned DEEP_FIRST_VALUE_LATENCY = 72;
  localparam int unsigned FOUR_ROW_FIRST_OFFSET_LATENCY = 31;
  localparam int unsigned FOUR_ROW_FIRST_VALUE_LATENCY = 61;

  function automatic void expect_latency(string what, int unsigned offset_latency, int unsigned value_latency,
                                         int unsigned offset_expected, int unsigned value_expected);
    if (offset_latency != offset_expected || value_latency != value_expected)
      fail($sformatf("latency %s: %0d and %0d cycles to the first offset and value beats, the interface gives %0d and %0d",
                     what, offset_latency, value_latency, offset_expected, value_expected));
  endfunction

  // Latency from the ports: one leaf in each slice, one element on each of three levels, then four
  // rows of four elements on a second chunk
  task automatic test_latency();
    chunk_image chunk = new();
    column_config probe = new();
    column_config deep = new();
    fill_plan plan = new();
    chunk_image fan_chunk = new();
    column_config fan = new();
    fill_plan fan_plan = new();
    row_list_t fan_rows [2];
    int unsigned fan_offset_latency [2];
    int unsigned fan_value_latency [2];
    int unsigned offset_latency [4];
    int unsigned value_latency [4];
    int unsigned worst_offset_latency;
    int unsigned worst_value_latency;
    int unsigned deep_offset_latency;
    int unsigned deep_value_latency;

    column_builder::scramble(chunk, random);
    probe.levels = 1;
    probe.count[0] = 4;
    probe.leaf_count = 4;
    for (int row = 0; row <= 4; row++)
      chunk.offsets[row] = row;
    deep.levels = 3;
    deep.offset_base = '{8, 16, 24, 0};
    deep.count = '{1, 1, 1, 0};
    deep.valid_base = '{128, 256, 384, 0};
    deep.value_base = 16;
    deep.leaf_count = 1;
    deep.leaf_valid_base = 512;
    for (int level = 0; level < 3; level++) begin
      chunk.offsets[8 + 8 * level] = 0;
      chunk.offsets[9 + 8 * level] = 1;
    end
    plan.mark_column(probe);
    plan.mark_column(deep);

    program_column(probe);
    load_chunk(chunk, plan);
    worst_offset_latency = 0;
    worst_value_latency = 0;
    for (int slice = 0; slice < 4; slice++) begin
      measure_latency(chunk, probe, '{slice}, $sformatf("one leaf in slice %0d", slice), offset_latency[slice],
                      value_latency[slice]);
      if (offset_latency[slice] > worst_offset_latency)
        worst_offset_latency = offset_latency[slice];
      if (value_latency[slice] > worst_value_latency)
        worst_value_latency = value_latency[slice];
    end
    program_column(deep);
    measure_latency(chunk, deep, '{0}, "three levels", deep_offset_latency, deep_value_latency);
    $display("FIGURE offset_latency_cycles %0d", worst_offset_latency);
    $display("FIGURE value_latency_cycles %0d", worst_value_latency);
    $display("FIGURE deep_value_latency_cycles %0d", deep_value_latency);

    for (int slice = 0; slice < 4; slice++)
      expect_latency($sformatf("one leaf in slice %0d", slice), offset_latency[slice], value_latency[slice],
                     FIRST_OFFSET_LATENCY, FIRST_VALUE_LATENCY);
    expect_latency("three levels", deep_offset_latency, deep_value_latency, DEEP_FIRST_OFFSET_LATENCY,
                   DEEP_FIRST_VALUE_LATENCY);

    submit_job(chunk, deep, '{0}, 1'b1);
    wait_jobs_done("latency");
    expect_counters("latency");
    expect_idle_status(1'b0, "latency");

    // Four rows in one beat, four elements a row, one leaf an element
    // Each job is the first after a load, so its first value reads all need the validity bank, and its
    // last row lies in another validity word than row 0. An idle offset lane that reads would take the
    // bank in the cycle of those reads and make the first value beat late.
    column_builder::scramble(fan_chunk, random);
    fan.levels = 2;
    fan.offset_base = '{64, 512, 0, 0};
    fan.count = '{256, 1024, 0, 0};
    fan.valid_base = '{1024, 2048, 0, 0};
    fan.value_base = 0;
    fan.leaf_count = 1024;
    fan.leaf_valid_base = 4096;
    for (int row = 0; row <= 256; row++)
      fan_chunk.offsets[64 + row] = 4 * row;
    for (int element = 0; element <= 1024; element++)
      fan_chunk.offsets[512 + element] = element;
    fan_plan.mark_column(fan);
    fan_rows[0] = '{0, 1, 2, 200};
    fan_rows[1] = '{250, 17, 96, 131};

    program_column(fan);
    for (int job = 0; job < 2; job++) begin
      load_chunk(fan_chunk, fan_plan);
      measure_latency(fan_chunk, fan, fan_rows[job], $sformatf("four rows, job %0d", job), fan_offset_latency[job],
                      fan_value_latency[job]);
      submit_job(fan_chunk, fan, '{0}, 1'b1);
      wait_jobs_done("four rows");
    end
    for (int job = 0; job < 2; job++)
      expect_latency($sformatf("four rows, job %0d", job), fan_offset_latency[job], fan_value_latency[job],
                     FOUR_ROW_FIRST_OFFSET_LATENCY, FOUR_ROW_FIRST_VALUE_LATENCY);
    expect_counters("four rows");
    expect_idle_status(1'b0, "four rows");
  endtask

  // Peak: one row whose leaf range covers the value array, selected twice
  task automatic test_peak();
    chunk_image chunk = new();
    column_config wide = new();

    column_builder::scramble(chunk, random);
    wide.levels = 1;
    wide.offset_base[0] = 32;
    wide.count[0] = 1;
    wide.leaf_count = 4096;
    chunk.offsets[32] = 0;
    chunk.offsets[33] = 4096;

    program_column(wide);
    load_chunk(chunk, whole_plan(1'b1));
    submit_job(chunk, wide, '{0});
    wait_jobs_done("first peak job");
    clear_counters();
    peak_active = 1'b1;
    submit_job(chunk, wide, '{0, 0}, 1'b1);
    wait_jobs_done("peak");
    peak_active = 1'b0;
    $display("peak: %0d value beats, at most %0d in 64 cycles", value_beats_seen, peak_max);
    $display("FIGURE peak_beats_per_cycle %0.3f", real'(peak_max) / 64.0);
    if (value_beats_seen != 2048)
      fail($sformatf("peak job gave %0d value beats, expected 2048", value_beats_seen));
    expect_counters("peak beat counts over AXI4-Lite");
    expect_idle_status(1'b0, "peak");
  endtask

  // R1: lists of five, every other row; lists of five aligned on eight with the slack rows skipped
  task automatic test_combiner();
    chunk_image chunk = new();
    column_config even = new();
    column_config aligned = new();
    column_shape shape = new(1);

    column_builder::scramble(chunk, random);
    for (int row = 0; row < 818; row++)
      shape.lengths[0].push_back(5);
    column_builder::place(even, shape, 0, 0, 0, 1024);
    column_builder::write(chunk, even, shape, random, 75);
    shape = new(1);
    for (int row = 0; row < 400; row++)
      shape.lengths[0].push_back(row % 2 == 0 ? 5 : 3);
    column_builder::place(aligned, shape, 824, 2048, 0, 1024);
    aligned.leaf_count = 4090;
    for (int row = 0; row <= 400; row++)
      chunk.offsets[824 + row] = 8 * (row / 2) + 5 * (row % 2);

    program_column(even);
    load_chunk(chunk, whole_plan(), 20);
    submit_job(chunk, even, row_range(0, 409, 2));
    submit_job(chunk, even, row_range(1, 409, 2));
    submit_job(chunk, even, row_range(0, 818));
    wait_jobs_done("strided rows");
    off_ready_mode = READY_RANDOM;
    val_ready_mode = READY_RANDOM;
    off_ready_percent = 60;
    val_ready_percent = 70;
    submit_job(chunk, even, row_range(0, 409, 2));
    wait_jobs_done("strided rows with back-pressure");
    off_ready_mode = READY_ALWAYS;
    val_ready_mode = READY_ALWAYS;

    program_column(aligned);
    submit_job(chunk, aligned, row_range(0, 200, 2));
    submit_job(chunk, aligned, row_range(0, 400));
    submit_job(chunk, aligned, row_range(0, 100, 4), 1'b1);
    wait_jobs_done("aligned ranges");
    expect_counters("strided");
    expect_idle_status(1'b0, "strided");
    test_one_slice();
  endtask

  // Rows whose leaf index mod 4 lies in the given set of slices, with some rows repeated at once
  function automatic row_list_t slice_rows(int unsigned count, int unsigned row_count, bit [3:0] slices);
    row_list_t rows;
    int unsigned row;
    while (rows.size() < count) begin
      row = random.below(row_count);
      if (slices[row % 4]) begin
        rows.push_back(row);
        if (random.chance(20))
          rows.push_back(row);
      end
    end
    return rows;
  endfunction

  // Lists of one leaf, so that two ranges taken in one cycle can meet on one slice
  task automatic test_one_slice();
    chunk_image chunk = new();
    column_config single = new();
    column_shape shape = new(1);

    step("Two leaves a cycle on one slice: lists of one, rows four apart, repeated rows");
    column_builder::scramble(chunk, random);
    for (int row = 0; row < 2040; row++)
      shape.lengths[0].push_back(1);
    column_builder::place(single, shape, 0, 0, 0, 4096);
    column_builder::write(chunk, single, shape, random, 60);
    program_column(single);
    load_chunk(chunk, whole_plan());
    for (int slice = 0; slice < 4; slice++)
      submit_job(chunk, single, row_range(slice, 510, 4));
    for (int slice = 0; slice < 4; slice++)
      submit_job(chunk, single, slice_rows(400, 2040, 4'b0011 << slice | 4'b0011 >> (4 - slice)));
    wait_jobs_done("one slice at a time");
    off_ready_mode = READY_RANDOM;
    val_ready_mode = READY_RANDOM;
    off_ready_percent = 80;
    val_ready_percent = 60;
    for (int job = 0; job < 4; job++)
      submit_job(chunk, single, slice_rows(300, 2040, random.between(1, 15)), job == 3);
    wait_jobs_done("slices mixed, with back-pressure");
    off_ready_mode = READY_ALWAYS;
    val_ready_mode = READY_ALWAYS;
    expect_counters("one slice");
    expect_idle_status(1'b0, "one slice");
  endtask

  // Value requests steered to one slice at a time, which fill its request queue to its depth
  task automatic test_hotspot();
    chunk_image chunk = new();
    column_config column = new();
    row_list_t rows;
    int unsigned word;
    int unsigned leaves;
    longint start;

    // Rows 0 to 511 have one level-1 element and one leaf, both numbered as the row, so the leaf of
    // row r is in slice r mod 4. Rows 512 to 1015 have no elements.
    column_builder::scramble(chunk, random);
    column.levels = 2;
    column.offset_base = '{0, 1024, 0, 0};
    column.count = '{1016, 512, 0, 0};
    column.valid_base = '{0, 1024, 0, 0};
    column.value_base = 0;
    column.leaf_count = 512;
    column.leaf_valid_base = 2048;
    for (int index = 0; index <= 1016; index++)
      chunk.offsets[index] = index < 512 ? index : 512;
    for (int index = 0; index <= 512; index++)
      chunk.offsets[1024 + index] = index;
    program_column(column);
    load_chunk(chunk, column_plan(column));

    // A burst job sends two leaves of one slice a cycle, from rows that alternate between validity
    // words, so the offset lane misses at every row and holds off the value lane until the queue
    // reaches the reserve. The stall job behind it reads level 0 of rows without elements on the
    // same bank, with a hit at every eighth row, so single grants bring the count back to the
    // reserve with no credit in flight and the last two pairs fill the queue. Enough ranges are
    // left for them only in some phases of the reserve's stop and start, hence eight burst lengths.
    for (int slice = 0; slice < 4; slice++) begin
      start = cycle;
      leaves = 0;
      for (int length = 153; length <= 160; length++) begin
        rows.delete();
        for (int row = 0; row < length; row++)
          rows.push_back(slice + 4 * random.below(64) + (row % 2) * 256);
        submit_job(chunk, column, rows);
        leaves += length;

        rows.delete();
        word = 0;
        for (int row = 0; row < 32; row++) begin
          if (row % 8 != 7)
            word = 1 - word;
          rows.push_back(512 + slice + 4 * random.below(32) + word * 256);
        end
        submit_job(chunk, column, rows, slice == 3 && length == 160);
      end
      wait_jobs_done($sformatf("hotspot on slice %0d", slice));
      $display("hotspot on slice %0d: %0d leaves in %0d cycles", slice, leaves, cycle - start);
    end
    expect_counters("hotspot");
    expect_idle_status(1'b0, "hotspot");
  endtask

  // Column of two levels for the ownership run
  function automatic column_config ownership_column(chunk_image chunk);
    column_config column = new();
    column_shape shape = new(2);
    shape.minimum[0] = 1;
    shape.maximum[0] = 12;
    shape.minimum[1] = 1;
    shape.maximum[1] = 12;
    shape.add_random_rows(random, 1000, 4096, 2048);
    column_builder::place(column, shape, 0, 0, 0, 4096);
    column_builder::write(chunk, column, shape, random, 80);
    return column;
  endfunction

  // R2: fill and selection in the same cycle and back to back; a waiting job reads the next chunk
  task automatic test_ownership();
    chunk_image chunk_a = new();
    chunk_image chunk_b;
    chunk_image chunk_c;
    chunk_image chunk_d;
    column_config column;
    int unsigned filled;
    int unsigned outstanding;

    column_builder::scramble(chunk_a, random);
    column = ownership_column(chunk_a);
    chunk_b = chunk_a.copy();
    for (int index = 0; index < VALUE_ENTRIES; index++)
      chunk_b.values[index] = random.next();
    for (int index = 0; index < VALIDITY_ENTRIES; index++)
      chunk_b.validity[index] = !chunk_a.validity[index];
    chunk_c = chunk_b.copy();
    for (int index = 0; index < VALUE_ENTRIES; index++)
      chunk_c.values[index] = random.next();
    chunk_d = chunk_a.copy();
    for (int index = 0; index < VALUE_ENTRIES; index++)
      chunk_d.values[index] = ~chunk_a.values[index];
    $display("ownership column: %s", column.describe());
    program_column(column);
    wait_cycles(30);
    expect_idle_status(1'b0, "empty after reset");

    step("Both valids rise in one cycle on an empty engine");
    @(posedge clk);
    first_fill_accept_cycle = -1;
    first_selection_accept_cycle = -1;
    queue_load(chunk_a, whole_plan(), 0, 300, 200);
    submit_job(chunk_a, column, ascending_rows(column.count[0], 50));
    @(negedge clk);
    wait_cycles(120);
    if (first_fill_accept_cycle < 0 || first_fill_accept_cycle != first_selection_accept_cycle)
      fail($sformatf("first fill beat accepted in cycle %0d and first selection beat in cycle %0d",
                     first_fill_accept_cycle, first_selection_accept_cycle));
    wait_cycles(300);
    expect_status(32'h10, 32'h18, "paused load");
    wait_load_done("chunk A");
    wait_jobs_done("job with its selection beside the fill");
    expect_idle_status(1'b1, "chunk A loaded");

    step("ENABLE low holds a job back");
    write_register(REGISTER_CONTROL, 0);
    hold_from_job = jobs_submitted;
    hold_active = 1'b1;
    submit_job(chunk_a, column, ascending_rows(column.count[0], 30));
    wait_cycles(400);
    hold_active = 1'b0;
    write_register(REGISTER_CONTROL, 1);
    wait_jobs_done("job after ENABLE");

    step("Chunk-last job with its values held back; the next fill rises in the cycle after its tlast beat");
    val_ready_mode = READY_HELD;
    submit_job(chunk_a, column, row_range(0, column.count[0]), 1'b1);
    do @(posedge clk); while (!(sel_tvalid && sel_tready && sel_tlast));
    queue_load(chunk_b, whole_plan(), 5);
    submit_job(chunk_b, column, ascending_rows(column.count[0], 50));
    submit_job(chunk_b, column, ascending_rows(column.count[0], 50), 1'b1);
    @(negedge clk);
    filled = fill_beats_accepted;
    wait_cycles(300);
    expect_status(32'h4, 32'h4, "chunk-last job held");
    outstanding = expected_values.size();
    if (fill_beats_accepted != filled)
      fail($sformatf("fill accepted while the chunk-last job had %0d value beats to send", outstanding));
    val_ready_mode = READY_ALWAYS;
    wait_load_done("chunk B");
    wait_jobs_done("jobs on chunk B");
    expect_idle_status(1'b0, "after chunk B");

    step("A selection rising in the cycle after fill_last");
    queue_load(chunk_c, whole_plan(1'b1), 5);
    do @(posedge clk); while (!(fill_valid && fill_ready && fill_last));
    submit_job(chunk_c, column, ascending_rows(column.count[0], 50), 1'b1);
    @(negedge clk);
    wait_jobs_done("job after fill_last");

    step("A job queued behind a chunk-last job waits for the next chunk");
    queue_load(chunk_a, whole_plan(), 0);
    wait_load_done("chunk A again");
    submit_job(chunk_a, column, ascending_rows(column.count[0], 50), 1'b1);
    submit_job(chunk_d, column, ascending_rows(column.count[0], 50), 1'b1);
    wait_cycles(2000);
    if (expected_values.size() == 0 || expected_offsets.size() == 0)
      fail("job queued behind a chunk-last job finished without a new chunk");
    queue_load(chunk_d, whole_plan(), 0);
    wait_load_done("chunk D");
    wait_jobs_done("job on chunk D");
    expect_idle_status(1'b0, "after chunk D");
    expect_counters("ownership");
  endtask

  // R3: batches of 256, empty levels at each depth, null and empty jobs
  task automatic test_format();
    chunk_image chunk = new();
    column_config wide = new();
    column_config deep = new();
    column_shape shape = new(2);
    column_shape nested = new(4);
    int unsigned row_lengths [MAX_LEVELS][$];
    row_list_t rows;

    column_builder::scramble(chunk, random);
    shape.minimum[0] = 0;
    shape.maximum[0] = 2;
    shape.minimum[1] = 0;
    shape.maximum[1] = 3;
    shape.add_random_rows(random, 700, 2048, 1500);
    column_builder::place(wide, shape, 0, 0, 0, 8192);
    column_builder::write(chunk, wide, shape, random, 80);

    step("Rows 0 to 3 end at depths 1 to 4");
    row_lengths[0] = '{0};
    nested.add_row(row_lengths);
    row_lengths[0] = '{2};
    row_lengths[1] = '{0, 0};
    nested.add_row(row_lengths);
    row_lengths[0] = '{1};
    row_lengths[1] = '{2};
    row_lengths[2] = '{0, 0};
    nested.add_row(row_lengths);
    row_lengths[0] = '{1};
    row_lengths[1] = '{1};
    row_lengths[2] = '{3};
    row_lengths[3] = '{0, 0, 0};
    nested.add_row(row_lengths);
    for (int level = 0; level < MAX_LEVELS; level++) begin
      nested.minimum[level] = 0;
      nested.maximum[level] = 3;
    end
    nested.add_random_rows(random, 60, 1024, 400);
    column_builder::place(deep, nested, column_builder::offset_end(wide), 4096, 2048, 12288);
    column_builder::write(chunk, deep, nested, random, 80);
    $display("batches columns: %s | %s", wide.describe(), deep.describe());

    program_column(wide);
    load_chunk(chunk, whole_plan());
    submit_job(chunk, wide, random_rows(600, wide.count[0], 3));
    submit_job(chunk, wide, row_range(0, 256));
    submit_job(chunk, wide, row_range(100, 512));
    submit_job(chunk, wide, random_rows(257, wide.count[0], 0));
    submit_job(chunk, wide, '{});
    submit_job(chunk, wide, '{wide.count[0], wide.count[0] + 1, 32'hFFFF_FFFF, 32'h8000_0000});
    submit_job(chunk, wide, random_rows(300, wide.count[0], 5), 1'b0, LANES_SPARSE);
    submit_job(chunk, wide, random_rows(37, wide.count[0], 5), 1'b0, LANES_TRAILING);
    submit_job(chunk, wide, row_range(200, 256), 1'b0, LANES_TRAILING);
    submit_job(chunk, wide, '{5});
    wait_jobs_done("batches on two levels");
    expect_idle_status(1'b1, "batches on two levels");
    clear_errors();

    program_column(deep);
    for (int row = 0; row < 4; row++)
      submit_job(chunk, deep, '{row});
    submit_job(chunk, deep, '{0, 1, 2, 3});
    submit_job(chunk, deep, '{3, 3, 3, 3, 3});
    submit_job(chunk, deep, '{});
    submit_job(chunk, deep, '{deep.count[0]});
    rows = random_rows(256, deep.count[0], 0);
    for (int index = 0; index < 40; index++)
      rows.push_back(0);
    submit_job(chunk, deep, rows);
    rows = random_rows(256, deep.count[0], 0);
    rows.push_back(3);
    rows.push_back(2);
    submit_job(chunk, deep, rows);
    rows = random_rows(512, deep.count[0], 0);
    rows.push_back(1);
    submit_job(chunk, deep, rows, 1'b1, LANES_SPARSE);
    wait_jobs_done("batches on four levels");
    expect_idle_status(1'b0, "batches on four levels");
    expect_counters("batches");
    test_long_lists();
  endtask

  // Lists longer than 1,024 elements at a level read from a level queue
  task automatic test_long_lists();
    chunk_image chunk = new();
    column_config column = new();
    column_shape shape = new(2);

    step("Level-1 lists of 1,100 and 900 elements");
    column_builder::scramble(chunk, random);
    shape.lengths[0] = '{1100, 3, 900, 0};
    for (int element = 0; element < 2003; element++)
      shape.lengths[1].push_back(random.below(3));
    column_builder::place(column, shape, 0, 0, 0);
    column_builder::write(chunk, column, shape, random, 70);
    $display("long lists column: %s", column.describe());
    program_column(column);
    load_chunk(chunk, whole_plan());
    submit_job(chunk, column, '{0});
    submit_job(chunk, column, '{2, 0, 1, 3});
    submit_job(chunk, column, '{3, 2, 2, 0}, 1'b1, LANES_SPARSE);
    wait_jobs_done("long lists");
    expect_idle_status(1'b0, "long lists");
    expect_counters("long lists");
  endtask

  // Column of three levels with malformed offsets; rows sorted by whether they clamp
  function automatic void malformed_column(chunk_image chunk, column_config column, ref row_list_t clamp_rows,
                                           ref row_list_t clean_rows);
    column_shape shape = new(3);
    job_result result;
    int unsigned first;

    column_builder::scramble(chunk, random);
    shape.minimum = '{1, 1, 1, 1};
    shape.maximum = '{4, 4, 4, 4};
    shape.add_random_rows(random, 40, 4096, 2048);
    column_builder::place(column, shape, 64, 256, 512, 1024);
    column_builder::write(chunk, column, shape, random, 80);

    // Decreasing offsets in a level-1 range of row 0, as 10, 15, 12, 20
    first = chunk.offsets[column.offset_base[0]];
    chunk.offsets[column.offset_base[1] + first + 2] = chunk.offsets[column.offset_base[1] + first + 1] - 1;
    // Row 1 ends beyond level 1, row 2 starts beyond it
    chunk.offsets[column.offset_base[0] + 2] = column.count[1] + 3;
    chunk.offsets[column.offset_base[0] + 3] = 32'hFFFF_FFF0;
    // A level-2 offset beyond the leaves, and the last level-2 offset as well
    chunk.offsets[column.offset_base[2] + column.count[2] / 2] = column.leaf_count + 100;
    chunk.offsets[column.offset_base[2] + column.count[2]] = column.leaf_count + 1;
    // A level-1 offset below its range start
    chunk.offsets[column.offset_base[1] + column.count[1] / 2] = 0;

    for (int row = 0; row < column.count[0]; row++) begin
      result = gather_model::run(chunk, column, '{row});
      if (result.offset_clamp)
        clamp_rows.push_back(row);
      else
        clean_rows.push_back(row);
    end
    $display("malformed column: %s, %0d rows clamp", column.describe(), clamp_rows.size());
    if (clamp_rows.size() < 4 || clean_rows.size() < 2)
      fail("malformed column has too few clamped or clean rows");
  endfunction

  // Malformed offsets and rows beyond N_0, each alone and together
  task automatic test_malformed();
    chunk_image chunk = new();
    column_config column = new();
    row_list_t clamp_rows;
    row_list_t clean_rows;

    malformed_column(chunk, column, clamp_rows, clean_rows);
    program_column(column);
    load_chunk(chunk, column_plan(column));

    step("Each error on its own");
    foreach (clamp_rows[index]) begin
      submit_job(chunk, column, '{clamp_rows[index]});
      wait_jobs_done("clamped row");
      expect_idle_status(1'b1, $sformatf("clamped row %0d", clamp_rows[index]));
      clear_errors();
      expect_idle_status(1'b1, "cleared");
    end
    submit_job(chunk, column, clean_rows);
    submit_job(chunk, column, '{column.count[0], 0});
    wait_jobs_done("row beyond N_0");
    expect_idle_status(1'b1, "row beyond N_0");
    clear_errors();

    step("Clamped and clean rows mixed, with rows beyond N_0, in batches");
    submit_job(chunk, column, random_rows(600, column.count[0], 5));
    submit_job(chunk, column, clamp_rows, 1'b1, LANES_SPARSE);
    wait_jobs_done("mixed rows");
    expect_idle_status(1'b0, "malformed end");
    expect_counters("malformed end");
  endtask

  // Register map, error bits set in both ctl_clk phases, CLEAR of each kind and while streaming
  task automatic test_status();
    chunk_image chunk = new();
    column_config column = new();
    column_config smaller;
    row_list_t clamp_rows;
    row_list_t clean_rows;
    bit [31:0] data;
    int unsigned beats_before;
    int unsigned beats_after;

    step("Register map");
    expect_register(REGISTER_ID, ENGINE_ID, "ID");
    for (int address = 0; address < 'h100; address += 4) begin
      if (register_mask(address) != 0) begin
        write_register(address, 32'hFFFF_FFFF);
        expect_register(address, register_mask(address), "all ones");
      end
    end
    for (int address = 0; address < 'h100; address += 4)
      if (register_mask(address) == 0 && address != REGISTER_CLEAR)
        write_register(address, 32'hFFFF_FFFF);
    expect_configuration("after writes elsewhere");
    for (int address = 0; address < 'h100; address += 4) begin
      if (address == REGISTER_ID)
        expect_register(address, ENGINE_ID, "ID after a write");
      else if (address >= 'h20 && register_mask(address) == 0)
        expect_register(address, 0, "unmapped");
    end
    expect_register(REGISTER_CLEAR, 0, "CLEAR");
    expect_status(0, 32'hFFFF_FFFF, "after writes to STATUS");
    expect_register(REGISTER_JOB_COUNT, 0, "JOB_COUNT after a write");
    for (int address = 0; address < 'h70; address += 4)
      if (register_mask(address) != 0)
        write_register(address, 0);
    expect_configuration("zeros");

    malformed_column(chunk, column, clamp_rows, clean_rows);
    program_column(column);
    load_chunk(chunk, column_plan(column));

    step("Error events in each phase of ctl_clk");
    for (int phase = 0; phase < 4; phase++) begin
      align_to_ctl(phase[0]);
      submit_job(chunk, column, '{clamp_rows[0]});
      wait_jobs_done("clamp phase");
      expect_status(32'h1, 32'h3, $sformatf("clamp in phase %0d", phase));
      clear_errors();
      expect_status(32'h0, 32'h3, "cleared after clamp");
      align_to_ctl(phase[0]);
      submit_job(chunk, column, '{column.count[0] + phase});
      wait_jobs_done("row range phase");
      expect_status(32'h2, 32'h3, $sformatf("row beyond N_0 in phase %0d", phase));
      clear_errors();
      expect_status(32'h0, 32'h3, "cleared after row range");
    end

    step("CLEAR of one kind leaves the other");
    submit_job(chunk, column, '{clamp_rows[1], column.count[0]});
    wait_jobs_done("both errors");
    expect_idle_status(1'b1, "both errors");
    clear_counters();
    expect_counters("counters cleared");
    expect_idle_status(1'b1, "errors kept");
    submit_job(chunk, column, clean_rows);
    wait_jobs_done("clean rows");
    clear_errors();
    expect_idle_status(1'b1, "errors cleared");
    expect_counters("counters kept");

    step("CLEAR of the counters while values stream");
    // The count lies between the beats since the write began and those since two ctl_clk
    // cycles after its response
    clear_errors();
    submit_job(chunk, column, random_rows(200, column.count[0], 0));
    wait_value_beats(20);
    beats_before = value_beats_seen;
    write_register(REGISTER_CLEAR, 32'h2);
    wait_cycles(4);
    beats_after = value_beats_seen;
    wait_jobs_done("clear while streaming");
    wait_cycles(4);
    read_register(REGISTER_VAL_BEAT_COUNT, data);
    if (data > value_beats_seen - beats_before || data < value_beats_seen - beats_after)
      fail($sformatf("VAL_BEAT_COUNT %0d after CLEAR while streaming, expected %0d to %0d", data,
                     value_beats_seen - beats_after, value_beats_seen - beats_before));
    $display("clear while streaming: count %0d, bounds %0d to %0d", data, value_beats_seen - beats_after,
             value_beats_seen - beats_before);
    clear_counters();

    // Bit 0 acts in the release cycle and again in the next, so RELEASED is set and then cleared and
    // reads 0 after a write of all three bits.
    step("CLEAR bit 2 with bits 0 and 1 in the same write");
    submit_job(chunk, column, '{clamp_rows[1], column.count[0]});
    wait_jobs_done("errors before a CLEAR of all three bits");
    expect_idle_status(1'b1, "errors before a CLEAR of all three bits");
    write_register(REGISTER_CLEAR, CLEAR_ERRORS | CLEAR_COUNTERS | CLEAR_RELEASE);
    chunk_last_jobs++;
    expected_errors = '0;
    offset_beats_seen = 0;
    value_beats_seen = 0;
    jobs_seen = 0;
    expect_idle_status(1'b0, "CLEAR of all three bits");
    expect_counters("CLEAR of all three bits");
    load_chunk(chunk, column_plan(column));
    submit_job(chunk, column, '{column.count[0]});
    wait_jobs_done("error before a CLEAR of the counters with a release");
    write_register(REGISTER_CLEAR, CLEAR_COUNTERS | CLEAR_RELEASE);
    note_release();
    offset_beats_seen = 0;
    value_beats_seen = 0;
    jobs_seen = 0;
    expect_idle_status(1'b0, "CLEAR of the counters with a release");
    expect_counters("CLEAR of the counters with a release");
    write_register(REGISTER_CLEAR, CLEAR_ERRORS | CLEAR_RELEASE);
    expected_errors = '0;
    expected_released = 1'b0;
    expect_idle_status(1'b0, "CLEAR of the errors with a release in Empty");

    step("RELEASED stays set through a fill, a job and a clear of the counters");
    load_chunk(chunk, column_plan(column));
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    note_release();
    load_chunk(chunk, column_plan(column));
    submit_job(chunk, column, clean_rows);
    wait_jobs_done("job after the release");
    clear_counters();
    expect_idle_status(1'b1, "RELEASED kept");
    expect_counters("RELEASED kept");
    clear_errors();
    expect_idle_status(1'b1, "RELEASED cleared");

    step("Configuration written while a job runs, taken from the next job");
    smaller = column.copy();
    smaller.levels = 2;
    smaller.count[0] = column.count[0] / 2;
    smaller.count[1] = column.count[1] / 2;
    smaller.leaf_count = column.leaf_count / 2;
    off_ready_mode = READY_HELD;
    submit_job(chunk, column, random_rows(700, column.count[0], 0));
    wait_cycles(300);
    expect_status(32'h4, 32'h4, "job held by off_tready");
    program_column(smaller);
    off_ready_mode = READY_ALWAYS;
    wait_jobs_done("job across the configuration writes");
    submit_job(chunk, smaller, random_rows(300, column.count[0], 0));
    wait_jobs_done("job on the new configuration");
    program_column(column);

    submit_job(chunk, column, clean_rows, 1'b1);
    wait_jobs_done("last job");
    expect_idle_status(1'b0, "status end");
    expect_counters("status end");
  endtask

  // Two columns with arrays packed against each other
  task automatic packed_columns(chunk_image chunk, column_config first, column_config second,
                                int unsigned offset_start, int unsigned validity_start, int unsigned value_start);
    column_shape shape = new(3);
    column_shape other = new(2);
    shape.minimum = '{1, 0, 1, 1};
    shape.maximum = '{6, 5, 5, 5};
    shape.add_random_rows(random, 40, 1500, 700);
    column_builder::place(first, shape, offset_start, validity_start, value_start);
    column_builder::write(chunk, first, shape, random, 60);
    other.minimum = '{0, 1, 1, 1};
    other.maximum = '{7, 7, 7, 7};
    other.add_random_rows(random, 60, 1500, 600);
    column_builder::place(second, other, column_builder::offset_end(first), column_builder::validity_end(first),
                          column_builder::round_up(first.value_base + first.leaf_count, 16));
    column_builder::write(chunk, second, other, random, 40);
  endtask

  task automatic boundary_jobs(chunk_image chunk, column_config first, column_config second, bit chunk_last);
    program_column(first);
    submit_job(chunk, first, row_range(0, first.count[0]));
    submit_job(chunk, first, '{0, first.count[0] - 1});
    wait_jobs_done("first column");
    program_column(second);
    submit_job(chunk, second, row_range(0, second.count[0]));
    submit_job(chunk, second, '{second.count[0] - 1, 0}, chunk_last);
    wait_jobs_done("second column");
  endtask

  // R9: reloads, and reads next to every array boundary
  task automatic test_reload();
    chunk_image chunk_a = new();
    chunk_image chunk_b;
    chunk_image chunk_c = new();
    chunk_image chunk_d;
    int unsigned word;
    column_config first = new();
    column_config second = new();
    column_config wrapped = new();
    column_config wrapped_second = new();

    column_builder::scramble(chunk_a, random);
    packed_columns(chunk_a, first, second, 0, 0, 0);
    $display("reload columns: %s | %s", first.describe(), second.describe());
    load_chunk(chunk_a, whole_plan(1'b1), 10);
    boundary_jobs(chunk_a, first, second, 1'b1);

    step("Same offsets, new values and every validity bit inverted");
    chunk_b = chunk_a.copy();
    for (int index = 0; index < VALUE_ENTRIES; index++)
      chunk_b.values[index] = random.next();
    for (int index = 0; index < VALIDITY_ENTRIES; index++)
      chunk_b.validity[index] = !chunk_a.validity[index];
    load_chunk(chunk_b, whole_plan(), 30);
    boundary_jobs(chunk_b, first, second, 1'b1);

    step("Arrays that wrap around the ends of the index spaces");
    column_builder::scramble(chunk_c, random);
    packed_columns(chunk_c, wrapped, wrapped_second, 1800, 32768 - 256, 4096 - 1200);
    $display("wrapped columns: %s | %s", wrapped.describe(), wrapped_second.describe());
    load_chunk(chunk_c, whole_plan(), 0);
    boundary_jobs(chunk_c, wrapped, wrapped_second, 1'b1);

    step("A burst of one validity beat, inverting the word of the first level's validity base");
    chunk_d = chunk_c.copy();
    word = wrapped.valid_base[0] / 128;
    for (int index = 0; index < 128; index++)
      chunk_d.validity[128 * word + index] = !chunk_c.validity[128 * word + index];
    fill_queue.push_back('{address: FILL_VALIDITY_FIRST + word, data: chunk_d.fill_beat(FILL_VALIDITY_FIRST + word),
                           last: 1'b1, gap: 0});
    wait_load_done("one validity beat");
    expect_idle_status(1'b1, "one validity beat");
    boundary_jobs(chunk_d, wrapped, wrapped_second, 1'b1);
    expect_idle_status(1'b0, "reload");
    expect_counters("reload");
  endtask

  // A chunk with the same offsets, new values and every validity bit inverted
  function automatic chunk_image changed_chunk(chunk_image chunk);
    chunk_image changed;
    changed = chunk.copy();
    for (int index = 0; index < VALUE_ENTRIES; index++)
      changed.values[index] = random.next();
    for (int index = 0; index < VALIDITY_ENTRIES; index++)
      changed.validity[index] = !chunk.validity[index];
    return changed;
  endfunction

  // Loaded chunk back to Empty, RELEASED cleared again
  task automatic release_chunk();
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    note_release();
    clear_errors();
  endtask

  // CLEAR bit 2 on a chunk that no marked job releases, then timed against job starts and fill beats
  task automatic test_release();
    chunk_image chunk_a = new();
    chunk_image current;
    chunk_image next;
    chunk_image swap;
    column_config column;
    fill_plan plan;
    fill_beat_list_t beats;
    int unsigned filled;
    int unsigned job;
    int unsigned tail;
    int unsigned word;

    column_builder::scramble(chunk_a, random);
    column = small_column(chunk_a, 2, 30, 0, 0);
    current = chunk_a;
    next = changed_chunk(chunk_a);
    plan = column_plan(column);
    $display("release column: %s", column.describe());
    program_column(column);

    step("Release in Empty");
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    expect_idle_status(1'b0, "release in Empty");

    step("Unmarked last job, then a release; then the same with the next fill already waiting");
    load_chunk(current, plan);
    submit_job(current, column, random_rows(20, column.count[0], 0));
    wait_jobs_done("unmarked last job");
    expect_idle_status(1'b1, "after the unmarked last job");
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    note_release();
    expect_idle_status(1'b0, "released");
    clear_errors();
    expect_idle_status(1'b0, "RELEASED cleared with the error bits");
    load_chunk(current, plan);
    submit_job(current, column, random_rows(20, column.count[0], 0));
    wait_jobs_done("second unmarked last job");
    queue_load(next, plan);
    filled = fill_beats_accepted;
    wait_cycles(100);
    if (fill_beats_accepted != filled)
      fail("fill accepted while the chunk was loaded");
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    note_release();
    wait_load_done("fill behind the release");
    expect_idle_status(1'b1, "next chunk loaded after the release");
    submit_job(next, column, random_rows(30, column.count[0], 5));
    wait_jobs_done("job on the chunk after the release");
    clear_errors();

    step("A job waiting for ENABLE stays behind the release until the next fill");
    write_register(REGISTER_CONTROL, 0);
    note_release();
    hold_from_job = jobs_submitted;
    hold_active = 1'b1;
    submit_job(current, column, random_rows(20, column.count[0], 0));
    wait_cycles(50);
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    write_register(REGISTER_CONTROL, 1);
    expect_idle_status(1'b0, "release with a job waiting for ENABLE");
    wait_cycles(200);
    hold_active = 1'b0;
    load_chunk(current, plan);
    wait_jobs_done("job after ENABLE and the next fill");
    release_chunk();

    step("Release while Filling");
    queue_load(next, plan, 0, 12, 600);
    filled = fill_beats_accepted + 12;
    while (fill_beats_accepted < filled)
      @(negedge clk);
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    expect_status(STATUS_FILLING, STATUS_FILLING | STATUS_LOADED | STATUS_RELEASED, "release while Filling");
    wait_load_done("load after a release while Filling");
    expect_idle_status(1'b1, "load after a release while Filling");

    step("Release while BUSY, and beside a marked job's own release");
    val_ready_mode = READY_HELD;
    submit_job(next, column, random_rows(40, column.count[0], 0));
    wait_cycles(300);
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    expect_status(STATUS_BUSY | STATUS_LOADED, STATUS_BUSY | STATUS_LOADED | STATUS_RELEASED, "release while BUSY");
    val_ready_mode = READY_ALWAYS;
    wait_jobs_done("job across the release");
    expect_idle_status(1'b1, "after a release while BUSY");
    val_ready_mode = READY_HELD;
    submit_job(next, column, random_rows(4, column.count[0], 0), 1'b1);
    wait_cycles(300);
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    expect_status(STATUS_BUSY, STATUS_BUSY | STATUS_LOADED | STATUS_RELEASED, "release beside a marked job");
    val_ready_mode = READY_ALWAYS;
    wait_jobs_done("marked job");
    expect_idle_status(1'b0, "after the marked job");

    // The job starts two cycles after its first beat's handshake, so a gap of RELEASE_CYCLE + offset - 2
    // puts the start offset cycles after the release.
    step("Releases in the cycle after a job start, in its cycle and in the cycle before it");
    load_chunk(current, plan);
    for (int offset = -1; offset <= 1; offset++) begin
      wait_cycles(16);
      @(posedge ctl_clk);
      first_selection_accept_cycle = -1;
      if (offset == 1)
        note_release();
      job = jobs_submitted;
      submit_job(offset == 1 ? next : current, column, random_rows(12, column.count[0], 0));
      selection_queue[0].gap = RELEASE_CYCLE + offset - 2;
      anchored_clear(CLEAR_RELEASE);
      if (first_selection_accept_cycle != anchor_cycle + RELEASE_CYCLE + offset - 2)
        fail($sformatf("selection beat taken in cycle %0d from the anchor, not %0d",
                       first_selection_accept_cycle - anchor_cycle, RELEASE_CYCLE + offset - 2));
      if (offset == 1) begin
        hold_from_job = job;
        hold_active = 1'b1;
        expect_idle_status(1'b0, "release in the cycle before a job start");
        hold_active = 1'b0;
        load_chunk(next, plan);
        wait_jobs_done("job behind the release");
        clear_errors();
        swap = current;
        current = next;
        next = swap;
      end else begin
        wait_jobs_done("job beside the release");
        expect_idle_status(1'b1, $sformatf("release %0d cycles after a job start", -offset));
      end
    end
    release_chunk();

    // A middle beat of a burst, then its fill_last beat, from two cycles before the release to the
    // cycle after it
    step("Releases against the beats of a burst under way");
    for (int last = 0; last < 2; last++) begin
      for (int offset = -2; offset <= 1; offset++) begin
        beats = plan.beats(next, gap_random, 0, 0, 0);
        tail = last ? 4 : 8;
        for (int index = 0; index < beats.size() - tail; index++)
          fill_queue.push_back(beats[index]);
        wait_load_done("head of the burst");
        wait_cycles(4);
        @(posedge ctl_clk);
        first_fill_accept_cycle = -1;
        last_fill_accept_cycle = -1;
        for (int index = beats.size() - tail; index < beats.size(); index++)
          fill_queue.push_back(beats[index]);
        fill_queue[0].gap = last ? RELEASE_CYCLE + offset - 3 : RELEASE_CYCLE + offset;
        anchored_clear(CLEAR_RELEASE);
        wait_load_done("tail of the burst");
        if ((last ? last_fill_accept_cycle : first_fill_accept_cycle) != anchor_cycle + RELEASE_CYCLE + offset)
          fail($sformatf("%s beat taken in cycle %0d from the anchor, not %0d", last ? "fill_last" : "middle",
                         (last ? last_fill_accept_cycle : first_fill_accept_cycle) - anchor_cycle,
                         RELEASE_CYCLE + offset));
        if (last && offset < 0) begin
          note_release();
          expect_idle_status(1'b0, $sformatf("release %0d cycles after fill_last", -offset));
          load_chunk(next, plan);
          clear_errors();
        end else begin
          expect_idle_status(1'b1, $sformatf("release beside a %s beat", last ? "fill_last" : "middle"));
        end
        submit_job(next, column, random_rows(12, column.count[0], 0));
        wait_jobs_done("job on the burst");
        release_chunk();
        swap = current;
        current = next;
        next = swap;
      end
    end

    step("Releases in the cycle of a first beat on an empty chunk, and in the cycle before a blocked burst");
    @(posedge ctl_clk);
    first_fill_accept_cycle = -1;
    queue_load(next, plan);
    fill_queue[0].gap = RELEASE_CYCLE;
    anchored_clear(CLEAR_RELEASE);
    wait_load_done("burst beside a release in Empty");
    if (first_fill_accept_cycle != anchor_cycle + RELEASE_CYCLE)
      fail($sformatf("first beat taken in cycle %0d from the anchor, not %0d", first_fill_accept_cycle - anchor_cycle,
                     RELEASE_CYCLE));
    expect_idle_status(1'b1, "release in the cycle of a first beat");
    queue_load(current, plan);
    wait_cycles(20);
    @(posedge ctl_clk);
    first_fill_accept_cycle = -1;
    note_release();
    anchored_clear(CLEAR_RELEASE);
    if (first_fill_accept_cycle != anchor_cycle + RELEASE_CYCLE + 1)
      fail($sformatf("blocked burst taken in cycle %0d from the anchor, not %0d", first_fill_accept_cycle - anchor_cycle,
                     RELEASE_CYCLE + 1));
    wait_load_done("blocked burst");
    expect_idle_status(1'b1, "blocked burst after the release");
    submit_job(current, column, random_rows(12, column.count[0], 0));
    wait_jobs_done("job on the blocked burst");
    clear_errors();

    step("Release in the cycle before a blocked one-beat chunk: LOADED and RELEASED both read 1");
    next = current.copy();
    word = column.valid_base[0] / 128;
    for (int index = 0; index < 128; index++)
      next.validity[128 * word + index] = !current.validity[128 * word + index];
    fill_queue.push_back('{address: FILL_VALIDITY_FIRST + word, data: next.fill_beat(FILL_VALIDITY_FIRST + word),
                           last: 1'b1, gap: 0});
    wait_cycles(20);
    @(posedge ctl_clk);
    first_fill_accept_cycle = -1;
    note_release();
    anchored_clear(CLEAR_RELEASE);
    if (first_fill_accept_cycle != anchor_cycle + RELEASE_CYCLE + 1)
      fail($sformatf("one-beat chunk taken in cycle %0d from the anchor, not %0d", first_fill_accept_cycle - anchor_cycle,
                     RELEASE_CYCLE + 1));
    expect_idle_status(1'b1, "one-beat chunk after the release");
    submit_job(next, column, row_range(0, column.count[0]), 1'b1);
    wait_jobs_done("job on the one-beat chunk");
    clear_errors();
    expect_idle_status(1'b0, "release end");
    expect_counters("release end");
  endtask

  // STATUS read whose address handshake is on the ctl_clk edge after the present drive point. That
  // edge starts clk cycle first (cycle 1 of the read), and rvalid rises in cycle last + 1.
  task automatic timed_status_read(output bit [31:0] data, output longint first, output longint last);
    int unsigned waited;
    if (ctl_clk !== 1'b1 || !axil_arready)
      fail("AXI4-Lite read channel not ready for a timed STATUS read");
    axil_araddr = REGISTER_STATUS;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    ctl_drive_point();
    first = cycle;
    axil_arvalid = 1'b0;
    axil_araddr = axil_random.next();
    waited = 0;
    while (!axil_rvalid) begin
      @(negedge clk);
      if (++waited > 20)
        fail("no response to a timed STATUS read");
    end
    last = cycle - 1;
    data = axil_rdata;
    ctl_drive_point();
    axil_rready = 1'b0;
  endtask

  localparam int LOADING_LEAD = 10;

  function automatic string from_fill_last(longint distance);
    if (distance < 0)
      return $sformatf("f-%0d", -distance);
    if (distance > 0)
      return $sformatf("f+%0d", distance);
    return "f";
  endfunction

  // One burst on an Empty chunk, its last tail beats held back so that the fill_last beat is accepted
  // in cycle f = handshake - offset, where cycle handshake starts on the ctl_clk edge of a STATUS
  // read's address handshake. Up to f the chunk is Filling (Empty for a burst of one beat), and from
  // f + 1 it is Loaded. The read must show the state of cycle handshake + 1, its cycle 2.
  task automatic status_around_fill_last(chunk_image chunk, int unsigned burst, int unsigned tail, int offset,
                                         output bit [31:0] status);
    longint anchor;
    longint fill_end;
    longint first;
    longint last;
    longint sampled;
    bit head;
    bit loaded;
    bit [31:0] expected;
    string state;
    string what;

    what = $sformatf("burst of %0d, read handshake in cycle %s", burst, from_fill_last(offset));
    head = (burst > tail);
    for (int beat = 0; beat < burst - tail; beat++)
      fill_queue.push_back('{address: FILL_VALIDITY_FIRST + beat, data: chunk.fill_beat(FILL_VALIDITY_FIRST + beat),
                             last: 1'b0, gap: 0});
    wait_load_done(what);
    wait_cycles(4);
    @(posedge ctl_clk);
    for (int beat = burst - tail; beat < burst; beat++)
      fill_queue.push_back('{address: FILL_VALIDITY_FIRST + beat, data: chunk.fill_beat(FILL_VALIDITY_FIRST + beat),
                             last: beat == burst - 1, gap: 0});
    fill_queue[0].gap = LOADING_LEAD - offset - int'(tail) + 1;
    @(negedge clk);
    anchor = cycle;
    wait_cycles(LOADING_LEAD - 2);
    timed_status_read(status, first, last);
    wait_load_done(what);
    fill_end = anchor + LOADING_LEAD - offset;
    if (first != anchor + LOADING_LEAD || last_fill_accept_cycle != fill_end)
      fail($sformatf("%s: read handshake in cycle %0d and fill_last in cycle %0d from the anchor, not %0d and %0d",
                     what, first - anchor, last_fill_accept_cycle - anchor, LOADING_LEAD, fill_end - anchor));

    // Chunk state of cycle 2
    sampled = first + 1;
    loaded = sampled > fill_end;
    expected = {26'b0, expected_released, !loaded && head, loaded, 1'b0, expected_errors};
    if (loaded)
      state = "Loaded";
    else if (head)
      state = "Filling";
    else
      state = "Empty";
    if (status[4:3] !== expected[4:3])
      fail($sformatf("%s: STATUS %h reads LOADED %0d FILLING %0d, but in cycle %s (cycle 2 of the read) the chunk is %s",
                     what, status, status[3], status[4], from_fill_last(sampled - fill_end), state));
    if (status !== expected)
      fail($sformatf("%s: STATUS %h, expected BUSY 0, RELEASED %0d and error bits %b", what, status,
                     expected_released, expected_errors));

    // rvalid from cycle 3
    if (last != first + 1)
      fail($sformatf("%s: axil_rvalid rose in cycle %0d of the read, not 3", what, last - first + 2));
    release_chunk();
  endtask

  // LOADED and FILLING follow the chunk state through every fill_last beat, with the read handshake
  // from two cycles before the beat to four after it, in both ctl_clk phases
  task automatic test_loading_status();
    chunk_image chunk = new();
    int unsigned bursts [3] = '{4, 8, 1};
    int unsigned tails [3] = '{1, 4, 1};
    string shapes [3] = '{"fill_last alone after the other three beats",
                          "the last four of eight beats back to back",
                          "a one-beat burst on an Empty chunk"};
    bit [31:0] status;
    string seen;

    column_builder::scramble(chunk, random);
    expect_idle_status(1'b0, "before the loading reads");
    for (int shape = 0; shape < 3; shape++) begin
      step({"STATUS reads around fill_last: ", shapes[shape]});
      seen = "";
      for (int offset = -2; offset <= 4; offset++) begin
        status_around_fill_last(chunk, bursts[shape], tails[shape], offset, status);
        seen = {seen, $sformatf(" %s:%h", from_fill_last(offset), status[5:0])};
      end
      $display("STATUS by handshake cycle:%s", seen);
    end
    expect_idle_status(1'b0, "after the loading reads");
  endtask

  // Random and held back-pressure on both output streams
  task automatic test_backpressure();
    chunk_image chunk = new();
    column_config column = new();
    column_shape shape = new(3);
    int unsigned other_beats;
    int unsigned outstanding;

    column_builder::scramble(chunk, random);
    shape.add_random_rows(random, 4096, VALUE_ENTRIES, OFFSET_ENTRIES);
    column_builder::place(column, shape, 0, 0, 0, 4096);
    column_builder::write(chunk, column, shape, random, 70);
    program_column(column);
    load_chunk(chunk, whole_plan());

    off_ready_mode = READY_RANDOM;
    val_ready_mode = READY_RANDOM;
    off_ready_percent = 50;
    val_ready_percent = 50;
    for (int job = 0; job < 3; job++)
      submit_job(chunk, column, ascending_rows(column.count[0], 40), 1'b0, LANES_PACKED, 20);
    wait_jobs_done("random ready");
    off_ready_percent = 20;
    val_ready_percent = 90;
    submit_job(chunk, column, ascending_rows(column.count[0], 40));
    wait_jobs_done("offsets mostly held");
    off_ready_percent = 95;
    val_ready_percent = 15;
    submit_job(chunk, column, ascending_rows(column.count[0], 20));
    wait_jobs_done("values mostly held");

    step("Offsets held for 2000 cycles");
    off_ready_mode = READY_HELD;
    val_ready_mode = READY_ALWAYS;
    submit_job(chunk, column, ascending_rows(column.count[0], 50));
    submit_job(chunk, column, ascending_rows(column.count[0], 50));
    other_beats = value_beats_seen;
    wait_cycles(2000);
    $display("offsets held: %0d value beats went out meanwhile", value_beats_seen - other_beats);
    off_ready_mode = READY_ALWAYS;
    wait_jobs_done("after the offsets hold");

    step("Values held for 2000 cycles");
    val_ready_mode = READY_HELD;
    submit_job(chunk, column, row_range(0, column.count[0]));
    submit_job(chunk, column, ascending_rows(column.count[0], 50));
    other_beats = offset_beats_seen;
    wait_cycles(1000);
    outstanding = expected_values.size();
    if (outstanding > 512)
      expect_status(32'h4, 32'h4, "values held");
    wait_cycles(1000);
    $display("values held: %0d offset beats went out meanwhile", offset_beats_seen - other_beats);
    val_ready_mode = READY_ALWAYS;
    wait_jobs_done("after the values hold");
    expect_counters("back-pressure");
    expect_idle_status(1'b1, "back-pressure");
  endtask

  // After a core reset: ports reopen, clk state cleared, registers kept, then a full round
  task automatic after_core_reset_now(chunk_image chunk, column_config column, string what, bit load_queued = 1'b0);
    wait_core_open(what);
    if (!load_queued) begin
      expect_status(0, 32'h3B, {what, ": status after core reset"});
      expect_counters_now({what, ": counters after core reset"});
    end
    expect_configuration_now({what, ": registers after core reset"});
    verify_round_now(chunk, column, 2, what, load_queued);
  endtask

  // Until this many more selection beats have been accepted
  task automatic wait_selection_handshakes(int unsigned count);
    int unsigned target;
    target = selection_beats_accepted + count;
    while (selection_beats_accepted < target) begin
      if (cycle >= WATCHDOG_CYCLES)
        fail($sformatf("only %0d of %0d selection beats accepted", selection_beats_accepted + count - target, count));
      @(negedge clk);
    end
  endtask

  // R4 core side: reset in each phase of each port, mid-traffic, after CLEAR, in clk-ctl transfers
  task automatic test_core_reset();
    chunk_image chunk = new();
    column_config column;
    int unsigned waited;
    int unsigned word;
    bit [31:0] data;

    column_builder::scramble(chunk, random);
    column = small_column(chunk, 2, 30, 0, 0);
    $display("core reset column: %s", column.describe());
    program_column(column);
    verify_round(chunk, column, 2, "start");

    step("Selection: valid held against a full FIFO (chunk empty, so nothing drains)");
    for (int job = 0; job < 40; job++)
      submit_job(chunk, column, random_rows(16, column.count[0], 0));
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(sel_tvalid && !sel_tready) && waited < 1000);
    @(negedge clk);
    if (waited >= 1000)
      $display("selection FIFO took every beat offered; valid-not-ready phase not reached");
    assert_core_reset();
    submit_job(chunk, column, '{1, 2, 3});
    wait_cycles(4);
    rst_n = 1'b1;
    after_core_reset(chunk, column, "selection valid without ready");

    // The chunk is empty here, so the input FIFO only takes its own few beats and then holds
    // sel_tready low. One accepted beat of a 20-beat packet is enough to be mid-packet.
    step("Selection: valid and ready mid-packet");
    submit_job(chunk, column, random_rows(80, column.count[0], 0));
    wait_selection_handshakes(1);
    assert_core_reset();
    submit_job(chunk, column, '{0});
    wait_cycles(5);
    rst_n = 1'b1;
    after_core_reset(chunk, column, "selection mid-packet");

    step("Selection: reset in the cycle after the tlast beat");
    submit_job(chunk, column, random_rows(6, column.count[0], 0));
    do @(posedge clk); while (!(sel_tvalid && sel_tready && sel_tlast));
    @(negedge clk);
    core_reset();
    after_core_reset(chunk, column, "after the selection tlast");

    step("Fill: valid and ready mid-load; the next load is offered through the reset");
    queue_load(chunk, whole_plan());
    waited = fill_beats_accepted + 100;
    while (fill_beats_accepted < waited)
      @(negedge clk);
    assert_core_reset();
    queue_load(chunk, column_plan(column));
    wait_cycles(4);
    rst_n = 1'b1;
    after_core_reset(chunk, column, "fill mid-load", 1'b1);

    step("Fill: valid against a loaded chunk, and reset in the cycle after fill_last");
    load_chunk(chunk, column_plan(column));
    queue_load(chunk, column_plan(column));
    wait_cycles(20);
    if (fill_ready)
      fail("fill_ready high with a chunk loaded");
    core_reset();
    after_core_reset(chunk, column, "fill valid without ready");
    queue_load(chunk, column_plan(column));
    do @(posedge clk); while (!(fill_valid && fill_ready && fill_last));
    @(negedge clk);
    core_reset();
    after_core_reset(chunk, column, "after fill_last");

    step("Outputs: valid held against tready low, then streaming, then right after val tlast");
    queue_load(chunk, column_plan(column));
    off_ready_mode = READY_HELD;
    val_ready_mode = READY_HELD;
    // A short job, so that its offsets fit in the engine's buffers and the leaf pass starts while
    // off_tready is held low.
    submit_job(chunk, column, random_rows(4, column.count[0], 0));
    waited = 0;
    while (!(off_tvalid && val_tvalid) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000)
      fail("no output beat offered within 3000 cycles");
    wait_cycles(20);
    core_reset();
    off_ready_mode = READY_ALWAYS;
    val_ready_mode = READY_ALWAYS;
    wait_cycles(200);
    after_core_reset(chunk, column, "outputs stalled");
    queue_load(chunk, column_plan(column));
    submit_job(chunk, column, random_rows(200, column.count[0], 0));
    wait_value_beats(10);
    core_reset(6);
    after_core_reset(chunk, column, "outputs streaming");
    queue_load(chunk, column_plan(column));
    submit_job(chunk, column, random_rows(8, column.count[0], 0));
    submit_job(chunk, column, random_rows(8, column.count[0], 0));
    do @(posedge clk); while (!(val_tvalid && val_tready && val_tlast));
    @(negedge clk);
    core_reset();
    after_core_reset(chunk, column, "after the value tlast");

    step("Mid-traffic: a job streaming, a fill waiting, AXI4-Lite reads running through the reset");
    queue_load(chunk, column_plan(column));
    submit_job(chunk, column, random_rows(100, column.count[0], 0), 1'b1);
    queue_load(chunk, whole_plan());
    off_ready_mode = READY_RANDOM;
    val_ready_mode = READY_RANDOM;
    off_ready_percent = 70;
    val_ready_percent = 70;
    wait_value_beats(30);
    fork
      begin
        for (int read = 0; read < 6; read++)
          expect_register(REGISTER_ID, ENGINE_ID, "ID read during core reset");
      end
      begin
        wait_cycles(5);
        core_reset(5);
      end
    join
    off_ready_mode = READY_ALWAYS;
    val_ready_mode = READY_ALWAYS;
    after_core_reset(chunk, column, "mid-traffic");

    step("CLEAR issued just before the reset");
    queue_load(chunk, column_plan(column));
    submit_job(chunk, column, '{column.count[0], 0, 1}, 1'b1);
    wait_jobs_done("errors before CLEAR");
    write_register(REGISTER_CLEAR, 32'h3);
    core_reset();
    after_core_reset(chunk, column, "CLEAR then core reset");

    step("Reset in each cycle of a ctl_clk to clk transfer: a register write, then a CLEAR pulse");
    for (int delay = 0; delay < 4; delay++) begin
      data = random.next();
      axil_start(AXIL_WRITE, REGISTER_LEVEL_FIRST + 16 * 3 + 4, data);
      wait_write_data_accepted();
      wait_cycles(delay);
      core_reset();
      finish_write(REGISTER_LEVEL_FIRST + 16 * 3 + 4, data);
      axil_start(AXIL_WRITE, REGISTER_CLEAR, 32'h3);
      wait_write_data_accepted();
      wait_cycles(delay);
      core_reset();
      finish_write(REGISTER_CLEAR, 32'h3);
      after_core_reset(chunk, column, $sformatf("reset %0d cycles after a register write", delay));
    end

    step("Core reset at its minimum length in each cycle around a release");
    for (int offset = -3; offset <= 2; offset++) begin
      load_chunk(chunk, column_plan(column));
      submit_job(chunk, column, '{column.count[0], 0});
      wait_jobs_done("errors before the release");
      wait_cycles(16);
      @(posedge ctl_clk);
      fork
        anchored_clear(CLEAR_ERRORS | CLEAR_RELEASE);
        begin
          wait_cycles(RELEASE_CYCLE + 1 + offset);
          core_reset(4);
        end
      join
      after_core_reset(chunk, column, $sformatf("core reset %0d cycles from a release", offset));
    end

    step("A one-beat chunk offered through a core reset is taken in its first cycle after it; a release then acts");
    load_chunk(chunk, column_plan(column));
    assert_core_reset();
    word = column.valid_base[0] / 128;
    fill_queue.push_back('{address: FILL_VALIDITY_FIRST + word, data: chunk.fill_beat(FILL_VALIDITY_FIRST + word),
                           last: 1'b1, gap: 0});
    wait_cycles(4);
    rst_n = 1'b1;
    wait_load_done("one-beat chunk after the core reset");
    expect_idle_status(1'b1, "one-beat chunk after the core reset");
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    note_release();
    expect_idle_status(1'b0, "release after the core reset");
    clear_errors();
    after_core_reset(chunk, column, "release after a core reset");

    step("Both phases of ctl_clk, reset at its minimum length");
    for (int phase = 0; phase < 2; phase++) begin
      queue_load(chunk, column_plan(column));
      submit_job(chunk, column, random_rows(40, column.count[0], 0));
      wait_value_beats(5);
      align_to_ctl(phase[0]);
      core_reset(4);
      after_core_reset(chunk, column, $sformatf("reset in ctl_clk phase %0d", phase));
    end
  endtask

  // After a control reset: registers at reset values, a first access right away
  task automatic after_control_reset_now(string what);
    bit [31:0] data;
    read_register(REGISTER_CONTROL, data);
    if (data !== 0)
      fail($sformatf("%s: CONTROL %h after control reset", what, data));
    expect_configuration_now({what, ": registers after control reset"});
    expect_register(REGISTER_ID, ENGINE_ID, {what, ": ID after control reset"});
  endtask

  // Clk falling edge after the write data handshake
  task automatic wait_write_data_accepted();
    do @(posedge ctl_clk); while (!(axil_wvalid && axil_wready));
    @(negedge clk);
  endtask

  // R4 control side: each AXI4-Lite phase, a running job, CLEAR, clk-ctl transfers
  task automatic test_control_reset();
    chunk_image chunk = new();
    chunk_image next_chunk;
    column_config column;
    column_config other;
    bit [31:0] data;
    bit done;
    bit [31:0] count;
    int unsigned counted;
    bit carried;

    column_builder::scramble(chunk, random);
    column = small_column(chunk, 2, 30, 0, 0);
    other = small_column(chunk, 3, 20, 512, 2048);
    $display("control reset columns: %s | %s", column.describe(), other.describe());
    program_column(column);
    verify_round(chunk, column, 2, "start");

    step("Write address accepted alone, write data accepted alone");
    axil_start(AXIL_WRITE_ADDRESS, REGISTER_LEVELS);
    axil_finish(done, data);
    control_reset();
    after_control_reset("write address alone");
    axil_start(AXIL_WRITE_DATA, REGISTER_LEVELS, 32'h3);
    axil_finish(done, data);
    control_reset();
    after_control_reset("write data alone");

    step("Write accepted with its response held back");
    axil_start(AXIL_WRITE_NO_RESPONSE, REGISTER_LEVELS, 32'h2);
    axil_finish(done, data);
    while (!axil_bvalid)
      @(negedge clk);
    wait_cycles(3);
    control_reset();
    after_control_reset("write response pending");

    step("Read accepted with its data held back");
    axil_start(AXIL_READ_NO_RESPONSE, REGISTER_ID);
    axil_finish(done, data);
    while (!axil_rvalid)
      @(negedge clk);
    wait_cycles(2);
    control_reset();
    after_control_reset("read data pending");

    step("Resets at the minimum length starting in either ctl_clk phase");
    for (int phase = 0; phase < 2; phase++) begin
      align_to_ctl(phase[0]);
      control_reset(4);
      after_control_reset($sformatf("ctl_clk phase %0d", phase));
    end

    step("A running chunk-last job keeps its configuration; the job behind it waits for ENABLE");
    program_column(column);
    queue_load(chunk, column_plan(column));
    next_chunk = chunk.copy();
    for (int index = 0; index < VALUE_ENTRIES; index++)
      next_chunk.values[index] = random.next();
    val_ready_mode = READY_RANDOM;
    val_ready_percent = 30;
    submit_job(chunk, column, random_rows(120, column.count[0], 0), 1'b1);
    submit_job(next_chunk, other, random_rows(30, other.count[0], 5), 1'b1);
    wait_value_beats(10);
    control_reset();
    hold_from_job = jobs_submitted - 1;
    hold_active = 1'b1;
    while (expected_value_jobs.size() != 0 && expected_value_jobs[0] != hold_from_job)
      @(negedge clk);
    val_ready_mode = READY_ALWAYS;
    load_chunk(next_chunk, column_plan(other));
    wait_cycles(300);
    after_control_reset("job running through the reset");
    hold_active = 1'b0;
    program_column(other);
    wait_jobs_done("job after ENABLE");
    expect_idle_status(1'b0, "after the running job");

    step("A control reset alone leaves the clk state; CLEAR done before it stays done");
    program_column(column);
    queue_load(chunk, column_plan(column));
    submit_job(chunk, column, '{column.count[0], 1, 2}, 1'b1);
    wait_jobs_done("errors for CLEAR");
    write_register(REGISTER_CLEAR, 32'h1);
    expected_errors = '0;
    wait_cycles(4);
    control_reset();
    after_control_reset("CLEAR then control reset");
    expect_idle_status(1'b0, "CLEAR then control reset");
    expect_counters("CLEAR then control reset");

    step("Reset in each cycle of a CLEAR pulse: both kinds clear together or not at all");
    for (int delay = 0; delay < 6; delay++) begin
      program_column(column);
      queue_load(chunk, column_plan(column));
      submit_job(chunk, column, '{column.count[0]}, 1'b1);
      wait_jobs_done("errors for CLEAR pulse");
      expected_errors = 2'b10;
      expect_idle_status(1'b0, "before CLEAR pulse");
      counted = value_beats_seen;
      axil_start(AXIL_WRITE, REGISTER_CLEAR, 32'h3);
      wait_write_data_accepted();
      wait_cycles(delay);
      control_reset();
      axil_finish(done, data);
      read_register(REGISTER_STATUS, data);
      read_register(REGISTER_VAL_BEAT_COUNT, count);
      if ((data[1:0] == 0) != (count == 0) || (data[1:0] != 0 && data[1:0] != 2'b10)
          || (count != 0 && count != counted))
        fail($sformatf("reset %0d cycles into CLEAR: STATUS %h, VAL_BEAT_COUNT %0d of %0d", delay, data,
                       count, counted));
      if (data[1:0] == 0)
        $display("reset %0d cycles after the CLEAR write data: cleared", delay);
      else
        $display("reset %0d cycles after the CLEAR write data: not cleared", delay);
      if (data[1:0] == 0) begin
        expected_errors = '0;
        offset_beats_seen = 0;
        value_beats_seen = 0;
        jobs_seen = 0;
      end
      after_control_reset($sformatf("reset %0d cycles into CLEAR", delay));
    end

    // The reset is asserted in the middle of a cycle from the one that ends on the handshake to the one
    // after the release. Up to the end of the commit cycle it drops the whole write, and from the
    // release cycle on the write is carried out.
    step("Reset at its minimum length in each cycle of a CLEAR of all three bits: they act together or not at all");
    for (int reset_cycle = 3; reset_cycle <= RELEASE_CYCLE + 1; reset_cycle++) begin
      program_column(column);
      load_chunk(chunk, column_plan(column));
      submit_job(chunk, column, '{column.count[0]});
      wait_jobs_done("error before the CLEAR");
      expect_idle_status(1'b1, "before the CLEAR of all three bits");
      counted = value_beats_seen;
      @(posedge ctl_clk);
      fork
        anchored_clear(CLEAR_ERRORS | CLEAR_COUNTERS | CLEAR_RELEASE);
        begin
          wait_cycles(reset_cycle + 1);
          control_reset(4);
        end
      join
      read_register(REGISTER_STATUS, data);
      read_register(REGISTER_VAL_BEAT_COUNT, count);
      if (data[5:0] == (STATUS_LOADED | 32'h2) && count == counted) begin
        $display("reset in cycle %0d of the CLEAR: not carried out", reset_cycle);
        carried = 1'b0;
        release_chunk();
      end else if (data[5:0] == 0 && count == 0) begin
        $display("reset in cycle %0d of the CLEAR: carried out", reset_cycle);
        carried = 1'b1;
        chunk_last_jobs++;
        expected_errors = '0;
        offset_beats_seen = 0;
        value_beats_seen = 0;
        jobs_seen = 0;
      end else begin
        fail($sformatf("reset in cycle %0d of a CLEAR of all three bits: STATUS %h, VAL_BEAT_COUNT %0d of %0d",
                       reset_cycle, data, count, counted));
      end
      if (carried && reset_cycle <= COMMIT_END_CYCLE)
        fail($sformatf("reset in cycle %0d of a CLEAR of all three bits: carried out before the end of its commit cycle",
                       reset_cycle));
      if (!carried && reset_cycle > COMMIT_END_CYCLE)
        fail($sformatf("reset in cycle %0d of a CLEAR of all three bits: dropped after its commit cycle",
                       reset_cycle));
      after_control_reset($sformatf("reset in cycle %0d of a CLEAR", reset_cycle));
    end

    step("A release as the first access after a control reset");
    program_column(column);
    load_chunk(chunk, column_plan(column));
    wait_cycles(16);
    control_reset(4);
    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
    note_release();
    expect_idle_status(1'b0, "release as the first access after a control reset");
    clear_errors();
    after_control_reset("release as the first access");

    step("Reset in each cycle of a configuration write reaching clk");
    for (int delay = 0; delay < 4; delay++) begin
      axil_start(AXIL_WRITE, REGISTER_LEVELS, 32'h2);
      wait_write_data_accepted();
      wait_cycles(delay);
      control_reset();
      axil_finish(done, data);
      after_control_reset($sformatf("reset %0d cycles after a configuration write", delay));
    end

    step("Reset during a status read, with the core streaming");
    program_column(column);
    queue_load(chunk, column_plan(column));
    submit_job(chunk, column, random_rows(150, column.count[0], 0));
    wait_value_beats(20);
    axil_start(AXIL_READ_NO_RESPONSE, REGISTER_STATUS);
    axil_finish(done, data);
    control_reset();
    after_control_reset("status read pending");
    wait_jobs_done("job across the control reset");
    program_column(column);
    submit_job(chunk, column, random_rows(10, column.count[0], 0), 1'b1);
    wait_jobs_done("last job");
    expect_idle_status(1'b0, "control reset end");
    expect_counters("control reset end");
  endtask

  // Background traffic on AXI4-Lite
  bit poller_running = 1'b0;
  bit poller_stop = 1'b0;

  task automatic status_poller();
    bit [31:0] data;
    bit done;
    poller_running = 1'b1;
    while (!poller_stop) begin
      axil_start(AXIL_READ, REGISTER_ID);
      axil_finish(done, data);
      if (done && data != ENGINE_ID)
        fail($sformatf("ID reads %h during traffic", data));
      axil_start(AXIL_READ, poller_stop ? REGISTER_STATUS : REGISTER_VAL_BEAT_COUNT);
      axil_finish(done, data);
      if (!done)
        wait_cycles(4);
    end
    poller_running = 1'b0;
  endtask

  // Both resets together at their minimum lengths, from random states
  task automatic test_both_resets();
    chunk_image chunk = new();
    column_config column;
    int unsigned core_length;
    int unsigned control_length;
    int unsigned jobs;
    bit done;
    bit [31:0] data;

    column_builder::scramble(chunk, random);
    column = small_column(chunk, 3, 25, 0, 0);
    $display("both resets column: %s", column.describe());
    for (int round = 0; round < 8; round++) begin
      program_column(column);
      if (random.chance(70))
        queue_load(chunk, random.chance(50) ? column_plan(column) : whole_plan(), 10);
      jobs = random.between(0, 4);
      for (int job = 0; job < jobs; job++)
        submit_job(chunk, column, random_rows(random.between(0, 60), column.count[0], 5), random.chance(30),
                   LANES_PACKED, 10);
      off_ready_mode = READY_RANDOM;
      val_ready_mode = READY_RANDOM;
      off_ready_percent = random.between(20, 100);
      val_ready_percent = random.between(20, 100);
      poller_stop = 1'b0;
      fork
        status_poller();
      join_none
      wait_cycles(random.between(20, 600));
      align_to_ctl(random.below(2));
      core_length = round < 4 ? 4 : random.between(4, 9);
      control_length = round < 4 ? 4 : random.between(4, 6);
      poller_stop = 1'b1;
      both_resets(core_length, control_length);
      while (poller_running)
        @(negedge clk);
      off_ready_mode = READY_ALWAYS;
      val_ready_mode = READY_ALWAYS;
      wait_core_open("both resets");
      after_control_reset($sformatf("both resets, round %0d", round));
      expect_status(0, 32'h3B, "status after both resets");
      expect_counters("counters after both resets");
      program_column(column);
      verify_round(chunk, column, 2, $sformatf("both resets, round %0d", round));
    end

    step("Together in each cycle after a CLEAR write, and with a CLEAR already done");
    for (int delay = 0; delay < 4; delay++) begin
      axil_start(AXIL_WRITE, REGISTER_CLEAR, 32'h3);
      wait_write_data_accepted();
      wait_cycles(delay);
      both_resets();
      axil_finish(done, data);
      wait_core_open("both resets after CLEAR");
      after_control_reset("both resets after CLEAR");
      expect_status(0, 32'h3B, "status after both resets");
    end
    write_register(REGISTER_CLEAR, 32'h3);
    both_resets();
    wait_core_open("both resets with CLEAR done");
    after_control_reset("both resets with CLEAR done");
    program_column(column);
    verify_round(chunk, column, 3, "after both resets");
  endtask

  // Column of four offset levels that is well formed at every L. A row has 12 to 20 elements at
  // level 1, each of which has one to three below it and then one or two, so a row has about 16, 32,
  // 48 and 72 elements at levels 1 to 4. A job of about 2,000 leaves keeps its last pass busy for
  // hundreds of cycles, and with L = 1 every leaf range is long.
  function automatic column_config handover_column(chunk_image chunk);
    column_config column = new();
    column_shape shape = new(4);
    shape.minimum = '{12, 1, 1, 1};
    shape.maximum = '{20, 3, 2, 2};
    shape.add_random_rows(random, 12, VALUE_ENTRIES, 1400);
    column_builder::place(column, shape, 0, 0, 0);
    column_builder::write(chunk, column, shape, random, 80);
    return column;
  endfunction

  function automatic column_config with_levels(column_config column, int unsigned levels);
    column_config result;
    result = column.copy();
    result.levels = levels;
    return result;
  endfunction

  // Until the first output beat of the job that was submitted last
  task automatic wait_first_output(string what);
    int unsigned beats;
    int unsigned waited;
    beats = offset_beats_seen + value_beats_seen;
    waited = 0;
    while (offset_beats_seen + value_beats_seen == beats) begin
      @(negedge clk);
      if (++waited > 2000)
        fail({what, ": no output beat"});
    end
  endtask

  // Job B has to wait in the input FIFO when job A's last pass ends, so B's first beat must be taken
  // before A's last offset beat, which comes some cycles after that end, or the case was not reached.
  // The next job's beats are the last ones in the queue.
  task automatic expect_waiting_job(int unsigned running, int unsigned next_beats, string what);
    bit taken;
    taken = 1'b0;
    while (expected_offset_jobs.size() != 0 && expected_offset_jobs[0] == running) begin
      if (selection_queue.size() < next_beats)
        taken = 1'b1;
      @(negedge clk);
    end
    if (!taken)
      fail({what, ": the next job's selection was still waiting at the running job's last offset beat"});
  endtask

  // A job end that lost its range FIFO reservation only shows once that FIFO is full, and the FIFO's
  // credit keeps one entry spare, so only a second lost reservation can overflow it. A job with L = 1
  // on long lists fills the FIFO, because its level 0 read-back hands over a leaf range every cycle.
  task automatic fill_range_fifo(chunk_image chunk, column_config long_lists, bit whole, string what);
    if (whole)
      program_column(long_lists);
    else
      write_register(REGISTER_LEVELS, long_lists.levels - 1);
    submit_job(chunk, long_lists, random_rows(40, long_lists.count[0], 0));
    wait_jobs_done({what, ", then a job on long lists"});
    expect_idle_status(1'b1, {what, ", then a job on long lists"});
  endtask

  // Job A runs, its successor's configuration is written after A's first output beat, and job B goes
  // out as soon as the write is answered, so it waits in the input FIFO and starts in the cycle after
  // A's last pass launches its end record. Each job must give the outputs of its own configuration.
  task automatic handover(chunk_image chunk, column_config first, column_config second, int unsigned rows, bit whole,
                          string what);
    int unsigned running;
    int unsigned queued;
    running = jobs_submitted;
    submit_job(chunk, first, random_rows(rows, first.count[0], 0));
    wait_first_output(what);
    if (whole)
      program_column(second);
    else
      write_register(REGISTER_LEVELS, second.levels - 1);
    queued = selection_queue.size();
    submit_job(chunk, second, random_rows(20, second.count[0], 0));
    expect_waiting_job(running, selection_queue.size() - queued, what);
    wait_jobs_done(what);
    expect_idle_status(1'b1, what);
  endtask

  // Rows of job A, about 2,000 leaves. A job with L = 1 sends its first offset beat only when its
  // batch's one pass is over, so it is given two batches.
  function automatic int unsigned handover_rows(int unsigned levels);
    case (levels)
      1: return 260;
      2: return 60;
      3: return 40;
      default: return 30;
    endcase
  endfunction

  // A job that starts while the previous one still runs, after LEVELS alone or the whole
  // configuration was rewritten. Each case runs twice before the job on long lists.
  task automatic test_level_handover();
    chunk_image chunk = new();
    column_config column;
    column_config other = new();
    column_shape shape = new(2);

    column_builder::scramble(chunk, random);
    column = handover_column(chunk);
    shape.minimum = '{1, 1, 1, 1};
    shape.maximum = '{5, 5, 5, 5};
    shape.add_random_rows(random, 40, 600, 400);
    column_builder::place(other, shape, column_builder::offset_end(column), column_builder::validity_end(column),
                          column_builder::round_up(column.value_base + column.leaf_count, 16));
    column_builder::write(chunk, other, shape, random, 60);
    $display("handover columns: %s | %s", column.describe(), other.describe());
    program_column(column);
    load_chunk(chunk, whole_plan());

    for (int first = 1; first <= MAX_LEVELS; first++) begin
      for (int second = 1; second <= MAX_LEVELS; second++) begin
        if (second == first)
          continue;
        step($sformatf("L = %0d, then LEVELS written for L = %0d", first, second));
        for (int round = 0; round < 2; round++) begin
          write_register(REGISTER_LEVELS, first - 1);
          handover(chunk, with_levels(column, first), with_levels(column, second), handover_rows(first), 1'b0,
                   $sformatf("L = %0d, then %0d", first, second));
        end
        fill_range_fifo(chunk, with_levels(column, 1), 1'b0, $sformatf("L = %0d, then %0d", first, second));
      end
    end

    step("L = 3 and 4, then the whole configuration written for another column");
    for (int first = 3; first <= MAX_LEVELS; first++) begin
      for (int round = 0; round < 2; round++) begin
        program_column(with_levels(column, first));
        handover(chunk, with_levels(column, first), other, handover_rows(first), 1'b1,
                 $sformatf("L = %0d, then another column", first));
      end
      fill_range_fifo(chunk, with_levels(column, 1), 1'b1, $sformatf("L = %0d, then another column", first));
    end
    expect_counters("handover");
    release_chunk();
    expect_idle_status(1'b0, "handover end");
  endtask

  // A control reset while a job runs, then a job on the reset values (L = 1, every base and count 0).
  // Each case runs twice before the job on long lists.
  task automatic test_reset_handover();
    chunk_image chunk = new();
    column_config column;
    column_config reset_values = new();
    int unsigned running;

    column_builder::scramble(chunk, random);
    column = with_levels(handover_column(chunk), 3);
    $display("control reset handover column: %s", column.describe());
    load_chunk(chunk, whole_plan());
    for (int phase = 0; phase < 2; phase++) begin
      step($sformatf("Control reset in ctl_clk phase %0d while a job with L = 3 runs, then ENABLE and a job of three rows",
                     phase));
      for (int round = 0; round < 2; round++) begin
        program_column(column);
        running = jobs_submitted;
        submit_job(chunk, column, random_rows(handover_rows(3), column.count[0], 0));
        wait_first_output("job across the control reset");
        align_to_ctl(phase[0]);
        control_reset(4);
        write_register(REGISTER_CONTROL, 1);
        submit_job(chunk, reset_values, row_range(0, 3));
        expect_waiting_job(running, 1, "job across the control reset");
        wait_jobs_done("jobs across the control reset");
        expect_idle_status(1'b1, "after the control reset handover");
        clear_errors();
      end
      fill_range_fifo(chunk, with_levels(column, 1), 1'b1, "job across the control reset");
    end
    expect_counters("control reset handover");
    release_chunk();
    expect_idle_status(1'b0, "control reset handover end");
  endtask

  // Random columns, malformed offsets, selections, lanes, gaps and back-pressure
  task automatic test_random();
    for (int round = 0; round < 6; round++) begin
      chunk_image chunk;
      column_config column;
      column_shape shape;
      int unsigned jobs;
      chunk = new();
      column = new();
      shape = new(random.between(1, 4));
      for (int level = 0; level < MAX_LEVELS; level++) begin
        shape.minimum[level] = 0;
        shape.maximum[level] = random.between(1, 8);
      end
      column_builder::scramble(chunk, random);
      shape.add_random_rows(random, random.between(1, 80), random.between(16, 4096), 1500);
      column_builder::place(column, shape, random.below(256) * 8, random.below(256) * 128, random.below(256) * 16,
                            random.below(256) * 128);
      column_builder::write(chunk, column, shape, random, random.between(0, 100));
      for (int poke = 0; poke < random.below(4); poke++) begin
        int unsigned level;
        level = random.below(column.levels);
        chunk.offsets[(column.offset_base[level] + random.below(column.count[level] + 1)) % OFFSET_ENTRIES] =
          random.chance(50) ? random.below(column.child_count(level) + 8) : random.next();
      end
      $display("random round %0d: %s", round, column.describe());
      program_column(column);
      queue_load(chunk, random.chance(30) ? whole_plan(random.chance(50)) : column_plan(column),
                 random.below(30));
      off_ready_mode = random.below(2);
      val_ready_mode = random.below(2);
      off_ready_percent = random.between(30, 100);
      val_ready_percent = random.between(30, 100);
      jobs = random.between(1, 5);
      for (int job = 0; job < jobs; job++)
        submit_job(chunk, column, random_rows(random.between(0, 300), column.count[0] + 1, 3), job == jobs - 1,
                   random.below(3), random.below(30));
      wait_load_done("random load");
      wait_jobs_done("random jobs");
      off_ready_mode = READY_ALWAYS;
      val_ready_mode = READY_ALWAYS;
      expect_idle_status(1'b0, $sformatf("random round %0d", round));
      expect_counters($sformatf("random round %0d", round));
      clear_errors();
    end
  endtask

  // Both resets fall 1 ps into the run, so that the asynchronous reset sees an edge
  task automatic start_bench();
    #1ps;
    assert_core_reset();
    assert_control_reset();
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    core_checks_armed = 1'b1;
    ctl_checks_armed = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    monitors_armed = 1'b1;
    wait_core_open("first reset");
    expect_register(REGISTER_ID, ENGINE_ID, "ID");
    expect_configuration("reset values");
    expect_status(0, 32'hFFFF_FFFF, "STATUS after reset");
    expect_counters("counters after reset");
  endtask

  // Part of a grouped run, chosen with +only=NAME while debugging
  function automatic bit part(string name);
    string only;
    if (!$value$plusargs("only=%s", only))
      return 1'b1;
    return only == name;
  endfunction

  initial begin : test_sequence
    bit [63:0] seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    gap_random = new(seed + 1000);
    ready_random = new(seed + 2000);
    axil_random = new(seed + 3000);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    start_bench();
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "latency": test_latency();
      "combiner": test_combiner();
      "hotspot": test_hotspot();
      "chunks": begin
        if (part("ownership"))
          test_ownership();
        if (part("reload"))
          test_reload();
        if (part("release"))
          test_release();
        if (part("loading"))
          test_loading_status();
      end
      "format": test_format();
      "malformed": test_malformed();
      "status": begin
        if (part("registers"))
          test_status();
        if (part("handover"))
          test_level_handover();
      end
      "backpressure": test_backpressure();
      "resets": begin
        if (part("core"))
          test_core_reset();
        if (part("control"))
          test_control_reset();
        if (part("both"))
          test_both_resets();
        if (part("handover"))
          test_reset_handover();
      end
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(50);
    if (expected_offsets.size() != 0 || expected_values.size() != 0)
      fail("outputs still outstanding at the end");
    $display("%0d jobs in the run; %0d offset and %0d value beats checked since the last reset or clear",
             jobs_submitted, offset_beats_seen, value_beats_seen);
    $display("ports reopened at most %0d clk cycles after rst_n rose; first AXI4-Lite access taken %0d ctl_clk cycles after ctl_rst_n rose",
             core_reopen_max, control_reopen_max);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

diff -ru a/tb/gather_engine_tb.sv b/tb/gather_engine_tb.sv
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -8,7 +8,7 @@
   import gather_bench_pkg::*;
 
   localparam longint unsigned WATCHDOG_CYCLES = 100000;
-  localparam bit [31:0] ENGINE_ID = 32'h5447_4531;
+  localparam bit [31:0] ENGINE_ID = 32'h5447_4532;
 
   // Register map
   localparam bit [7:0] REGISTER_ID = 8'h00;
@@ -24,6 +24,14 @@
   localparam bit [7:0] REGISTER_LEAF_COUNT = 8'h64;
   localparam bit [7:0] REGISTER_LEAF_VALID_BASE = 8'h68;
 
+  // CLEAR and STATUS bits
+  localparam bit [31:0] CLEAR_ERRORS = 32'h1;
+  localparam bit [31:0] CLEAR_COUNTERS = 32'h2;
+  localparam bit [31:0] CLEAR_RELEASE = 32'h4;
+  localparam bit [31:0] STATUS_BUSY = 32'h4;
+  localparam bit [31:0] STATUS_LOADED = 32'h8;
+  localparam bit [31:0] STATUS_FILLING = 32'h10;
+  localparam bit [31:0] STATUS_RELEASED = 32'h20;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -189,6 +197,7 @@
   int unsigned chunk_last_jobs = 0;
   int unsigned fills_completed = 0;
   bit [1:0] expected_errors = '0;
+  bit expected_released = 1'b0;
   int unsigned offset_beats_seen = 0;
   int unsigned value_beats_seen = 0;
   int unsigned jobs_seen = 0;
@@ -211,6 +220,7 @@
   longint first_value_valid_cycle = -1;
   longint first_fill_accept_cycle = -1;
   longint first_selection_accept_cycle = -1;
+  longint last_fill_accept_cycle = -1;
   int unsigned fill_beats_accepted = 0;
   int unsigned selection_beats_accepted = 0;
 
@@ -276,8 +286,10 @@
       fill_beats_accepted++;
       if (first_fill_accept_cycle < 0)
         first_fill_accept_cycle = cycle;
-      if (fill_last)
+      if (fill_last) begin
         fills_completed++;
+        last_fill_accept_cycle = cycle;
+      end
     end else begin
       fill_pending = fill_valid;
     end
@@ -817,7 +829,7 @@
   // Quiet engine: no job, no fill, error bits as the jobs so far
   task automatic expect_idle_status_now(bit loaded, string what);
     wait_cycles(16);
-    expect_status({27'b0, 1'b0, loaded, 1'b0, expected_errors}, 32'hFFFF_FFFF, what);
+    expect_status({26'b0, expected_released, 1'b0, loaded, 1'b0, expected_errors}, 32'hFFFF_FFFF, what);
   endtask
 
   task automatic expect_counters_now(string what);
@@ -831,6 +843,7 @@
     write_register(REGISTER_CLEAR, 32'h1);
     wait_cycles(8);
     expected_errors = '0;
+    expected_released = 1'b0;
   endtask
 
   task automatic clear_counters();
@@ -841,6 +854,56 @@
     jobs_seen = 0;
   endtask
 
+  // Jobs queued after a release that acts need the next fill
+  function automatic void note_release();
+    chunk_last_jobs++;
+    expected_released = 1'b1;
+  endfunction
+
+  // CLEAR with its address and data offered together, started on a ctl_clk rising edge. Counting
+  // that edge's clk cycle as cycle 0, the handshake is on the edge that ends cycle 3 and the commit
+  // cycle covers clk cycles 4 and 5. The release is decided in cycle 6, the first in which bits 0
+  // and 1 act. A control reset on the way ends the write without a response.
+  localparam int COMMIT_END_CYCLE = 5;
+  localparam int RELEASE_CYCLE = 6;
+  longint anchor_cycle = -1;
+
+  task automatic anchored_clear(bit [31:0] data);
+    int unsigned epoch;
+    int unsigned waited;
+    epoch = ctl_epoch;
+    ctl_drive_point();
+    anchor_cycle = cycle;
+    ctl_drive_point();
+    if (ctl_epoch != epoch)
+      return;
+    if (!axil_awready || !axil_wready)
+      fail("AXI4-Lite write channels not ready for a timed CLEAR");
+    axil_awaddr = REGISTER_CLEAR;
+    axil_awvalid = 1'b1;
+    axil_wdata = data;
+    axil_wstrb = axil_random.next();
+    axil_wvalid = 1'b1;
+    ctl_drive_point();
+    if (ctl_epoch != epoch)
+      return;
+    axil_awvalid = 1'b0;
+    axil_awaddr = axil_random.next();
+    axil_wvalid = 1'b0;
+    axil_wdata = axil_random.next();
+    axil_bready = 1'b1;
+    waited = 0;
+    while (!axil_bvalid) begin
+      ctl_drive_point();
+      if (ctl_epoch != epoch)
+        return;
+      if (++waited > 20)
+        fail("no response to a timed CLEAR");
+    end
+    ctl_drive_point();
+    axil_bready = 1'b0;
+  endtask
+
   // Resets, applied on a clk falling edge
   task automatic assert_core_reset();
     rst_n = 1'b0;
@@ -852,6 +915,7 @@
     expected_values.delete();
     expected_value_jobs.delete();
     expected_errors = '0;
+    expected_released = 1'b0;
     offset_beats_seen = 0;
     value_beats_seen = 0;
     jobs_seen = 0;
@@ -1866,6 +1930,48 @@
              value_beats_seen - beats_before);
     clear_counters();
 
+    // Bit 0 acts in the release cycle and again in the next, so RELEASED is set and then cleared and
+    // reads 0 after a write of all three bits.
+    step("CLEAR bit 2 with bits 0 and 1 in the same write");
+    submit_job(chunk, column, '{clamp_rows[1], column.count[0]});
+    wait_jobs_done("errors before a CLEAR of all three bits");
+    expect_idle_status(1'b1, "errors before a CLEAR of all three bits");
+    write_register(REGISTER_CLEAR, CLEAR_ERRORS | CLEAR_COUNTERS | CLEAR_RELEASE);
+    chunk_last_jobs++;
+    expected_errors = '0;
+    offset_beats_seen = 0;
+    value_beats_seen = 0;
+    jobs_seen = 0;
+    expect_idle_status(1'b0, "CLEAR of all three bits");
+    expect_counters("CLEAR of all three bits");
+    load_chunk(chunk, column_plan(column));
+    submit_job(chunk, column, '{column.count[0]});
+    wait_jobs_done("error before a CLEAR of the counters with a release");
+    write_register(REGISTER_CLEAR, CLEAR_COUNTERS | CLEAR_RELEASE);
+    note_release();
+    offset_beats_seen = 0;
+    value_beats_seen = 0;
+    jobs_seen = 0;
+    expect_idle_status(1'b0, "CLEAR of the counters with a release");
+    expect_counters("CLEAR of the counters with a release");
+    write_register(REGISTER_CLEAR, CLEAR_ERRORS | CLEAR_RELEASE);
+    expected_errors = '0;
+    expected_released = 1'b0;
+    expect_idle_status(1'b0, "CLEAR of the errors with a release in Empty");
+
+    step("RELEASED stays set through a fill, a job and a clear of the counters");
+    load_chunk(chunk, column_plan(column));
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    note_release();
+    load_chunk(chunk, column_plan(column));
+    submit_job(chunk, column, clean_rows);
+    wait_jobs_done("job after the release");
+    clear_counters();
+    expect_idle_status(1'b1, "RELEASED kept");
+    expect_counters("RELEASED kept");
+    clear_errors();
+    expect_idle_status(1'b1, "RELEASED cleared");
+
     step("Configuration written while a job runs, taken from the next job");
     smaller = column.copy();
     smaller.levels = 2;
@@ -1966,6 +2072,244 @@
     expect_counters("reload");
   endtask
 
+  // A chunk with the same offsets, new values and every validity bit inverted
+  function automatic chunk_image changed_chunk(chunk_image chunk);
+    chunk_image changed;
+    changed = chunk.copy();
+    for (int index = 0; index < VALUE_ENTRIES; index++)
+      changed.values[index] = random.next();
+    for (int index = 0; index < VALIDITY_ENTRIES; index++)
+      changed.validity[index] = !chunk.validity[index];
+    return changed;
+  endfunction
+
+  // Loaded chunk back to Empty, RELEASED cleared again
+  task automatic release_chunk();
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    note_release();
+    clear_errors();
+  endtask
+
+  // CLEAR bit 2 on a chunk that no marked job releases, then timed against job starts and fill beats
+  task automatic test_release();
+    chunk_image chunk_a = new();
+    chunk_image current;
+    chunk_image next;
+    chunk_image swap;
+    column_config column;
+    fill_plan plan;
+    fill_beat_list_t beats;
+    int unsigned filled;
+    int unsigned job;
+    int unsigned tail;
+    int unsigned word;
+
+    column_builder::scramble(chunk_a, random);
+    column = small_column(chunk_a, 2, 30, 0, 0);
+    current = chunk_a;
+    next = changed_chunk(chunk_a);
+    plan = column_plan(column);
+    $display("release column: %s", column.describe());
+    program_column(column);
+
+    step("Release in Empty");
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    expect_idle_status(1'b0, "release in Empty");
+
+    step("Unmarked last job, then a release; then the same with the next fill already waiting");
+    load_chunk(current, plan);
+    submit_job(current, column, random_rows(20, column.count[0], 0));
+    wait_jobs_done("unmarked last job");
+    expect_idle_status(1'b1, "after the unmarked last job");
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    note_release();
+    expect_idle_status(1'b0, "released");
+    clear_errors();
+    expect_idle_status(1'b0, "RELEASED cleared with the error bits");
+    load_chunk(current, plan);
+    submit_job(current, column, random_rows(20, column.count[0], 0));
+    wait_jobs_done("second unmarked last job");
+    queue_load(next, plan);
+    filled = fill_beats_accepted;
+    wait_cycles(100);
+    if (fill_beats_accepted != filled)
+      fail("fill accepted while the chunk was loaded");
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    note_release();
+    wait_load_done("fill behind the release");
+    expect_idle_status(1'b1, "next chunk loaded after the release");
+    submit_job(next, column, random_rows(30, column.count[0], 5));
+    wait_jobs_done("job on the chunk after the release");
+    clear_errors();
+
+    step("A job waiting for ENABLE stays behind the release until the next fill");
+    write_register(REGISTER_CONTROL, 0);
+    note_release();
+    hold_from_job = jobs_submitted;
+    hold_active = 1'b1;
+    submit_job(current, column, random_rows(20, column.count[0], 0));
+    wait_cycles(50);
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    write_register(REGISTER_CONTROL, 1);
+    expect_idle_status(1'b0, "release with a job waiting for ENABLE");
+    wait_cycles(200);
+    hold_active = 1'b0;
+    load_chunk(current, plan);
+    wait_jobs_done("job after ENABLE and the next fill");
+    release_chunk();
+
+    step("Release while Filling");
+    queue_load(next, plan, 0, 12, 600);
+    filled = fill_beats_accepted + 12;
+    while (fill_beats_accepted < filled)
+      @(negedge clk);
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    expect_status(STATUS_FILLING, STATUS_FILLING | STATUS_LOADED | STATUS_RELEASED, "release while Filling");
+    wait_load_done("load after a release while Filling");
+    expect_idle_status(1'b1, "load after a release while Filling");
+
+    step("Release while BUSY, and beside a marked job's own release");
+    val_ready_mode = READY_HELD;
+    submit_job(next, column, random_rows(40, column.count[0], 0));
+    wait_cycles(300);
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    expect_status(STATUS_BUSY | STATUS_LOADED, STATUS_BUSY | STATUS_LOADED | STATUS_RELEASED, "release while BUSY");
+    val_ready_mode = READY_ALWAYS;
+    wait_jobs_done("job across the release");
+    expect_idle_status(1'b1, "after a release while BUSY");
+    val_ready_mode = READY_HELD;
+    submit_job(next, column, random_rows(4, column.count[0], 0), 1'b1);
+    wait_cycles(300);
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    expect_status(STATUS_BUSY, STATUS_BUSY | STATUS_LOADED | STATUS_RELEASED, "release beside a marked job");
+    val_ready_mode = READY_ALWAYS;
+    wait_jobs_done("marked job");
+    expect_idle_status(1'b0, "after the marked job");
+
+    // The job starts two cycles after its first beat's handshake, so a gap of RELEASE_CYCLE + offset - 2
+    // puts the start offset cycles after the release.
+    step("Releases in the cycle after a job start, in its cycle and in the cycle before it");
+    load_chunk(current, plan);
+    for (int offset = -1; offset <= 1; offset++) begin
+      wait_cycles(16);
+      @(posedge ctl_clk);
+      first_selection_accept_cycle = -1;
+      if (offset == 1)
+        note_release();
+      job = jobs_submitted;
+      submit_job(offset == 1 ? next : current, column, random_rows(12, column.count[0], 0));
+      selection_queue[0].gap = RELEASE_CYCLE + offset - 2;
+      anchored_clear(CLEAR_RELEASE);
+      if (first_selection_accept_cycle != anchor_cycle + RELEASE_CYCLE + offset - 2)
+        fail($sformatf("selection beat taken in cycle %0d from the anchor, not %0d",
+                       first_selection_accept_cycle - anchor_cycle, RELEASE_CYCLE + offset - 2));
+      if (offset == 1) begin
+        hold_from_job = job;
+        hold_active = 1'b1;
+        expect_idle_status(1'b0, "release in the cycle before a job start");
+        hold_active = 1'b0;
+        load_chunk(next, plan);
+        wait_jobs_done("job behind the release");
+        clear_errors();
+        swap = current;
+        current = next;
+        next = swap;
+      end else begin
+        wait_jobs_done("job beside the release");
+        expect_idle_status(1'b1, $sformatf("release %0d cycles after a job start", -offset));
+      end
+    end
+    release_chunk();
+
+    // A middle beat of a burst, then its fill_last beat, from two cycles before the release to the
+    // cycle after it
+    step("Releases against the beats of a burst under way");
+    for (int last = 0; last < 2; last++) begin
+      for (int offset = -2; offset <= 1; offset++) begin
+        beats = plan.beats(next, gap_random, 0, 0, 0);
+        tail = last ? 4 : 8;
+        for (int index = 0; index < beats.size() - tail; index++)
+          fill_queue.push_back(beats[index]);
+        wait_load_done("head of the burst");
+        wait_cycles(4);
+        @(posedge ctl_clk);
+        first_fill_accept_cycle = -1;
+        last_fill_accept_cycle = -1;
+        for (int index = beats.size() - tail; index < beats.size(); index++)
+          fill_queue.push_back(beats[index]);
+        fill_queue[0].gap = last ? RELEASE_CYCLE + offset - 3 : RELEASE_CYCLE + offset;
+        anchored_clear(CLEAR_RELEASE);
+        wait_load_done("tail of the burst");
+        if ((last ? last_fill_accept_cycle : first_fill_accept_cycle) != anchor_cycle + RELEASE_CYCLE + offset)
+          fail($sformatf("%s beat taken in cycle %0d from the anchor, not %0d", last ? "fill_last" : "middle",
+                         (last ? last_fill_accept_cycle : first_fill_accept_cycle) - anchor_cycle,
+                         RELEASE_CYCLE + offset));
+        if (last && offset < 0) begin
+          note_release();
+          expect_idle_status(1'b0, $sformatf("release %0d cycles after fill_last", -offset));
+          load_chunk(next, plan);
+          clear_errors();
+        end else begin
+          expect_idle_status(1'b1, $sformatf("release beside a %s beat", last ? "fill_last" : "middle"));
+        end
+        submit_job(next, column, random_rows(12, column.count[0], 0));
+        wait_jobs_done("job on the burst");
+        release_chunk();
+        swap = current;
+        current = next;
+        next = swap;
+      end
+    end
+
+    step("Releases in the cycle of a first beat on an empty chunk, and in the cycle before a blocked burst");
+    @(posedge ctl_clk);
+    first_fill_accept_cycle = -1;
+    queue_load(next, plan);
+    fill_queue[0].gap = RELEASE_CYCLE;
+    anchored_clear(CLEAR_RELEASE);
+    wait_load_done("burst beside a release in Empty");
+    if (first_fill_accept_cycle != anchor_cycle + RELEASE_CYCLE)
+      fail($sformatf("first beat taken in cycle %0d from the anchor, not %0d", first_fill_accept_cycle - anchor_cycle,
+                     RELEASE_CYCLE));
+    expect_idle_status(1'b1, "release in the cycle of a first beat");
+    queue_load(current, plan);
+    wait_cycles(20);
+    @(posedge ctl_clk);
+    first_fill_accept_cycle = -1;
+    note_release();
+    anchored_clear(CLEAR_RELEASE);
+    if (first_fill_accept_cycle != anchor_cycle + RELEASE_CYCLE + 1)
+      fail($sformatf("blocked burst taken in cycle %0d from the anchor, not %0d", first_fill_accept_cycle - anchor_cycle,
+                     RELEASE_CYCLE + 1));
+    wait_load_done("blocked burst");
+    expect_idle_status(1'b1, "blocked burst after the release");
+    submit_job(current, column, random_rows(12, column.count[0], 0));
+    wait_jobs_done("job on the blocked burst");
+    clear_errors();
+
+    step("Release in the cycle before a blocked one-beat chunk: LOADED and RELEASED both read 1");
+    next = current.copy();
+    word = column.valid_base[0] / 128;
+    for (int index = 0; index < 128; index++)
+      next.validity[128 * word + index] = !current.validity[128 * word + index];
+    fill_queue.push_back('{address: FILL_VALIDITY_FIRST + word, data: next.fill_beat(FILL_VALIDITY_FIRST + word),
+                           last: 1'b1, gap: 0});
+    wait_cycles(20);
+    @(posedge ctl_clk);
+    first_fill_accept_cycle = -1;
+    note_release();
+    anchored_clear(CLEAR_RELEASE);
+    if (first_fill_accept_cycle != anchor_cycle + RELEASE_CYCLE + 1)
+      fail($sformatf("one-beat chunk taken in cycle %0d from the anchor, not %0d", first_fill_accept_cycle - anchor_cycle,
+                     RELEASE_CYCLE + 1));
+    expect_idle_status(1'b1, "one-beat chunk after the release");
+    submit_job(next, column, row_range(0, column.count[0]), 1'b1);
+    wait_jobs_done("job on the one-beat chunk");
+    clear_errors();
+    expect_idle_status(1'b0, "release end");
+    expect_counters("release end");
+  endtask
+
   // Random and held back-pressure on both output streams
   task automatic test_backpressure();
     chunk_image chunk = new();
@@ -2029,7 +2373,7 @@
   task automatic after_core_reset_now(chunk_image chunk, column_config column, string what, bit load_queued = 1'b0);
     wait_core_open(what);
     if (!load_queued) begin
-      expect_status(0, 32'h1B, {what, ": status after core reset"});
+      expect_status(0, 32'h3B, {what, ": status after core reset"});
       expect_counters_now({what, ": counters after core reset"});
     end
     expect_configuration_now({what, ": registers after core reset"});
@@ -2052,6 +2396,7 @@
     chunk_image chunk = new();
     column_config column;
     int unsigned waited;
+    int unsigned word;
     bit [31:0] data;
 
     column_builder::scramble(chunk, random);
@@ -2200,6 +2545,39 @@
       after_core_reset(chunk, column, $sformatf("reset %0d cycles after a register write", delay));
     end
 
+    step("Core reset at its minimum length in each cycle around a release");
+    for (int offset = -3; offset <= 2; offset++) begin
+      load_chunk(chunk, column_plan(column));
+      submit_job(chunk, column, '{column.count[0], 0});
+      wait_jobs_done("errors before the release");
+      wait_cycles(16);
+      @(posedge ctl_clk);
+      fork
+        anchored_clear(CLEAR_ERRORS | CLEAR_RELEASE);
+        begin
+          wait_cycles(RELEASE_CYCLE + 1 + offset);
+          core_reset(4);
+        end
+      join
+      after_core_reset(chunk, column, $sformatf("core reset %0d cycles from a release", offset));
+    end
+
+    step("A one-beat chunk offered through a core reset is taken in its first cycle after it; a release then acts");
+    load_chunk(chunk, column_plan(column));
+    assert_core_reset();
+    word = column.valid_base[0] / 128;
+    fill_queue.push_back('{address: FILL_VALIDITY_FIRST + word, data: chunk.fill_beat(FILL_VALIDITY_FIRST + word),
+                           last: 1'b1, gap: 0});
+    wait_cycles(4);
+    rst_n = 1'b1;
+    wait_load_done("one-beat chunk after the core reset");
+    expect_idle_status(1'b1, "one-beat chunk after the core reset");
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    note_release();
+    expect_idle_status(1'b0, "release after the core reset");
+    clear_errors();
+    after_core_reset(chunk, column, "release after a core reset");
+
     step("Both phases of ctl_clk, reset at its minimum length");
     for (int phase = 0; phase < 2; phase++) begin
       queue_load(chunk, column_plan(column));
@@ -2237,6 +2615,7 @@
     bit done;
     bit [31:0] count;
     int unsigned counted;
+    bit carried;
 
     column_builder::scramble(chunk, random);
     column = small_column(chunk, 2, 30, 0, 0);
@@ -2351,6 +2730,63 @@
       after_control_reset($sformatf("reset %0d cycles into CLEAR", delay));
     end
 
+    // The reset is asserted in the middle of a cycle from the one that ends on the handshake to the one
+    // after the release. Up to the end of the commit cycle it drops the whole write, and from the
+    // release cycle on the write is carried out.
+    step("Reset at its minimum length in each cycle of a CLEAR of all three bits: they act together or not at all");
+    for (int reset_cycle = 3; reset_cycle <= RELEASE_CYCLE + 1; reset_cycle++) begin
+      program_column(column);
+      load_chunk(chunk, column_plan(column));
+      submit_job(chunk, column, '{column.count[0]});
+      wait_jobs_done("error before the CLEAR");
+      expect_idle_status(1'b1, "before the CLEAR of all three bits");
+      counted = value_beats_seen;
+      @(posedge ctl_clk);
+      fork
+        anchored_clear(CLEAR_ERRORS | CLEAR_COUNTERS | CLEAR_RELEASE);
+        begin
+          wait_cycles(reset_cycle + 1);
+          control_reset(4);
+        end
+      join
+      read_register(REGISTER_STATUS, data);
+      read_register(REGISTER_VAL_BEAT_COUNT, count);
+      if (data[5:0] == (STATUS_LOADED | 32'h2) && count == counted) begin
+        $display("reset in cycle %0d of the CLEAR: not carried out", reset_cycle);
+        carried = 1'b0;
+        release_chunk();
+      end else if (data[5:0] == 0 && count == 0) begin
+        $display("reset in cycle %0d of the CLEAR: carried out", reset_cycle);
+        carried = 1'b1;
+        chunk_last_jobs++;
+        expected_errors = '0;
+        offset_beats_seen = 0;
+        value_beats_seen = 0;
+        jobs_seen = 0;
+      end else begin
+        fail($sformatf("reset in cycle %0d of a CLEAR of all three bits: STATUS %h, VAL_BEAT_COUNT %0d of %0d",
+                       reset_cycle, data, count, counted));
+      end
+      if (carried && reset_cycle <= COMMIT_END_CYCLE)
+        fail($sformatf("reset in cycle %0d of a CLEAR of all three bits: carried out before the end of its commit cycle",
+                       reset_cycle));
+      if (!carried && reset_cycle > COMMIT_END_CYCLE)
+        fail($sformatf("reset in cycle %0d of a CLEAR of all three bits: dropped after its commit cycle",
+                       reset_cycle));
+      after_control_reset($sformatf("reset in cycle %0d of a CLEAR", reset_cycle));
+    end
+
+    step("A release as the first access after a control reset");
+    program_column(column);
+    load_chunk(chunk, column_plan(column));
+    wait_cycles(16);
+    control_reset(4);
+    write_register(REGISTER_CLEAR, CLEAR_RELEASE);
+    note_release();
+    expect_idle_status(1'b0, "release as the first access after a control reset");
+    clear_errors();
+    after_control_reset("release as the first access");
+
     step("Reset in each cycle of a configuration write reaching clk");
     for (int delay = 0; delay < 4; delay++) begin
       axil_start(AXIL_WRITE, REGISTER_LEVELS, 32'h2);
@@ -2440,7 +2876,7 @@
       val_ready_mode = READY_ALWAYS;
       wait_core_open("both resets");
       after_control_reset($sformatf("both resets, round %0d", round));
-      expect_status(0, 32'h1B, "status after both resets");
+      expect_status(0, 32'h3B, "status after both resets");
       expect_counters("counters after both resets");
       program_column(column);
       verify_round(chunk, column, 2, $sformatf("both resets, round %0d", round));
@@ -2455,7 +2891,7 @@
       axil_finish(done, data);
       wait_core_open("both resets after CLEAR");
       after_control_reset("both resets after CLEAR");
-      expect_status(0, 32'h1B, "status after both resets");
+      expect_status(0, 32'h3B, "status after both resets");
     end
     write_register(REGISTER_CLEAR, 32'h3);
     both_resets();
@@ -2564,6 +3000,8 @@
           test_ownership();
         if (part("reload"))
           test_reload();
+        if (part("release"))
+          test_release();
       end
       "format": test_format();
       "malformed": test_malformed();

diff -ru a/rtl/control_registers.sv c/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ c/rtl/control_registers.sv
@@ -55,6 +55,8 @@
   output logic [14:0]      config_leaf_valid_base,
   output logic             clear_errors,
   output logic             clear_counters,
+  // CLEAR bit 2 (revision 2): the write decode itself, high for the one ctl_clk cycle of the commit
+  output logic             release_request,
 
   // status from clk flops
   input  logic             status_offset_clamp,
@@ -62,6 +64,7 @@
   input  logic             status_busy,
   input  logic             chunk_loaded,
   input  logic             filling,
+  input  logic             released,
   input  logic [31:0]      job_count,
   input  logic [31:0]      off_beat_count,
   input  logic [31:0]      val_beat_count
@@ -84,7 +87,7 @@
   localparam logic [7:0] ADDR_LEAF_VALID_BASE = 8'h68;
   localparam int LEVEL_STRIDE_WORDS = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h5447_4531;
+  localparam logic [31:0] ID_VALUE = 32'h5447_4532;
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
 
   logic        write_address_ready;
@@ -225,6 +228,11 @@
     end
   end
 
+  // CLEAR bit 2 goes to the clk domain as the decode itself, without a register, and is dropped
+  // by the control reset as bits 0 and 1 are: ctl_clk is divided from clk and synchronous, so the
+  // fill router sees it for two clk cycles and decides once, in the cycle after them.
+  assign release_request = write_commit & (write_word == ADDR_CLEAR[7:2]) & write_data[2] & ~reset;
+
   // read select
   // The status inputs come from clk flops with one clk period to read_data,
   // so they go through the final case only and not the level chain above it.
@@ -245,7 +253,7 @@
       ADDR_ID[7:2]: read_value = ID_VALUE;
       ADDR_CONTROL[7:2]: read_value = 32'(config_enable);
       ADDR_LEVELS[7:2]: read_value = 32'(config_levels);
-      ADDR_STATUS[7:2]: read_value = 32'({filling, chunk_loaded, status_busy, status_row_range, status_offset_clamp});
+      ADDR_STATUS[7:2]: read_value = 32'({released, filling, chunk_loaded, status_busy, status_row_range, status_offset_clamp});
       ADDR_JOB_COUNT[7:2]: read_value = job_count;
       ADDR_OFF_BEAT_COUNT[7:2]: read_value = off_beat_count;
       ADDR_VAL_BEAT_COUNT[7:2]: read_value = val_beat_count;
diff -ru a/rtl/fill_router.sv c/rtl/fill_router.sv
--- a/rtl/fill_router.sv
+++ c/rtl/fill_router.sv
@@ -1,6 +1,7 @@
 // Chunk owner and fill port. The chunk state goes from EMPTY to FILLING on the
 // first accepted fill beat, to LOADED on the beat with fill_last, and back to
-// EMPTY when the job pipeline releases the chunk. Every accepted beat is
+// EMPTY when the job pipeline releases the chunk, or when software releases it
+// with CLEAR bit 2 while no job is under way (revision 2). Every accepted beat is
 // registered at the pins and then copied into one register set per slice,
 // which holds only the slice's own lane and its quarter of the validity bits.
 
@@ -21,6 +22,13 @@
   output logic              chunk_loaded,
   output logic              filling,
 
+  // CLEAR bit 2 and RELEASED (revision 2)
+  input  logic              release_request,
+  input  logic              status_busy,
+  input  logic              job_start,
+  input  logic              clear_errors,
+  output logic              released,
+
   // slice broadcast
   output logic [3:0]        fill_valid_slice,
   output logic [3:0][10:0]  fill_addr_slice,
@@ -35,6 +43,9 @@
 
   chunk_state_t chunk_state;
   logic         fill_accept;
+  logic         release_seen;
+  logic         release_pulse;
+  logic         release_act;
   logic         beat_valid;
   logic [10:0]  beat_addr;
   logic [127:0] beat_data;
@@ -43,6 +54,28 @@
   assign fill_ready = (chunk_state != CHUNK_LOADED) & ~in_reset;
   assign fill_accept = fill_valid & fill_ready;
 
+  // release by CLEAR bit 2
+  // release_request comes from ctl_clk, stays high for two clk cycles, and the control reset can drop
+  // it at any time. Only release_seen and release_pulse sample it, and the
+  // release is decided from release_pulse in the cycle after the ctl_clk edge that registers CLEAR
+  // bits 0 and 1: a control reset before that edge drops all three bits, and one after it none.
+  // Neither register needs a reset, because the control reset holds release_request low.
+  always_ff @(posedge clk) begin
+    release_seen <= release_request;
+    release_pulse <= release_request & release_seen;
+  end
+
+  assign release_act = release_pulse & (chunk_state == CHUNK_LOADED) & ~status_busy & ~job_start;
+
+  // RELEASED is sticky like the error bits: a release in the cycle of a clear is kept.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      released <= 1'b0;
+    end else begin
+      released <= (released & ~clear_errors) | release_act;
+    end
+  end
+
   // chunk state
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -62,7 +95,7 @@
           end
         end
         CHUNK_LOADED: begin
-          if (chunk_release) begin
+          if (chunk_release || release_act) begin
             chunk_state <= CHUNK_EMPTY;
           end
         end
@@ -82,7 +115,7 @@
     if (reset) begin
       chunk_loaded <= 1'b0;
     end else begin
-      chunk_loaded <= (chunk_state == CHUNK_LOADED) & ~chunk_release & ~beat_valid;
+      chunk_loaded <= (chunk_state == CHUNK_LOADED) & ~chunk_release & ~release_act & ~beat_valid;
     end
   end
 
diff -ru a/rtl/gather_engine.sv c/rtl/gather_engine.sv
--- a/rtl/gather_engine.sv
+++ c/rtl/gather_engine.sv
@@ -119,6 +119,9 @@
   logic             chunk_loaded;
   logic             chunk_release;
   logic             filling;
+  logic             release_request;
+  logic             released;
+  logic             job_start;
 
   control_registers registers (
     .ctl_clk(ctl_clk),
@@ -151,11 +154,13 @@
     .config_leaf_valid_base(config_leaf_valid_base),
     .clear_errors(clear_errors),
     .clear_counters(clear_counters),
+    .release_request(release_request),
     .status_offset_clamp(status_offset_clamp),
     .status_row_range(status_row_range),
     .status_busy(status_busy),
     .chunk_loaded(chunk_loaded),
     .filling(filling),
+    .released(released),
     .job_count(job_count),
     .off_beat_count(off_beat_count),
     .val_beat_count(val_beat_count)
@@ -179,6 +184,11 @@
     .chunk_release(chunk_release),
     .chunk_loaded(chunk_loaded),
     .filling(filling),
+    .release_request(release_request),
+    .status_busy(status_busy),
+    .job_start(job_start),
+    .clear_errors(clear_errors),
+    .released(released),
     .fill_valid_slice(fill_valid_slice),
     .fill_addr_slice(fill_addr_slice),
     .fill_data_slice(fill_data_slice)
@@ -236,6 +246,7 @@
     .sel_tuser(sel_tuser),
     .chunk_loaded(chunk_loaded),
     .chunk_release(chunk_release),
+    .job_start(job_start),
     .config_enable(config_enable),
     .config_levels(config_levels),
     .config_offset_base(config_offset_base),
diff -ru a/rtl/level_sequencer.sv c/rtl/level_sequencer.sv
--- a/rtl/level_sequencer.sv
+++ c/rtl/level_sequencer.sv
@@ -20,6 +20,8 @@
   // chunk state
   input  logic                  chunk_loaded,
   output logic                  chunk_release,
+  // A job starts in this cycle (revision 2: it blocks a CLEAR release in the same cycle)
+  output logic                  job_start,
 
   // configuration
   input  logic                  config_enable,
@@ -143,7 +145,6 @@
   logic             beat_done;
 
   // launch decisions
-  logic             job_start;
   logic             launch;
   kind_t            launch_kind;
   logic             batch_done;

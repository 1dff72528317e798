// Level sequencer. A job starts when the chunk is loaded and ENABLE is set, and runs in batches of up
// to 256 rows, level by level: level 0 takes rows from the selection FIFO and every further level
// reads ranges from a level queue. A pass is a start record, one record per row and an end record
// for the expander, plus a descriptor for the offset builder. We also keep the error bits, the
// event counters, BUSY and the chunk release here.

module level_sequencer (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  in_reset,

  // selection port
  input  logic                  sel_tvalid,
  output logic                  sel_tready,
  input  logic [127:0]          sel_tdata,
  input  logic [15:0]           sel_tkeep,
  input  logic                  sel_tlast,
  input  logic                  sel_tuser,

  // chunk state
  input  logic                  chunk_loaded,
  output logic                  chunk_release,
  // A job starts in this cycle, which blocks a CLEAR release in the same cycle
  output logic                  job_start,

  // configuration
  input  logic                  config_enable,
  input  logic [1:0]            config_levels,
  input  logic [3:0][10:0]      config_offset_base,
  input  logic [3:0][11:0]      config_count,
  input  logic [3:0][14:0]      config_valid_base,
  input  logic [11:0]           config_value_base,
  input  logic [12:0]           config_leaf_count,
  input  logic [14:0]           config_leaf_valid_base,
  input  logic                  clear_errors,
  input  logic                  clear_counters,

  // status
  output logic                  status_offset_clamp,
  output logic                  status_row_range,
  output logic                  status_busy,
  output logic [31:0]           job_count,
  output logic [31:0]           off_beat_count,
  output logic [31:0]           val_beat_count,

  // events
  input  logic                  clamp_event,
  input  logic                  off_beat_accepted,
  input  logic                  val_beat_accepted,
  input  logic                  off_job_done,
  input  logic                  val_job_done,
  input  logic                  release_marker,
  input  logic                  values_idle,

  // level records
  output logic                  record_valid,
  output logic                  record_null,
  output logic                  record_start,
  output logic                  record_end,
  output logic [10:0]           record_index,
  output logic [14:0]           record_vindex,
  output logic [11:0]           record_count,
  output logic                  record_parity,
  output logic                  record_output,
  output logic                  record_leaf,
  output logic                  record_marker,
  input  logic                  record_taken,

  // pass descriptors
  output logic                  desc_write,
  output logic                  desc_finish,
  output logic                  desc_parity,
  output logic [1:0]            desc_level,
  output logic                  desc_last_level,
  output logic                  desc_first_batch,
  output logic                  desc_last_batch,
  output logic                  desc_chunk_last,
  output logic [12:0]           desc_clamp_limit,
  output logic [11:0]           desc_value_base,
  output logic [14:0]           desc_leaf_valid_base,
  input  logic [1:0]            desc_busy,

  // level queue reads
  output logic [1:0]            queue_enable,
  output logic [7:0]            queue_address,
  input  logic [1:0][63:0]      queue_read_data
);

  localparam int RECORD_CREDITS = 8;
  localparam int BATCH_ROWS = 256;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_BATCH,
    STATE_ROWS,
    STATE_RESOLVE,
    STATE_BATCH_END,
    STATE_LEVEL_WAIT,
    STATE_LEVEL_START,
    STATE_LEVEL_READ,
    STATE_LEVEL_END
  } state_t;

  typedef enum logic [1:0] {
    KIND_ROW,
    KIND_QUEUE,
    KIND_START,
    KIND_END
  } kind_t;

  state_t           state;

  // job configuration
  logic [1:0]       levels;
  logic [3:0][10:0] offset_base;
  logic [3:0][11:0] level_count;
  logic [3:0][14:0] valid_base;
  logic [11:0]      value_base;
  logic [12:0]      leaf_count;
  logic [14:0]      leaf_valid_base;

  // batch state
  logic [1:0]       level;
  logic             parity;
  logic             first_batch;
  logic             last_batch;
  logic             chunk_last;
  logic [8:0]       rows;
  logic [8:0]       read_index;
  logic [3:0]       lanes_taken;
  logic             previous_single_level;
  logic             chunk_hold;
  logic [3:0]       record_credit;

  // selection head
  logic             head_valid;
  logic [127:0]     head_data;
  logic [3:0]       head_lanes;
  logic             head_last;
  logic             head_user;
  logic             head_pop;
  logic [3:0]       lanes_left;
  logic [3:0]       lane_pick;
  logic [31:0]      row_pick;
  logic             beat_done;

  // launch decisions
  logic             launch;
  kind_t            launch_kind;
  logic             batch_done;
  logic             credit_ok;
  logic             desc_free;
  logic [1:0]       pass_level;

  selection_fifo input_fifo (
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
    .head_valid(head_valid),
    .head_data(head_data),
    .head_lanes(head_lanes),
    .head_last(head_last),
    .head_user(head_user),
    .pop(head_pop)
  );

  // next row of the head beat
  assign lanes_left = head_lanes & ~lanes_taken;

  always_comb begin
    lane_pick = '0;
    row_pick = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lanes_left[lane]) begin
        lane_pick = 4'b0001 << lane;
        row_pick = head_data[32*lane +: 32];
      end
    end
  end

  assign beat_done = ((lanes_left & ~lane_pick) == '0);
  assign credit_ok = (record_credit != '0);
  assign desc_free = ~desc_busy[parity] & (~previous_single_level | (desc_busy == '0));

  // control
  always_comb begin
    job_start = 1'b0;
    launch = 1'b0;
    launch_kind = KIND_START;
    head_pop = 1'b0;
    batch_done = 1'b0;
    case (state)
      STATE_IDLE: begin
        job_start = head_valid & chunk_loaded & ~chunk_hold & config_enable;
      end
      STATE_BATCH: begin
        launch = credit_ok & desc_free;
        launch_kind = KIND_START;
      end
      STATE_ROWS: begin
        if (head_valid && credit_ok) begin
          launch = (lanes_left != '0);
          launch_kind = KIND_ROW;
          head_pop = beat_done;
        end
      end
      STATE_RESOLVE: begin
        head_pop = head_valid & (head_lanes == '0);
      end
      STATE_BATCH_END: begin
        launch = credit_ok;
        launch_kind = KIND_END;
        batch_done = credit_ok & (levels == 2'd0);
      end
      STATE_LEVEL_START: begin
        launch = credit_ok;
        launch_kind = KIND_START;
      end
      STATE_LEVEL_READ: begin
        launch = credit_ok & (read_index != rows);
        launch_kind = KIND_QUEUE;
      end
      STATE_LEVEL_END: begin
        launch = credit_ok;
        launch_kind = KIND_END;
        batch_done = credit_ok & (level == levels);
      end
      default: begin
      end
    endcase
  end

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      parity <= 1'b0;
      lanes_taken <= '0;
      previous_single_level <= 1'b0;
    end else begin
      if (head_pop) begin
        lanes_taken <= '0;
      end else if (state == STATE_ROWS && launch) begin
        lanes_taken <= lanes_taken | lane_pick;
      end
      if (launch && launch_kind == KIND_END) begin
        parity <= ~parity;
      end
      if (batch_done) begin
        previous_single_level <= (levels == 2'd0);
      end
      case (state)
        STATE_IDLE: begin
          if (job_start) begin
            state <= STATE_BATCH;
          end
        end
        STATE_BATCH: begin
          if (launch) begin
            state <= STATE_ROWS;
          end
        end
        STATE_ROWS: begin
          if (head_valid && credit_ok) begin
            if (beat_done && head_last) begin
              state <= STATE_BATCH_END;
            end else if (launch && rows == 9'(BATCH_ROWS - 1)) begin
              if (beat_done) begin
                state <= STATE_RESOLVE;
              end else begin
                state <= STATE_BATCH_END;
              end
            end
          end
        end
        STATE_RESOLVE: begin
          if (head_valid && (head_lanes != '0 || head_last)) begin
            state <= STATE_BATCH_END;
          end
        end
        STATE_BATCH_END: begin
          if (launch) begin
            if (levels == 2'd0) begin
              if (last_batch) begin
                state <= STATE_IDLE;
              end else begin
                state <= STATE_BATCH;
              end
            end else begin
              state <= STATE_LEVEL_WAIT;
            end
          end
        end
        STATE_LEVEL_WAIT: begin
          if (desc_busy == '0) begin
            state <= STATE_LEVEL_START;
          end
        end
        STATE_LEVEL_START: begin
          if (launch) begin
            state <= STATE_LEVEL_READ;
          end
        end
        STATE_LEVEL_READ: begin
          if (read_index == rows) begin
            state <= STATE_LEVEL_END;
          end
        end
        STATE_LEVEL_END: begin
          if (launch) begin
            if (level == levels) begin
              if (last_batch) begin
                state <= STATE_IDLE;
              end else begin
                state <= STATE_BATCH;
              end
            end else begin
              state <= STATE_LEVEL_WAIT;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // job configuration, captured at job start
  logic configuration_clk;

  clock_gate configuration_gate (
    .clk(clk),
    .enable(job_start),
    .scan_en(scan_en),
    .reset(1'b0),
    .gated_clk(configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    levels <= config_levels;
    offset_base <= config_offset_base;
    level_count <= config_count;
    valid_base <= config_valid_base;
    value_base <= config_value_base;
    leaf_count <= config_leaf_count;
    leaf_valid_base <= config_leaf_valid_base;
  end

  // batch bookkeeping
  always_ff @(posedge clk) begin
    if (job_start) begin
      first_batch <= 1'b1;
    end else if (batch_done) begin
      first_batch <= 1'b0;
    end
    if (state == STATE_BATCH && launch) begin
      rows <= '0;
      level <= 2'd0;
      last_batch <= 1'b0;
      chunk_last <= 1'b0;
    end else if (state == STATE_ROWS && launch) begin
      rows <= rows + 9'd1;
    end
    if (head_pop && head_last) begin
      last_batch <= 1'b1;
      chunk_last <= head_user;
    end
    if ((state == STATE_BATCH_END || state == STATE_LEVEL_END) && launch && level != levels) begin
      level <= level + 2'd1;
    end
    if (state == STATE_LEVEL_START && launch) begin
      read_index <= '0;
    end else if (state == STATE_LEVEL_READ && launch) begin
      read_index <= read_index + 9'd1;
    end
  end

  // record credits
  always_ff @(posedge clk) begin
    if (reset) begin
      record_credit <= 4'(RECORD_CREDITS);
    end else begin
      record_credit <= record_credit - 4'(launch) + 4'(record_taken);
    end
  end

  // pass descriptors
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_write <= 1'b0;
      desc_finish <= 1'b0;
    end else begin
      desc_write <= launch && launch_kind == KIND_START;
      desc_finish <= state == STATE_BATCH_END && launch;
    end
  end

  assign pass_level = (state == STATE_BATCH) ? 2'd0 : level;

  always_ff @(posedge clk) begin
    desc_parity <= parity;
    desc_level <= pass_level;
    desc_last_level <= (pass_level == levels);
    desc_first_batch <= first_batch;
    desc_last_batch <= (state == STATE_BATCH) ? 1'b0 : last_batch;
    desc_chunk_last <= (state == STATE_BATCH) ? 1'b0 : chunk_last;
    desc_clamp_limit <= (pass_level == levels) ? leaf_count : {1'b0, level_count[2'(pass_level + 2'd1)]};
    desc_value_base <= value_base;
    desc_leaf_valid_base <= leaf_valid_base;
  end

  // record pipeline: launch, row or queue read, record

  logic         launch_valid;
  kind_t        launch_type;
  logic [31:0]  launch_row;
  logic [1:0]   launch_level;
  logic         launch_leaf;
  logic         launch_parity;
  logic         launch_last_batch;

  logic         stage_valid;
  kind_t        stage_type;
  logic         stage_null;
  logic [10:0]  stage_index;
  logic [14:0]  stage_vindex;
  logic [1:0]   stage_level;
  logic         stage_parity;
  logic         stage_last_batch;
  logic         stage_queue;
  logic         row_event;

  // Bits 63:26 of a queue entry hold level 0 output offsets, which the builder sends.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  queue_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]  range_start;
  logic [12:0]  range_end;
  logic         stage_leaf;

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      queue_enable <= '0;
    end else begin
      launch_valid <= launch;
      queue_enable[0] <= launch && launch_kind == KIND_QUEUE && level[0];
      queue_enable[1] <= launch && launch_kind == KIND_QUEUE && !level[0];
    end
  end

  // Level 1 reads queue 0, level 2 queue 1 and level 3 queue 0 again.
  always_ff @(posedge clk) begin
    launch_type <= launch_kind;
    launch_row <= row_pick;
    launch_level <= pass_level;
    launch_leaf <= (pass_level != 2'd0) && (pass_level == levels);
    launch_parity <= parity;
    launch_last_batch <= last_batch | (head_pop & head_last);
    queue_address <= read_index[7:0];
  end

  // Row r reads off_0[r] and off_0[r + 1]; a row past N_0 is a null entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      row_event <= 1'b0;
    end else begin
      stage_valid <= launch_valid;
      row_event <= launch_valid && launch_type == KIND_ROW
                   && ((launch_row[31:12] != '0) || (launch_row[11:0] >= level_count[0]));
    end
  end

  always_ff @(posedge clk) begin
    stage_type <= launch_type;
    stage_null <= (launch_row[31:12] != '0) || (launch_row[11:0] >= level_count[0]);
    stage_index <= offset_base[0] + launch_row[10:0];
    stage_vindex <= valid_base[0] + launch_row[14:0];
    stage_level <= launch_level;
    stage_leaf <= launch_leaf;
    stage_parity <= launch_parity;
    stage_last_batch <= launch_last_batch;
    stage_queue <= ~launch_level[0];
  end

  assign queue_word = stage_queue ? queue_read_data[1] : queue_read_data[0];
  assign range_start = queue_word[12:0];
  assign range_end = queue_word[25:13];

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_null <= (stage_type == KIND_ROW) && stage_null;
    record_start <= (stage_type == KIND_START);
    record_end <= (stage_type == KIND_END);
    record_parity <= stage_parity;
    record_output <= (stage_level != 2'd0);
    record_leaf <= stage_leaf;
    record_marker <= stage_leaf && stage_last_batch;
    if (stage_type == KIND_QUEUE) begin
      record_index <= offset_base[stage_level] + range_start[10:0];
      record_vindex <= valid_base[stage_level] + 15'(range_start);
      record_count <= 12'(range_end - range_start);
    end else begin
      record_index <= stage_index;
      record_vindex <= stage_vindex;
      record_count <= 12'd1;
    end
  end

  // chunk release
  // The chunk-last job's end marker has passed the expander once release_marker is seen, so its
  // bank reads are over when no value read is outstanding. New jobs wait until chunk_loaded has
  // dropped in answer.

  logic release_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_hold <= 1'b0;
      release_pending <= 1'b0;
      chunk_release <= 1'b0;
    end else begin
      if (state == STATE_BATCH_END && launch && last_batch && chunk_last) begin
        chunk_hold <= 1'b1;
      end else if (!chunk_loaded) begin
        chunk_hold <= 1'b0;
      end
      if (release_marker) begin
        release_pending <= 1'b1;
      end else if (values_idle) begin
        release_pending <= 1'b0;
      end
      chunk_release <= release_pending & values_idle;
    end
  end

  // status and counters
  // While a clear is applied, an event in the same cycle is kept.

  logic [7:0] off_jobs_pending;
  logic [7:0] val_jobs_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_offset_clamp <= 1'b0;
      status_row_range <= 1'b0;
      job_count <= '0;
      off_beat_count <= '0;
      val_beat_count <= '0;
      off_jobs_pending <= '0;
      val_jobs_pending <= '0;
      status_busy <= 1'b0;
    end else begin
      status_offset_clamp <= (status_offset_clamp & ~clear_errors) | clamp_event;
      status_row_range <= (status_row_range & ~clear_errors) | row_event;
      job_count <= clear_counters ? 32'(val_job_done) : job_count + 32'(val_job_done);
      off_beat_count <= clear_counters ? 32'(off_beat_accepted) : off_beat_count + 32'(off_beat_accepted);
      val_beat_count <= clear_counters ? 32'(val_beat_accepted) : val_beat_count + 32'(val_beat_accepted);
      off_jobs_pending <= off_jobs_pending + 8'(job_start) - 8'(off_job_done);
      val_jobs_pending <= val_jobs_pending + 8'(job_start) - 8'(val_job_done);
      status_busy <= (state != STATE_IDLE) || job_start
                     || (off_jobs_pending != '0) || (val_jobs_pending != '0);
    end
  end

endmodule

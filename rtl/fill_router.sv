// Chunk owner and fill port. The chunk state goes from EMPTY to FILLING on the
// first accepted fill beat, to LOADED on the beat with fill_last, and back to
// EMPTY when the job pipeline releases the chunk, or when software releases it
// with CLEAR bit 2 while no job is under way. Every accepted beat is
// registered at the pins and then copied into one register set per slice,
// which holds only the slice's own lane and its quarter of the validity bits.

module fill_router (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_reset,

  // fill port
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [10:0]       fill_addr,
  input  logic [127:0]      fill_data,
  input  logic              fill_last,

  // job pipeline
  input  logic              chunk_release,
  output logic              chunk_loaded,
  output logic              loaded,
  output logic              filling,

  // CLEAR bit 2 and RELEASED
  input  logic              release_request,
  input  logic              status_busy,
  input  logic              job_start,
  input  logic              clear_errors,
  output logic              released,

  // slice broadcast
  output logic [3:0]        fill_valid_slice,
  output logic [3:0][10:0]  fill_addr_slice,
  output logic [3:0][63:0]  fill_data_slice
);

  typedef enum logic [1:0] {
    CHUNK_EMPTY = 2'b00,
    CHUNK_FILLING = 2'b01,
    CHUNK_LOADED = 2'b10
  } chunk_state_t;

  chunk_state_t chunk_state;
  logic         fill_accept;
  logic         release_seen;
  logic         release_pulse;
  logic         release_act;
  logic         beat_valid;
  logic [10:0]  beat_addr;
  logic [127:0] beat_data;

  // fill handshake
  assign fill_ready = (chunk_state != CHUNK_LOADED) & ~in_reset;
  assign fill_accept = fill_valid & fill_ready;

  // release by CLEAR bit 2
  // release_request comes from ctl_clk, stays high for two clk cycles, and the control reset can drop
  // it at any time. Only release_seen and release_pulse sample it, and the
  // release is decided from release_pulse in the cycle after the ctl_clk edge that registers CLEAR
  // bits 0 and 1: a control reset before that edge drops all three bits, and one after it none.
  // Neither register needs a reset, because the control reset holds release_request low.
  always_ff @(posedge clk) begin
    release_seen <= release_request;
    release_pulse <= release_request & release_seen;
  end

  assign release_act = release_pulse & (chunk_state == CHUNK_LOADED) & ~status_busy & ~job_start;

  // RELEASED is sticky like the error bits: a release in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      released <= 1'b0;
    end else begin
      released <= (released & ~clear_errors) | release_act;
    end
  end

  // chunk state
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_state <= CHUNK_EMPTY;
    end else begin
      case (chunk_state)
        CHUNK_EMPTY: begin
          if (fill_accept && fill_last) begin
            chunk_state <= CHUNK_LOADED;
          end else if (fill_accept) begin
            chunk_state <= CHUNK_FILLING;
          end
        end
        CHUNK_FILLING: begin
          if (fill_accept && fill_last) begin
            chunk_state <= CHUNK_LOADED;
          end
        end
        CHUNK_LOADED: begin
          if (chunk_release || release_act) begin
            chunk_state <= CHUNK_EMPTY;
          end
        end
        default: begin
          chunk_state <= CHUNK_EMPTY;
        end
      endcase
    end
  end

  // STATUS bits
  assign filling = (chunk_state == CHUNK_FILLING);
  assign loaded = (chunk_state == CHUNK_LOADED);

  // Job starts wait for chunk_loaded, which we hold back until the last beat
  // has left the pin register, so that it rises on the edge that puts that
  // beat into the slices' own input registers and no job request can reach a
  // slice ahead of it. STATUS reads the chunk state itself.
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_loaded <= 1'b0;
    end else begin
      chunk_loaded <= (chunk_state == CHUNK_LOADED) & ~chunk_release & ~release_act & ~beat_valid;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr <= fill_addr;
    beat_data <= fill_data;
  end

  // per-slice copies
  // Valid and address are the same in every copy, so they are kept apart on
  // purpose: synthesis would otherwise merge them into one register and the
  // flow could no longer place a copy next to each slice. Address and data
  // load on every cycle, which keeps a wide enable net off the path across
  // the floorplan.
  for (genvar slice = 0; slice < 4; slice++) begin : slice_copy
    logic [31:0] lane;
    logic [31:0] validity;

    // Slice layout: bits 31:0 are the slice's lane, bit 32+m is beat bit 4m+slice.
    assign lane = beat_data[32 * slice +: 32];

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : validity_bit
      assign validity[bit_index] = beat_data[4 * bit_index + slice];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        fill_valid_slice[slice] <= 1'b0;
      end else begin
        fill_valid_slice[slice] <= beat_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      fill_addr_slice[slice] <= beat_addr;
      fill_data_slice[slice] <= {validity, lane};
    end

  end

endmodule

// Reference model of the gather engine output streams

package gather_model_pkg;

  localparam int unsigned OFFSET_ENTRIES = 2048;
  localparam int unsigned VALUE_ENTRIES = 4096;
  localparam int unsigned VALIDITY_ENTRIES = 32768;
  localparam int unsigned BATCH_ROWS = 256;
  localparam int unsigned MAX_LEVELS = 4;

  // Fill beat address map
  localparam int unsigned FILL_OFFSET_FIRST = 'h000;
  localparam int unsigned FILL_VALIDITY_FIRST = 'h200;
  localparam int unsigned FILL_RESERVED_FIRST = 'h300;
  localparam int unsigned FILL_VALUE_FIRST = 'h400;
  localparam int unsigned FILL_BEATS = 'h800;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [3:0] user;
    logic [2:0] dest;
    logic last;
  } offset_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [3:0] user;
    logic last;
  } value_beat_t;

  // Contents of one chunk in global index spaces
  class chunk_image;
    bit [31:0] offsets [OFFSET_ENTRIES];
    bit [31:0] values [VALUE_ENTRIES];
    bit validity [VALIDITY_ENTRIES];

    function chunk_image copy();
      chunk_image result = new();
      result.offsets = offsets;
      result.values = values;
      result.validity = validity;
      return result;
    endfunction

    // Indexes wrap around each index space
    function bit [31:0] offset_at(int unsigned index);
      return offsets[index[10:0]];
    endfunction

    function bit [31:0] value_at(int unsigned index);
      return values[index[11:0]];
    endfunction

    function bit valid_at(int unsigned index);
      return validity[index[14:0]];
    endfunction

    // Data of the fill beat at this address; reserved beats carry zeros here
    function bit [127:0] fill_beat(int unsigned address);
      bit [127:0] data;
      data = '0;
      if (address < FILL_VALIDITY_FIRST) begin
        for (int lane = 0; lane < 4; lane++)
          data[32*lane +: 32] = offsets[4*address + lane];
      end else if (address < FILL_RESERVED_FIRST) begin
        for (int position = 0; position < 128; position++)
          data[position] = validity[128*(address - FILL_VALIDITY_FIRST) + position];
      end else if (address >= FILL_VALUE_FIRST && address < FILL_BEATS) begin
        for (int lane = 0; lane < 4; lane++)
          data[32*lane +: 32] = values[4*(address - FILL_VALUE_FIRST) + lane];
      end
      return data;
    endfunction
  endclass

  // Column configuration as programmed in the register map
  class column_config;
    int unsigned levels = 1;
    int unsigned offset_base [MAX_LEVELS];
    int unsigned count [MAX_LEVELS];
    int unsigned valid_base [MAX_LEVELS];
    int unsigned value_base;
    int unsigned leaf_count;
    int unsigned leaf_valid_base;

    function new();
      for (int level = 0; level < MAX_LEVELS; level++) begin
        offset_base[level] = 0;
        count[level] = 0;
        valid_base[level] = 0;
      end
      value_base = 0;
      leaf_count = 0;
      leaf_valid_base = 0;
    endfunction

    function column_config copy();
      column_config result = new();
      result.levels = levels;
      result.offset_base = offset_base;
      result.count = count;
      result.valid_base = valid_base;
      result.value_base = value_base;
      result.leaf_count = leaf_count;
      result.leaf_valid_base = leaf_valid_base;
      return result;
    endfunction

    // The fields as the registers hold them
    function column_config registered();
      column_config result = new();
      result.levels = ((levels - 1) & 3) + 1;
      for (int level = 0; level < MAX_LEVELS; level++) begin
        result.offset_base[level] = offset_base[level] & 'h7F8;
        result.count[level] = count[level] & 'hFFF;
        result.valid_base[level] = valid_base[level] & 'h7F80;
      end
      result.value_base = value_base & 'hFF0;
      result.leaf_count = leaf_count & 'h1FFF;
      result.leaf_valid_base = leaf_valid_base & 'h7F80;
      return result;
    endfunction

    // N of the level below, where the level below the last is the leaves
    function int unsigned child_count(int unsigned level);
      if (level + 1 < levels)
        return count[level + 1];
      return leaf_count;
    endfunction

    function string describe();
      string text;
      text = $sformatf("L=%0d", levels);
      for (int level = 0; level < levels; level++)
        text = {text, $sformatf(" off%0d@%0d n%0d v%0d@%0d", level, offset_base[level], count[level], level, valid_base[level])};
      text = {text, $sformatf(" values@%0d leaves %0d lv@%0d", value_base, leaf_count, leaf_valid_base)};
      return text;
    endfunction
  endclass

  class job_result;
    offset_beat_t offset_beats [$];
    value_beat_t value_beats [$];
    bit offset_clamp;
    bit row_range;
    int unsigned batches;
    int unsigned leaves;
    int unsigned elements [MAX_LEVELS];

    function new();
      offset_clamp = 0;
      row_range = 0;
      batches = 0;
      leaves = 0;
      for (int level = 0; level < MAX_LEVELS; level++)
        elements[level] = 0;
    endfunction
  endclass

  class gather_model;

    static function bit [31:0] clamp(bit [31:0] value, bit [31:0] low, bit [31:0] high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    // One packet of END offsets, or one empty beat for a level without elements
    static function void emit_offsets(job_result result, bit [31:0] ends [$], bit valids [$],
                                      int unsigned level, bit last_batch);
      offset_beat_t beat;
      if (ends.size() == 0) begin
        beat = '0;
        beat.dest = {last_batch, level[1:0]};
        beat.last = 1'b1;
        result.offset_beats.push_back(beat);
        return;
      end
      for (int first = 0; first < ends.size(); first += 4) begin
        beat = '0;
        beat.dest = {last_batch, level[1:0]};
        for (int lane = 0; lane < 4; lane++) begin
          if (first + lane < ends.size()) begin
            beat.data[32*lane +: 32] = ends[first + lane];
            beat.keep[4*lane +: 4] = 4'hF;
            beat.user[lane] = valids[first + lane];
          end
        end
        beat.last = (first + 4 >= ends.size());
        result.offset_beats.push_back(beat);
      end
    endfunction

    static function void emit_values(job_result result, bit [31:0] data [$], bit valids [$]);
      value_beat_t beat;
      if (data.size() == 0) begin
        beat = '0;
        beat.last = 1'b1;
        result.value_beats.push_back(beat);
        return;
      end
      for (int first = 0; first < data.size(); first += 4) begin
        beat = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (first + lane < data.size()) begin
            beat.data[32*lane +: 32] = data[first + lane];
            beat.keep[4*lane +: 4] = 4'hF;
            beat.user[lane] = valids[first + lane];
          end
        end
        beat.last = (first + 4 >= data.size());
        result.value_beats.push_back(beat);
      end
    endfunction

    // Expected streams and error bits of one job
    static function job_result run(chunk_image chunk, column_config programmed, int unsigned rows [$]);
      job_result result;
      column_config column;
      bit [31:0] level_base [MAX_LEVELS];
      bit [31:0] leaf_data [$];
      bit leaf_valids [$];
      int unsigned batch_count;

      result = new();
      column = programmed.registered();
      for (int level = 0; level < MAX_LEVELS; level++)
        level_base[level] = 0;
      batch_count = (rows.size() + BATCH_ROWS - 1) / BATCH_ROWS;
      if (batch_count == 0)
        batch_count = 1;
      result.batches = batch_count;

      for (int unsigned batch = 0; batch < batch_count; batch++) begin
        int unsigned range_start [$];
        int unsigned range_end [$];
        bit last_batch;
        last_batch = (batch + 1 == batch_count);
        range_start.delete();
        range_end.delete();

        for (int unsigned level = 0; level < column.levels; level++) begin
          bit [31:0] ends [$];
          bit valids [$];
          int unsigned next_start [$];
          int unsigned next_end [$];
          bit [31:0] bound;
          ends.delete();
          valids.delete();
          next_start.delete();
          next_end.delete();
          bound = column.child_count(level);

          if (level == 0) begin
            for (int unsigned index = batch * BATCH_ROWS; index < rows.size() && index < (batch + 1) * BATCH_ROWS; index++) begin
              bit [31:0] row;
              bit [31:0] raw_start;
              bit [31:0] raw_end;
              bit [31:0] start;
              bit [31:0] stop;
              bit valid;
              row = rows[index];
              start = 0;
              stop = 0;
              valid = 0;
              if (row >= column.count[0]) begin
                result.row_range = 1;
              end else begin
                raw_start = chunk.offset_at((column.offset_base[0]) + row);
                raw_end = chunk.offset_at((column.offset_base[0]) + row + 1);
                start = clamp(raw_start, 0, bound);
                stop = clamp(raw_end, start, bound);
                if (start != raw_start || stop != raw_end)
                  result.offset_clamp = 1;
                valid = chunk.valid_at((column.valid_base[0]) + row);
              end
              level_base[0] += stop - start;
              ends.push_back(level_base[0]);
              valids.push_back(valid);
              next_start.push_back(start);
              next_end.push_back(stop);
            end
          end else begin
            for (int range = 0; range < range_start.size(); range++) begin
              bit [31:0] raw;
              bit [31:0] previous;
              bit [31:0] current;
              bit [31:0] first;
              if (range_end[range] == range_start[range]) begin
                next_start.push_back(0);
                next_end.push_back(0);
              end else begin
                raw = chunk.offset_at((column.offset_base[level]) + range_start[range]);
                previous = clamp(raw, 0, bound);
                if (previous != raw)
                  result.offset_clamp = 1;
                first = previous;
                for (int unsigned element = range_start[range]; element < range_end[range]; element++) begin
                  raw = chunk.offset_at((column.offset_base[level]) + element + 1);
                  current = clamp(raw, previous, bound);
                  if (current != raw)
                    result.offset_clamp = 1;
                  level_base[level] += current - previous;
                  ends.push_back(level_base[level]);
                  valids.push_back(chunk.valid_at((column.valid_base[level]) + element));
                  previous = current;
                end
                next_start.push_back(first);
                next_end.push_back(previous);
              end
            end
          end

          result.elements[level] += ends.size();
          emit_offsets(result, ends, valids, level, last_batch);
          range_start = next_start;
          range_end = next_end;
        end

        // Leaves of the batch, packed with those of earlier batches
        for (int range = 0; range < range_start.size(); range++) begin
          for (int unsigned leaf = range_start[range]; leaf < range_end[range]; leaf++) begin
            leaf_data.push_back(chunk.value_at((column.value_base) + leaf));
            leaf_valids.push_back(chunk.valid_at((column.leaf_valid_base) + leaf));
          end
        end
      end

      result.leaves = leaf_data.size();
      emit_values(result, leaf_data, leaf_valids);
      return result;
    endfunction

    static function string offset_text(offset_beat_t beat);
      return $sformatf("data %h keep %h user %h dest %0d last %0d",
                       beat.data, beat.keep, beat.user, beat.dest, beat.last);
    endfunction

    static function string value_text(value_beat_t beat);
      return $sformatf("data %h keep %h user %h last %0d",
                       beat.data, beat.keep, beat.user, beat.last);
    endfunction
  endclass

endpackage

// Stimulus for the gather engine testbench: random numbers, columns, fill plans

package gather_bench_pkg;
  import gather_model_pkg::*;

  // Splitmix64, so that a run repeats exactly from its seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // List lengths of every level of a column, in element order
  class column_shape;
    int unsigned levels;
    int unsigned lengths [MAX_LEVELS][$];
    int unsigned minimum [MAX_LEVELS];
    int unsigned maximum [MAX_LEVELS];

    function new(int unsigned level_count);
      levels = level_count;
      for (int level = 0; level < MAX_LEVELS; level++) begin
        lengths[level].delete();
        minimum[level] = 1;
        maximum[level] = 8;
      end
    endfunction

    function int unsigned count(int unsigned level);
      return lengths[level].size();
    endfunction

    function int unsigned total(int unsigned level);
      int unsigned sum;
      sum = 0;
      foreach (lengths[level][index])
        sum += lengths[level][index];
      return sum;
    endfunction

    function int unsigned leaves();
      return total(levels - 1);
    endfunction

    // Offset entries used with every array on a whole slice word
    function int unsigned offset_words(int unsigned extra [MAX_LEVELS]);
      int unsigned words;
      words = 0;
      for (int level = 0; level < levels; level++)
        words += (count(level) + extra[level] + 1 + 7) / 8 * 8;
      return words;
    endfunction

    // One top-level row given as the lengths it adds at each level
    function void add_row(int unsigned row_lengths [MAX_LEVELS][$]);
      for (int level = 0; level < levels; level++)
        foreach (row_lengths[level][index])
          lengths[level].push_back(row_lengths[level][index]);
    endfunction

    // Random rows, added while the leaves and offsets still fit
    function void add_random_rows(random_source random, int unsigned rows, int unsigned leaf_limit,
                                  int unsigned offset_limit);
      for (int row = 0; row < rows; row++) begin
        int unsigned row_lengths [MAX_LEVELS][$];
        int unsigned extra [MAX_LEVELS];
        int unsigned elements;
        int unsigned next_elements;
        elements = 1;
        for (int level = 0; level < MAX_LEVELS; level++) begin
          row_lengths[level].delete();
          extra[level] = 0;
        end
        for (int level = 0; level < levels; level++) begin
          next_elements = 0;
          for (int element = 0; element < elements; element++) begin
            int unsigned length;
            length = random.between(minimum[level], maximum[level]);
            row_lengths[level].push_back(length);
            next_elements += length;
          end
          extra[level] = elements;
          elements = next_elements;
        end
        if (leaves() + elements > leaf_limit || offset_words(extra) > offset_limit)
          break;
        add_row(row_lengths);
      end
    endfunction
  endclass

  localparam int unsigned AFTER_LEVELS = 32'hFFFF_FFFF;

  class column_builder;

    static function int unsigned round_up(int unsigned value, int unsigned step);
      return (value + step - 1) / step * step;
    endfunction

    // Arrays one after another from the given starts, as close as their alignment allows;
    // AFTER_LEVELS puts the leaf validity right behind the last level's
    static function void place(column_config column, column_shape shape, int unsigned offset_start,
                               int unsigned validity_start, int unsigned value_start,
                               int unsigned leaf_validity_start = AFTER_LEVELS);
      int unsigned offset_next;
      int unsigned validity_next;
      column.levels = shape.levels;
      offset_next = offset_start;
      validity_next = validity_start;
      for (int level = 0; level < shape.levels; level++) begin
        column.offset_base[level] = offset_next % OFFSET_ENTRIES;
        column.valid_base[level] = validity_next % VALIDITY_ENTRIES;
        column.count[level] = shape.count(level);
        offset_next = round_up(offset_next + shape.count(level) + 1, 8);
        validity_next = round_up(validity_next + shape.count(level), 128);
      end
      column.value_base = value_start % VALUE_ENTRIES;
      column.leaf_count = shape.leaves();
      if (leaf_validity_start == AFTER_LEVELS)
        column.leaf_valid_base = validity_next % VALIDITY_ENTRIES;
      else
        column.leaf_valid_base = leaf_validity_start % VALIDITY_ENTRIES;
    endfunction

    // First offset entry and validity bit after the column's own arrays
    static function int unsigned offset_end(column_config column);
      int unsigned last;
      last = column.levels - 1;
      return round_up(column.offset_base[last] + column.count[last] + 1, 8);
    endfunction

    static function int unsigned validity_end(column_config column);
      return round_up(column.leaf_valid_base + column.leaf_count, 128);
    endfunction

    // Offsets from the lengths, with random validity and values
    static function void write(chunk_image chunk, column_config column, column_shape shape,
                               random_source random, int unsigned valid_percent);
      for (int level = 0; level < shape.levels; level++) begin
        bit [31:0] running;
        running = 0;
        chunk.offsets[column.offset_base[level] % OFFSET_ENTRIES] = 0;
        for (int element = 0; element < shape.count(level); element++) begin
          running += shape.lengths[level][element];
          chunk.offsets[(column.offset_base[level] + element + 1) % OFFSET_ENTRIES] = running;
          chunk.validity[(column.valid_base[level] + element) % VALIDITY_ENTRIES] = random.chance(valid_percent);
        end
      end
      for (int leaf = 0; leaf < column.leaf_count; leaf++) begin
        chunk.values[(column.value_base + leaf) % VALUE_ENTRIES] = random.next();
        chunk.validity[(column.leaf_valid_base + leaf) % VALIDITY_ENTRIES] = random.chance(valid_percent);
      end
    endfunction

    static function void scramble(chunk_image chunk, random_source random);
      for (int index = 0; index < OFFSET_ENTRIES; index++)
        chunk.offsets[index] = random.next();
      for (int index = 0; index < VALUE_ENTRIES; index++)
        chunk.values[index] = random.next();
      for (int index = 0; index < VALIDITY_ENTRIES; index++)
        chunk.validity[index] = random.chance(50);
    endfunction
  endclass

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic user;
    logic [15:0] gap;
  } selection_beat_t;

  typedef struct packed {
    logic [10:0] address;
    logic [127:0] data;
    logic last;
    logic [15:0] gap;
  } fill_beat_t;

  typedef selection_beat_t selection_beat_list_t [$];
  typedef fill_beat_t fill_beat_list_t [$];

  // Lane use of the selection beats of a job
  localparam int LANES_PACKED = 0;
  localparam int LANES_SPARSE = 1;
  localparam int LANES_TRAILING = 2;

  class selection_builder;
    // Absent lanes carry junk, and tuser only counts on the tlast beat
    static function selection_beat_list_t beats(int unsigned rows [$], bit chunk_last, int lane_mode,
                                                int unsigned gap_percent, random_source random,
                                                random_source gap_random);
      selection_beat_list_t list;
      selection_beat_t beat;
      int unsigned position;
      bit [3:0] lanes;
      bit done;
      position = 0;
      done = 1'b0;
      while (!done) begin
        beat.data = {random.next(), random.next(), random.next(), random.next()};
        beat.keep = '0;
        beat.last = 1'b0;
        beat.user = random.next();
        beat.gap = gap_random.chance(gap_percent) ? gap_random.between(1, 3) : 0;
        lanes = 4'hF;
        if (lane_mode == LANES_SPARSE)
          lanes = random.chance(10) ? 4'h0 : random.between(1, 15);
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane] && position < rows.size()) begin
            beat.data[32*lane +: 32] = rows[position];
            beat.keep[4*lane +: 4] = 4'hF;
            position++;
          end
        end
        if (position == rows.size()) begin
          if (lane_mode == LANES_TRAILING && rows.size() != 0) begin
            list.push_back(beat);
            beat.data = {random.next(), random.next(), random.next(), random.next()};
            beat.keep = '0;
          end
          beat.last = 1'b1;
          beat.user = chunk_last;
          done = 1'b1;
        end
        list.push_back(beat);
      end
      return list;
    endfunction
  endclass

  // Fill beats to send, in groups of four beats so that every bank word is whole
  class fill_plan;
    bit groups [FILL_BEATS / 4];

    function new();
      foreach (groups[group])
        groups[group] = 0;
    endfunction

    function void mark_beat(int unsigned address);
      groups[address / 4] = 1;
    endfunction

    function void mark_whole(bit reserved);
      for (int unsigned address = 0; address < FILL_BEATS; address += 4)
        if (reserved || address < FILL_RESERVED_FIRST || address >= FILL_VALUE_FIRST)
          mark_beat(address);
    endfunction

    function void mark_offsets(int unsigned first, int unsigned entries);
      for (int unsigned index = first; index < first + entries; index++)
        mark_beat((index % OFFSET_ENTRIES) / 4);
    endfunction

    function void mark_validity(int unsigned first, int unsigned bits);
      for (int unsigned index = first; index < first + bits; index++)
        mark_beat(FILL_VALIDITY_FIRST + (index % VALIDITY_ENTRIES) / 128);
    endfunction

    function void mark_values(int unsigned first, int unsigned entries);
      for (int unsigned index = first; index < first + entries; index++)
        mark_beat(FILL_VALUE_FIRST + (index % VALUE_ENTRIES) / 4);
    endfunction

    // Every word that a job on this column can read
    function void mark_column(column_config programmed);
      column_config column;
      column = programmed.registered();
      for (int level = 0; level < column.levels; level++) begin
        mark_offsets(column.offset_base[level], column.count[level] + 1);
        mark_validity(column.valid_base[level], column.count[level]);
      end
      mark_values(column.value_base, column.leaf_count);
      mark_validity(column.leaf_valid_base, column.leaf_count);
    endfunction

    // Beats in ascending order, reserved ones with junk, gaps only between groups
    function fill_beat_list_t beats(chunk_image chunk, random_source random, int unsigned gap_percent,
                                    int unsigned pause_beat, int unsigned pause_cycles);
      fill_beat_list_t list;
      fill_beat_t beat;
      int unsigned addresses [$];
      foreach (groups[group])
        if (groups[group])
          for (int unsigned offset = 0; offset < 4; offset++)
            addresses.push_back(4 * group + offset);
      foreach (addresses[index]) begin
        beat.address = addresses[index];
        if (addresses[index] >= FILL_RESERVED_FIRST && addresses[index] < FILL_VALUE_FIRST)
          beat.data = {random.next(), random.next(), random.next(), random.next()};
        else
          beat.data = chunk.fill_beat(addresses[index]);
        beat.last = (index == addresses.size() - 1);
        beat.gap = 0;
        if (addresses[index] % 4 == 0 && random.chance(gap_percent))
          beat.gap = random.between(1, 6);
        if (pause_cycles != 0 && index == pause_beat)
          beat.gap = pause_cycles;
        list.push_back(beat);
      end
      return list;
    endfunction
  endclass

endpackage

// Self-test of the reference model on hand-worked jobs

module gather_model_test;
  import gather_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic offset_beat_t offset_beat(int unsigned words [$], bit [3:0] user, bit [2:0] dest, bit last);
    offset_beat_t beat;
    beat = '0;
    foreach (words[lane]) begin
      beat.data[32*lane +: 32] = words[lane];
      beat.keep[4*lane +: 4] = 4'hF;
    end
    beat.user = user;
    beat.dest = dest;
    beat.last = last;
    return beat;
  endfunction

  function automatic value_beat_t value_beat(int unsigned words [$], bit [3:0] user, bit last);
    value_beat_t beat;
    beat = '0;
    foreach (words[lane]) begin
      beat.data[32*lane +: 32] = words[lane];
      beat.keep[4*lane +: 4] = 4'hF;
    end
    beat.user = user;
    beat.last = last;
    return beat;
  endfunction

  function automatic void check(string name, bit condition, string detail = "");
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAILED %s %s", name, detail);
    end
  endfunction

  function automatic void check_offsets(string name, job_result result, offset_beat_t expected [$]);
    bit same;
    same = (result.offset_beats.size() == expected.size());
    if (!same)
      $display("%s: %0d offset beats, expected %0d", name, result.offset_beats.size(), expected.size());
    for (int index = 0; same && index < expected.size(); index++) begin
      if (result.offset_beats[index] !== expected[index]) begin
        same = 0;
        $display("%s: offset beat %0d\n  model    %s\n  expected %s", name, index,
                 gather_model::offset_text(result.offset_beats[index]), gather_model::offset_text(expected[index]));
      end
    end
    check({name, " offsets"}, same);
  endfunction

  function automatic void check_values(string name, job_result result, value_beat_t expected [$]);
    bit same;
    same = (result.value_beats.size() == expected.size());
    if (!same)
      $display("%s: %0d value beats, expected %0d", name, result.value_beats.size(), expected.size());
    for (int index = 0; same && index < expected.size(); index++) begin
      if (result.value_beats[index] !== expected[index]) begin
        same = 0;
        $display("%s: value beat %0d\n  model    %s\n  expected %s", name, index,
                 gather_model::value_text(result.value_beats[index]), gather_model::value_text(expected[index]));
      end
    end
    check({name, " values"}, same);
  endfunction

  function automatic void check_errors(string name, job_result result, bit offset_clamp, bit row_range);
    check({name, " errors"}, result.offset_clamp == offset_clamp && result.row_range == row_range,
          $sformatf("clamp %0d row_range %0d", result.offset_clamp, result.row_range));
  endfunction

  // Decreasing offsets at level 1, a clamp at the leaf count, a row beyond N_0
  task automatic test_clamps();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    offset_beat_t offsets [$];
    value_beat_t values [$];
    int unsigned level0 [3] = '{0, 3, 5};
    int unsigned level1 [6] = '{10, 15, 12, 20, 22, 25};

    column.levels = 2;
    column.offset_base[0] = 0;
    column.count[0] = 2;
    column.valid_base[0] = 0;
    column.offset_base[1] = 8;
    column.count[1] = 5;
    column.valid_base[1] = 128;
    column.value_base = 16;
    column.leaf_count = 24;
    column.leaf_valid_base = 256;
    foreach (level0[index])
      chunk.offsets[index] = level0[index];
    foreach (level1[index])
      chunk.offsets[8 + index] = level1[index];
    chunk.validity[0] = 1;
    chunk.validity[128] = 1;
    chunk.validity[130] = 1;
    chunk.validity[131] = 1;
    for (int leaf = 0; leaf < 24; leaf++) begin
      chunk.values[16 + leaf] = 1000 + leaf;
      chunk.validity[256 + leaf] = (leaf % 3 != 0);
    end

    result = gather_model::run(chunk, column, '{0, 1, 7});
    offsets.push_back(offset_beat('{3, 5, 5}, 4'b0001, 3'd4, 1));
    offsets.push_back(offset_beat('{5, 5, 10, 12}, 4'b1101, 3'd5, 0));
    offsets.push_back(offset_beat('{14}, 4'b0000, 3'd5, 1));
    values.push_back(value_beat('{1010, 1011, 1012, 1013}, 4'b1011, 0));
    values.push_back(value_beat('{1014, 1015, 1016, 1017}, 4'b1101, 0));
    values.push_back(value_beat('{1018, 1019, 1020, 1021}, 4'b0110, 0));
    values.push_back(value_beat('{1022, 1023}, 4'b0011, 1));
    check_offsets("clamps", result, offsets);
    check_values("clamps", result, values);
    check_errors("clamps", result, 1, 1);

    // Zero-row job on the same column
    result = gather_model::run(chunk, column, '{});
    offsets.delete();
    values.delete();
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd4, 1));
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd5, 1));
    values.push_back(value_beat('{}, 4'b0000, 1));
    check_offsets("zero rows", result, offsets);
    check_values("zero rows", result, values);
    check_errors("zero rows", result, 0, 0);
  endtask

  // Empty levels at each depth of a three-level column
  task automatic test_empty_levels();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    offset_beat_t offsets [$];
    value_beat_t values [$];
    int unsigned level0 [4] = '{0, 0, 2, 4};
    int unsigned level1 [5] = '{0, 0, 0, 3, 6};
    int unsigned level2 [7] = '{0, 0, 0, 0, 5, 5, 10};

    column.levels = 3;
    column.offset_base[0] = 0;
    column.count[0] = 3;
    column.valid_base[0] = 0;
    column.offset_base[1] = 8;
    column.count[1] = 4;
    column.valid_base[1] = 128;
    column.offset_base[2] = 16;
    column.count[2] = 6;
    column.valid_base[2] = 256;
    column.value_base = 0;
    column.leaf_count = 10;
    column.leaf_valid_base = 384;
    foreach (level0[index])
      chunk.offsets[index] = level0[index];
    foreach (level1[index])
      chunk.offsets[8 + index] = level1[index];
    foreach (level2[index])
      chunk.offsets[16 + index] = level2[index];
    for (int index = 0; index < 512; index++)
      chunk.validity[index] = 1;
    for (int leaf = 0; leaf < 10; leaf++)
      chunk.values[leaf] = 100 + leaf;

    // Level 0 of length zero leaves levels 1 and 2 and the leaves empty
    result = gather_model::run(chunk, column, '{0});
    offsets.push_back(offset_beat('{0}, 4'b0001, 3'd4, 1));
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd5, 1));
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd6, 1));
    values.push_back(value_beat('{}, 4'b0000, 1));
    check_offsets("empty level 1", result, offsets);
    check_values("empty level 1", result, values);
    check_errors("empty level 1", result, 0, 0);

    // Level-1 elements of length zero
    result = gather_model::run(chunk, column, '{1});
    offsets.delete();
    offsets.push_back(offset_beat('{2}, 4'b0001, 3'd4, 1));
    offsets.push_back(offset_beat('{0, 0}, 4'b0011, 3'd5, 1));
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd6, 1));
    check_offsets("empty level 2", result, offsets);
    check_values("empty level 2", result, values);

    // All three rows in one job
    result = gather_model::run(chunk, column, '{0, 1, 2});
    offsets.delete();
    values.delete();
    offsets.push_back(offset_beat('{0, 2, 4}, 4'b0111, 3'd4, 1));
    offsets.push_back(offset_beat('{0, 0, 3, 6}, 4'b1111, 3'd5, 1));
    offsets.push_back(offset_beat('{0, 0, 0, 5}, 4'b1111, 3'd6, 0));
    offsets.push_back(offset_beat('{5, 10}, 4'b0011, 3'd6, 1));
    values.push_back(value_beat('{100, 101, 102, 103}, 4'b1111, 0));
    values.push_back(value_beat('{104, 105, 106, 107}, 4'b1111, 0));
    values.push_back(value_beat('{108, 109}, 4'b0011, 1));
    check_offsets("three rows", result, offsets);
    check_values("three rows", result, values);
    check_errors("three rows", result, 0, 0);

    // Only null rows
    result = gather_model::run(chunk, column, '{3, 32'hFFFF_FFFF});
    offsets.delete();
    values.delete();
    offsets.push_back(offset_beat('{0, 0}, 4'b0000, 3'd4, 1));
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd5, 1));
    offsets.push_back(offset_beat('{}, 4'b0000, 3'd6, 1));
    values.push_back(value_beat('{}, 4'b0000, 1));
    check_offsets("null rows", result, offsets);
    check_values("null rows", result, values);
    check_errors("null rows", result, 0, 1);
  endtask

  // Offsets beyond the next level and a decreasing pair at level 0
  task automatic test_level0_clamps();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    offset_beat_t offsets [$];
    value_beat_t values [$];

    column.levels = 1;
    column.count[0] = 4;
    column.leaf_count = 40;
    chunk.offsets[0] = 50;
    chunk.offsets[1] = 60;
    chunk.offsets[2] = 7;
    chunk.offsets[3] = 3;
    chunk.offsets[4] = 9;
    for (int leaf = 0; leaf < 40; leaf++)
      chunk.values[leaf] = 300 + leaf;

    result = gather_model::run(chunk, column, '{0, 1});
    offsets.push_back(offset_beat('{0, 0}, 4'b0000, 3'd4, 1));
    values.push_back(value_beat('{}, 4'b0000, 1));
    check_offsets("beyond level", result, offsets);
    check_values("beyond level", result, values);
    check_errors("beyond level", result, 1, 0);

    result = gather_model::run(chunk, column, '{2});
    offsets.delete();
    offsets.push_back(offset_beat('{0}, 4'b0000, 3'd4, 1));
    check_offsets("decreasing row", result, offsets);
    check_values("decreasing row", result, values);
    check_errors("decreasing row", result, 1, 0);

    result = gather_model::run(chunk, column, '{3});
    offsets.delete();
    values.delete();
    offsets.push_back(offset_beat('{6}, 4'b0000, 3'd4, 1));
    values.push_back(value_beat('{303, 304, 305, 306}, 4'b0000, 0));
    values.push_back(value_beat('{307, 308}, 4'b0000, 1));
    check_offsets("clean row", result, offsets);
    check_values("clean row", result, values);
    check_errors("clean row", result, 0, 0);
  endtask

  // 600 rows run as batches of 256, 256 and 88
  task automatic test_batches();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    int unsigned rows [$];
    int unsigned total;

    column.levels = 1;
    column.count[0] = 600;
    column.value_base = 1024;
    column.leaf_count = 600;
    column.leaf_valid_base = 0;
    total = 0;
    for (int row = 0; row < 600; row++) begin
      chunk.offsets[row] = total;
      total += row % 3;
      rows.push_back(row);
    end
    chunk.offsets[600] = total;
    for (int leaf = 0; leaf < 600; leaf++)
      chunk.values[1024 + leaf] = 32'hC000_0000 + leaf;

    result = gather_model::run(chunk, column, rows);
    check("batches count", result.batches == 3, $sformatf("%0d", result.batches));
    check("batches offset beats", result.offset_beats.size() == 150, $sformatf("%0d", result.offset_beats.size()));
    if (result.offset_beats.size() == 150) begin
      check("batch 0 end", result.offset_beats[63].last && result.offset_beats[63].dest == 0
            && result.offset_beats[63].data[127:96] == 255 && !result.offset_beats[62].last);
      check("batch 1 start", result.offset_beats[64].data[31:0] == 256 && result.offset_beats[64].dest == 0);
      check("batch 1 end", result.offset_beats[127].last && result.offset_beats[127].data[127:96] == 511);
      check("batch 2 start", result.offset_beats[128].data[31:0] == 513 && result.offset_beats[128].dest == 4);
      check("batch 2 end", result.offset_beats[149].last && result.offset_beats[149].dest == 4
            && result.offset_beats[149].keep == 16'hFFFF && result.offset_beats[149].data[127:96] == 600);
    end
    check("batches value beats", result.value_beats.size() == 150, $sformatf("%0d", result.value_beats.size()));
    if (result.value_beats.size() == 150) begin
      check("batches last value", result.value_beats[149].last && result.value_beats[149].keep == 16'hFFFF
            && result.value_beats[149].data[127:96] == 32'hC000_0000 + 599 && !result.value_beats[148].last);
      check("batches value 256", result.value_beats[64].data[31:0] == 32'hC000_0000 + 256);
    end
    check_errors("batches", result, 0, 0);

    // Exactly 256 rows are one batch
    rows = rows[0:255];
    result = gather_model::run(chunk, column, rows);
    check("one full batch", result.batches == 1 && result.offset_beats.size() == 64
          && result.offset_beats[63].dest == 4 && result.offset_beats[0].dest == 4);

    // 257 rows leave a batch of one
    rows.push_back(256);
    result = gather_model::run(chunk, column, rows);
    check("batch of one", result.batches == 2 && result.offset_beats.size() == 65
          && result.offset_beats[63].dest == 0 && result.offset_beats[64].keep == 16'h000F
          && result.offset_beats[64].data[31:0] == 256 && result.offset_beats[64].dest == 4);
  endtask

  // Bases that wrap around the end of each index space
  task automatic test_wrap();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    offset_beat_t offsets [$];
    value_beat_t values [$];
    int unsigned ends [11] = '{0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 28};

    column.levels = 1;
    column.offset_base[0] = 2040;
    column.count[0] = 10;
    column.valid_base[0] = 32640;
    column.value_base = 4080;
    column.leaf_count = 30;
    column.leaf_valid_base = 0;
    foreach (ends[index])
      chunk.offsets[(2040 + index) % 2048] = ends[index];
    chunk.validity[32640 + 7] = 1;
    chunk.validity[32640 + 9] = 0;
    for (int index = 0; index < 4096; index++)
      chunk.values[index] = 32'h5000 + index;
    for (int leaf = 0; leaf < 40; leaf++)
      chunk.validity[leaf] = leaf[0];

    result = gather_model::run(chunk, column, '{7, 9});
    offsets.push_back(offset_beat('{2, 12}, 4'b0001, 3'd4, 1));
    values.push_back(value_beat('{32'h5000 + 4094, 32'h5000 + 4095, 32'h5002, 32'h5003}, 4'b1010, 0));
    values.push_back(value_beat('{32'h5004, 32'h5005, 32'h5006, 32'h5007}, 4'b1010, 0));
    values.push_back(value_beat('{32'h5008, 32'h5009, 32'h500A, 32'h500B}, 4'b1010, 1));
    check_offsets("wrap", result, offsets);
    check_values("wrap", result, values);
    check_errors("wrap", result, 0, 0);
  endtask

  // Four levels, and one row selected twice
  task automatic test_four_levels();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    offset_beat_t offsets [$];
    value_beat_t values [$];
    int unsigned level0 [2] = '{0, 2};
    int unsigned level1 [3] = '{0, 1, 3};
    int unsigned level2 [4] = '{0, 1, 1, 4};
    int unsigned level3 [5] = '{0, 2, 3, 3, 5};

    column.levels = 4;
    column.count = '{1, 2, 3, 4};
    column.offset_base = '{0, 8, 16, 24};
    column.valid_base = '{0, 128, 256, 384};
    column.value_base = 32;
    column.leaf_count = 5;
    column.leaf_valid_base = 512;
    foreach (level0[index])
      chunk.offsets[index] = level0[index];
    foreach (level1[index])
      chunk.offsets[8 + index] = level1[index];
    foreach (level2[index])
      chunk.offsets[16 + index] = level2[index];
    foreach (level3[index])
      chunk.offsets[24 + index] = level3[index];
    for (int index = 0; index < 640; index++)
      chunk.validity[index] = 1;
    for (int leaf = 0; leaf < 5; leaf++)
      chunk.values[32 + leaf] = 7000 + leaf;

    result = gather_model::run(chunk, column, '{0});
    offsets.push_back(offset_beat('{2}, 4'b0001, 3'd4, 1));
    offsets.push_back(offset_beat('{1, 3}, 4'b0011, 3'd5, 1));
    offsets.push_back(offset_beat('{1, 1, 4}, 4'b0111, 3'd6, 1));
    offsets.push_back(offset_beat('{2, 3, 3, 5}, 4'b1111, 3'd7, 1));
    values.push_back(value_beat('{7000, 7001, 7002, 7003}, 4'b1111, 0));
    values.push_back(value_beat('{7004}, 4'b0001, 1));
    check_offsets("four levels", result, offsets);
    check_values("four levels", result, values);

    result = gather_model::run(chunk, column, '{0, 0});
    offsets.delete();
    values.delete();
    offsets.push_back(offset_beat('{2, 4}, 4'b0011, 3'd4, 1));
    offsets.push_back(offset_beat('{1, 3, 4, 6}, 4'b1111, 3'd5, 1));
    offsets.push_back(offset_beat('{1, 1, 4, 5}, 4'b1111, 3'd6, 0));
    offsets.push_back(offset_beat('{5, 8}, 4'b0011, 3'd6, 1));
    offsets.push_back(offset_beat('{2, 3, 3, 5}, 4'b1111, 3'd7, 0));
    offsets.push_back(offset_beat('{7, 8, 8, 10}, 4'b1111, 3'd7, 1));
    values.push_back(value_beat('{7000, 7001, 7002, 7003}, 4'b1111, 0));
    values.push_back(value_beat('{7004, 7000, 7001, 7002}, 4'b1111, 0));
    values.push_back(value_beat('{7003, 7004}, 4'b0011, 1));
    check_offsets("row twice", result, offsets);
    check_values("row twice", result, values);
    check_errors("row twice", result, 0, 0);
  endtask

  // Register fields as the hardware holds them
  task automatic test_register_fields();
    column_config column = new();
    column_config held;
    column.levels = 6;
    column.offset_base[0] = 'hFFFF;
    column.count[0] = 'h1_2345;
    column.valid_base[0] = 'hFFFF_FFFF;
    column.value_base = 'h1_2345;
    column.leaf_count = 'hFFFF;
    column.leaf_valid_base = 'h8080;
    held = column.registered();
    check("register fields", held.levels == 2 && held.offset_base[0] == 'h7F8 && held.count[0] == 'h345
          && held.valid_base[0] == 'h7F80 && held.value_base == 'h340 && held.leaf_count == 'h1FFF
          && held.leaf_valid_base == 'h80);
  endtask

  // Worked example of the offsets stream in the interface specification
  task automatic test_interface_example();
    chunk_image chunk = new();
    column_config column = new();
    job_result result;
    offset_beat_t offsets [$];
    int unsigned level0 [9] = '{0, 0, 0, 0, 2, 2, 2, 2, 5};
    int unsigned level1 [6] = '{0, 1, 1, 5, 7, 9};

    column.levels = 2;
    column.count[0] = 8;
    column.offset_base[1] = 16;
    column.count[1] = 5;
    column.leaf_count = 9;
    foreach (level0[index])
      chunk.offsets[index] = level0[index];
    foreach (level1[index])
      chunk.offsets[16 + index] = level1[index];

    result = gather_model::run(chunk, column, '{3, 7});
    offsets.push_back(offset_beat('{2, 5}, 4'b0000, 3'b100, 1));
    offsets.push_back(offset_beat('{1, 1, 5, 7}, 4'b0000, 3'b101, 0));
    offsets.push_back(offset_beat('{9}, 4'b0000, 3'b101, 1));
    check_offsets("interface example", result, offsets);
    check("interface example leaves", result.leaves == 9);
  endtask

  initial begin
    test_interface_example();
    test_clamps();
    test_empty_levels();
    test_level0_clamps();
    test_batches();
    test_wrap();
    test_four_levels();
    test_register_fields();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reference model self-test failed");
    $finish;
  end

endmodule

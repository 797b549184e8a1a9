module tb_merge_writer;

  localparam int WAYS = 8;
  localparam longint SATURATION = (64'd1 << 20) - 1;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  bit           running = 1'b1;

  logic         pass_start;
  logic         pass_last;
  logic [11:0]  pass_count;
  logic         root_valid;
  logic         root_end;
  logic [63:0]  root_data;
  logic         root_ready;
  logic         write_we;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic         pass_done;
  logic [255:0] weight_flat;
  logic [19:0]  charge_limit;
  logic [11:0]  count_limit;
  logic         table_we;
  logic [7:0]   table_key;
  logic [31:0]  table_data;
  logic         dir_clear;
  logic         dir_we;
  logic [7:0]   dir_key;
  logic [10:0]  dir_first;
  logic         ev_saturated;
  logic         ev_charge_over;
  logic         ev_count_over;

  merge_writer dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .pass_last     (pass_last),
    .pass_count    (pass_count),
    .root_valid    (root_valid),
    .root_end      (root_end),
    .root_data     (root_data),
    .root_ready    (root_ready),
    .write_we      (write_we),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .pass_done     (pass_done),
    .weight_flat   (weight_flat),
    .charge_limit  (charge_limit),
    .count_limit   (count_limit),
    .table_we      (table_we),
    .table_key     (table_key),
    .table_data    (table_data),
    .dir_clear     (dir_clear),
    .dir_we        (dir_we),
    .dir_key       (dir_key),
    .dir_first     (dir_first),
    .ev_saturated  (ev_saturated),
    .ev_charge_over(ev_charge_over),
    .ev_count_over (ev_count_over)
  );

  initial begin
    while (running) begin
      #1 clk = ~clk;
    end
  end

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string name, input string detail);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle=%0d check=%s: %s", cycle, name, detail);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // records of the current pass and the expected results
  logic [63:0] record [$];
  logic [31:0] expected_entry [$];
  logic [7:0]  expected_key [$];
  int          expected_first [$];
  int          expected_saturated;
  int          expected_charge_over;
  int          expected_count_over;

  function automatic longint shot_charge(input logic [63:0] shot, input logic [255:0] weights);
    longint product;
    product = longint'(shot[23:12]) * longint'(shot[11:0]) * longint'(weights[8 * shot[52:48] +: 8]);
    return (shot[55:53] != 3'd0) ? (product >> 13) : (product >> 12);
  endfunction

  // expected table contents from the weights and limits at pass start
  task automatic account(input logic [255:0] weights, input logic [19:0] charge_max, input logic [11:0] count_max);
    int     index;
    int     count;
    longint charge;
    bit     saturated;
    expected_entry.delete();
    expected_key.delete();
    expected_first.delete();
    expected_saturated = 0;
    expected_charge_over = 0;
    expected_count_over = 0;
    index = 0;
    while (index < record.size()) begin
      int first;
      first = index;
      count = 0;
      charge = 0;
      saturated = 1'b0;
      while (index < record.size() && record[index][63:56] == record[first][63:56]) begin
        charge += shot_charge(record[index], weights);
        if (charge > SATURATION) begin
          charge = SATURATION;
          saturated = 1'b1;
        end
        count++;
        index++;
      end
      expected_key.push_back(record[first][63:56]);
      expected_first.push_back(first);
      expected_entry.push_back({12'(count), 20'(charge)});
      expected_saturated += saturated ? 1 : 0;
      expected_charge_over += (charge > longint'(charge_max)) ? 1 : 0;
      expected_count_over += (count > int'(count_max)) ? 1 : 0;
    end
  endtask

  function automatic logic [63:0] random_record(input logic [7:0] key);
    logic [63:0] shot;
    shot = {$urandom, $urandom};
    shot[63:56] = key;
    shot[55:53] = 3'($urandom_range(0, 4));
    if ($urandom_range(0, 15) == 0) begin
      shot[23:12] = 12'hFFF;
      shot[11:0] = 12'hFFF;
    end else if ($urandom_range(0, 3) != 0) begin
      shot[23:12] = 12'($urandom_range(1, 1023));
      shot[11:0] = 12'($urandom_range(1, 1023));
    end
    return shot;
  endfunction

  // writer outputs
  int write_count;
  int entry_count;
  int dir_clears;
  int saturated_events;
  int charge_over_events;
  int count_over_events;
  int done_count;
  int done_cycle;

  always @(posedge clk) begin
    if (!reset) begin
      if (write_we) begin
        int word;
        word = write_count;
        check(write_bank == 2'(word % 4) && write_row == 8'(word / 4), "packing",
              $sformatf("word %0d written to bank %0d row %0d", word, write_bank, write_row));
        if (2 * word < record.size()) begin
          check(write_data[63:0] == record[2 * word], "packing", $sformatf("word %0d low half %h expected %h", word,
                write_data[63:0], record[2 * word]));
        end
        if (2 * word + 1 < record.size()) begin
          check(write_data[127:64] == record[2 * word + 1], "packing", $sformatf("word %0d high half", word));
        end
        check(2 * word < record.size(), "packing", $sformatf("extra word %0d", word));
        write_count++;
      end
      check(table_we == dir_we, "table", "table and directory writes differ");
      if (table_we) begin
        if (entry_count < expected_entry.size()) begin
          check(table_key == expected_key[entry_count] && dir_key == expected_key[entry_count], "table",
                $sformatf("entry %0d key %h expected %h", entry_count, table_key, expected_key[entry_count]));
          check(table_data == expected_entry[entry_count], "charge",
                $sformatf("key %h: count %0d charge %0d, expected count %0d charge %0d", table_key, table_data[31:20],
                table_data[19:0], expected_entry[entry_count][31:20], expected_entry[entry_count][19:0]));
          check(int'(dir_first) == expected_first[entry_count], "table",
                $sformatf("key %h: first %0d expected %0d", table_key, dir_first, expected_first[entry_count]));
        end else begin
          check(1'b0, "table", $sformatf("extra entry for key %h", table_key));
        end
        entry_count++;
      end
      dir_clears += dir_clear ? 1 : 0;
      saturated_events += ev_saturated ? 1 : 0;
      charge_over_events += ev_charge_over ? 1 : 0;
      count_over_events += ev_count_over ? 1 : 0;
      if (pass_done) begin
        done_count++;
        done_cycle = cycle;
      end
    end
  end

  // root driver
  bit          beat_end [$];
  logic [63:0] beat_data [$];
  int          final_cycle;
  bit          beats_enabled = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      root_valid <= 1'b0;
      root_end <= 1'b0;
      root_data <= 64'd0;
    end else begin
      if (root_valid && root_ready) begin
        if (beat_end.size() == 1) begin
          final_cycle = cycle;
        end
        void'(beat_end.pop_front());
        void'(beat_data.pop_front());
      end
      if (beats_enabled && beat_end.size() > 0 && $urandom_range(0, 3) != 0) begin
        root_valid <= 1'b1;
        root_end <= beat_end[0];
        root_data <= beat_data[0];
      end else begin
        root_valid <= 1'b0;
        root_end <= 1'($urandom);
        root_data <= {$urandom, $urandom};
      end
    end
  end

  task automatic randomize_weights();
    for (int dose = 0; dose < 32; dose++) begin
      weight_flat[8*dose +: 8] = 8'($urandom);
    end
  endtask

  task automatic run_pass(input int count, input bit last, input int run_log2, input int key_span);
    logic [7:0] keys [$];

    record.delete();
    for (int i = 0; i < count; i++) begin
      keys.push_back(8'($urandom_range(0, key_span)));
    end
    if (last) begin
      keys.sort();
    end
    for (int i = 0; i < count; i++) begin
      record.push_back(random_record(keys[i]));
    end
    run_records(last, run_log2);
  endtask

  task automatic run_records(input bit last, input int run_log2);
    logic [255:0] weights;
    logic [19:0]  charge_max;
    logic [11:0]  count_max;
    int           group_size;
    int           groups;
    int           start_cycle;

    group_size = (1 << run_log2) * WAYS;
    groups = (record.size() + group_size - 1) / group_size;
    for (int i = 0; i < record.size(); i++) begin
      beat_end.push_back(1'b0);
      beat_data.push_back(record[i]);
      if ((i + 1) % group_size == 0 || i == record.size() - 1) begin
        beat_end.push_back(1'b1);
        beat_data.push_back(64'd0);
      end
    end
    weights = weight_flat;
    charge_max = charge_limit;
    count_max = count_limit;
    account(weights, charge_max, count_max);
    write_count = 0;
    entry_count = 0;
    dir_clears = 0;
    saturated_events = 0;
    charge_over_events = 0;
    count_over_events = 0;
    done_count = 0;
    final_cycle = -1;

    // the beats wait until the pass has started
    @(negedge clk);
    pass_start = 1'b1;
    pass_last = last;
    pass_count = 12'(record.size());
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    pass_last = 1'($urandom);
    pass_count = 12'($urandom);
    randomize_weights();
    charge_limit = 20'($urandom);
    count_limit = 12'($urandom);
    beats_enabled = 1'b1;
    while (done_count == 0 && cycle < start_cycle + 20000) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    beats_enabled = 1'b0;

    check(done_count == 1, "pass_done", $sformatf("%0d pass_done pulses for %0d records", done_count, record.size()));
    check(beat_end.size() == 0, "pass_done", "pass_done before every beat was taken");
    check(done_cycle > final_cycle, "pass_done", "pass_done before the last end token");
    check(write_count == (record.size() + 1) / 2, "packing", $sformatf("%0d words for %0d records", write_count,
          record.size()));
    check(entry_count == (last ? expected_entry.size() : 0), "table", $sformatf("%0d entries, expected %0d",
          entry_count, last ? expected_entry.size() : 0));
    check(dir_clears == (last ? 1 : 0), "table", $sformatf("%0d directory clears", dir_clears));
    check(saturated_events == (last ? expected_saturated : 0), "saturation",
          $sformatf("%0d saturation events, expected %0d", saturated_events, expected_saturated));
    check(charge_over_events == (last ? expected_charge_over : 0), "limits",
          $sformatf("%0d charge events, expected %0d", charge_over_events, expected_charge_over));
    check(count_over_events == (last ? expected_count_over : 0), "limits",
          $sformatf("%0d count events, expected %0d", count_over_events, expected_count_over));
    $display("pass: %0d records, %0d groups, last %0d, %0d entries, %0d saturated, %0d over charge, %0d over count",
             record.size(), groups, last, entry_count, saturated_events, charge_over_events, count_over_events);
  endtask

  // triangle charge is half the rectangle's for the same box and dose
  task automatic run_triangles();
    logic [63:0] shot;
    record.delete();
    for (int shape = 0; shape < 5; shape++) begin
      shot = 64'd0;
      shot[63:56] = 8'(16 + shape);
      shot[55:53] = 3'(shape);
      shot[52:48] = 5'd3;
      shot[23:12] = 12'd4095;
      shot[11:0] = 12'd4095;
      record.push_back(shot);
      shot[63:56] = 8'(32 + shape);
      shot[23:12] = 12'd3;
      shot[11:0] = 12'd4095;
      record.push_back(shot);
    end
    record.sort() with (item[63:56]);
    weight_flat[8*3 +: 8] = 8'd255;
    run_records(1'b1, 9);
  endtask

  // sub-fields at, below and above both limits
  task automatic run_limits();
    logic [63:0] shot;
    record.delete();
    for (int key = 1; key <= 3; key++) begin
      for (int i = 0; i < key + 2; i++) begin
        shot = 64'd0;
        shot[63:56] = 8'(key);
        shot[23:12] = 12'd100;
        shot[11:0] = 12'd100;
        record.push_back(shot);
      end
    end
    weight_flat[7:0] = 8'd16;
    count_limit = 12'd3;
    charge_limit = 20'd156;
    run_records(1'b1, 3);
    check(expected_charge_over == 1 && expected_count_over == 2, "limits", "limit case does not hit both boundaries");
  endtask

  int triangle_entries [$];

  always @(posedge clk) begin
    if (!reset && table_we && (table_key[7:4] == 4'd1 || table_key[7:4] == 4'd2)) begin
      triangle_entries.push_back(int'(table_data[19:0]));
    end
  end

  initial begin
    pass_start = 1'b0;
    pass_last = 1'b0;
    pass_count = 12'd0;
    weight_flat = {32{8'h10}};
    charge_limit = 20'hFFFFF;
    count_limit = 12'h800;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    run_triangles();
    check(triangle_entries.size() == 10, "triangle_half", $sformatf("%0d entries", triangle_entries.size()));
    if (triangle_entries.size() == 10) begin
      check(triangle_entries[0] == 1043970 && triangle_entries[5] == 764, "triangle_half",
            $sformatf("rectangle charge %0d and %0d", triangle_entries[0], triangle_entries[5]));
      for (int shape = 1; shape < 5; shape++) begin
        check(triangle_entries[shape] == triangle_entries[0] / 2 && triangle_entries[5 + shape] == triangle_entries[5] / 2,
              "triangle_half",
              $sformatf("shape %0d charge %0d and %0d", shape, triangle_entries[shape], triangle_entries[5 + shape]));
      end
    end

    run_limits();
    randomize_weights();
    run_pass(37, 1'b0, 3, 255);
    run_pass(200, 1'b0, 3, 255);
    run_pass(0, 1'b1, 9, 255);
    run_pass(1, 1'b1, 9, 255);
    run_pass(0, 1'b0, 3, 255);
    count_limit = 12'd20;
    charge_limit = 20'd300000;
    run_pass(2048, 1'b1, 9, 40);
    randomize_weights();
    count_limit = 12'd5;
    charge_limit = 20'd100000;
    run_pass(1001, 1'b1, 6, 255);
    count_limit = 12'd130;
    charge_limit = 20'd900000;
    run_pass(513, 1'b1, 6, 3);
    run_pass(2048, 1'b0, 6, 255);
    run_pass(63, 1'b1, 3, 0);

    $display("merge_writer: errors %0d", errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    running = 1'b0;
  end

endmodule

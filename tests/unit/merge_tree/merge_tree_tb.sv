`timescale 1ns/1ps

module merge_tree_tb;

  parameter int WAYS = 8;

  localparam int WAYS_LOG2 = $clog2(WAYS);
  localparam int PASSES = (WAYS == 4) ? 4 : ((WAYS == 8) ? 3 : 2);
  localparam int CAPACITY = 2048;
  localparam int MAX_BEATS = CAPACITY + CAPACITY / 8;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // buffers and tree
  logic [1:0]   fill_sel = '0;
  logic [1:0]   read_sel = '0;
  logic [1:0]   write_sel = '0;
  logic         fill_we = 1'b0;
  logic [7:0]   fill_row = '0;
  logic [511:0] fill_data = '0;
  logic         write_we = 1'b0;
  logic [1:0]   write_bank = '0;
  logic [7:0]   write_row = '0;
  logic [127:0] write_data = '0;
  logic [511:0] x_read_data;
  logic [511:0] y_read_data;
  logic [511:0] tree_read_data;
  logic [3:0]   read_ce;
  logic [31:0]  read_addr;
  logic         pass_start = 1'b0;
  logic [3:0]   pass_run_log2 = '0;
  logic [11:0]  pass_count = '0;
  logic         root_valid;
  logic         root_end;
  logic [63:0]  root_data;
  logic         root_ready = 1'b0;
  logic         busy;

  sort_buffer buffer_x (
    .clk        (clk),
    .scan_en    (1'b0),
    .fill_sel   (fill_sel[0]),
    .fill_we    (fill_we),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .read_sel   (read_sel[0]),
    .read_ce    (read_ce),
    .read_addr  (read_addr),
    .read_data  (x_read_data),
    .write_sel  (write_sel[0]),
    .write_we   (write_we),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (write_data)
  );

  sort_buffer buffer_y (
    .clk        (clk),
    .scan_en    (1'b0),
    .fill_sel   (fill_sel[1]),
    .fill_we    (fill_we),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .read_sel   (read_sel[1]),
    .read_ce    (read_ce),
    .read_addr  (read_addr),
    .read_data  (y_read_data),
    .write_sel  (write_sel[1]),
    .write_we   (write_we),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (write_data)
  );

  assign tree_read_data = read_sel[1] ? y_read_data : x_read_data;

  merge_tree #(
    .MERGE_WAYS (WAYS)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .pass_run_log2 (pass_run_log2),
    .pass_count    (pass_count),
    .read_ce       (read_ce),
    .read_addr     (read_addr),
    .read_data     (tree_read_data),
    .root_valid    (root_valid),
    .root_end      (root_end),
    .root_data     (root_data),
    .root_ready    (root_ready),
    .busy          (busy)
  );

  // model of the buffer contents, by record index
  logic [63:0] original [CAPACITY];
  logic [63:0] contents [2][CAPACITY];
  logic [63:0] expect_data [MAX_BEATS];
  logic        expect_end [MAX_BEATS];
  int          expect_beats;
  int          expect_groups;
  int          group_length [CAPACITY];

  int          errors = 0;
  string       test_name;
  int          segment_id = 0;
  int          total_records = 0;
  int          total_passes = 0;
  int          worst_stalls = 0;
  longint      steady_cycles = 0;
  longint      steady_records = 0;

  // monitor state
  int          destination = 1;
  int          pass_records = 0;
  int          beat_count = 0;
  int          record_count = 0;
  int          group_count = 0;
  int          group_fill = 0;
  logic [63:0] low_half = '0;
  bit          random_ready = 1'b0;
  bit          watch_rate = 1'b0;
  bit          started = 1'b0;
  int          stalls = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR W=%0d segment %0d: %s", WAYS, segment_id, message);
    end
  endfunction

  function automatic int key_of(input logic [63:0] record);
    return int'(record[63:56]);
  endfunction

  // stable merge of the runs of one pass
  function automatic void build_expected(input int source, input int run_log2, input int count);
    int run_length;
    int span;
    int position [WAYS];
    int length [WAYS];
    int base;
    int total;
    int best;
    run_length = 1 << run_log2;
    span = run_length * WAYS;
    expect_groups = (count + span - 1) / span;
    expect_beats = 0;
    for (int group = 0; group < expect_groups; group++) begin
      total = 0;
      for (int way = 0; way < WAYS; way++) begin
        base = (group * WAYS + way) * run_length;
        position[way] = 0;
        length[way] = count - base;
        if (length[way] < 0) begin
          length[way] = 0;
        end
        if (length[way] > run_length) begin
          length[way] = run_length;
        end
        total += length[way];
      end
      group_length[group] = total;
      for (int n = 0; n < total; n++) begin
        best = -1;
        for (int way = 0; way < WAYS; way++) begin
          if (position[way] < length[way]) begin
            base = (group * WAYS + way) * run_length;
            if (best < 0) begin
              best = way;
            end else if (key_of(contents[source][base + position[way]]) < key_of(contents[source][(group * WAYS + best) * run_length + position[best]])) begin
              best = way;
            end
          end
        end
        expect_data[expect_beats] = contents[source][(group * WAYS + best) * run_length + position[best]];
        expect_end[expect_beats] = 1'b0;
        expect_beats++;
        position[best]++;
      end
      expect_data[expect_beats] = '0;
      expect_end[expect_beats] = 1'b1;
      expect_beats++;
    end
  endfunction

  // root checks and the write-back of merged records
  always @(posedge clk) begin
    write_we <= 1'b0;
    root_ready <= random_ready ? ($urandom_range(3) != 0) : 1'b1;
    if (!reset) begin
      if (!random_ready && started && !root_valid && beat_count < expect_beats) begin
        stalls++;
      end
      if (root_valid) begin
        started = 1'b1;
      end
      if (root_valid && root_ready) begin
        if (beat_count >= expect_beats) begin
          fail($sformatf("unexpected beat end=%0b data=%h", root_end, root_data));
        end else if (root_end != expect_end[beat_count]) begin
          fail($sformatf("beat %0d: end=%0b, expected end=%0b", beat_count, root_end, expect_end[beat_count]));
        end else if (!root_end && root_data != expect_data[beat_count]) begin
          fail($sformatf("beat %0d: record %h, expected %h", beat_count, root_data, expect_data[beat_count]));
        end
        if (root_end) begin
          if (group_count >= expect_groups || group_fill != group_length[group_count]) begin
            fail($sformatf("group %0d closed after %0d records, expected %0d", group_count, group_fill, group_count < expect_groups ? group_length[group_count] : -1));
          end
          group_count++;
          group_fill = 0;
        end else begin
          if (record_count < CAPACITY) begin
            contents[destination][record_count] = root_data;
          end
          if (record_count % 2 == 1) begin
            write_we <= 1'b1;
            write_bank <= 2'((record_count / 2) % 4);
            write_row <= 8'((record_count / 2) / 4);
            write_data <= {root_data, low_half};
          end else if (record_count == pass_records - 1) begin
            write_we <= 1'b1;
            write_bank <= 2'((record_count / 2) % 4);
            write_row <= 8'((record_count / 2) / 4);
            write_data <= {64'hdead_0dd5_dead_0dd5, root_data};
          end
          low_half = root_data;
          record_count++;
          group_fill++;
        end
        beat_count++;
      end
    end
  end

  // sort buffer reads: every word of the pass once, none past its last record
  int word_reads [CAPACITY / 2];

  always @(posedge clk) begin
    int word;
    if (!reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_ce[bank]) begin
          word = 4 * int'(read_addr[8 * bank +: 8]) + bank;
          if (word >= (pass_records + 1) / 2) begin
            fail($sformatf("read of word %0d in a pass of %0d records", word, pass_records));
          end else begin
            word_reads[word]++;
          end
        end
      end
    end
  end

  task automatic fill_buffer(input int target, input int count);
    logic [63:0] record;
    @(negedge clk);
    read_sel <= '0;
    write_sel <= '0;
    fill_sel <= 2'(1 << target);
    for (int row = 0; row < (count + 7) / 8; row++) begin
      @(negedge clk);
      fill_we <= 1'b1;
      fill_row <= 8'(row);
      for (int slot = 0; slot < 8; slot++) begin
        record = (row * 8 + slot < count) ? contents[target][row * 8 + slot] : {32'hbad0_f111, 32'(row * 8 + slot)};
        fill_data[64 * slot +: 64] <= record;
      end
    end
    @(negedge clk);
    fill_we <= 1'b0;
    @(negedge clk);
    fill_sel <= '0;
  endtask

  task automatic run_pass(input int source, input int run_log2, input int count, input bit ready_random, input bit rate_check);
    int cycles;
    int limit;
    build_expected(source, run_log2, count);
    @(negedge clk);
    read_sel <= 2'(1 << source);
    write_sel <= 2'(1 << (1 - source));
    destination = 1 - source;
    pass_records = count;
    beat_count = 0;
    record_count = 0;
    group_count = 0;
    group_fill = 0;
    watch_rate = rate_check;
    started = 1'b0;
    stalls = 0;
    random_ready = ready_random;
    for (int word = 0; word < CAPACITY / 2; word++) begin
      word_reads[word] = 0;
    end
    @(negedge clk);
    pass_start <= 1'b1;
    pass_run_log2 <= 4'(run_log2);
    pass_count <= 12'(count);
    @(negedge clk);
    pass_start <= 1'b0;
    @(negedge clk);
    if (!busy) begin
      fail("busy low after pass_start");
    end
    limit = 8 * count + 200;
    cycles = 0;
    while (busy && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (busy) begin
      fail($sformatf("pass (L=%0d, count=%0d) still busy after %0d cycles", 1 << run_log2, count, cycles));
    end
    repeat (4) @(negedge clk);
    if (beat_count != expect_beats) begin
      fail($sformatf("pass (L=%0d, count=%0d): %0d beats at the root, expected %0d", 1 << run_log2, count, beat_count, expect_beats));
    end
    if (group_count != expect_groups) begin
      fail($sformatf("pass (L=%0d, count=%0d): %0d groups closed, expected %0d", 1 << run_log2, count, group_count, expect_groups));
    end
    for (int word = 0; word < (count + 1) / 2; word++) begin
      if (word_reads[word] != 1) begin
        fail($sformatf("pass (L=%0d, count=%0d): word %0d read %0d times", 1 << run_log2, count, word, word_reads[word]));
        break;
      end
    end
    if (rate_check && stalls != 0) begin
      fail($sformatf("pass (L=%0d, count=%0d): %0d cycles without a root beat once started", 1 << run_log2, count, stalls));
    end
    if (stalls > worst_stalls) begin
      worst_stalls = stalls;
    end
    $display("pass L=%0d count=%0d: %0d cycles, %0d root stalls, ready %s", 1 << run_log2, count, cycles, stalls, ready_random ? "random" : "always");
    if (!ready_random) begin
      steady_cycles += cycles;
      steady_records += count;
    end
    watch_rate = 1'b0;
    random_ready = 1'b0;
    read_sel <= '0;
    write_sel <= '0;
    total_passes++;
  endtask

  // key patterns
  localparam int KEYS_UNIFORM = 0;
  localparam int KEYS_FEW = 1;
  localparam int KEYS_EQUAL = 2;
  localparam int KEYS_ASCENDING = 3;
  localparam int KEYS_DESCENDING = 4;
  localparam int KEYS_LEAF = 5;

  function automatic void make_segment(input int count, input int pattern);
    logic [7:0] key;
    for (int i = 0; i < count; i++) begin
      case (pattern)
        KEYS_UNIFORM: key = 8'($urandom_range(255));
        KEYS_FEW: key = 8'(8'h40 + $urandom_range(3));
        KEYS_EQUAL: key = 8'h5a;
        KEYS_ASCENDING: key = 8'((i * 256) / CAPACITY);
        KEYS_DESCENDING: key = 8'(255 - (i * 256) / CAPACITY);
        default: key = 8'(WAYS - 1 - (i / 8) % WAYS);
      endcase
      original[i] = {key, 16'(segment_id), 12'(i), 28'($urandom)};
    end
  endfunction

  // runs of eight as the sorting network leaves them
  function automatic void make_runs(input int count);
    logic [63:0] moving;
    int j;
    for (int i = 0; i < count; i++) begin
      contents[0][i] = original[i];
    end
    for (int base = 0; base < count; base += 8) begin
      for (int i = base + 1; i < base + 8 && i < count; i++) begin
        moving = contents[0][i];
        j = i - 1;
        while (j >= base && key_of(contents[0][j]) > key_of(moving)) begin
          contents[0][j + 1] = contents[0][j];
          j--;
        end
        contents[0][j + 1] = moving;
      end
    end
  endfunction

  // full sort through every pass, then a check against a stable sort
  task automatic sort_segment(input int count, input int pattern, input bit ready_random, input bit rate_check);
    int source;
    int position;
    segment_id++;
    make_segment(count, pattern);
    make_runs(count);
    fill_buffer(0, count);
    source = 0;
    for (int pass = 1; pass <= PASSES; pass++) begin
      run_pass(source, 3 + WAYS_LOG2 * (pass - 1), count, ready_random, rate_check);
      source = 1 - source;
    end
    position = 0;
    for (int key = 0; key < 256; key++) begin
      for (int i = 0; i < count; i++) begin
        if (key_of(original[i]) == key) begin
          if (contents[source][position] != original[i]) begin
            fail($sformatf("sorted record %0d is %h, expected %h", position, contents[source][position], original[i]));
          end
          position++;
        end
      end
    end
    total_records += count;
  endtask

  // one run that wins every comparison of the pass
  task automatic single_run(input int run_log2);
    int count;
    count = 1 << run_log2;
    segment_id++;
    make_segment(count, KEYS_UNIFORM);
    make_runs(count);
    for (int i = 0; i < count; i++) begin
      contents[0][i] = {8'((i * 256) / count), original[i][55:0]};
    end
    fill_buffer(0, count);
    run_pass(0, run_log2, count, 1'b0, 1'b1);
    total_records += count;
  endtask

  int seed = 1;
  int counts [$];
  int last_run_log2;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    last_run_log2 = 3 + WAYS_LOG2 * (PASSES - 1);
    repeat (5) @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);

    case (test_name)
      "random": begin
        counts = '{0, 1, 2, 7, 8, 9, 63, 64, 65, WAYS * 8 - 1, WAYS * 8, WAYS * 8 + 1, 511, 512, 513, 1000, 2047, 2048};
        for (int i = 0; i < 12; i++) begin
          counts.push_back($urandom_range(2048));
        end
        foreach (counts[i]) begin
          sort_segment(counts[i], i % 5, i % 2 == 1, 1'b0);
        end
        sort_segment(2048, KEYS_UNIFORM, 1'b0, 1'b0);
        sort_segment(2048, KEYS_FEW, 1'b0, 1'b0);
      end
      "r1": begin
        sort_segment(2048, KEYS_EQUAL, 1'b0, 1'b0);
        sort_segment(2048, KEYS_EQUAL, 1'b1, 1'b0);
        sort_segment(2048 - 29, KEYS_EQUAL, 1'b0, 1'b0);
        sort_segment(2048, KEYS_LEAF, 1'b0, 1'b0);
        sort_segment(2048 - 8 * WAYS - 3, KEYS_LEAF, 1'b1, 1'b0);
        sort_segment(8 * WAYS + 8, KEYS_EQUAL, 1'b0, 1'b0);
      end
      "r2": begin
        single_run(last_run_log2);
        single_run(11);
        sort_segment(2048, KEYS_ASCENDING, 1'b0, 1'b1);
        sort_segment(2048, KEYS_EQUAL, 1'b0, 1'b1);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (errors == 0) begin
      $display("PASS merge_tree W=%0d test=%s: %0d passes, %0d records, %0.3f cycles per record with the root always ready, worst %0d root stalls in a pass",
               WAYS, test_name, total_passes, total_records, real'(steady_cycles) / real'(steady_records), worst_stalls);
      $finish;
    end else begin
      $display("FAIL merge_tree W=%0d test=%s: %0d errors", WAYS, test_name, errors);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("FAIL merge_tree W=%0d test=%s: simulation time limit", WAYS, test_name);
    $fatal(1);
  end

endmodule
